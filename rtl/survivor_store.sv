// Survivor rows of the ten contexts, two lane slots per word of each register file macro.
module survivor_store #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   read_valid,       // loop cycle 0
  input  logic                   read_first,
  input  logic [2:0]             read_hyp_row,     // row inside the context
  input  logic [5:0]             read_row,
  output logic [LANES-1:0]       slot_valid,       // loop cycle 2
  output logic [LANES-1:0][4:0]  slot_id,
  output logic [LANES-1:0][23:0] slot_metric,

  input  logic                   write_valid,      // registered here, written in the next cycle
  input  logic [5:0]             write_row,
  input  logic [LANES-1:0][29:0] write_slots
);

  localparam int ROWS = iht_pkg::hyp_rows(LANES);
  localparam int MACROS = (LANES + 1) / 2;

  // PLACEMENT

  // one entry for every value of a row number, empty beyond the context's rows
  logic [LANES-1:0][7:0]      place_filled;
  logic [LANES-1:0][7:0][4:0] place_id;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_place
    for (genvar r = 0; r < 8; r++) begin : g_row_place
      localparam int ID = (r < ROWS) ? iht_pkg::place_id(LANES, l, r) : -1;

      assign place_filled[l][r] = ID >= 0;
      assign place_id[l][r] = (ID >= 0) ? 5'(ID) : 5'd0;
    end
  end

  // READ

  logic                    first_q;
  logic [2:0]              hyp_row_q;
  logic [MACROS-1:0][63:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      hyp_row_q <= 3'd0;
    end else begin
      first_q <= read_valid && read_first;
      hyp_row_q <= read_hyp_row;
    end
  end

  // The first RE of an RB reads no row: every place that the table fills holds its hypothesis with
  // metric 0.
  for (genvar l = 0; l < LANES; l++) begin : g_slot
    always_ff @(posedge clk) begin
      if (first_q) begin
        slot_valid[l] <= place_filled[l][hyp_row_q];
        slot_id[l] <= place_id[l][hyp_row_q];
        slot_metric[l] <= 24'd0;
      end else begin
        {slot_valid[l], slot_id[l], slot_metric[l]} <= read_data[l / 2][32 * (l % 2) +: 30];
      end
    end
  end

  // WRITE

  logic                    write_valid_q;
  logic [5:0]              write_row_q;
  logic [LANES-1:0][29:0]  write_slots_q;
  logic [MACROS-1:0][63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_row_q <= write_row;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_slots_q <= write_slots;
    end
  end

  // Only the slots are registered. The spare bits of each word and the unused upper half of the
  // last macro are constant 0, which the synthesized netlist also makes them from the first cycle.
  for (genvar m = 0; m < MACROS; m++) begin : g_word
    assign write_data[m][31:0] = {2'b00, write_slots_q[2 * m]};
    if (2 * m + 1 < LANES) begin : g_upper
      assign write_data[m][63:32] = {2'b00, write_slots_q[2 * m + 1]};
    end else begin : g_spare
      assign write_data[m][63:32] = 32'd0;
    end
  end

  // MACROS

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    iht_regfile_64x64 u_regfile (
      .clk     (clk),
      .rd_en   (read_valid && !read_first),
      .rd_addr (read_row),
      .rd_data (read_data[m]),
      .wr_en   (write_valid_q),
      .wr_addr (write_row_q),
      .wr_data (write_data[m])
    );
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

  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   read_valid && !read_first && write_valid_q |-> read_row != write_row_q)
    else $error("survivor row %0d read and written in one cycle", read_row);

  // Rows written since their last read. A group reads only the rows that its context's previous
  // group wrote, since the rows above its survivors are left as they were.
  logic [63:0] fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '0;
    end else begin
      if (read_valid && !read_first) begin
        fresh[read_row] <= 1'b0;
      end
      if (write_valid_q) begin
        fresh[write_row_q] <= 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   read_valid && !read_first |-> fresh[read_row])
    else $error("survivor row %0d read without a write since its last read", read_row);
  assert property (@(posedge clk) disable iff (rst || !checks_on) write_valid_q |-> !fresh[write_row_q])
    else $error("survivor row %0d written twice without a read between", write_row_q);

  // Survivors only move down within their lane, so a slot read from a row holds nothing or an ID of
  // that lane whose place row is at least the row. The first RE gives every place its own ID.
  logic [LANES-1:0][31:0]      id_held;
  logic [LANES-1:0][31:0][2:0] id_row;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_ids
    for (genvar id = 0; id < 32; id++) begin : g_id
      localparam int ROW = (id < iht_pkg::HYPS) ? iht_pkg::place_row(LANES, l, id) : -1;

      assign id_held[l][id] = ROW >= 0;
      assign id_row[l][id] = (ROW >= 0) ? 3'(ROW) : 3'd0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_place_check
    assert property (@(posedge clk) disable iff (rst || !checks_on)
                     $past(read_valid, 2) && slot_valid[l] |->
                     place_filled[l][$past(read_hyp_row, 2)] && id_held[l][slot_id[l]] &&
                     (id_row[l][slot_id[l]] >= $past(read_hyp_row, 2)))
      else $error("lane %0d read ID %0d at row %0d, which is not its place or one below it", l,
                  slot_id[l], $past(read_hyp_row, 2));
    assert property (@(posedge clk) disable iff (rst || !checks_on)
                     $past(read_valid && read_first, 2) |->
                     slot_valid[l] == place_filled[l][$past(read_hyp_row, 2)] &&
                     (!slot_valid[l] || slot_id[l] == place_id[l][$past(read_hyp_row, 2)]))
      else $error("lane %0d starts row %0d with ID %0d, not the hypothesis of its place", l,
                  $past(read_hyp_row, 2), slot_id[l]);
  end

endmodule
