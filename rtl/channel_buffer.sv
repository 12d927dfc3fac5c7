// Channel buffer: one 64x256 macro a bank, a record a word.
module channel_buffer
  import iht_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // write port (ingest, filling bank)
  input  logic                      wr_en,
  input  logic                      wr_bank,
  input  logic [RECORD_INDEX_W-1:0] wr_index,
  input  logic [RECORD_W-1:0]       wr_data,

  // read port (matched filter, working bank); data in the next cycle
  input  logic                      rd_en,
  input  logic                      rd_bank,
  input  logic [RECORD_INDEX_W-1:0] rd_index,
  output logic [RECORD_W-1:0]       rd_data
);

  logic [1:0]          write_hit;
  logic [1:0]          read_hit;
  logic [RECORD_W-1:0] macro_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign write_hit[bank] = wr_en & (wr_bank == bank[0]);
    assign read_hit[bank]  = rd_en & (rd_bank == bank[0]);

    iht_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (write_hit[bank] | read_hit[bank]),
      .we    (write_hit[bank]),
      .addr  (write_hit[bank] ? wr_index : rd_index),
      .wdata (wr_data),
      .rdata (macro_data[bank])
    );
  end

  // READ SELECT
  logic read_bank_q;

  always_ff @(posedge clk) begin
    if (rst)
      read_bank_q <= 1'b0;
    else if (rd_en)
      read_bank_q <= rd_bank;
  end

  assign rd_data = read_bank_q ? macro_data[1] : macro_data[0];

  // CHECKS
  // The checks start with the first reset, before which the state is unknown. Shift mode stops
  // them until the next reset, because the block's state is free there. The flag is read by
  // nothing else, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      checks_on <= 1'b0;
    else if (rst)
      checks_on <= 1'b1;
  end

  // A single-port macro takes one access per cycle
  always_ff @(posedge clk) begin
    if (checks_on && !rst)
      assert ((write_hit & read_hit) == 2'b0)
        else $error("channel buffer macro read and written in one cycle (hits %b)", write_hit & read_hit);
  end

endmodule
