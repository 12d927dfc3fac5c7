// RE buffer: two banks of 512 REs, each two macros wide and two deep.
module re_buffer
  import iht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // write port (ingest, filling bank)
  input  logic                  wr_en,
  input  logic                  wr_bank,
  input  logic [RE_INDEX_W-1:0] wr_index,
  input  logic [BEAT_W-1:0]     wr_data,

  // read port (matched filter, working bank); data in the next cycle
  input  logic                  rd_en,
  input  logic                  rd_bank,
  input  logic [RE_INDEX_W-1:0] rd_index,
  output logic [BEAT_W-1:0]     rd_data
);

  localparam int HALF_W = BEAT_W / 2;

  // Macro m = 4 bank + 2 depth + half; depth is the top index bit
  logic [7:0]        write_hit;
  logic [7:0]        read_hit;
  logic [HALF_W-1:0] macro_data [8];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar depth = 0; depth < 2; depth++) begin : g_depth
      for (genvar half = 0; half < 2; half++) begin : g_half
        localparam int M = 4 * bank + 2 * depth + half;

        assign write_hit[M] = wr_en & (wr_bank == bank[0]) & (wr_index[8] == depth[0]);
        assign read_hit[M]  = rd_en & (rd_bank == bank[0]) & (rd_index[8] == depth[0]);

        iht_sram_256x64 u_sram (
          .clk   (clk),
          .ce    (write_hit[M] | read_hit[M]),
          .we    (write_hit[M]),
          .addr  (write_hit[M] ? wr_index[7:0] : rd_index[7:0]),
          .wdata (wr_data[HALF_W*half +: HALF_W]),
          .rdata (macro_data[M])
        );
      end
    end
  end

  // READ SELECT
  logic read_bank_q;
  logic read_depth_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank_q  <= 1'b0;
      read_depth_q <= 1'b0;
    end else if (rd_en) begin
      read_bank_q  <= rd_bank;
      read_depth_q <= rd_index[8];
    end
  end

  always_comb begin
    case ({read_bank_q, read_depth_q})
      2'b00:   rd_data = {macro_data[1], macro_data[0]};
      2'b01:   rd_data = {macro_data[3], macro_data[2]};
      2'b10:   rd_data = {macro_data[5], macro_data[4]};
      default: rd_data = {macro_data[7], macro_data[6]};
    endcase
  end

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
      assert ((write_hit & read_hit) == 8'b0)
        else $error("RE buffer macro read and written in one cycle (hits %b)", write_hit & read_hit);
  end

endmodule
