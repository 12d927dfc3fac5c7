// Best and second of each pass, merge, prune and stop test, and compacted write-back of the survivors.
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
  input  logic [2:0]                   issue_hyp_row,
  input  logic [3:0]                   issue_slot,
  input  logic [5:0]                   issue_re,

  input  logic [LANES-1:0]             lane_valid,       // loop cycle 8
  input  logic [LANES-1:0][23:0]       lane_metric,
  input  logic [LANES-1:0][iht_pkg::place_bits(LANES)-1:0] lane_place,   // place row of each slot's ID

  output logic                         write_valid,      // loop cycle 12 onward
  output logic [5:0]                   write_row,
  output logic [LANES-1:0][29:0]       write_slots,

  output logic                         result_valid,     // loop cycle 12
  output logic [3:0]                   result_slot,
  output logic                         result_stop,
  output logic [2:0]                   result_rows,      // rows 0 to n - 1 hold the survivors
  output logic [23:0]                  result_word
);

  localparam int ROWS = iht_pkg::hyp_rows(LANES);
  localparam int PLACE_W = iht_pkg::place_bits(LANES);
  localparam int ENTRY_W = 1 + PLACE_W + 24;         // {valid, place row, metric}
  localparam int TAG_DELAY = 8;
  localparam int TAG_W = 15;
  localparam logic [5:0] LAST_RE = 6'd47;

  // A slot is {valid, id, metric}. It ranks ahead of another on a lower metric, then a lower ID,
  // and an empty slot ranks behind every valid one.
  function automatic logic ahead_of(input logic [29:0] a, input logic [29:0] b);
    return a[29] && (!b[29] || ({a[23:0], a[28:24]} < {b[23:0], b[28:24]}));
  endfunction

  // ID held at a lane's place row, from that lane's column of the table
  function automatic logic [4:0] id_at(input logic [ROWS-1:0][4:0] ids, input logic [PLACE_W-1:0] place);
    id_at = 5'd0;
    for (int r = 0; r < ROWS; r++) begin
      if (place == PLACE_W'(r)) begin
        id_at = ids[r];
      end
    end
  endfunction

  // PLACEMENT

  logic [ROWS-1:0][LANES-1:0]      place_filled;
  logic [LANES-1:0][ROWS-1:0][4:0] lane_ids;

  for (genvar r = 0; r < ROWS; r++) begin : g_row_place
    for (genvar l = 0; l < LANES; l++) begin : g_lane_place
      localparam int ID = iht_pkg::place_id(LANES, l, r);

      assign place_filled[r][l] = ID >= 0;
      assign lane_ids[l][r] = (ID >= 0) ? 5'(ID) : 5'd0;
    end
  end

  // PASS TAG

  logic [TAG_DELAY:1] tag_valid;
  logic [TAG_W-1:0]   tag_data [TAG_DELAY + 1];

  assign tag_data[0] = {issue_last, issue_pass == 3'd0, issue_hyp_row, issue_slot, issue_re};  // row in [12:10]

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

  logic [LANES-1:0][4:0]       pass_ids;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0]            is_best;
  logic [LANES-1:0]            is_second;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pass_ids[l] = id_at(lane_ids[l], lane_place[l]);
    end
  end

  // The ID order joins the metric compare as one low bit: lane i ranks first on equal metrics when
  // its ID is the lower.
  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_col
      if (i < j) begin : g_compare
        logic lower_id;

        assign lower_id = pass_ids[i] < pass_ids[j];
        assign ahead[i][j] = lane_valid[i] &&
                             (!lane_valid[j] || ({lane_metric[i], !lower_id} < {lane_metric[j], 1'b1}));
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
  logic [LANES-1:0][ENTRY_W-1:0] h8_slots;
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
    for (int l = 0; l < LANES; l++) begin
      h8_slots[l] <= {lane_valid[l], lane_place[l], lane_metric[l]};
    end
    h8_best <= is_best;
    h8_second <= is_second;
  end

  // STAGE 9: MERGE ACROSS PASSES

  logic                  h8_last;
  logic                  h8_first_pass;
  logic [2:0]            h8_row;
  logic [3:0]            h8_slot;
  logic [5:0]            h8_re;
  logic [LANES-1:0][4:0] h8_ids;
  logic [ROWS-1:0]       h8_row_bit;
  logic [29:0]           pass_best;
  logic [29:0]           pass_second;
  logic [29:0]           acc_best;
  logic [29:0]           acc_second;
  logic [29:0]           new_best;
  logic [29:0]           new_second;

  assign {h8_last, h8_first_pass, h8_row, h8_slot, h8_re} = h8_tag;

  always_comb begin
    h8_row_bit = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (h8_row == 3'(r)) begin
        h8_row_bit[r] = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      h8_ids[l] = id_at(lane_ids[l], h8_slots[l][24 +: PLACE_W]);
    end
  end

  always_comb begin
    pass_best = '0;
    pass_second = '0;
    for (int l = 0; l < LANES; l++) begin
      pass_best = pass_best |
                  ({30{h8_best[l]}} & {h8_slots[l][ENTRY_W-1], h8_ids[l], h8_slots[l][23:0]});
      pass_second = pass_second |
                    ({30{h8_second[l]}} & {h8_slots[l][ENTRY_W-1], h8_ids[l], h8_slots[l][23:0]});
    end
  end

  always_comb begin
    if (h8_first_pass) begin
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

  assign best_moves = h8_first_pass || ahead_of(pass_best, acc_best);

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

  // rows read so far by the group now arriving
  logic [ROWS-1:0] group_read;
  logic [ROWS-1:0] group_read_next;

  assign group_read_next = (h8_first_pass ? '0 : group_read) | h8_row_bit;

  always_ff @(posedge clk) begin
    if (h8_valid) begin
      group_read <= group_read_next;
    end
  end

  logic            buffer_sel;           // buffer of the group now arriving
  logic            g10_valid;
  logic            g10_sel;
  logic [ROWS-1:0] g10_read;
  logic [3:0]      g10_slot;
  logic [5:0]      g10_re;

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
      g10_read <= group_read_next;
      g10_slot <= h8_slot;
      g10_re <= h8_re;
    end
  end

  // GROUP BUFFERS

  // Two buffers, because the next group's first pass arrives while this one is pruned. A row of a
  // lane only ever holds IDs placed at that row or above, so it exists where the table fills it.
  logic [ENTRY_W-1:0] group [2][ROWS][LANES];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < ROWS; r++) begin : g_part
      logic part_clk;

      iht_clock_gate u_gate (
        .clk         (clk),
        .enable      ((h8_valid && (buffer_sel == 1'(b)) && (h8_row == 3'(r))) || rst),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
      );

      for (genvar l = 0; l < LANES; l++) begin : g_cell
        if (iht_pkg::place_id(LANES, l, r) >= 0) begin : g_used
          logic [ENTRY_W-1:0] entry;

          always_ff @(posedge part_clk) begin
            entry <= h8_slots[l];
          end

          assign group[b][r][l] = entry;
        end else begin : g_empty
          assign group[b][r][l] = '0;
        end
      end
    end
  end

  // STAGE 10: PRUNE AND STOP

  logic [17:0]                gap;                  // second - best, in units of 64
  logic [ROWS-1:0][LANES-1:0] keep;
  logic                       lead;
  logic                       single;
  logic                       stop;
  logic [1:0]                 reason;
  logic [9:0]                 margin;
  logic [4:0]                 best_id;
  logic [3:0]                 id_less;
  logic [1:0]                 rank;
  logic [23:0]                word;

  // Rows that the group did not read still hold an older group.
  for (genvar r = 0; r < ROWS; r++) begin : g_prune_row
    for (genvar l = 0; l < LANES; l++) begin : g_prune
      assign keep[r][l] = g10_read[r] && group[g10_sel][r][l][ENTRY_W-1] &&
                          ({1'b0, group[g10_sel][r][l][23:0]} <= acc_prune);
    end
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

  logic                       g11_valid;
  logic                       g11_sel;
  logic [3:0]                 g11_slot;
  logic [ROWS-1:0][LANES-1:0] g11_keep;
  logic                       g11_stop;
  logic [23:0]                g11_word;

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
      g11_stop <= stop;
      g11_word <= word;
    end
  end

  // STAGE 11: COMPACTION

  // Each lane's survivors move down to its lowest rows in their present order, so row j takes the
  // entry of the j-th kept row and never one from below it. The next group may overwrite the group
  // buffer from the next cycle on, so the write-back takes its entries from registers of its own.
  logic                       back_clk;
  logic [ROWS-1:0][LANES-1:0] pack_keep;
  logic                       back_keep [ROWS][LANES];
  logic [PLACE_W-1:0]         back_place [ROWS][LANES];
  logic [23:0]                back_metric [ROWS][LANES];
  logic [ROWS-1:0]            live_rows;
  logic [2:0]                 live_count;
  logic [5:0]                 result_base;

  iht_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (g11_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_pack
    localparam int USED = iht_pkg::lane_rows(LANES, l);

    logic [2:0]         below [ROWS];                 // kept rows under row r
    logic [ROWS-1:0]    packed_keep;
    logic [ENTRY_W-1:0] packed_entry [ROWS];

    always_comb begin
      below[0] = 3'd0;
      for (int r = 1; r < ROWS; r++) begin
        below[r] = below[r-1] + 3'(g11_keep[r-1][l]);
      end
      for (int j = 0; j < ROWS; j++) begin
        packed_keep[j] = 1'b0;
        packed_entry[j] = '0;
        for (int r = j; r < USED; r++) begin
          if (g11_keep[r][l] && (below[r] == 3'(j))) begin
            packed_keep[j] = 1'b1;
            packed_entry[j] = packed_entry[j] | group[g11_sel][r][l];
          end
        end
      end
    end

    for (genvar j = 0; j < ROWS; j++) begin : g_back
      assign pack_keep[j][l] = packed_keep[j];

      if (j < USED) begin : g_used
        always_ff @(posedge back_clk) begin
          back_keep[j][l] <= packed_keep[j];
          back_place[j][l] <= packed_entry[j][24 +: PLACE_W];
          back_metric[j][l] <= packed_entry[j][23:0];
        end
      end else begin : g_empty
        assign back_keep[j][l] = 1'b0;
        assign back_place[j][l] = '0;
        assign back_metric[j][l] = 24'd0;
      end
    end
  end

  // The rows that hold a survivor are the lowest ones, up to the lane with the most.
  always_comb begin
    live_count = 3'd0;
    for (int j = 0; j < ROWS; j++) begin
      live_rows[j] = |pack_keep[j];
      live_count = live_count + 3'(live_rows[j]);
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
      result_rows <= live_count;
      result_word <= g11_word;
      result_base <= 6'(ROWS * g11_slot);
    end
  end

  // STAGE 12: WRITE-BACK

  // Rows 0 to n - 1 go out on consecutive cycles, the first with the result; the window reserved
  // at issue keeps the next result away until the last row has left.
  logic [2:0] write_next;
  logic [2:0] write_end;
  logic [2:0] write_part;

  assign write_part = result_valid ? 3'd0 : write_next;
  assign write_valid = result_valid ? (!result_stop && (result_rows != 3'd0)) : (write_next < write_end);
  assign write_row = result_base + 6'(write_part);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_next <= 3'd0;
      write_end <= 3'd0;
    end else if (result_valid) begin
      write_next <= 3'd1;
      write_end <= result_stop ? 3'd0 : result_rows;
    end else if (write_valid) begin
      write_next <= write_next + 3'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_slots[l] = '0;
      for (int j = 0; j < ROWS; j++) begin
        if (write_part == 3'(j)) begin
          write_slots[l] = {back_keep[j][l], id_at(lane_ids[l], back_place[j][l]), back_metric[j][l]};
        end
      end
    end
  end

  // ASSERTIONS
  // The checks start one edge after the first edge that sees the reset high. A disable condition
  // reads the flag as that edge leaves it, so a flag set by the reset edge itself would let the
  // edge check a start state that no reset has cleared. Shift mode clears both flags from its first
  // edge until the next reset, because the clock gates then pass every edge and the state is free.
  // The flags are read by nothing else, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (rst)
      reset_seen <= 1'b1;
    checks_on <= reset_seen && !scan_en;
  end

  logic [LANES-1:0] h8_filled;
  logic [LANES-1:0] h8_live;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      h8_live[l] = h8_slots[l][ENTRY_W-1];
    end
    h8_filled = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (h8_row == 3'(r)) begin
        h8_filled = place_filled[r];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on) result_valid |-> write_next >= write_end)
    else $error("write-back of slot %0d started before the previous one ended", result_slot);
  assert property (@(posedge clk) disable iff (rst || !checks_on) h8_valid && g10_valid |-> buffer_sel != g10_sel)
    else $error("group buffer %0d written while its group is pruned", g10_sel);
  assert property (@(posedge clk) disable iff (rst || !checks_on) g10_valid |-> acc_second[29])
    else $error("group of slot %0d has no second survivor", g10_slot);
  assert property (@(posedge clk) disable iff (rst || !checks_on) h8_valid |-> h8_row < 3'(ROWS))
    else $error("pass of slot %0d reads row %0d of %0d", h8_slot, h8_row, ROWS);
  assert property (@(posedge clk) disable iff (rst || !checks_on) h8_valid |-> h8_live != '0)
    else $error("pass of slot %0d row %0d holds no survivor", h8_slot, h8_row);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   h8_valid && !h8_first_pass |-> (group_read & h8_row_bit) == '0)
    else $error("group of slot %0d reads row %0d twice", h8_slot, h8_row);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   g10_valid |-> g10_read[0] && (g10_read & (g10_read + ROWS'(1))) == '0)
    else $error("group of slot %0d read rows %b, not the lowest ones", g10_slot, g10_read);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   result_valid && !result_stop |->
                   result_rows != 3'd0 && (ROWS'((1 << result_rows) - 1) & ~$past(g10_read, 2)) == '0)
    else $error("slot %0d keeps %0d rows, more than its rows read", result_slot, result_rows);

  for (genvar l = 0; l < LANES; l++) begin : g_place_check
    logic [ROWS-1:0] kept;
    logic [ROWS-1:0] packed_kept;
    logic [2:0]      kept_count;

    always_comb begin
      for (int j = 0; j < ROWS; j++) begin
        kept[j] = g11_keep[j][l];
        packed_kept[j] = back_keep[j][l];
      end
    end

    always_ff @(posedge clk) begin
      if (g11_valid) begin
        kept_count <= 3'($countones(kept));
      end
    end

    // Row r of a lane holds IDs placed at row r or above, because survivors only move down.
    assert property (@(posedge clk) disable iff (rst || !checks_on)
                     h8_valid && h8_live[l] |-> h8_filled[l] && (h8_slots[l][24 +: PLACE_W] >= PLACE_W'(h8_row)) &&
                     (32'(h8_slots[l][24 +: PLACE_W]) < iht_pkg::lane_rows(LANES, l)))
      else $error("lane %0d holds place row %0d at row %0d", l, h8_slots[l][24 +: PLACE_W], h8_row);

    // A lane's survivors fill its lowest rows, as many as it kept, in ascending place order.
    assert property (@(posedge clk) disable iff (rst || !checks_on)
                     result_valid |-> 3'($countones(packed_kept)) == kept_count &&
                                      (packed_kept & (packed_kept + ROWS'(1))) == '0)
      else $error("slot %0d lane %0d packs rows %b of %0d survivors", result_slot, l, packed_kept, kept_count);
    for (genvar j = 1; j < ROWS; j++) begin : g_order
      assert property (@(posedge clk) disable iff (rst || !checks_on)
                       result_valid && back_keep[j][l] |-> back_place[j][l] > back_place[j-1][l])
        else $error("slot %0d lane %0d row %0d holds place row %0d after %0d", result_slot, l, j,
                    back_place[j][l], back_place[j-1][l]);
    end
  end

endmodule
