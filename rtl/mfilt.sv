// Shared matched filter: z = H^H y, |y|^2 and the Gram terms of a record, one RE per cycle.
module mfilt
  import iht_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // fetch from the scheduler
  input  logic                          work_bank,
  input  logic                          fetch_valid,
  input  logic [SLOT_W-1:0]             fetch_slot,
  input  logic [RE_W-1:0]               fetch_re,

  // RE buffer read port
  output logic                          re_rd_en,
  output logic                          re_rd_bank,
  output logic [RE_INDEX_W-1:0]         re_rd_index,
  input  logic [BEAT_W-1:0]             re_rd_data,

  // channel buffer read port
  output logic                          rec_rd_en,
  output logic                          rec_rd_bank,
  output logic [RECORD_INDEX_W-1:0]     rec_rd_index,
  input  logic [RECORD_W-1:0]           rec_rd_data,

  // results, in fetch order
  output logic                          mf_valid,
  output logic [SLOT_W-1:0]             mf_slot,
  output logic [RE_W-1:0]               mf_re,
  output logic signed [ZS_W-1:0]        mf_zs0_i,
  output logic signed [ZS_W-1:0]        mf_zs0_q,
  output logic signed [ZS_W-1:0]        mf_zs1_i,
  output logic signed [ZS_W-1:0]        mf_zs1_q,
  output logic        [E_W-1:0]         mf_e,
  output logic                          mf_gram_valid,
  output logic        [GRAM_W-1:0]      mf_g00,
  output logic        [GRAM_W-1:0]      mf_g11,
  output logic signed [GRAM_W-1:0]      mf_g01_i,
  output logic signed [GRAM_W-1:0]      mf_g01_q
);

  localparam int ANTENNAS  = 4;
  localparam int PROD_W    = 33;        // 16 x 17 product, or two 16 x 16 squares
  localparam int SUM_W     = 35;        // eight products
  localparam int SHIFT     = 16;

  // The 19-bit quotient overflows 18 bits when its two top bits differ
  function automatic logic signed [ZS_W-1:0] saturate(input logic signed [SUM_W-1:0] value);
    logic [SUM_W-SHIFT-1:0] shifted;
    shifted = value[SUM_W-1:SHIFT];
    if (shifted[ZS_W] != shifted[ZS_W-1])
      return {shifted[ZS_W], {(ZS_W-1){~shifted[ZS_W]}}};
    return shifted[ZS_W-1:0];
  endfunction

  function automatic logic [E_W-1:0] power_sum(input logic [SUM_W-1:0] value);
    return E_W'(value >> SHIFT);
  endfunction

  // VALID CHAIN
  logic                  fetch_q_valid;
  logic                  read_valid;
  logic                  data_valid;
  logic                  product_valid;
  logic                  gram_product_valid;

  logic [SLOT_W-1:0]     fetch_q_slot;
  logic [RE_W-1:0]       fetch_q_re;
  logic                  fetch_q_bank;
  logic [SLOT_W-1:0]     read_slot;
  logic [RE_W-1:0]       read_re;
  logic [SLOT_W-1:0]     data_slot;
  logic [RE_W-1:0]       data_re;
  logic [SLOT_W-1:0]     product_slot;
  logic [RE_W-1:0]       product_re;

  logic                  data_record_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_q_valid      <= 1'b0;
      read_valid         <= 1'b0;
      data_valid         <= 1'b0;
      product_valid      <= 1'b0;
      gram_product_valid <= 1'b0;
      mf_valid           <= 1'b0;
      mf_gram_valid      <= 1'b0;
    end else begin
      fetch_q_valid      <= fetch_valid;
      read_valid         <= fetch_q_valid;
      data_valid         <= read_valid;
      product_valid      <= data_valid;
      gram_product_valid <= data_valid & data_record_start;
      mf_valid           <= product_valid;
      mf_gram_valid      <= gram_product_valid;
    end
  end

  // FETCH AND BUFFER ADDRESS
  always_ff @(posedge clk) begin
    fetch_q_slot <= fetch_slot;
    fetch_q_re   <= fetch_re;
    fetch_q_bank <= work_bank;
    read_slot    <= fetch_q_slot;
    read_re      <= fetch_q_re;
  end

  // slot * 48 + re and slot * 6 + re / 8
  assign re_rd_en     = fetch_q_valid;
  assign re_rd_bank   = fetch_q_bank;
  assign re_rd_index  = (RE_INDEX_W'(fetch_q_slot) << 5) + (RE_INDEX_W'(fetch_q_slot) << 4) + RE_INDEX_W'(fetch_q_re);
  assign rec_rd_en    = fetch_q_valid;
  assign rec_rd_bank  = fetch_q_bank;
  assign rec_rd_index = (RECORD_INDEX_W'(fetch_q_slot) << 2) + (RECORD_INDEX_W'(fetch_q_slot) << 1)
                      + RECORD_INDEX_W'(fetch_q_re[RE_W-1:3]);

  // CLOCK GATES
  logic pipe_clk;
  logic gram_clk;

  iht_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (read_valid | data_valid | product_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  iht_clock_gate u_gram_gate (
    .clk         (clk),
    .enable      ((data_valid & data_record_start) | gram_product_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gram_clk)
  );

  // READ DATA AND PRE-ADDS
  // A complex product conj(h) x takes three real products (Gauss):
  //   re = xi (hi - hq) + hq (xi + xq),  im = xi (hi - hq) + hi (xq - xi)
  // The sums and differences are formed here, where the macro output leaves time for them.
  logic signed [15:0] y_i     [ANTENNAS];
  logic signed [15:0] y_q     [ANTENNAS];
  logic signed [15:0] h_i     [ANTENNAS][2];
  logic signed [15:0] h_q     [ANTENNAS][2];
  logic signed [16:0] y_sum   [ANTENNAS];
  logic signed [16:0] y_diff  [ANTENNAS];
  logic signed [16:0] h_diff  [ANTENNAS][2];
  logic signed [16:0] h1_sum  [ANTENNAS];
  logic signed [16:0] h1_diff [ANTENNAS];

  logic signed [15:0] read_y_i [ANTENNAS];
  logic signed [15:0] read_y_q [ANTENNAS];
  logic signed [15:0] read_h_i [ANTENNAS][2];
  logic signed [15:0] read_h_q [ANTENNAS][2];

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      read_y_i[a] = re_rd_data[32*a +: 16];
      read_y_q[a] = re_rd_data[32*a+16 +: 16];
      for (int k = 0; k < 2; k++) begin
        read_h_i[a][k] = rec_rd_data[BEAT_W*k+32*a +: 16];
        read_h_q[a][k] = rec_rd_data[BEAT_W*k+32*a+16 +: 16];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    data_slot <= read_slot;
    data_re   <= read_re;
    for (int a = 0; a < ANTENNAS; a++) begin
      y_i[a]     <= read_y_i[a];
      y_q[a]     <= read_y_q[a];
      y_sum[a]   <= 17'(read_y_i[a]) + 17'(read_y_q[a]);
      y_diff[a]  <= 17'(read_y_q[a]) - 17'(read_y_i[a]);
      for (int k = 0; k < 2; k++) begin
        h_i[a][k]    <= read_h_i[a][k];
        h_q[a][k]    <= read_h_q[a][k];
        h_diff[a][k] <= 17'(read_h_i[a][k]) - 17'(read_h_q[a][k]);
      end
      h1_sum[a]  <= 17'(read_h_i[a][1]) + 17'(read_h_q[a][1]);
      h1_diff[a] <= 17'(read_h_q[a][1]) - 17'(read_h_i[a][1]);
    end
  end

  assign data_record_start = (data_re[2:0] == 3'd0);

  // PRODUCTS
  logic signed [PROD_W-1:0] z_common [ANTENNAS][2];
  logic signed [PROD_W-1:0] z_real   [ANTENNAS][2];
  logic signed [PROD_W-1:0] z_imag   [ANTENNAS][2];
  logic signed [PROD_W-1:0] e_part   [ANTENNAS];

  always_ff @(posedge pipe_clk) begin
    product_slot <= data_slot;
    product_re   <= data_re;
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int k = 0; k < 2; k++) begin
        z_common[a][k] <= PROD_W'(y_i[a] * h_diff[a][k]);
        z_real[a][k]   <= PROD_W'(h_q[a][k] * y_sum[a]);
        z_imag[a][k]   <= PROD_W'(h_i[a][k] * y_diff[a]);
      end
      e_part[a] <= PROD_W'(y_i[a] * y_i[a]) + PROD_W'(y_q[a] * y_q[a]);
    end
  end

  // Gram terms, with conj(h0) h1 by the same three products
  logic signed [PROD_W-1:0] g00_part   [ANTENNAS];
  logic signed [PROD_W-1:0] g11_part   [ANTENNAS];
  logic signed [PROD_W-1:0] g01_common [ANTENNAS];
  logic signed [PROD_W-1:0] g01_real   [ANTENNAS];
  logic signed [PROD_W-1:0] g01_imag   [ANTENNAS];

  always_ff @(posedge gram_clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      g00_part[a]   <= PROD_W'(h_i[a][0] * h_i[a][0]) + PROD_W'(h_q[a][0] * h_q[a][0]);
      g11_part[a]   <= PROD_W'(h_i[a][1] * h_i[a][1]) + PROD_W'(h_q[a][1] * h_q[a][1]);
      g01_common[a] <= PROD_W'(h_i[a][1] * h_diff[a][0]);
      g01_real[a]   <= PROD_W'(h_q[a][0] * h1_sum[a]);
      g01_imag[a]   <= PROD_W'(h_i[a][0] * h1_diff[a]);
    end
  end

  // SUMS OVER ANTENNAS
  function automatic logic signed [SUM_W-1:0] gauss_sum(input logic signed [PROD_W-1:0] common [ANTENNAS],
                                                        input logic signed [PROD_W-1:0] other [ANTENNAS]);
    logic signed [SUM_W-1:0] total;
    total = '0;
    for (int a = 0; a < ANTENNAS; a++)
      total = total + SUM_W'(common[a]) + SUM_W'(other[a]);
    return total;
  endfunction

  function automatic logic signed [SUM_W-1:0] antenna_sum(input logic signed [PROD_W-1:0] part [ANTENNAS]);
    return SUM_W'(part[0]) + SUM_W'(part[1]) + SUM_W'(part[2]) + SUM_W'(part[3]);
  endfunction

  logic signed [PROD_W-1:0] common_column [2][ANTENNAS];
  logic signed [PROD_W-1:0] real_column   [2][ANTENNAS];
  logic signed [PROD_W-1:0] imag_column   [2][ANTENNAS];

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int k = 0; k < 2; k++) begin
        common_column[k][a] = z_common[a][k];
        real_column[k][a]   = z_real[a][k];
        imag_column[k][a]   = z_imag[a][k];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    mf_slot  <= product_slot;
    mf_re    <= product_re;
    mf_zs0_i <= saturate(gauss_sum(common_column[0], real_column[0]));
    mf_zs0_q <= saturate(gauss_sum(common_column[0], imag_column[0]));
    mf_zs1_i <= saturate(gauss_sum(common_column[1], real_column[1]));
    mf_zs1_q <= saturate(gauss_sum(common_column[1], imag_column[1]));
    mf_e     <= power_sum(antenna_sum(e_part));
  end

  always_ff @(posedge gram_clk) begin
    mf_g00   <= power_sum(antenna_sum(g00_part));
    mf_g11   <= power_sum(antenna_sum(g11_part));
    mf_g01_i <= saturate(gauss_sum(g01_common, g01_real));
    mf_g01_q <= saturate(gauss_sum(g01_common, g01_imag));
  end

endmodule
