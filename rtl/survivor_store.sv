// Survivor rows of the ten contexts, two lane slots per word of each register file macro.
module survivor_store #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   read_valid,       // loop cycle 0
  input  logic                   read_first,
  input  logic [2:0]             read_pass,
  input  logic [5:0]             read_row,
  output logic [LANES-1:0]       slot_valid,       // loop cycle 2
  output logic [LANES-1:0][4:0]  slot_id,
  output logic [LANES-1:0][23:0] slot_metric,

  input  logic                   write_valid,      // registered here, written in the next cycle
  input  logic [5:0]             write_row,
  input  logic [LANES-1:0][29:0] write_slots
);

  localparam int HYPS = 25;
  localparam int MACROS = (LANES + 1) / 2;

  // READ

  logic                    first_q;
  logic [2:0]              pass_q;
  logic [MACROS-1:0][63:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      pass_q <= 3'd0;
    end else begin
      first_q <= read_valid && read_first;
      pass_q <= read_pass;
    end
  end

  // The first RE of an RB reads no row: every hypothesis is a survivor with metric 0.
  for (genvar l = 0; l < LANES; l++) begin : g_slot
    logic [5:0] position;

    assign position = 6'(pass_q) * 6'(LANES) + 6'(l);

    always_ff @(posedge clk) begin
      if (first_q) begin
        slot_valid[l] <= position < 6'(HYPS);
        slot_id[l] <= position[4:0];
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

  // The checks start with the first reset, before which the state is unknown. The flag is read by
  // nothing else, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   read_valid && !read_first && write_valid_q |-> read_row != write_row_q)
    else $error("survivor row %0d read and written in one cycle", read_row);

endmodule
