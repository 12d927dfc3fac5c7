// Metric bounds of the lanes, checked in every RTL run of the block's bench.

// Every increment is below 2^18 and an RB has 48 REs, so a metric never reaches the lane's
// saturation, and the lane's two coverage exclusions rest on that. The checks are bound into the
// RTL modules lane and hub, and a tally of the lanes' increment clamps is reported from
// metric_loop. A bench that the sign-off runs may not reach inside the design, and a netlist has
// none of these modules, so this file is listed only with the RTL in the project's own runs.

package lane_clamp_tally_pkg;

  longint low = 0;
  longint high = 0;
  longint smallest = 0;
  longint largest = 0;

endpackage

module lane_metric_bounds #(
  parameter int SCORE_TO_ADD = 0        // cycles from scoring an increment to adding it
) (
  input logic               clk,
  input logic               rst,
  input logic               score_valid,
  input logic               add_valid,
  input logic [23:0]        add_metric,
  input logic [23:0]        added_metric,
  input logic signed [39:0] increment_sum,
  input logic               increment_negative,
  input logic               increment_high
);

  localparam int INCREMENT_MAX = 262143;
  localparam int RES_PER_RB = 48;

  logic [24:0] increment;
  logic        checks_on = 1'b0;
  logic        clamped_low;
  logic        clamped_high;

  assign increment = {1'b0, added_metric} - {1'b0, add_metric};

  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // The clamp decided at scoring, seen at the add
  if (SCORE_TO_ADD == 0) begin : g_same_cycle
    assign clamped_low = increment_negative;
    assign clamped_high = increment_high;
  end else begin : g_next_cycle
    always_ff @(posedge clk) begin
      clamped_low <= score_valid && increment_negative;
      clamped_high <= score_valid && increment_high;
    end
  end

  // CHECKS

  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   add_valid |-> added_metric >= add_metric && increment <= 25'(INCREMENT_MAX))
    else $error("lane %m: increment %0d from metric %0d to %0d is not in 0 to %0d",
                $signed($sampled(increment)), $sampled(add_metric), $sampled(added_metric), INCREMENT_MAX);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   add_valid |-> add_metric <= 24'((RES_PER_RB - 1) * INCREMENT_MAX))
    else $error("lane %m: metric %0d ahead of its increment is above %0d", $sampled(add_metric),
                (RES_PER_RB - 1) * INCREMENT_MAX);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   add_valid |-> added_metric <= 24'(RES_PER_RB * INCREMENT_MAX))
    else $error("lane %m: metric %0d is above %0d", $sampled(added_metric), RES_PER_RB * INCREMENT_MAX);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   add_valid && clamped_low |-> added_metric == add_metric)
    else $error("lane %m: increment clamped low gives metric %0d from %0d", $sampled(added_metric),
                $sampled(add_metric));
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   add_valid && clamped_high |-> increment == 25'(INCREMENT_MAX))
    else $error("lane %m: increment clamped high gives metric %0d from %0d", $sampled(added_metric),
                $sampled(add_metric));

  // CLAMP

  // The unclamped increment is the score sum shifted down by ten bits.
  longint unclamped;

  assign unclamped = longint'(increment_sum >>> 10);

  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   score_valid && increment_negative |-> unclamped < 0)
    else $error("lane %m: increment %0d clamped low", $sampled(unclamped));
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   score_valid && increment_high |-> unclamped > INCREMENT_MAX)
    else $error("lane %m: increment %0d clamped high", $sampled(unclamped));
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   score_valid && !increment_negative && !increment_high |-> unclamped >= 0 &&
                   unclamped <= INCREMENT_MAX)
    else $error("lane %m: increment %0d passed unclamped", $sampled(unclamped));

  always @(posedge clk) begin
    if (!rst && checks_on && score_valid) begin
      if (increment_negative)
        lane_clamp_tally_pkg::low++;
      if (increment_high)
        lane_clamp_tally_pkg::high++;
      if (unclamped < lane_clamp_tally_pkg::smallest)
        lane_clamp_tally_pkg::smallest = unclamped;
      if (unclamped > lane_clamp_tally_pkg::largest)
        lane_clamp_tally_pkg::largest = unclamped;
    end
  end

endmodule

// Reports the lanes' clamps at the end of a run. Given +expect_clamps, the run fails unless some
// increment was clamped low and some high.
module lane_clamp_report;

  final begin
    $display("FIGURE lane_increment_smallest %0d", lane_clamp_tally_pkg::smallest);
    $display("FIGURE lane_increment_largest %0d", lane_clamp_tally_pkg::largest);
    $display("FIGURE lane_clamps_low %0d", lane_clamp_tally_pkg::low);
    $display("FIGURE lane_clamps_high %0d", lane_clamp_tally_pkg::high);
    if ($test$plusargs("expect_clamps") && (lane_clamp_tally_pkg::low == 0 || lane_clamp_tally_pkg::high == 0)) begin
      $error("lanes clamped %0d increments low and %0d high, and the run needs both",
             lane_clamp_tally_pkg::low, lane_clamp_tally_pkg::high);
      $display("BENCH FAIL (lane clamps not reached)");
    end
  end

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
    else $error("hub %m: lane results %b without a pass", $sampled(lane_valid));
  assert property (@(posedge clk) disable iff (rst || !checks_on) tag_valid |-> &bounded)
    else $error("hub %m: a lane metric is above %0d after RE %0d (lanes %b)",
                (32'($sampled(tag_re)) + 1) * INCREMENT_MAX, $sampled(tag_re), ~$sampled(bounded));

endmodule

// BINDINGS

bind lane lane_metric_bounds #(.SCORE_TO_ADD(HAS_RANK2 ? 0 : 1)) u_metric_bounds (
  .clk                (clk),
  .rst                (rst),
  .score_valid        (score_valid),
  .add_valid          (add_valid),
  .add_metric         (add_metric),
  .added_metric       (added_metric),
  .increment_sum      (increment_sum),
  .increment_negative (increment_negative),
  .increment_high     (increment_high)
);

bind metric_loop lane_clamp_report u_clamp_report ();

bind hub pass_metric_bounds #(.LANES(LANES)) u_metric_bounds (
  .clk         (clk),
  .rst         (rst),
  .tag_valid   (tag_valid[TAG_DELAY]),
  .tag_re      (tag_data[TAG_DELAY][5:0]),
  .lane_valid  (lane_valid),
  .lane_metric (lane_metric)
);
