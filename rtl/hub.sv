// Best and second of each pass, merge, prune and stop test, and compaction of the survivors.
module hub #(
  parameter int LANES = 12
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [23:0]                  t_prune,
  input  logic [23:0]                  t_stop,

  input  logic                         issue_valid,      // read cycle of one pass
  input  logic                         issue_last,
  input  logic [2:0]                   issue_pass,
  input  logic [3:0]                   issue_slot,
  input  logic [5:0]                   issue_re,

  input  logic [LANES-1:0]             lane_valid,       // loop cycle 8
  input  logic [LANES-1:0][4:0]        lane_id,
  input  logic [LANES-1:0][23:0]       lane_metric,

  output logic                         write_valid,      // loop cycle 12 onward
  output logic [5:0]                   write_row,
  output logic [LANES-1:0][29:0]       write_slots,

  output logic                         result_valid,     // loop cycle 12
  output logic [3:0]                   result_slot,
  output logic                         result_stop,
  output logic [2:0]                   result_rows,
  output logic [23:0]                  result_word
);

  localparam int HYPS = 25;
  localparam int ROWS = (HYPS + LANES - 1) / LANES;
  localparam int TAG_DELAY = 8;
  localparam int TAG_W = 14;
  localparam logic [5:0] LAST_RE = 6'd47;

  // A slot is {valid, id, metric}. It ranks ahead of another on a lower metric, then a lower ID,
  // and an empty slot ranks behind every valid one.
  function automatic logic ahead_of(input logic [29:0] a, input logic [29:0] b);
    return a[29] && (!b[29] || ({a[23:0], a[28:24]} < {b[23:0], b[28:24]}));
  endfunction

  // PASS TAG

  logic [TAG_DELAY:1] tag_valid;
  logic [TAG_W-1:0]   tag_data [TAG_DELAY + 1];

  assign tag_data[0] = {issue_last, issue_pass, issue_slot, issue_re};

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DELAY-1:1], issue_valid};
    end
  end

  for (genvar k = 1; k <= TAG_DELAY; k++) begin : g_tag
    always_ff @(posedge clk) begin
      tag_data[k] <= tag_data[k-1];
    end
  end

  // STAGE 8: ALL-PAIRS COMPARE

  logic [LANES-1:0][29:0]      pass_slots;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0]            is_best;
  logic [LANES-1:0]            is_second;

  for (genvar l = 0; l < LANES; l++) begin : g_slot_in
    assign pass_slots[l] = {lane_valid[l], lane_id[l], lane_metric[l]};
  end

  // Survivors sit in ascending ID order across the lanes, so on equal metrics the lower lane
  // ranks first and the compare can leave the IDs out.
  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_col
      if (i < j) begin : g_compare
        assign ahead[i][j] = pass_slots[i][29] &&
                             (!pass_slots[j][29] || (pass_slots[i][23:0] <= pass_slots[j][23:0]));
      end else if (i > j) begin : g_mirror
        assign ahead[i][j] = !ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // Second is the one that ranks ahead of every other slot but best.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      is_best[i] = &ahead[i];
    end
    for (int i = 0; i < LANES; i++) begin
      is_second[i] = !is_best[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i) begin
          is_second[i] = is_second[i] && (ahead[i][j] || is_best[j]);
        end
      end
    end
  end

  logic                   h8_valid;
  logic [TAG_W-1:0]       h8_tag;
  logic [LANES-1:0][29:0] h8_slots;
  logic [LANES-1:0]       h8_best;
  logic [LANES-1:0]       h8_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      h8_valid <= 1'b0;
    end else begin
      h8_valid <= tag_valid[TAG_DELAY];
    end
  end

  always_ff @(posedge clk) begin
    h8_tag <= tag_data[TAG_DELAY];
    h8_slots <= pass_slots;
    h8_best <= is_best;
    h8_second <= is_second;
  end

  // STAGE 9: MERGE ACROSS PASSES

  logic        h8_last;
  logic [2:0]  h8_pass;
  logic [3:0]  h8_slot;
  logic [5:0]  h8_re;
  logic [29:0] pass_best;
  logic [29:0] pass_second;
  logic [29:0] acc_best;
  logic [29:0] acc_second;
  logic [29:0] new_best;
  logic [29:0] new_second;

  assign {h8_last, h8_pass, h8_slot, h8_re} = h8_tag;

  always_comb begin
    pass_best = '0;
    pass_second = '0;
    for (int l = 0; l < LANES; l++) begin
      pass_best = pass_best | ({30{h8_best[l]}} & h8_slots[l]);
      pass_second = pass_second | ({30{h8_second[l]}} & h8_slots[l]);
    end
  end

  always_comb begin
    if (h8_pass == 3'd0) begin
      new_best = pass_best;
      new_second = pass_second;
    end else if (ahead_of(pass_best, acc_best)) begin
      new_best = pass_best;
      new_second = ahead_of(acc_best, pass_second) ? acc_best : pass_second;
    end else begin
      new_best = acc_best;
      new_second = ahead_of(pass_best, acc_second) ? pass_best : acc_second;
    end
  end

  // Prune and stop thresholds follow best here, so that stage 10 only compares.
  logic [23:0] prune_limit;
  logic [23:0] stop_limit;
  logic        best_moves;
  logic [24:0] acc_prune;
  logic [24:0] acc_stop;

  always_ff @(posedge clk) begin
    prune_limit <= t_prune;
    stop_limit <= t_stop;
  end

  assign best_moves = (h8_pass == 3'd0) || ahead_of(pass_best, acc_best);

  always_ff @(posedge clk) begin
    if (h8_valid) begin
      acc_best <= new_best;
      acc_second <= new_second;
      if (best_moves) begin
        acc_prune <= {1'b0, pass_best[23:0]} + {1'b0, prune_limit};
        acc_stop <= {1'b0, pass_best[23:0]} + {1'b0, stop_limit};
      end
    end
  end

  logic       buffer_sel;           // buffer of the group now arriving
  logic       g10_valid;
  logic       g10_sel;
  logic [2:0] g10_rows;
  logic [3:0] g10_slot;
  logic [5:0] g10_re;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_sel <= 1'b0;
      g10_valid <= 1'b0;
    end else begin
      g10_valid <= h8_valid && h8_last;
      if (h8_valid && h8_last) begin
        buffer_sel <= !buffer_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h8_valid && h8_last) begin
      g10_sel <= buffer_sel;
      g10_rows <= h8_pass + 3'd1;
      g10_slot <= h8_slot;
      g10_re <= h8_re;
    end
  end

  // GROUP BUFFERS

  // Two buffers, because the next group's first pass arrives while this one is pruned and compacted.
  logic [29:0] group [2][HYPS];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar j = 0; j < ROWS; j++) begin : g_part
      logic part_clk;

      iht_clock_gate u_gate (
        .clk         (clk),
        .enable      ((h8_valid && (buffer_sel == 1'(b)) && (h8_pass == 3'(j))) || rst),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      for (genvar l = 0; l < LANES; l++) begin : g_cell
        if (j * LANES + l < HYPS) begin : g_used
          logic [29:0] entry;

          always_ff @(posedge part_clk) begin
            entry <= h8_slots[l];
          end

          assign group[b][j * LANES + l] = entry;
        end
      end
    end
  end

  // STAGE 10: PRUNE, STOP AND PREFIX COUNT

  logic [17:0]     gap;                  // second - best, in units of 64
  logic [HYPS-1:0] keep;
  logic            lead;
  logic            single;
  logic            stop;
  logic [1:0]      reason;
  logic [9:0]      margin;
  logic [4:0]      best_id;
  logic [3:0]      id_less;
  logic [1:0]      rank;
  logic [23:0]     word;

  // Rows beyond the group's passes still hold an older group.
  for (genvar p = 0; p < HYPS; p++) begin : g_prune
    assign keep[p] = (3'(p / LANES) < g10_rows) && group[g10_sel][p][29] &&
                     ({1'b0, group[g10_sel][p][23:0]} <= acc_prune);
  end

  // Only best survives once second is pruned, and every other survivor ranks behind second.
  assign lead = {1'b0, acc_second[23:0]} >= acc_stop;
  assign single = {1'b0, acc_second[23:0]} > acc_prune;
  assign stop = lead || single || (g10_re == LAST_RE);
  assign reason = lead ? 2'd1 : single ? 2'd2 : 2'd3;
  assign gap = 18'((acc_second[23:0] - acc_best[23:0]) >> 6);
  assign margin = (|gap[17:10]) ? 10'd1023 : gap[9:0];

  // rank 1 and rank 2 both take precoder and modulation from ID - 1
  assign best_id = acc_best[28:24];
  assign id_less = best_id[3:0] - 4'd1;
  assign rank = (best_id == 5'd0) ? 2'd0 : (best_id <= 5'd16) ? 2'd1 : 2'd2;
  assign word = {margin, reason, g10_re + 6'd1,
                 (best_id == 5'd0) ? 2'd0 : id_less[1:0],
                 (best_id == 5'd0) ? 2'd0 : id_less[3:2],
                 rank};

  // Dropped positions below each position, as a parallel prefix sum.
  logic [4:0] dropped [6][HYPS];

  always_comb begin
    for (int p = 0; p < HYPS; p++) begin
      dropped[0][p] = {4'd0, !keep[p]};
    end
    for (int s = 0; s < 5; s++) begin
      for (int p = 0; p < HYPS; p++) begin
        if (p >= (1 << s)) begin
          dropped[s+1][p] = dropped[s][p] + dropped[s][p - (1 << s)];
        end else begin
          dropped[s+1][p] = dropped[s][p];
        end
      end
    end
  end

  logic            g11_valid;
  logic            g11_sel;
  logic [3:0]      g11_slot;
  logic [HYPS-1:0] g11_keep;
  logic [4:0]      g11_shift [HYPS];
  logic [4:0]      g11_kept;
  logic            g11_stop;
  logic [23:0]     g11_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      g11_valid <= 1'b0;
    end else begin
      g11_valid <= g10_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (g10_valid) begin
      g11_sel <= g10_sel;
      g11_slot <= g10_slot;
      g11_keep <= keep;
      g11_shift[0] <= 5'd0;
      for (int p = 1; p < HYPS; p++) begin
        g11_shift[p] <= dropped[5][p-1];
      end
      g11_kept <= 5'(HYPS) - dropped[5][HYPS-1];
      g11_stop <= stop;
      g11_word <= word;
    end
  end

  // STAGE 11: COMPACTION

  // A compress network moves each survivor down by its count of dropped positions, one bit per
  // level from the lowest; in that order no two survivors meet.
  logic [29:0] level_slot [6][HYPS];
  logic [4:0]  level_shift [6][HYPS];
  logic        level_keep [6][HYPS];
  logic [2:0]  kept_rows;

  always_comb begin
    logic move;
    logic stay;
    for (int p = 0; p < HYPS; p++) begin
      level_slot[0][p] = group[g11_sel][p];
      level_shift[0][p] = g11_shift[p];
      level_keep[0][p] = g11_keep[p];
    end
    for (int s = 0; s < 5; s++) begin
      for (int p = 0; p < HYPS; p++) begin
        move = (p + (1 << s) < HYPS) && level_keep[s][(p + (1 << s)) % HYPS] &&
               level_shift[s][(p + (1 << s)) % HYPS][s];
        stay = level_keep[s][p] && !level_shift[s][p][s];
        level_slot[s+1][p] = move ? level_slot[s][(p + (1 << s)) % HYPS] : level_slot[s][p];
        level_shift[s+1][p] = move ? level_shift[s][(p + (1 << s)) % HYPS] : level_shift[s][p];
        level_keep[s+1][p] = move || stay;
      end
    end
  end

  always_comb begin
    kept_rows = 3'd1;
    for (int r = 1; r < ROWS; r++) begin
      if (g11_kept > 5'(r * LANES)) begin
        kept_rows = 3'(r + 1);
      end
    end
  end

  logic        compact_clk;
  logic [29:0] compacted [HYPS];
  logic [5:0]  result_base;

  iht_clock_gate u_compact_gate (
    .clk         (clk),
    .enable      (g11_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (compact_clk)
  );

  for (genvar p = 0; p < HYPS; p++) begin : g_compact
    always_ff @(posedge compact_clk) begin
      compacted[p] <= {level_keep[5][p], level_slot[5][p][28:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= g11_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (g11_valid) begin
      result_slot <= g11_slot;
      result_stop <= g11_stop;
      result_rows <= kept_rows;
      result_word <= g11_word;
      result_base <= 6'(ROWS * g11_slot);
    end
  end

  // STAGE 12: WRITE-BACK

  // Row 0 goes out with the result; the window reserved at issue keeps the next result away until
  // the last row has left.
  logic       write_busy;
  logic [2:0] write_index;
  logic [2:0] write_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_busy <= 1'b0;
      write_index <= 3'd0;
    end else if (result_valid) begin
      write_busy <= !result_stop && (result_rows > 3'd1);
      write_index <= 3'd1;
    end else if (write_busy) begin
      write_busy <= write_index + 3'd1 < result_rows;
      write_index <= write_index + 3'd1;
    end
  end

  assign write_part = result_valid ? 3'd0 : write_index;
  assign write_valid = !result_stop && (result_valid || write_busy);
  assign write_row = result_base + 6'(write_part);

  for (genvar l = 0; l < LANES; l++) begin : g_write
    always_comb begin
      write_slots[l] = '0;
      for (int j = 0; j < ROWS; j++) begin
        if (j * LANES + l < HYPS && write_part == 3'(j)) begin
          write_slots[l] = compacted[(j * LANES + l) % HYPS];
        end
      end
    end
  end

  // ASSERTIONS
  // The checks start with the first reset, before which the state is unknown. The flag is read by
  // nothing else, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on) result_valid |-> !write_busy)
    else $error("write-back of slot %0d started before the previous one ended", result_slot);
  assert property (@(posedge clk) disable iff (rst || !checks_on) h8_valid && g10_valid |-> buffer_sel != g10_sel)
    else $error("group buffer %0d written while its group is pruned", g10_sel);
  assert property (@(posedge clk) disable iff (rst || !checks_on) g10_valid |-> acc_second[29])
    else $error("group of slot %0d has no second survivor", g10_slot);
  assert property (@(posedge clk) disable iff (rst || !checks_on) h8_valid |-> h8_slots[0][29])
    else $error("pass without a survivor in lane 0");

  for (genvar l = 1; l < LANES; l++) begin : g_order
    assert property (@(posedge clk) disable iff (rst || !checks_on)
                     h8_valid && h8_slots[l][29] |->
                     h8_slots[l-1][29] && (h8_slots[l-1][28:24] < h8_slots[l][28:24]))
      else $error("lane %0d out of ID order", l);
  end

endmodule
