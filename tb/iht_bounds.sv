// Metric bounds of the lanes, checked in every RTL run of the block's bench.

// Every increment is below 2^18 and an RB has 48 REs, so a metric never reaches the lane's
// saturation, and the lane's two coverage exclusions rest on that. The checks are bound into the
// RTL modules lane and hub. A bench that the sign-off runs may not reach inside the design, and a
// netlist has neither module, so this file is listed only with the RTL in the project's own runs.

module lane_metric_bounds (
  input logic        clk,
  input logic        rst,
  input logic        valid_5,
  input logic [23:0] metric_5,
  input logic [23:0] metric_next
);

  localparam int INCREMENT_MAX = 262143;
  localparam int RES_PER_RB = 48;

  logic [24:0] increment;
  logic        checks_on = 1'b0;

  assign increment = {1'b0, metric_next} - {1'b0, metric_5};

  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // CHECKS

  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   valid_5 |-> metric_next >= metric_5 && increment <= 25'(INCREMENT_MAX))
    else $error("lane %m: increment %0d from metric %0d to %0d is not in 0 to %0d",
                $signed(increment), metric_5, metric_next, INCREMENT_MAX);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   valid_5 |-> metric_5 <= 24'((RES_PER_RB - 1) * INCREMENT_MAX))
    else $error("lane %m: metric %0d ahead of its increment is above %0d", metric_5,
                (RES_PER_RB - 1) * INCREMENT_MAX);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   valid_5 |-> metric_next <= 24'(RES_PER_RB * INCREMENT_MAX))
    else $error("lane %m: metric %0d is above %0d", metric_next, RES_PER_RB * INCREMENT_MAX);

endmodule

// The hub carries each pass's RE beside the lanes' results, so there a metric is held to
// (RE + 1) x 262143, which also bounds it by 47 x 262143 ahead of the last RE.
module pass_metric_bounds #(
  parameter int LANES = 12
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   tag_valid,
  input logic [5:0]             tag_re,
  input logic [LANES-1:0]       lane_valid,
  input logic [LANES-1:0][23:0] lane_metric
);

  localparam int INCREMENT_MAX = 262143;

  logic [LANES-1:0] bounded;
  logic             checks_on = 1'b0;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      bounded[l] = !lane_valid[l] || 32'(lane_metric[l]) <= (32'(tag_re) + 1) * INCREMENT_MAX;
  end

  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // CHECKS

  assert property (@(posedge clk) disable iff (rst || !checks_on) lane_valid != '0 |-> tag_valid)
    else $error("hub %m: lane results %b without a pass", lane_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_on) tag_valid |-> &bounded)
    else $error("hub %m: a lane metric is above %0d after RE %0d (lanes %b)",
                (32'(tag_re) + 1) * INCREMENT_MAX, tag_re, ~bounded);

endmodule

// BINDINGS

bind lane lane_metric_bounds u_metric_bounds (
  .clk         (clk),
  .rst         (rst),
  .valid_5     (valid_5),
  .metric_5    (metric_5),
  .metric_next (metric_next)
);

bind hub pass_metric_bounds #(.LANES(LANES)) u_metric_bounds (
  .clk         (clk),
  .rst         (rst),
  .tag_valid   (tag_valid[TAG_DELAY]),
  .tag_re      (tag_data[TAG_DELAY][5:0]),
  .lane_valid  (lane_valid),
  .lane_metric (lane_metric)
);
