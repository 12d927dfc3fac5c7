// Matched filter: exact z = H^H y and |y|^2 of an RE in two cycles, the Gram terms in two more or alongside.
module mfilt
  import iht_pkg::*;
#(
  parameter bit GRAM_ARRAY = 1'b0       // Gram terms on products of their own
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // fetch from the scheduler
  input  logic                          work_bank,
  input  logic                          fetch_valid,
  output logic                          fetch_ready,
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
  output logic signed [Z_W-1:0]         mf_z0_i,
  output logic signed [Z_W-1:0]         mf_z0_q,
  output logic signed [Z_W-1:0]         mf_z1_i,
  output logic signed [Z_W-1:0]         mf_z1_q,
  output logic        [E_W-1:0]         mf_e,
  output logic                          mf_gram_valid,
  output logic        [POWER_W-1:0]     mf_g00,
  output logic        [POWER_W-1:0]     mf_g11,
  output logic signed [Z_W-1:0]         mf_g01_i,
  output logic signed [Z_W-1:0]         mf_g01_q,
  output logic [4:0]                    mf_cut            // shift of the record's estimates
);

  localparam int ANTENNAS = 4;
  localparam int SUM_W    = Z_W;        // four 16 x 17 products, or a complex sum over the antennas
  localparam int SQUARE_W = 33;         // four squares
  localparam int SHIFT    = 16;

  // Steps of one fetch. A fetch that starts a record takes all four on the shared array, any other
  // the last two.
  typedef enum logic [1:0] {
    STEP_G01 = 2'd0,                    // conj(H0) H1, |H0|^2 real parts
    STEP_G11 = 2'd1,                    // conj(H1) H1, |H0|^2 imaginary parts
    STEP_Z0  = 2'd2,                    // conj(H0) y, |y|^2 real parts
    STEP_Z1  = 2'd3                     // conj(H1) y, |y|^2 imaginary parts
  } step_t;

  // FETCH

  logic                      request_valid;
  logic                      request_bank;
  logic [SLOT_W-1:0]         request_slot;
  logic [RE_W-1:0]           request_re;
  logic                      load_valid;
  step_t                     load_step;
  logic [SLOT_W-1:0]         load_slot;
  logic [RE_W-1:0]           load_re;
  logic                      load_gram;
  logic                      fetch_take;
  logic                      request_gram;

  // The macros hold their read data until the next read, and every step of a fetch loads its
  // operands from them. A new read may therefore only land after the last step has loaded.
  assign fetch_ready = !request_valid && !(load_valid && !load_step[1]);
  assign fetch_take = fetch_valid && fetch_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fetch_take;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= work_bank;
    request_slot <= fetch_slot;
    request_re   <= fetch_re;
  end

  assign request_gram = request_re[2:0] == 3'd0;

  // slot * 48 + re and slot * 6 + re / 8
  assign re_rd_en     = request_valid;
  assign re_rd_bank   = request_bank;
  assign re_rd_index  = (RE_INDEX_W'(request_slot) << 5) + (RE_INDEX_W'(request_slot) << 4)
                      + RE_INDEX_W'(request_re);
  assign rec_rd_en    = request_valid;
  assign rec_rd_bank  = request_bank;
  assign rec_rd_index = (RECORD_INDEX_W'(request_slot) << 2) + (RECORD_INDEX_W'(request_slot) << 1)
                      + RECORD_INDEX_W'(request_re[RE_W-1:3]);

  // STEP SEQUENCE

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_step  <= STEP_Z0;
    end else if (request_valid) begin
      load_valid <= 1'b1;
      load_step  <= (request_gram && !GRAM_ARRAY) ? STEP_G01 : STEP_Z0;
    end else if (load_valid && (load_step != STEP_Z1)) begin
      load_step  <= step_t'(load_step + 2'd1);
    end else begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      load_slot <= request_slot;
      load_re   <= request_re;
      load_gram <= request_gram;
    end
  end

  // CLOCK GATE
  logic operand_valid;
  logic part_valid;
  logic pipe_clk;

  iht_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (load_valid | operand_valid | part_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // OPERANDS
  // Each step forms conj(h) x over the antennas, and the squares of s. A complex product takes
  // three real products (Gauss): re = xr (hr - hi) + hi (xr + xi), im = xr (hr - hi) + hr (xi - xr).
  // The sums and differences are formed here, where the macro output leaves time for them.
  logic signed [15:0] y_r     [ANTENNAS];
  logic signed [15:0] y_i     [ANTENNAS];
  logic signed [15:0] h0_r    [ANTENNAS];
  logic signed [15:0] h0_i    [ANTENNAS];
  logic signed [15:0] h1_r    [ANTENNAS];
  logic signed [15:0] h1_i    [ANTENNAS];
  logic signed [15:0] pick_hr [ANTENNAS];
  logic signed [15:0] pick_hi [ANTENNAS];
  logic signed [15:0] pick_xr [ANTENNAS];
  logic signed [15:0] pick_xi [ANTENNAS];
  logic signed [15:0] pick_s  [ANTENNAS];

  always_comb begin
    for (int a = 0; a < ANTENNAS; a++) begin
      y_r[a]  = re_rd_data[32*a +: 16];
      y_i[a]  = re_rd_data[32*a+16 +: 16];
      h0_r[a] = rec_rd_data[32*a +: 16];
      h0_i[a] = rec_rd_data[32*a+16 +: 16];
      h1_r[a] = rec_rd_data[BEAT_W+32*a +: 16];
      h1_i[a] = rec_rd_data[BEAT_W+32*a+16 +: 16];

      pick_hr[a] = load_step[0] ? h1_r[a] : h0_r[a];
      pick_hi[a] = load_step[0] ? h1_i[a] : h0_i[a];
      pick_xr[a] = load_step[1] ? y_r[a] : h1_r[a];
      pick_xi[a] = load_step[1] ? y_i[a] : h1_i[a];
      case (load_step)
        STEP_G01: pick_s[a] = h0_r[a];
        STEP_G11: pick_s[a] = h0_i[a];
        STEP_Z0:  pick_s[a] = y_r[a];
        default:  pick_s[a] = y_i[a];
      endcase
    end
  end

  step_t              operand_step;
  logic               operand_gram;
  logic [SLOT_W-1:0]  operand_slot;
  logic [RE_W-1:0]    operand_re;
  logic signed [15:0] x_r       [ANTENNAS];
  logic signed [15:0] h_r       [ANTENNAS];
  logic signed [15:0] h_i       [ANTENNAS];
  logic signed [15:0] s         [ANTENNAS];
  logic signed [16:0] h_diff    [ANTENNAS];   // hr - hi
  logic signed [16:0] x_sum     [ANTENNAS];   // xr + xi
  logic signed [16:0] x_diff    [ANTENNAS];   // xi - xr

  always_ff @(posedge pipe_clk) begin
    operand_step <= load_step;
    operand_gram <= load_gram;
    operand_slot <= load_slot;
    operand_re   <= load_re;
    for (int a = 0; a < ANTENNAS; a++) begin
      x_r[a]    <= pick_xr[a];
      h_r[a]    <= pick_hr[a];
      h_i[a]    <= pick_hi[a];
      s[a]      <= pick_s[a];
      h_diff[a] <= 17'(pick_hr[a]) - 17'(pick_hi[a]);
      x_sum[a]  <= 17'(pick_xr[a]) + 17'(pick_xi[a]);
      x_diff[a] <= 17'(pick_xi[a]) - 17'(pick_xr[a]);
    end
  end

  // PRODUCTS
  // Each pair of antennas gives one tree per sum, registered before the final adds.
  localparam int PAIRS = ANTENNAS / 2;

  logic signed [SUM_W-1:0]    common_sum [PAIRS];
  logic signed [SUM_W-1:0]    real_sum   [PAIRS];
  logic signed [SUM_W-1:0]    imag_sum   [PAIRS];
  logic        [SQUARE_W-1:0] square_sum [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      common_sum[pair] = '0;
      real_sum[pair]   = '0;
      imag_sum[pair]   = '0;
      square_sum[pair] = '0;
      for (int a = 2 * pair; a < 2 * pair + 2; a++) begin
        common_sum[pair] = common_sum[pair] + SUM_W'(x_r[a] * h_diff[a]);
        real_sum[pair]   = real_sum[pair] + SUM_W'(h_i[a] * x_sum[a]);
        imag_sum[pair]   = imag_sum[pair] + SUM_W'(h_r[a] * x_diff[a]);
        square_sum[pair] = square_sum[pair] + SQUARE_W'(s[a] * s[a]);
      end
    end
  end

  step_t                      part_step;
  logic                       part_gram;
  logic [SLOT_W-1:0]          part_slot;
  logic [RE_W-1:0]            part_re;
  logic signed [SUM_W-1:0]    common_part [PAIRS];
  logic signed [SUM_W-1:0]    real_part   [PAIRS];
  logic signed [SUM_W-1:0]    imag_part   [PAIRS];
  logic        [SQUARE_W-1:0] square_part [PAIRS];

  always_ff @(posedge pipe_clk) begin
    part_step   <= operand_step;
    part_gram   <= operand_gram;
    part_slot   <= operand_slot;
    part_re     <= operand_re;
    common_part <= common_sum;
    real_part   <= real_sum;
    imag_part   <= imag_sum;
    square_part <= square_sum;
  end

  // FINAL ADDS
  logic signed [SUM_W-1:0] real_total;
  logic signed [SUM_W-1:0] imag_total;
  logic [POWER_W-1:0]      power_total;
  logic [SQUARE_W-1:0]     square_step;
  logic [SQUARE_W-1:0]     square_first;            // squares of the step before

  // The parts and their sums all stay within 2^33 in size, so the sums need no extra bit.
  assign real_total  = common_part[0] + common_part[1] + real_part[0] + real_part[1];
  assign imag_total  = common_part[0] + common_part[1] + imag_part[0] + imag_part[1];
  assign square_step = square_part[0] + square_part[1];
  assign power_total = POWER_W'(square_step) + POWER_W'(square_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      part_valid    <= 1'b0;
      mf_valid      <= 1'b0;
      mf_gram_valid <= 1'b0;
    end else begin
      operand_valid <= load_valid;
      part_valid    <= operand_valid;
      mf_valid      <= part_valid && (part_step == STEP_Z1);
      mf_gram_valid <= part_valid && (part_step == STEP_Z1) && part_gram;
    end
  end

  // GRAM ARRAY
  // Beside steps Z0 and Z1 the Gram terms take products of their own: conj(H0) H1 over antennas 0
  // and 1, then 2 and 3, and the squares of the h operands, which hold H0 in Z0 and H1 in Z1.
  logic signed [SUM_W-1:0] gram_real_total;
  logic signed [SUM_W-1:0] gram_imag_total;
  logic [POWER_W-1:0]      gram_power_total;

  if (GRAM_ARRAY) begin : g_gram_array
    logic signed [15:0]         half_h0_r [PAIRS];
    logic signed [15:0]         half_h0_i [PAIRS];
    logic signed [15:0]         half_h1_r [PAIRS];
    logic signed [15:0]         half_h1_i [PAIRS];

    always_comb begin
      for (int a = 0; a < PAIRS; a++) begin
        half_h0_r[a] = load_step[0] ? h0_r[a + PAIRS] : h0_r[a];
        half_h0_i[a] = load_step[0] ? h0_i[a + PAIRS] : h0_i[a];
        half_h1_r[a] = load_step[0] ? h1_r[a + PAIRS] : h1_r[a];
        half_h1_i[a] = load_step[0] ? h1_i[a + PAIRS] : h1_i[a];
      end
    end

    logic signed [15:0]         gram_x_r    [PAIRS];
    logic signed [15:0]         gram_h_r    [PAIRS];
    logic signed [15:0]         gram_h_i    [PAIRS];
    logic signed [16:0]         gram_h_diff [PAIRS];
    logic signed [16:0]         gram_x_sum  [PAIRS];
    logic signed [16:0]         gram_x_diff [PAIRS];

    always_ff @(posedge pipe_clk) begin
      if (load_valid && load_gram) begin
        for (int a = 0; a < PAIRS; a++) begin
          gram_x_r[a]    <= half_h1_r[a];
          gram_h_r[a]    <= half_h0_r[a];
          gram_h_i[a]    <= half_h0_i[a];
          gram_h_diff[a] <= 17'(half_h0_r[a]) - 17'(half_h0_i[a]);
          gram_x_sum[a]  <= 17'(half_h1_r[a]) + 17'(half_h1_i[a]);
          gram_x_diff[a] <= 17'(half_h1_i[a]) - 17'(half_h1_r[a]);
        end
      end
    end

    // PRODUCTS
    logic signed [SUM_W-1:0]    gram_common_sum;
    logic signed [SUM_W-1:0]    gram_real_sum;
    logic signed [SUM_W-1:0]    gram_imag_sum;
    logic        [SQUARE_W-1:0] gram_square_sum [PAIRS];

    always_comb begin
      gram_common_sum = '0;
      gram_real_sum   = '0;
      gram_imag_sum   = '0;
      for (int a = 0; a < PAIRS; a++) begin
        gram_common_sum = gram_common_sum + SUM_W'(gram_x_r[a] * gram_h_diff[a]);
        gram_real_sum   = gram_real_sum + SUM_W'(gram_h_i[a] * gram_x_sum[a]);
        gram_imag_sum   = gram_imag_sum + SUM_W'(gram_h_r[a] * gram_x_diff[a]);
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        gram_square_sum[pair] = '0;
        for (int a = 2 * pair; a < 2 * pair + 2; a++)
          gram_square_sum[pair] = gram_square_sum[pair] + SQUARE_W'(h_r[a] * h_r[a])
                                + SQUARE_W'(h_i[a] * h_i[a]);
      end
    end

    logic signed [SUM_W-1:0]    gram_common_part;
    logic signed [SUM_W-1:0]    gram_real_part;
    logic signed [SUM_W-1:0]    gram_imag_part;
    logic        [SQUARE_W-1:0] gram_square_part [PAIRS];

    always_ff @(posedge pipe_clk) begin
      if (operand_valid && operand_gram) begin
        gram_common_part <= gram_common_sum;
        gram_real_part   <= gram_real_sum;
        gram_imag_part   <= gram_imag_sum;
        gram_square_part <= gram_square_sum;
      end
    end

    // FINAL ADDS
    logic signed [SUM_W-1:0] gram_real_step;
    logic signed [SUM_W-1:0] gram_imag_step;
    logic signed [SUM_W-1:0] gram_real_first;    // antennas 0 and 1
    logic signed [SUM_W-1:0] gram_imag_first;

    assign gram_real_step   = gram_common_part + gram_real_part;
    assign gram_imag_step   = gram_common_part + gram_imag_part;
    assign gram_real_total  = gram_real_first + gram_real_step;
    assign gram_imag_total  = gram_imag_first + gram_imag_step;
    assign gram_power_total = POWER_W'(gram_square_part[0]) + POWER_W'(gram_square_part[1]);

    always_ff @(posedge pipe_clk) begin
      if (part_valid && part_gram && (part_step == STEP_Z0)) begin
        gram_real_first <= gram_real_step;
        gram_imag_first <= gram_imag_step;
      end
    end
  end else begin : g_shared_array
    assign gram_real_total  = '0;
    assign gram_imag_total  = '0;
    assign gram_power_total = '0;
  end

  // RECORD SHIFT
  // The smallest shift that leaves G00 and G11 below 2^16. The shared array holds both a cycle
  // before z0, and the Gram array's G11 is summed in the last cycle.
  function automatic logic [4:0] record_shift(input logic [POWER_W-1:0] span);
    logic [4:0] shift;
    shift = 5'd0;
    for (int b = 16; b < POWER_W; b++) begin
      if (span[b]) begin
        shift = 5'(b - 15);
      end
    end
    return shift;
  endfunction

  always_ff @(posedge pipe_clk) begin
    if (part_valid) begin
      if (!GRAM_ARRAY && part_gram && part_step == STEP_Z0)
        mf_cut <= record_shift(mf_g00 | mf_g11);
      if (GRAM_ARRAY && part_gram && part_step == STEP_Z1)
        mf_cut <= record_shift(mf_g00 | gram_power_total);
    end
  end

  // RESULTS
  always_ff @(posedge pipe_clk) begin
    if (part_valid) begin
      case (part_step)
        STEP_G01: begin
          mf_g01_i     <= real_total;
          mf_g01_q     <= imag_total;
          square_first <= square_step;
        end
        STEP_G11: begin
          mf_g11       <= POWER_W'(real_total);
          mf_g00       <= power_total;
        end
        STEP_Z0: begin
          mf_z0_i      <= real_total;
          mf_z0_q      <= imag_total;
          square_first <= square_step;
          if (GRAM_ARRAY && part_gram)
            mf_g00     <= gram_power_total;
        end
        default: begin
          mf_z1_i       <= real_total;
          mf_z1_q       <= imag_total;
          mf_e          <= E_W'(power_total >> SHIFT);
          mf_slot       <= part_slot;
          mf_re         <= part_re;
          if (GRAM_ARRAY && part_gram) begin
            mf_g01_i    <= gram_real_total;
            mf_g01_q    <= gram_imag_total;
            mf_g11      <= gram_power_total;
          end
        end
      endcase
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

  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   request_valid |-> !load_valid || (load_step == STEP_Z1))
    else $error("matched filter read while a fetch still loads its operands");

endmodule
