// Metric bounds of the lanes and the loop's issue bound, checked in every RTL run of the block's bench.

// Every increment is below 2^18 and an RB has 48 REs, so a metric never reaches the lane's
// saturation, and the lane's two coverage exclusions rest on that. The checks are bound into the
// RTL modules lane, hub and sched, and tallies of the lanes' increment clamps and of the loop
// bound's checks are reported from metric_loop. A bench that the sign-off runs may not reach
// inside the design, and a netlist has none of these modules, so this file is listed only with
// the RTL in the project's own runs.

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
  input logic               scan_en,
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
  logic        reset_seen = 1'b0;
  logic        checks_on = 1'b0;
  logic        clamped_low;
  logic        clamped_high;

  assign increment = {1'b0, added_metric} - {1'b0, add_metric};

  // As in the design: the checks open one edge after the first edge that sees the reset, and shift
  // mode closes them until the next reset.
  always_ff @(posedge clk) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (rst)
      reset_seen <= 1'b1;
    checks_on <= reset_seen && !scan_en;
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

  // The unclamped increment is the score sum shifted down by fourteen bits.
  longint unclamped;

  assign unclamped = longint'(increment_sum >>> 14);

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
  input logic                   scan_en,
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
    if (scan_en)
      checks_on <= 1'b0;
    else if (rst)
      checks_on <= 1'b1;
  end

  // CHECKS

  assert property (@(posedge clk) disable iff (rst || !checks_on) lane_valid != '0 |-> tag_valid)
    else $error("hub %m: lane results %b without a pass", $sampled(lane_valid));
  assert property (@(posedge clk) disable iff (rst || !checks_on) tag_valid |-> &bounded)
    else $error("hub %m: a lane metric is above %0d after RE %0d (lanes %b)",
                (32'($sampled(tag_re)) + 1) * INCREMENT_MAX, $sampled(tag_re), ~$sampled(bounded));

endmodule

// LOOP BOUND

// A context's next pass must issue at most 14 cycles after the last read of its group (R), at
// every RE and record starts included. The bound holds only where no other context holds the RB
// back, so it is checked in two cases:
// - the context's fetch was taken at R + 2, the first cycle it can be. Its loop timer and its
//   matched filter result must then both be ready at R + 13, so that it can issue at R + 14.
// - no other context is active or has a fetch wanted or in flight. The pass itself must then
//   issue by R + 14.
// Where other contexts hold the fetch register, the filter or the lanes, the lanes are busy and
// neither case applies.
package loop_bound_tally_pkg;

  longint groups = 0;
  longint continued = 0;                // groups whose RB is still active 13 cycles on
  longint ready_checks = 0;
  longint ready_record_checks = 0;
  longint alone_checks = 0;
  longint alone_record_checks = 0;

endpackage

module loop_issue_bounds #(
  parameter int CONTEXTS = 10
) (
  input logic                clk,
  input logic                rst,
  input logic                scan_en,
  input logic                issue_valid,
  input logic                issue_last,
  input logic [3:0]          issue_slot,
  input logic [5:0]          issue_re,
  input logic [CONTEXTS-1:0] active,
  input logic [CONTEXTS-1:0] filter_ready,
  input logic [CONTEXTS-1:0] loop_ready,
  input logic [CONTEXTS-1:0] fetch_wanted,
  input logic [CONTEXTS-1:0] fetch_busy,
  input logic                fetch_valid,
  input logic                fetch_ready,
  input logic [3:0]          fetch_slot,
  input logic [5:0]          fetch_re
);

  localparam int BOUND = 14;
  localparam logic [5:0] LAST_RE = 6'd47;

  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (rst)
      reset_seen <= 1'b1;
    checks_on <= reset_seen && !scan_en;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [CONTEXTS-1:0] own;
    logic                last_read;
    logic [4:0]          since;             // cycles since the last read, 0 when none is followed
    logic [5:0]          next_re;
    logic                alone;
    logic                prompt;            // fetch taken at R + 2
    logic                issued;
    logic                issues;
    realtime             read_time;

    assign own = CONTEXTS'(1) << c;
    assign last_read = issue_valid && issue_last && (issue_slot == 4'(c)) && (issue_re != LAST_RE);
    assign issues = issue_valid && (issue_slot == 4'(c)) && (issue_re == next_re);

    always_ff @(posedge clk) begin
      if (rst) begin
        since <= 5'd0;
        alone <= 1'b0;
        prompt <= 1'b0;
        issued <= 1'b0;
      end else if (last_read) begin
        since <= 5'd1;
        next_re <= issue_re + 6'd1;
        alone <= (active == own) && (((fetch_wanted | fetch_busy) & ~own) == '0);
        prompt <= 1'b0;
        issued <= 1'b0;
        read_time <= $realtime;
      end else if (since != 5'd0) begin
        since <= (since == 5'(BOUND)) ? 5'd0 : since + 5'd1;
        if (since == 5'd2)
          prompt <= fetch_valid && fetch_ready && (fetch_slot == 4'(c)) && (fetch_re == next_re);
        if (issues)
          issued <= 1'b1;
      end
    end

    // CHECKS

    assert property (@(posedge clk) disable iff (rst || !checks_on)
                     since == 5'(BOUND - 1) && prompt && active[c] |-> filter_ready[c] && loop_ready[c])
      else $error("sched %m: slot %0d not ready for RE %0d at %0d cycles after its last read at %0t (filter %b, loop %b)",
                  c, $sampled(next_re), BOUND - 1, $sampled(read_time), $sampled(filter_ready[c]),
                  $sampled(loop_ready[c]));
    assert property (@(posedge clk) disable iff (rst || !checks_on)
                     since == 5'(BOUND) && alone && active[c] |-> issued || issues)
      else $error("sched %m: slot %0d alone did not issue RE %0d within %0d cycles of its last read at %0t",
                  c, $sampled(next_re), BOUND, $sampled(read_time));

    // TALLY

    always @(posedge clk) begin
      if (!rst && checks_on) begin
        if (last_read)
          loop_bound_tally_pkg::groups++;
        if (since == 5'(BOUND - 1) && active[c])
          loop_bound_tally_pkg::continued++;
        if (since == 5'(BOUND - 1) && prompt && active[c]) begin
          loop_bound_tally_pkg::ready_checks++;
          if (next_re[2:0] == 3'd0)
            loop_bound_tally_pkg::ready_record_checks++;
        end
        if (since == 5'(BOUND) && alone && active[c]) begin
          loop_bound_tally_pkg::alone_checks++;
          if (next_re[2:0] == 3'd0)
            loop_bound_tally_pkg::alone_record_checks++;
        end
      end
    end
  end

  final begin
    // An RB that stops at its first RE has no next pass, so only groups of RBs that go on count.
    if (loop_bound_tally_pkg::continued > 0 && loop_bound_tally_pkg::ready_checks == 0)
      $error("the loop bound was never checked in %0d groups whose RB went on",
             loop_bound_tally_pkg::continued);
  end

endmodule

// Reports the loop bound's checks at the end of a run.
module loop_bound_report;

  final begin
    $display("FIGURE loop_bound_groups %0d", loop_bound_tally_pkg::groups);
    $display("FIGURE loop_bound_ready_checks %0d", loop_bound_tally_pkg::ready_checks);
    $display("FIGURE loop_bound_ready_record_checks %0d", loop_bound_tally_pkg::ready_record_checks);
    $display("FIGURE loop_bound_alone_checks %0d", loop_bound_tally_pkg::alone_checks);
    $display("FIGURE loop_bound_alone_record_checks %0d", loop_bound_tally_pkg::alone_record_checks);
  end

endmodule

// BINDINGS

bind lane lane_metric_bounds #(.SCORE_TO_ADD(HAS_RANK2 ? 0 : 1)) u_metric_bounds (
  .clk                (clk),
  .rst                (rst),
  .scan_en            (scan_en),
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
  .scan_en     (scan_en),
  .tag_valid   (tag_valid[TAG_DELAY]),
  .tag_re      (tag_data[TAG_DELAY][5:0]),
  .lane_valid  (lane_valid),
  .lane_metric (lane_metric)
);

bind sched loop_issue_bounds u_loop_bounds (
  .clk          (clk),
  .rst          (rst),
  .scan_en      (scan_en),
  .issue_valid  (issue_valid),
  .issue_last   (issue_last),
  .issue_slot   (issue_slot),
  .issue_re     (issue_re),
  .active       (active),
  .filter_ready (filter_ready),
  .loop_ready   (loop_ready),
  .fetch_wanted (fetch_wanted),
  .fetch_busy   (fetch_busy),
  .fetch_valid  (fetch_valid),
  .fetch_ready  (fetch_ready),
  .fetch_slot   (fetch_slot),
  .fetch_re     (fetch_re)
);

bind metric_loop loop_bound_report u_loop_report ();
