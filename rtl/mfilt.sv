// Shared matched filter: z = H^H y and |y|^2 of an RE in four cycles, the Gram terms in four more.
module mfilt
  import iht_pkg::*;
(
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

  localparam int ANTENNAS = 4;
  localparam int HALF     = 2;          // antennas in one cycle
  localparam int SHIFT    = 16;

  localparam int PAIR_W   = 34;         // two 16 x 17 products
  localparam int SQUARE_W = 32;         // two squares, at most 2^31
  localparam int TOTAL_W  = 35;         // Re conj(h) x, reaches 2^33
  localparam int POWER_W  = 34;         // eight squares, at most 2^33

  // Steps of one fetch, each on antennas 0 and 1, then on 2 and 3. A fetch that starts a record
  // takes all eight, any other the last four.
  typedef enum logic [2:0] {
    STEP_G01_LOW  = 3'd0,               // conj(H0) H1, |H0|^2 real parts
    STEP_G01_HIGH = 3'd1,
    STEP_G11_LOW  = 3'd2,               // conj(H1) H1, |H0|^2 imaginary parts
    STEP_G11_HIGH = 3'd3,
    STEP_Z0_LOW   = 3'd4,               // conj(H0) y, |y|^2 real parts
    STEP_Z0_HIGH  = 3'd5,
    STEP_Z1_LOW   = 3'd6,               // conj(H1) y, |y|^2 imaginary parts
    STEP_Z1_HIGH  = 3'd7
  } step_t;

  // With 16-bit operands Re conj(h) x lies in [-2^33 + 2^18, 2^33] and Im conj(h) x strictly
  // inside (-2^33, 2^33). After the shift only the real part can leave 18 bits, and only at 2^17.
  function automatic logic signed [ZS_W-1:0] clamp_real(input logic signed [TOTAL_W-1:0] value);
    if (!value[TOTAL_W-1] && value[TOTAL_W-2])
      return {1'b0, {(ZS_W-1){1'b1}}};
    return value[SHIFT +: ZS_W];
  endfunction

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
  assign fetch_ready = !request_valid && !(load_valid && (load_step[2:1] != 2'b11));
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
      load_step  <= STEP_Z0_LOW;
    end else if (request_valid) begin
      load_valid <= 1'b1;
      load_step  <= request_gram ? STEP_G01_LOW : STEP_Z0_LOW;
    end else if (load_valid && (load_step != STEP_Z1_HIGH)) begin
      load_step  <= step_t'(load_step + 3'd1);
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
  // Each step forms conj(h) x over two antennas, and the squares of s. A complex product takes
  // three real products (Gauss): re = xr (hr - hi) + hi (xr + xi), im = xr (hr - hi) + hr (xi - xr).
  // The sums and differences are formed here, where the macro output leaves time for them.
  logic signed [15:0] y_r     [HALF];
  logic signed [15:0] y_i     [HALF];
  logic signed [15:0] h0_r    [HALF];
  logic signed [15:0] h0_i    [HALF];
  logic signed [15:0] h1_r    [HALF];
  logic signed [15:0] h1_i    [HALF];
  logic signed [15:0] pick_hr [HALF];
  logic signed [15:0] pick_hi [HALF];
  logic signed [15:0] pick_xr [HALF];
  logic signed [15:0] pick_xi [HALF];
  logic signed [15:0] pick_s  [HALF];

  always_comb begin
    for (int a = 0; a < HALF; a++) begin
      int antenna;
      antenna = load_step[0] ? a + HALF : a;
      y_r[a]  = re_rd_data[32*antenna +: 16];
      y_i[a]  = re_rd_data[32*antenna+16 +: 16];
      h0_r[a] = rec_rd_data[32*antenna +: 16];
      h0_i[a] = rec_rd_data[32*antenna+16 +: 16];
      h1_r[a] = rec_rd_data[BEAT_W+32*antenna +: 16];
      h1_i[a] = rec_rd_data[BEAT_W+32*antenna+16 +: 16];

      pick_hr[a] = load_step[1] ? h1_r[a] : h0_r[a];
      pick_hi[a] = load_step[1] ? h1_i[a] : h0_i[a];
      pick_xr[a] = load_step[2] ? y_r[a] : h1_r[a];
      pick_xi[a] = load_step[2] ? y_i[a] : h1_i[a];
      case (load_step[2:1])
        2'd0:    pick_s[a] = h0_r[a];
        2'd1:    pick_s[a] = h0_i[a];
        2'd2:    pick_s[a] = y_r[a];
        default: pick_s[a] = y_i[a];
      endcase
    end
  end

  step_t              operand_step;
  logic               operand_gram;
  logic [SLOT_W-1:0]  operand_slot;
  logic [RE_W-1:0]    operand_re;
  logic signed [15:0] x_r       [HALF];
  logic signed [15:0] h_r       [HALF];
  logic signed [15:0] h_i       [HALF];
  logic signed [15:0] s         [HALF];
  logic signed [16:0] h_diff    [HALF];   // hr - hi
  logic signed [16:0] x_sum     [HALF];   // xr + xi
  logic signed [16:0] x_diff    [HALF];   // xi - xr

  always_ff @(posedge pipe_clk) begin
    operand_step <= load_step;
    operand_gram <= load_gram;
    operand_slot <= load_slot;
    operand_re   <= load_re;
    for (int a = 0; a < HALF; a++) begin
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
  // One tree per sum over the two antennas, registered before the final adds.
  logic signed [PAIR_W-1:0]   common_sum;
  logic signed [PAIR_W-1:0]   real_sum;
  logic signed [PAIR_W-1:0]   imag_sum;
  logic        [SQUARE_W-1:0] square_sum;

  always_comb begin
    common_sum = '0;
    real_sum   = '0;
    imag_sum   = '0;
    square_sum = '0;
    for (int a = 0; a < HALF; a++) begin
      common_sum = common_sum + PAIR_W'(x_r[a] * h_diff[a]);
      real_sum   = real_sum + PAIR_W'(h_i[a] * x_sum[a]);
      imag_sum   = imag_sum + PAIR_W'(h_r[a] * x_diff[a]);
      square_sum = square_sum + SQUARE_W'(s[a] * s[a]);
    end
  end

  step_t                      part_step;
  logic                       part_gram;
  logic [SLOT_W-1:0]          part_slot;
  logic [RE_W-1:0]            part_re;
  logic signed [PAIR_W-1:0]   common_part;
  logic signed [PAIR_W-1:0]   real_part;
  logic signed [PAIR_W-1:0]   imag_part;
  logic        [SQUARE_W-1:0] square_part;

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
  // The low antennas of a step are held until the high ones arrive. The squares run on over the
  // four steps of G00 or of |y|^2.
  logic signed [TOTAL_W-2:0] real_low;      // antennas 0 and 1, reaches 2^32
  logic signed [TOTAL_W-3:0] imag_low;      // below 2^32 in size
  logic        [POWER_W-2:0] square_held;   // at most six squares
  logic signed [TOTAL_W-1:0] real_total;
  logic signed [TOTAL_W-2:0] imag_total;
  logic        [POWER_W-1:0] power_total;

  // The sums wrap, which is exact because every total fits its width.
  assign real_total  = real_low + common_part + real_part;
  assign imag_total  = imag_low + common_part + imag_part;
  assign power_total = square_held + square_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      part_valid    <= 1'b0;
      mf_valid      <= 1'b0;
      mf_gram_valid <= 1'b0;
    end else begin
      operand_valid <= load_valid;
      part_valid    <= operand_valid;
      mf_valid      <= part_valid && (part_step == STEP_Z1_HIGH);
      mf_gram_valid <= part_valid && (part_step == STEP_Z1_HIGH) && part_gram;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (part_valid) begin
      if (!part_step[0]) begin
        real_low <= common_part + real_part;
        imag_low <= common_part + imag_part;
      end
      if (part_step[1:0] == 2'd0) begin
        square_held <= square_part;
      end else begin
        square_held <= power_total[POWER_W-2:0];
      end
      case (part_step)
        STEP_G01_HIGH: begin
          mf_g01_i <= clamp_real(real_total);
          mf_g01_q <= imag_total[SHIFT +: ZS_W];
        end
        STEP_G11_HIGH: begin
          mf_g11   <= real_total[SHIFT +: GRAM_W];
          mf_g00   <= power_total[SHIFT +: GRAM_W];
        end
        STEP_Z0_HIGH: begin
          mf_zs0_i <= clamp_real(real_total);
          mf_zs0_q <= imag_total[SHIFT +: ZS_W];
        end
        STEP_Z1_HIGH: begin
          mf_zs1_i <= clamp_real(real_total);
          mf_zs1_q <= imag_total[SHIFT +: ZS_W];
          mf_e     <= power_total[SHIFT +: E_W];
          mf_slot  <= part_slot;
          mf_re    <= part_re;
        end
        default: ;
      endcase
    end
  end

  // ASSERTIONS

  assert property (@(posedge clk) disable iff (rst) request_valid |-> !load_valid || (load_step == STEP_Z1_HIGH))
    else $error("matched filter read while a fetch still loads its operands");

endmodule
