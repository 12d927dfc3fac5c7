// Hypothesis lane: scores one hypothesis on one resource element and adds it to a survivor metric.
module lane #(
  parameter logic [24:0] HYPOTHESES = '1    // IDs that reach this lane
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [4:0]         in_id,
  input  logic [23:0]        in_metric,
  input  logic signed [17:0] zs0_i,
  input  logic signed [17:0] zs0_q,
  input  logic signed [17:0] zs1_i,
  input  logic signed [17:0] zs1_q,
  input  logic [17:0]        e,
  input  logic [17:0]        g00,
  input  logic [17:0]        g11,
  input  logic signed [17:0] g01_i,
  input  logic signed [17:0] g01_q,
  input  logic signed [20:0] gram_plus_real,    // G00 + G11 + 2 Re(G01)
  input  logic signed [20:0] gram_minus_real,   // G00 + G11 - 2 Re(G01)
  input  logic signed [20:0] gram_plus_imag,    // G00 + G11 + 2 Im(G01)
  input  logic signed [20:0] gram_minus_imag,   // G00 + G11 - 2 Im(G01)
  input  logic signed [19:0] zf0_i,             // zero-forcing estimate u0
  input  logic signed [19:0] zf0_q,
  input  logic signed [19:0] zf1_i,             // zero-forcing estimate u1
  input  logic signed [19:0] zf1_q,
  input  logic [17:0]        zf_det,            // d
  input  logic [20:0]        penalty_unit,      // P in 1/16
  output logic               out_valid,
  output logic [23:0]        out_metric
);

  // Carry-save words are 40 bits wide and each result is read at the width that holds it exactly,
  // so the bits left unread are expected and removed in synthesis. The zero-forcing inputs are
  // read only where rank 2 reaches the lane.
  /* verilator lint_off UNUSEDSIGNAL */

  // TYPES AND ARITHMETIC HELPERS

  typedef logic signed [39:0] word_t;

  typedef struct packed {
    word_t sum;
    word_t carry;
  } pair_t;

  typedef struct packed {
    logic       none;
    logic       rank2;
    logic [1:0] modulation;
  } kind_t;

  typedef struct packed {
    word_t      first;
    word_t      second;
    word_t      third;
    word_t      fourth;
    word_t      fifth;
    logic [1:0] inverted;
  } scaled_t;

  typedef struct packed {
    word_t      first;
    word_t      second;
    word_t      third;
    logic [1:0] inverted;
  } rank2_scaled_t;

  typedef struct packed {
    word_t      base;
    word_t      spread;
    word_t      trim;
    logic [1:0] inverted;
  } odd_t;

  typedef struct packed {
    word_t      lead;
    word_t      trim;
    logic [1:0] inverted;
  } negated_pair_t;

  typedef struct packed {
    word_t eighth;
    word_t extra;
  } square_t;

  // 3:2 carry-save adder row
  function automatic pair_t compress(input word_t a, input word_t b, input word_t c);
    pair_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // K x for the layer constant of a hypothesis, as canonic signed digits with one set of partial
  // products per constant (Reconfigurable MCM with CSD and vertical and horizontal CSE, section 3.3).
  // A negative digit is an inverted word, and the count of inverted words is added at the
  // carry-propagate adder.
  function automatic scaled_t scale_terms(input word_t x, input logic enable, input logic rank2,
                                          input logic [1:0] modulation);
    scaled_t terms;
    terms = '0;
    if (enable) begin
      case ({rank2, modulation})
        3'b000: begin
          terms.first = x <<< 9;
        end
        3'b001: begin
          terms.first = x <<< 8;
          terms.second = ~(x <<< 5);
          terms.third = x <<< 2;
          terms.fourth = x;
          terms.inverted = 2'd1;
        end
        3'b010: begin
          terms.first = x <<< 7;
          terms.second = ~(x <<< 4);
          terms.inverted = 2'd1;
        end
        3'b011: begin
          terms.first = x <<< 6;
          terms.second = ~(x <<< 3);
          terms.inverted = 2'd1;
        end
        3'b100: begin
          terms.first = x <<< 8;
          terms.second = x <<< 6;
          terms.third = x <<< 5;
          terms.fourth = x <<< 3;
          terms.fifth = x <<< 1;
        end
        3'b101: begin
          terms.first = x <<< 7;
          terms.second = x <<< 5;
          terms.third = x <<< 1;
        end
        3'b110: begin
          terms.first = x <<< 6;
          terms.second = x <<< 4;
          terms.third = ~x;
          terms.inverted = 2'd1;
        end
        default: begin
          terms.first = x <<< 5;
          terms.second = x <<< 3;
          terms.third = ~x;
          terms.inverted = 2'd1;
        end
      endcase
    end
    return terms;
  endfunction

  // K x for a rank 2 constant, with 5 x as the shared subexpression: 362 = 5 (64 + 8) + 2,
  // 162 = 5 x 32 + 2, 79 = 5 x 16 - 1 and 39 = 5 x 8 - 1, so three words and one carry-save row
  // suffice (VLSI architecture for low power minimum signed digit multiplier for FIR filter, section 2).
  function automatic rank2_scaled_t scale_rank2_terms(input word_t x, input word_t quintuple,
                                                      input logic enable, input logic [1:0] modulation);
    rank2_scaled_t terms;
    terms = '0;
    if (enable) begin
      case (modulation)
        2'd0: begin
          terms.first = quintuple <<< 6;
          terms.second = x <<< 1;
          terms.third = quintuple <<< 3;
        end
        2'd1: begin
          terms.first = quintuple <<< 5;
          terms.second = x <<< 1;
        end
        2'd2: begin
          terms.first = quintuple <<< 4;
          terms.second = ~x;
          terms.inverted = 2'd1;
        end
        default: begin
          terms.first = quintuple <<< 3;
          terms.second = ~x;
          terms.inverted = 2'd1;
        end
      endcase
    end
    return terms;
  endfunction

  // Odd multiple s y for the slicer level n, s = 2n + 1, written y + 2p + 2q with p and q shifts of
  // y picked by n. A multiple of up to three words needs no adder of its own, since the words go
  // straight into the carry-save tree (Carry-save adder based difference methods for multiple
  // constant multiplication in high-speed FIR filters, section 3).
  function automatic odd_t odd_terms(input word_t y, input logic [2:0] level, input logic negate);
    odd_t  terms;
    word_t spread;
    word_t trim;
    logic  trim_negative;
    spread = '0;
    trim = '0;
    trim_negative = 1'b0;
    case (level)
      3'd1: begin
        spread = y <<< 1;
      end
      3'd2: begin
        spread = y <<< 2;
      end
      3'd3: begin
        spread = y <<< 3;
        trim = y <<< 1;
        trim_negative = 1'b1;
      end
      3'd4: begin
        spread = y <<< 3;
      end
      3'd5: begin
        spread = y <<< 3;
        trim = y <<< 1;
      end
      3'd6: begin
        spread = y <<< 4;
        trim = y <<< 2;
        trim_negative = 1'b1;
      end
      3'd7: begin
        spread = y <<< 4;
        trim = y <<< 1;
        trim_negative = 1'b1;
      end
      default: begin
      end
    endcase
    terms.base = negate ? ~y : y;
    terms.spread = negate ? ~spread : spread;
    terms.trim = (negate ^ trim_negative) ? ~trim : trim;
    terms.inverted = {1'b0, negate} + {1'b0, negate} + {1'b0, negate ^ trim_negative};
    return terms;
  endfunction

  // Negated odd multiple -s y from y and 3 y, at most two words: 5 = 4 + 1, 7 = 8 - 1, 9 = 8 + 1,
  // 11 = 8 + 3, 13 = 16 - 3, 15 = 16 - 1
  function automatic negated_pair_t odd_pair_terms(input word_t y, input word_t triple,
                                                   input logic [2:0] level);
    negated_pair_t terms;
    word_t lead;
    word_t trim;
    logic  trim_negative;
    trim = '0;
    trim_negative = 1'b0;
    case (level)
      3'd0: lead = y;
      3'd1: lead = triple;
      3'd2: begin
        lead = y <<< 2;
        trim = y;
      end
      3'd3: begin
        lead = y <<< 3;
        trim = y;
        trim_negative = 1'b1;
      end
      3'd4: begin
        lead = y <<< 3;
        trim = y;
      end
      3'd5: begin
        lead = y <<< 3;
        trim = triple;
      end
      3'd6: begin
        lead = y <<< 4;
        trim = triple;
        trim_negative = 1'b1;
      end
      default: begin
        lead = y <<< 4;
        trim = y;
        trim_negative = 1'b1;
      end
    endcase
    terms.lead = ~lead;
    terms.trim = trim_negative ? trim : ~trim;
    terms.inverted = trim_negative ? 2'd1 : 2'd2;
    return terms;
  endfunction

  // Odd square s^2 kg = kg + 8 T(n) kg, with T(n) = n (n + 1) / 2 and T(n) kg as one or two
  // words from kg, 3 kg, 5 kg and 7 kg
  function automatic square_t square_terms(input word_t gain, input word_t gain3, input word_t gain5,
                                           input word_t gain7, input logic [2:0] level);
    square_t terms;
    terms = '0;
    case (level)
      3'd1: begin
        terms.eighth = gain <<< 3;
      end
      3'd2: begin
        terms.eighth = gain3 <<< 3;
      end
      3'd3: begin
        terms.eighth = gain3 <<< 4;
      end
      3'd4: begin
        terms.eighth = gain5 <<< 4;
      end
      3'd5: begin
        terms.eighth = gain <<< 6;
        terms.extra = gain7 <<< 3;
      end
      3'd6: begin
        terms.eighth = gain <<< 7;
        terms.extra = gain5 <<< 3;
      end
      3'd7: begin
        terms.eighth = gain7 <<< 5;
      end
      default: begin
      end
    endcase
    return terms;
  endfunction

  // Slicer level n from the thermometer of threshold compares, limited to N_m = 0, 1, 3 or 7
  function automatic logic [2:0] slicer_level(input logic [6:0] above, input logic [1:0] modulation);
    logic [6:0] allowed;
    logic [6:0] code;
    logic [2:0] level;
    case (modulation)
      2'd0: allowed = 7'b0000000;
      2'd1: allowed = 7'b0000001;
      2'd2: allowed = 7'b0000111;
      default: allowed = 7'b1111111;
    endcase
    code = above & allowed;
    level[2] = code[3];
    level[1] = (code[1] & ~code[3]) | code[5];
    level[0] = (code[0] & ~code[1]) | (code[2] & ~code[3]) | (code[4] & ~code[5]) | code[6];
    return level;
  endfunction

  // LANE CONFIGURATION

  // Rank, modulation and precoder code (c = 1, -1, j, -j as 0 to 3) of an ID other than "none"
  function automatic logic [4:0] id_fields(input logic [4:0] id);
    logic [4:0] index;
    index = id - 5'd1;
    return {index[4], index[1:0], index[4] ? {index[2], 1'b0} : index[3:2]};
  endfunction

  function automatic logic [4:0] fields_all(input logic [24:0] ids);
    logic [4:0] all_set;
    all_set = '1;
    for (int id = 1; id < 25; id++) begin
      if (ids[id]) begin
        all_set = all_set & id_fields(5'(id));
      end
    end
    return all_set;
  endfunction

  function automatic logic [4:0] fields_any(input logic [24:0] ids);
    logic [4:0] any_set;
    any_set = '0;
    for (int id = 1; id < 25; id++) begin
      if (ids[id]) begin
        any_set = any_set | id_fields(5'(id));
      end
    end
    return any_set;
  endfunction

  function automatic int levels_of(input logic [24:0] ids);
    int levels;
    int modulation;
    levels = 0;
    for (int id = 1; id < 25; id++) begin
      modulation = (id - 1) % 4;
      if (ids[id] && (1 << modulation) - 1 > levels) begin
        levels = (1 << modulation) - 1;
      end
    end
    return levels;
  endfunction

  // A field on which every ID of the lane agrees is a constant and has no register. The fields of
  // "none" are left out, because its score, residue and penalty are cleared whatever they are.
  localparam logic [4:0] FIELDS_FIXED = (HYPOTHESES[24:1] == '0) ? '1 :
                                       ~(fields_all(HYPOTHESES) ^ fields_any(HYPOTHESES));
  localparam logic [4:0] FIELDS_VALUE = fields_any(HYPOTHESES);
  localparam logic       NONE_FIXED = (HYPOTHESES[0] == 1'b0) || (HYPOTHESES == 25'd1);
  localparam logic       HAS_RANK2 = |HYPOTHESES[24:17];
  localparam int         LEVELS = levels_of(HYPOTHESES);
  localparam logic [3:0] KIND_FIXED = {NONE_FIXED, FIELDS_FIXED[4:2]};
  localparam logic [3:0] KIND_VALUE = {HYPOTHESES == 25'd1, FIELDS_VALUE[4:2]};

  // PIPELINE CLOCK

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic busy;
  logic pipeline_clk;

  assign busy = in_valid | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | out_valid | rst;

  iht_clock_gate pipeline_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // HYPOTHESIS KIND BY STAGE

  kind_t kind [6];
  logic  [4:0] fields_0;
  logic  [1:0] code_0;
  logic        kind_0_none;

  assign fields_0 = (FIELDS_FIXED & FIELDS_VALUE) | (~FIELDS_FIXED & id_fields(in_id));
  assign kind_0_none = KIND_FIXED[3] ? KIND_VALUE[3] : (in_id == 5'd0);
  assign kind[0] = {kind_0_none, fields_0[4] & ~kind_0_none, fields_0[3:2]};
  assign code_0 = fields_0[1:0];

  for (genvar s = 1; s < 6; s++) begin : g_kind
    for (genvar b = 0; b < 4; b++) begin : g_field
      if (KIND_FIXED[b] && !(b == 2 && HYPOTHESES[0] && !NONE_FIXED)) begin : g_fixed
        assign kind[s][b] = KIND_VALUE[b];
      end else begin : g_stored
        logic field;

        always_ff @(posedge pipeline_clk) begin
          field <= kind[s-1][b];
        end

        assign kind[s][b] = field;
      end
    end
  end

  // STAGE 1: DECODE, PRECODE AND SCALED GAIN OF LAYER A

  logic               swap_0;
  logic               flip_i_0;
  logic               flip_q_0;
  logic signed [18:0] cross_i_0;
  logic signed [18:0] cross_q_0;
  logic signed [18:0] v_a_i_0;
  logic signed [18:0] v_a_q_0;
  logic signed [20:0] raw_a_0;
  logic signed [20:0] raw_b_0;
  logic [23:0]        penalty_lead_0;
  logic [23:0]        penalty_trim_0;
  scaled_t            gain_terms_a_0;
  pair_t              gain_tree_a_1;
  pair_t              gain_tree_a_2;
  pair_t              gain_tree_a_3;
  word_t              gain_product_a_0;

  // v(c) = zs0 + conj(c) zs1 and v(-c) = zs0 - conj(c) zs1
  assign swap_0 = code_0[1];
  assign flip_i_0 = code_0[0];
  assign flip_q_0 = code_0[0] ^ code_0[1];
  assign cross_i_0 = swap_0 ? 19'(zs1_q) : 19'(zs1_i);
  assign cross_q_0 = swap_0 ? 19'(zs1_i) : 19'(zs1_q);
  assign v_a_i_0 = flip_i_0 ? zs0_i - cross_i_0 : zs0_i + cross_i_0;
  assign v_a_q_0 = flip_q_0 ? zs0_q - cross_q_0 : zs0_q + cross_q_0;

  // G00 + G11 + 2q(c) comes summed for every c from the scheduler, and the hypothesis picks two of
  // the sums, which keeps both the sums and the decode of the ID off the gain path
  always_comb begin
    case (code_0)
      2'd0: begin
        raw_a_0 = gram_plus_real;
        raw_b_0 = gram_minus_real;
      end
      2'd1: begin
        raw_a_0 = gram_minus_real;
        raw_b_0 = gram_plus_real;
      end
      2'd2: begin
        raw_a_0 = gram_minus_imag;
        raw_b_0 = gram_plus_imag;
      end
      default: begin
        raw_a_0 = gram_plus_imag;
        raw_b_0 = gram_minus_imag;
      end
    endcase
  end

  // kg = max(0, K raw) >> 6, with the product held in 30 bits
  assign gain_terms_a_0 = scale_terms(word_t'(raw_a_0), ~kind[0].none, kind[0].rank2, kind[0].modulation);
  assign gain_tree_a_1 = compress(gain_terms_a_0.first, gain_terms_a_0.second, gain_terms_a_0.third);
  assign gain_tree_a_2 = compress(gain_tree_a_1.sum, gain_tree_a_1.carry, gain_terms_a_0.fourth);
  assign gain_tree_a_3 = compress(gain_tree_a_2.sum, gain_tree_a_2.carry, gain_terms_a_0.fifth);
  assign gain_product_a_0 = gain_tree_a_3.sum + gain_tree_a_3.carry + word_t'(gain_terms_a_0.inverted);

  // The prior, (m + 1) P for rank 1 and twice that for rank 2, comes as two shifted copies of P,
  // so that a single adder of three words forms the base.
  always_comb begin
    penalty_lead_0 = '0;
    penalty_trim_0 = '0;
    case (kind[0].modulation)
      2'd0: penalty_lead_0 = 24'(penalty_unit);
      2'd1: penalty_lead_0 = 24'(penalty_unit) << 1;
      2'd2: begin
        penalty_lead_0 = 24'(penalty_unit) << 1;
        penalty_trim_0 = 24'(penalty_unit);
      end
      default: penalty_lead_0 = 24'(penalty_unit) << 2;
    endcase
    if (kind[0].none) begin
      penalty_lead_0 = '0;
      penalty_trim_0 = '0;
    end
    else if (kind[0].rank2) begin
      penalty_lead_0 = penalty_lead_0 << 1;
      penalty_trim_0 = penalty_trim_0 << 1;
    end
  end

  logic [23:0]        metric_1;
  logic signed [18:0] v_a_i_1;
  logic signed [18:0] v_a_q_1;
  logic [22:0]        kg_a_1;
  logic [24:0]        base_1;       // 16 e + penalty

  always_ff @(posedge pipeline_clk) begin
    metric_1 <= in_metric;
    v_a_i_1 <= v_a_i_0;
    v_a_q_1 <= v_a_q_0;
    kg_a_1 <= gain_product_a_0[29] ? '0 : gain_product_a_0[28:6];
    base_1 <= {3'b000, e, 4'b0000} + 25'(penalty_lead_0) + 25'(penalty_trim_0);
  end

  // zero-forcing estimate n and its gain kz, from the rank 2 part
  logic signed [20:0] estimate_i_1;
  logic signed [20:0] estimate_q_1;
  logic [16:0]        kz_1;
  logic [18:0]        kz3_1;
  logic [19:0]        kz5_1;
  logic [19:0]        kz7_1;

  // STAGE 2: SLICE LAYER A

  // Rank 1 slices 16 v at kg and rank 2 slices n at kz, and the point takes the sign of what is
  // sliced. For rank 1, 16 |v| > T is taken as |v| > T >> 4, which is exact because |v| is whole.
  logic [24:0] kg3_a_1;
  logic [24:0] kg5_a_1;
  logic [25:0] kg7_a_1;
  logic [22:0] slice_gain_1;
  logic [24:0] slice_gain3_1;
  logic [24:0] slice_gain5_1;
  logic [25:0] slice_gain7_1;
  logic [26:0] thresholds_a_1 [7];
  logic [26:0] limits_a_1 [7];
  logic        sign_a_i_1;
  logic        sign_a_q_1;
  logic [19:0] fold_a_i_1;      // |o| - 1 for a negative observation o
  logic [19:0] fold_a_q_1;
  logic [27:0] margin_a_i_1 [7];
  logic [27:0] margin_a_q_1 [7];
  logic [6:0]  above_a_i_1;
  logic [6:0]  above_a_q_1;
  logic [2:0]  level_a_i_1;
  logic [2:0]  level_a_q_1;

  assign kg3_a_1 = 25'(kg_a_1) + (25'(kg_a_1) << 1);
  assign kg5_a_1 = 25'(kg_a_1) + (25'(kg_a_1) << 2);
  assign kg7_a_1 = (26'(kg_a_1) << 3) - 26'(kg_a_1);

  assign slice_gain_1 = kind[1].rank2 ? 23'(kz_1) : kg_a_1;
  assign slice_gain3_1 = kind[1].rank2 ? 25'(kz3_1) : kg3_a_1;
  assign slice_gain5_1 = kind[1].rank2 ? 25'(kz5_1) : kg5_a_1;
  assign slice_gain7_1 = kind[1].rank2 ? 26'(kz7_1) : kg7_a_1;

  // odd multiples of the gain give the thresholds 2k g, k = 1 to 7
  assign thresholds_a_1[0] = 27'(slice_gain_1) << 1;
  assign thresholds_a_1[1] = 27'(slice_gain_1) << 2;
  assign thresholds_a_1[2] = 27'(slice_gain3_1) << 1;
  assign thresholds_a_1[3] = 27'(slice_gain_1) << 3;
  assign thresholds_a_1[4] = 27'(slice_gain5_1) << 1;
  assign thresholds_a_1[5] = 27'(slice_gain3_1) << 2;
  assign thresholds_a_1[6] = 27'(slice_gain7_1) << 1;

  assign sign_a_i_1 = kind[1].rank2 ? estimate_i_1[20] : v_a_i_1[18];
  assign sign_a_q_1 = kind[1].rank2 ? estimate_q_1[20] : v_a_q_1[18];
  assign fold_a_i_1 = kind[1].rank2 ? estimate_i_1[19:0] ^ {20{sign_a_i_1}} : 20'(v_a_i_1[17:0] ^ {18{sign_a_i_1}});
  assign fold_a_q_1 = kind[1].rank2 ? estimate_q_1[19:0] ^ {20{sign_a_q_1}} : 20'(v_a_q_1[17:0] ^ {18{sign_a_q_1}});

  // |x| > T as fold + ~T + sign carrying out. Only the levels that the lane's modulations allow
  // get a compare.
  always_comb begin
    above_a_i_1 = '0;
    above_a_q_1 = '0;
    for (int k = 0; k < 7; k++) begin
      limits_a_1[k] = kind[1].rank2 ? thresholds_a_1[k] : thresholds_a_1[k] >> 4;
      margin_a_i_1[k] = {8'd0, fold_a_i_1} + {1'b0, ~limits_a_1[k]} + 28'(sign_a_i_1);
      margin_a_q_1[k] = {8'd0, fold_a_q_1} + {1'b0, ~limits_a_1[k]} + 28'(sign_a_q_1);
      if (k < LEVELS) begin
        above_a_i_1[k] = margin_a_i_1[k][27];
        above_a_q_1[k] = margin_a_q_1[k][27];
      end
    end
  end

  assign level_a_i_1 = slicer_level(above_a_i_1, kind[1].modulation);
  assign level_a_q_1 = slicer_level(above_a_q_1, kind[1].modulation);

  logic signed [18:0] flipped_a_i_1;    // v, inverted where x is negative
  logic signed [18:0] flipped_a_q_1;

  assign flipped_a_i_1 = v_a_i_1 ^ {19{sign_a_i_1}};
  assign flipped_a_q_1 = v_a_q_1 ^ {19{sign_a_q_1}};

  logic [23:0]        metric_2;
  logic               sign_a_i_2;
  logic               sign_a_q_2;
  logic [2:0]         level_a_i_2;
  logic [2:0]         level_a_q_2;
  logic signed [19:0] y_a_i_2;      // v, negated where x is negative
  logic signed [19:0] y_a_q_2;
  logic signed [20:0] y3_a_i_2;
  logic signed [20:0] y3_a_q_2;
  logic [22:0]        kg_a_2;
  logic [24:0]        kg3_a_2;
  logic [24:0]        kg5_a_2;
  logic [25:0]        kg7_a_2;
  logic [24:0]        base_2;

  always_ff @(posedge pipeline_clk) begin
    metric_2 <= metric_1;
    sign_a_i_2 <= sign_a_i_1;
    sign_a_q_2 <= sign_a_q_1;
    y_a_i_2 <= 20'(flipped_a_i_1) + 20'(sign_a_i_1);
    y_a_q_2 <= 20'(flipped_a_q_1) + 20'(sign_a_q_1);
    kg_a_2 <= kg_a_1;
    base_2 <= base_1;
  end

  // levels and the multiples that their distance terms use, as far as the lane's levels reach
  for (genvar b = 0; b < 3; b++) begin : g_level_a
    if (LEVELS >= (1 << b)) begin : g_stored
      always_ff @(posedge pipeline_clk) begin
        level_a_i_2[b] <= level_a_i_1[b];
        level_a_q_2[b] <= level_a_q_1[b];
      end
    end else begin : g_zero
      assign level_a_i_2[b] = 1'b0;
      assign level_a_q_2[b] = 1'b0;
    end
  end

  if (LEVELS >= 1) begin : g_y3_a
    always_ff @(posedge pipeline_clk) begin
      y3_a_i_2 <= 21'(flipped_a_i_1) + (21'(flipped_a_i_1) <<< 1) + 21'({2{sign_a_i_1}});
      y3_a_q_2 <= 21'(flipped_a_q_1) + (21'(flipped_a_q_1) <<< 1) + 21'({2{sign_a_q_1}});
    end
  end else begin : g_no_y3_a
    assign y3_a_i_2 = '0;
    assign y3_a_q_2 = '0;
  end

  if (LEVELS >= 2) begin : g_kg3_a
    always_ff @(posedge pipeline_clk) begin
      kg3_a_2 <= kg3_a_1;
    end
  end else begin : g_no_kg3_a
    assign kg3_a_2 = '0;
  end

  if (LEVELS >= 4) begin : g_kg57_a
    always_ff @(posedge pipeline_clk) begin
      kg5_a_2 <= kg5_a_1;
      kg7_a_2 <= kg7_a_1;
    end
  end else begin : g_no_kg57_a
    assign kg5_a_2 = '0;
    assign kg7_a_2 = '0;
  end

  // STAGE 3: DISTANCE TERMS OF LAYER A

  // t_I + t_Q of layer a, with t = s^2 kg - 2 s (16 y) and y = v or -v as x is positive or
  // negative. For rank 2 the sign of x need not be that of v, so y can be negative.
  localparam int DISTANCE_A_W = HAS_RANK2 ? 30 : 29;

  square_t       square_a_i_2;
  square_t       square_a_q_2;
  negated_pair_t slope_a_i_2;
  negated_pair_t slope_a_q_2;
  pair_t         distance_a_row1;
  pair_t         distance_a_row2;
  pair_t         distance_a_row3;
  pair_t         distance_a_row4;
  pair_t         distance_a_row5;
  pair_t         distance_a_row6;
  pair_t         distance_a_row7;
  word_t         distance_a_sum;

  assign square_a_i_2 = square_terms(word_t'(kg_a_2), word_t'(kg3_a_2), word_t'(kg5_a_2), word_t'(kg7_a_2),
                                     level_a_i_2);
  assign square_a_q_2 = square_terms(word_t'(kg_a_2), word_t'(kg3_a_2), word_t'(kg5_a_2), word_t'(kg7_a_2),
                                     level_a_q_2);
  assign slope_a_i_2 = odd_pair_terms(word_t'(y_a_i_2) <<< 5, word_t'(y3_a_i_2) <<< 5, level_a_i_2);
  assign slope_a_q_2 = odd_pair_terms(word_t'(y_a_q_2) <<< 5, word_t'(y3_a_q_2) <<< 5, level_a_q_2);

  assign distance_a_row1 = compress(word_t'(kg_a_2) <<< 1, slope_a_i_2.lead, slope_a_q_2.lead);
  assign distance_a_row2 = compress(square_a_i_2.eighth, square_a_q_2.eighth, slope_a_i_2.trim);
  assign distance_a_row3 = compress(slope_a_q_2.trim, square_a_i_2.extra, square_a_q_2.extra);
  assign distance_a_row4 = compress(distance_a_row1.sum, distance_a_row1.carry, distance_a_row2.sum);
  assign distance_a_row5 = compress(distance_a_row2.carry, distance_a_row3.sum, distance_a_row3.carry);
  assign distance_a_row6 = compress(distance_a_row4.sum, distance_a_row4.carry, distance_a_row5.sum);
  assign distance_a_row7 = compress(distance_a_row6.sum, distance_a_row6.carry, distance_a_row5.carry);
  assign distance_a_sum = distance_a_row7.sum + distance_a_row7.carry
                        + word_t'(slope_a_i_2.inverted) + word_t'(slope_a_q_2.inverted);

  logic [23:0]                    metric_3;
  logic signed [DISTANCE_A_W-1:0] distance_a_3;
  logic [24:0]                    base_3;

  always_ff @(posedge pipeline_clk) begin
    metric_3 <= metric_2;
    distance_a_3 <= distance_a_sum[DISTANCE_A_W-1:0];
    base_3 <= base_2;
  end

  // SCORE, CLAMP AND ACCUMULATE

  // The increment is e + ((K t + 1024 penalty) >> 14), so the base word 1024 (16 e + penalty)
  // joins the product terms and one shift floors the sum. z is the unclamped increment and
  // y = metric + z, from two trees that share the product terms. The clamp then picks metric,
  // metric + 262143 or y. A lane without rank 2 scores at stage 4 and adds the clamped
  // increment at stage 5, where it has time for the carry. With e and the penalty at their port
  // limits, the sum before the shift takes 35 bits with its sign for rank 1, 36 for rank 2 and 37
  // for rank 2 at 256QAM.
  localparam int SIGN_BIT = (HYPOTHESES[20] || HYPOTHESES[24]) ? 36 : (HAS_RANK2 ? 35 : 34);

  kind_t              score_kind;
  logic signed [29:0] score_distance;   // t of both layers
  logic [24:0]        score_base;
  logic [28:0]        score_reach;      // 16 (metric + e) + penalty
  logic [23:0]        score_metric;
  scaled_t            score_terms;
  word_t              offset;
  word_t              reach_offset;
  pair_t              score_1;
  pair_t              score_2;
  pair_t              score_3;
  pair_t              score_4;
  pair_t              score_2r;
  pair_t              score_5;
  pair_t              score_6;
  word_t              increment_sum;
  word_t              total_sum;
  logic               increment_negative;
  logic               increment_high;
  logic [24:0]        ceiling;
  logic [23:0]        metric_next;
  logic               score_valid;      // the increment is scored
  logic               add_valid;        // and added to the metric
  logic [23:0]        add_metric;
  logic [23:0]        added_metric;

  assign score_terms = scale_terms(word_t'(score_distance), ~score_kind.none, score_kind.rank2,
                                   score_kind.modulation);
  assign offset = word_t'(score_base) <<< 10;
  assign reach_offset = word_t'(score_reach) <<< 10;
  assign score_1 = compress(score_terms.first, score_terms.second, score_terms.third);
  assign score_2 = compress(score_terms.fourth, score_terms.fifth, offset);
  assign score_3 = compress(score_1.sum, score_1.carry, score_2.sum);
  assign score_4 = compress(score_3.sum, score_3.carry, score_2.carry);
  assign score_2r = compress(score_terms.fourth, score_terms.fifth, reach_offset);
  assign score_5 = compress(score_1.sum, score_1.carry, score_2r.sum);
  assign score_6 = compress(score_5.sum, score_5.carry, score_2r.carry);
  assign increment_sum = score_4.sum + score_4.carry + word_t'(score_terms.inverted);
  assign total_sum = score_6.sum + score_6.carry + word_t'(score_terms.inverted);

  assign increment_negative = increment_sum[SIGN_BIT];
  assign increment_high = ~increment_sum[SIGN_BIT] & (|increment_sum[SIGN_BIT-1:32]);

  assign ceiling = {1'b0, score_metric} + 25'd262143;

  always_comb begin
    if (increment_negative) begin
      metric_next = score_metric;
    end
    else if (increment_high) begin
      metric_next = ceiling[24] ? 24'hFFFFFF : ceiling[23:0];
    end
    else begin
      metric_next = total_sum[38] ? 24'hFFFFFF : total_sum[37:14];
    end
  end

  if (HAS_RANK2) begin : g_rank2

    // STAGE 1, RANK 2: v(-c), the Gram terms of the cancellation, n = u0 + conj(c) u1 and
    // kz = (K d) >> 9

    logic signed [18:0] v_b_i_0;
    logic signed [18:0] v_b_q_0;
    logic signed [20:0] estimate_cross_i_0;
    logic signed [20:0] estimate_cross_q_0;
    logic signed [20:0] estimate_i_0;
    logic signed [20:0] estimate_q_0;
    scaled_t            det_terms_0;
    pair_t              det_tree_1;
    pair_t              det_tree_2;
    pair_t              det_tree_3;
    word_t              det_product_0;

    assign v_b_i_0 = flip_i_0 ? zs0_i + cross_i_0 : zs0_i - cross_i_0;
    assign v_b_q_0 = flip_q_0 ? zs0_q + cross_q_0 : zs0_q - cross_q_0;

    assign estimate_cross_i_0 = swap_0 ? 21'(zf1_q) : 21'(zf1_i);
    assign estimate_cross_q_0 = swap_0 ? 21'(zf1_i) : 21'(zf1_q);
    assign estimate_i_0 = flip_i_0 ? zf0_i - estimate_cross_i_0 : zf0_i + estimate_cross_i_0;
    assign estimate_q_0 = flip_q_0 ? zf0_q - estimate_cross_q_0 : zf0_q + estimate_cross_q_0;

    assign det_terms_0 = scale_terms(word_t'(zf_det), kind[0].rank2, 1'b1, kind[0].modulation);
    assign det_tree_1 = compress(det_terms_0.first, det_terms_0.second, det_terms_0.third);
    assign det_tree_2 = compress(det_tree_1.sum, det_tree_1.carry, det_terms_0.fourth);
    assign det_tree_3 = compress(det_tree_2.sum, det_tree_2.carry, det_terms_0.fifth);
    assign det_product_0 = det_tree_3.sum + det_tree_3.carry + word_t'(det_terms_0.inverted);

    logic signed [18:0] v_b_i_1;
    logic signed [18:0] v_b_q_1;
    logic signed [20:0] raw_b_1;
    logic signed [18:0] gd_r_1;       // G00 - G11
    logic signed [21:0] gd_r5_1;      // 5 (G00 - G11)
    logic signed [17:0] h_1;          // half the imaginary part of gd(c)
    logic signed [20:0] h5_1;

    always_ff @(posedge pipeline_clk) begin
      v_b_i_1 <= v_b_i_0;
      v_b_q_1 <= v_b_q_0;
      raw_b_1 <= raw_b_0;
      gd_r_1 <= $signed({1'b0, g00}) - $signed({1'b0, g11});
      gd_r5_1 <= $signed({4'b0000, g00}) + $signed({2'b00, g00, 2'b00}) - $signed({4'b0000, g11})
               - $signed({2'b00, g11, 2'b00});
      h_1 <= swap_0 ? g01_i : g01_q;
      h5_1 <= swap_0 ? 21'(g01_i) + (21'(g01_i) <<< 2) : 21'(g01_q) + (21'(g01_q) <<< 2);
      estimate_i_1 <= estimate_i_0;
      estimate_q_1 <= estimate_q_0;
      kz_1 <= det_product_0[25:9];
    end

    // K d is read at 17 bits. It exceeds them only at QPSK, which has no threshold to compare.
    assign kz3_1 = 19'(kz_1) + (19'(kz_1) << 1);
    assign kz5_1 = 20'(kz_1) + (20'(kz_1) << 2);
    assign kz7_1 = (20'(kz_1) << 3) - 20'(kz_1);

    // STAGE 2, LAYER B: scaled gain and K gd

    word_t         raw_b5_1;
    rank2_scaled_t gain_terms_b_1;
    pair_t         gain_tree_b_1;
    word_t         gain_product_b_1;
    rank2_scaled_t gd_terms_1;
    pair_t         gd_tree_1;
    word_t         gd_product_1;
    rank2_scaled_t h_terms_1;
    pair_t         h_tree_1;
    word_t         h_product_1;

    // layer b gain with the rank 2 constant
    assign raw_b5_1 = word_t'(raw_b_1) + (word_t'(raw_b_1) <<< 2);
    assign gain_terms_b_1 = scale_rank2_terms(word_t'(raw_b_1), raw_b5_1, kind[1].rank2, kind[1].modulation);
    assign gain_tree_b_1 = compress(gain_terms_b_1.first, gain_terms_b_1.second, gain_terms_b_1.third);
    assign gain_product_b_1 = gain_tree_b_1.sum + gain_tree_b_1.carry + word_t'(gain_terms_b_1.inverted);

    // K (G00 - G11) and K h for the cancellation
    assign gd_terms_1 = scale_rank2_terms(word_t'(gd_r_1), word_t'(gd_r5_1), kind[1].rank2, kind[1].modulation);
    assign gd_tree_1 = compress(gd_terms_1.first, gd_terms_1.second, gd_terms_1.third);
    assign gd_product_1 = gd_tree_1.sum + gd_tree_1.carry + word_t'(gd_terms_1.inverted);

    assign h_terms_1 = scale_rank2_terms(word_t'(h_1), word_t'(h5_1), kind[1].rank2, kind[1].modulation);
    assign h_tree_1 = compress(h_terms_1.first, h_terms_1.second, h_terms_1.third);
    assign h_product_1 = h_tree_1.sum + h_tree_1.carry + word_t'(h_terms_1.inverted);

    logic signed [18:0] v_b_i_2;
    logic signed [18:0] v_b_q_2;
    logic [22:0]        kg_b_2;
    logic signed [27:0] k_gd_2;       // K (G00 - G11)
    logic signed [26:0] k_h_2;        // K h

    always_ff @(posedge pipeline_clk) begin
      v_b_i_2 <= v_b_i_1;
      v_b_q_2 <= v_b_q_1;
      kg_b_2 <= gain_product_b_1[29] ? '0 : gain_product_b_1[28:6];
      k_gd_2 <= gd_product_1[27:0];
      k_h_2 <= h_product_1[26:0];
    end

    // STAGE 3: CANCEL LAYER A FROM LAYER B

    // v_b = 16 v(-c) - ((K w) >> 6) is taken as (1024 v(-c) + 63 - K w) >> 6, with
    // K w = K gd x_a summed from odd multiples of K (G00 - G11) and 2 K h.
    word_t offset_i_2;
    word_t offset_q_2;
    odd_t  real_i_2;
    odd_t  imag_i_2;
    odd_t  real_q_2;
    odd_t  imag_q_2;
    pair_t cancel_i_1;
    pair_t cancel_i_2;
    pair_t cancel_i_3;
    pair_t cancel_i_4;
    pair_t cancel_i_5;
    word_t cancel_i_sum;
    pair_t cancel_q_1;
    pair_t cancel_q_2;
    pair_t cancel_q_3;
    pair_t cancel_q_4;
    pair_t cancel_q_5;
    word_t cancel_q_sum;

    assign offset_i_2 = (word_t'(v_b_i_2) <<< 10) | word_t'(63);
    assign offset_q_2 = (word_t'(v_b_q_2) <<< 10) | word_t'(63);
    assign real_i_2 = odd_terms(word_t'(k_gd_2), level_a_i_2, ~sign_a_i_2);
    assign imag_i_2 = odd_terms(word_t'(k_h_2) <<< 1, level_a_q_2, sign_a_q_2);
    assign real_q_2 = odd_terms(word_t'(k_gd_2), level_a_q_2, ~sign_a_q_2);
    assign imag_q_2 = odd_terms(word_t'(k_h_2) <<< 1, level_a_i_2, ~sign_a_i_2);

    assign cancel_i_1 = compress(offset_i_2, real_i_2.base, imag_i_2.base);
    assign cancel_i_2 = compress(real_i_2.spread, real_i_2.trim, imag_i_2.spread);
    assign cancel_i_3 = compress(imag_i_2.trim, cancel_i_1.sum, cancel_i_1.carry);
    assign cancel_i_4 = compress(cancel_i_2.sum, cancel_i_2.carry, cancel_i_3.sum);
    assign cancel_i_5 = compress(cancel_i_4.sum, cancel_i_4.carry, cancel_i_3.carry);
    assign cancel_i_sum = cancel_i_5.sum + cancel_i_5.carry
                        + word_t'(real_i_2.inverted) + word_t'(imag_i_2.inverted);

    assign cancel_q_1 = compress(offset_q_2, real_q_2.base, imag_q_2.base);
    assign cancel_q_2 = compress(real_q_2.spread, real_q_2.trim, imag_q_2.spread);
    assign cancel_q_3 = compress(imag_q_2.trim, cancel_q_1.sum, cancel_q_1.carry);
    assign cancel_q_4 = compress(cancel_q_2.sum, cancel_q_2.carry, cancel_q_3.sum);
    assign cancel_q_5 = compress(cancel_q_4.sum, cancel_q_4.carry, cancel_q_3.carry);
    assign cancel_q_sum = cancel_q_5.sum + cancel_q_5.carry
                        + word_t'(real_q_2.inverted) + word_t'(imag_q_2.inverted);

    // odd multiples of the layer b gain
    logic [23:0] kg3_b_2;
    logic [24:0] kg5_b_2;
    logic [24:0] kg7_b_2;

    assign kg3_b_2 = 24'(kg_b_2) + (24'(kg_b_2) << 1);
    assign kg5_b_2 = 25'(kg_b_2) + (25'(kg_b_2) << 2);
    assign kg7_b_2 = (25'(kg_b_2) << 3) - 25'(kg_b_2);

    logic signed [24:0] v_b_i_3;
    logic signed [24:0] v_b_q_3;
    logic [22:0]        kg_b_3;
    logic [23:0]        kg3_b_3;
    logic [24:0]        kg5_b_3;
    logic [24:0]        kg7_b_3;

    always_ff @(posedge pipeline_clk) begin
      v_b_i_3 <= cancel_i_sum[30:6];
      v_b_q_3 <= cancel_q_sum[30:6];
      kg_b_3 <= kg_b_2;
    end

    if (LEVELS >= 2) begin : g_kg3_b
      always_ff @(posedge pipeline_clk) begin
        kg3_b_3 <= kg3_b_2;
      end
    end else begin : g_no_kg3_b
      assign kg3_b_3 = '0;
    end

    if (LEVELS >= 4) begin : g_kg57_b
      always_ff @(posedge pipeline_clk) begin
        kg5_b_3 <= kg5_b_2;
        kg7_b_3 <= kg7_b_2;
      end
    end else begin : g_no_kg57_b
      assign kg5_b_3 = '0;
      assign kg7_b_3 = '0;
    end

    // STAGE 4: SLICE LAYER B

    logic        sign_b_i_3;
    logic        sign_b_q_3;
    logic [23:0] fold_b_i_3;     // |v| - 1 for negative v
    logic [23:0] fold_b_q_3;
    logic [25:0] thresholds_b_3 [7];
    logic [6:0]  above_b_i_3;
    logic [6:0]  above_b_q_3;
    logic [26:0] margin_i_3 [7];
    logic [26:0] margin_q_3 [7];
    logic [2:0]  level_b_i_3;
    logic [2:0]  level_b_q_3;

    assign sign_b_i_3 = v_b_i_3[24];
    assign sign_b_q_3 = v_b_q_3[24];
    assign fold_b_i_3 = v_b_i_3[23:0] ^ {24{sign_b_i_3}};
    assign fold_b_q_3 = v_b_q_3[23:0] ^ {24{sign_b_q_3}};
    assign thresholds_b_3[0] = 26'(kg_b_3) << 1;
    assign thresholds_b_3[1] = 26'(kg_b_3) << 2;
    assign thresholds_b_3[2] = 26'(kg3_b_3) << 1;
    assign thresholds_b_3[3] = 26'(kg_b_3) << 3;
    assign thresholds_b_3[4] = 26'(kg5_b_3) << 1;
    assign thresholds_b_3[5] = 26'(kg3_b_3) << 2;
    assign thresholds_b_3[6] = 26'(kg7_b_3) << 1;

    // |v| > T as fold + ~T + sign carrying out, which spares the negation of v
    always_comb begin
      above_b_i_3 = '0;
      above_b_q_3 = '0;
      for (int k = 0; k < 7; k++) begin
        margin_i_3[k] = {3'b000, fold_b_i_3} + {1'b0, ~thresholds_b_3[k]} + 27'(sign_b_i_3);
        margin_q_3[k] = {3'b000, fold_b_q_3} + {1'b0, ~thresholds_b_3[k]} + 27'(sign_b_q_3);
        if (k < LEVELS) begin
          above_b_i_3[k] = margin_i_3[k][26];
          above_b_q_3[k] = margin_q_3[k][26];
        end
      end
    end

    assign level_b_i_3 = slicer_level(above_b_i_3, kind[3].modulation);
    assign level_b_q_3 = slicer_level(above_b_q_3, kind[3].modulation);

    logic [2:0]         level_b_i_4;
    logic [2:0]         level_b_q_4;
    logic [23:0]        mag_b_i_4;
    logic [23:0]        mag_b_q_4;
    logic [24:0]        mag3_b_i_4;
    logic [24:0]        mag3_b_q_4;
    logic [22:0]        kg_b_4;
    logic [23:0]        kg3_b_4;
    logic [24:0]        kg5_b_4;
    logic [24:0]        kg7_b_4;
    logic signed [29:0] distance_lead_4;    // t_a + 2 kg_b
    logic [23:0]        metric_4;
    logic [24:0]        base_4;

    // Layer b of a rank 1 or "none" hypothesis already has kg = 0. Its |v| is cleared too, which
    // makes its distance terms exactly zero, so that both layers can share the score stage.
    always_ff @(posedge pipeline_clk) begin
      mag_b_i_4 <= kind[3].rank2 ? fold_b_i_3 + 24'(sign_b_i_3) : '0;
      mag_b_q_4 <= kind[3].rank2 ? fold_b_q_3 + 24'(sign_b_q_3) : '0;
      kg_b_4 <= kg_b_3;
      distance_lead_4 <= 30'(distance_a_3) + (30'(kg_b_3) << 1);
      metric_4 <= metric_3;
      base_4 <= base_3;
    end

    for (genvar b = 0; b < 3; b++) begin : g_level_b
      if (LEVELS >= (1 << b)) begin : g_stored
        always_ff @(posedge pipeline_clk) begin
          level_b_i_4[b] <= level_b_i_3[b];
          level_b_q_4[b] <= level_b_q_3[b];
        end
      end else begin : g_zero
        assign level_b_i_4[b] = 1'b0;
        assign level_b_q_4[b] = 1'b0;
      end
    end

    if (LEVELS >= 1) begin : g_mag3_b
      always_ff @(posedge pipeline_clk) begin
        mag3_b_i_4 <= kind[3].rank2 ? 25'(fold_b_i_3) + (25'(fold_b_i_3) << 1) + 25'({2{sign_b_i_3}}) : '0;
        mag3_b_q_4 <= kind[3].rank2 ? 25'(fold_b_q_3) + (25'(fold_b_q_3) << 1) + 25'({2{sign_b_q_3}}) : '0;
      end
    end else begin : g_no_mag3_b
      assign mag3_b_i_4 = '0;
      assign mag3_b_q_4 = '0;
    end

    if (LEVELS >= 2) begin : g_kg3_b4
      always_ff @(posedge pipeline_clk) begin
        kg3_b_4 <= kg3_b_3;
      end
    end else begin : g_no_kg3_b4
      assign kg3_b_4 = '0;
    end

    if (LEVELS >= 4) begin : g_kg57_b4
      always_ff @(posedge pipeline_clk) begin
        kg5_b_4 <= kg5_b_3;
        kg7_b_4 <= kg7_b_3;
      end
    end else begin : g_no_kg57_b4
      assign kg5_b_4 = '0;
      assign kg7_b_4 = '0;
    end

    // STAGE 5: DISTANCE TERMS OF LAYER B

    square_t       square_b_i_4;
    square_t       square_b_q_4;
    negated_pair_t slope_b_i_4;
    negated_pair_t slope_b_q_4;
    pair_t         distance_b_row1;
    pair_t         distance_b_row2;
    pair_t         distance_b_row3;
    pair_t         distance_b_row4;
    pair_t         distance_b_row5;
    pair_t         distance_b_row6;
    pair_t         distance_b_row7;
    word_t         distance_sum;

    assign square_b_i_4 = square_terms(word_t'(kg_b_4), word_t'(kg3_b_4), word_t'(kg5_b_4), word_t'(kg7_b_4),
                                       level_b_i_4);
    assign square_b_q_4 = square_terms(word_t'(kg_b_4), word_t'(kg3_b_4), word_t'(kg5_b_4), word_t'(kg7_b_4),
                                       level_b_q_4);
    assign slope_b_i_4 = odd_pair_terms(word_t'(mag_b_i_4) <<< 1, word_t'(mag3_b_i_4) <<< 1, level_b_i_4);
    assign slope_b_q_4 = odd_pair_terms(word_t'(mag_b_q_4) <<< 1, word_t'(mag3_b_q_4) <<< 1, level_b_q_4);

    // t_I + t_Q of layer b, plus that of layer a
    assign distance_b_row1 = compress(word_t'(distance_lead_4), slope_b_i_4.lead, slope_b_q_4.lead);
    assign distance_b_row2 = compress(square_b_i_4.eighth, square_b_q_4.eighth, slope_b_i_4.trim);
    assign distance_b_row3 = compress(slope_b_q_4.trim, square_b_i_4.extra, square_b_q_4.extra);
    assign distance_b_row4 = compress(distance_b_row1.sum, distance_b_row1.carry, distance_b_row2.sum);
    assign distance_b_row5 = compress(distance_b_row2.carry, distance_b_row3.sum, distance_b_row3.carry);
    assign distance_b_row6 = compress(distance_b_row4.sum, distance_b_row4.carry, distance_b_row5.sum);
    assign distance_b_row7 = compress(distance_b_row6.sum, distance_b_row6.carry, distance_b_row5.carry);
    assign distance_sum = distance_b_row7.sum + distance_b_row7.carry
                        + word_t'(slope_b_i_4.inverted) + word_t'(slope_b_q_4.inverted);

    logic [23:0]        metric_5;
    logic signed [29:0] distance_5;
    logic [24:0]        base_5;
    logic [28:0]        reach_5;

    always_ff @(posedge pipeline_clk) begin
      metric_5 <= metric_4;
      distance_5 <= distance_sum[29:0];
      base_5 <= base_4;
      reach_5 <= {1'b0, metric_4, 4'b0000} + 29'(base_4);
    end

    // STAGE 6: SCORE BOTH LAYERS

    assign score_kind = kind[5];
    assign score_distance = distance_5;
    assign score_base = base_5;
    assign score_reach = reach_5;
    assign score_metric = metric_5;
    assign score_valid = valid_5;
    assign add_valid = valid_5;
    assign add_metric = metric_5;
    assign added_metric = metric_next;

    always_ff @(posedge pipeline_clk) begin
      out_metric <= added_metric;
    end

  end else begin : g_rank1

    // STAGE 4: SCORE AND CLAMP, STAGE 5: ACCUMULATE, STAGE 6: DELAY

    assign estimate_i_1 = '0;
    assign estimate_q_1 = '0;
    assign kz_1 = '0;
    assign kz3_1 = '0;
    assign kz5_1 = '0;
    assign kz7_1 = '0;

    assign score_kind = kind[3];
    assign score_distance = 30'(distance_a_3);
    assign score_base = base_3;
    assign score_reach = '0;
    assign score_metric = metric_3;

    logic [17:0] increment_4;
    logic [23:0] metric_4;
    logic [24:0] total_4;
    logic [23:0] metric_5;

    always_ff @(posedge pipeline_clk) begin
      if (increment_negative) begin
        increment_4 <= '0;
      end
      else if (increment_high) begin
        increment_4 <= '1;
      end
      else begin
        increment_4 <= increment_sum[31:14];
      end
      metric_4 <= metric_3;
    end

    assign score_valid = valid_3;
    assign add_valid = valid_4;
    assign add_metric = metric_4;
    assign total_4 = {1'b0, metric_4} + {7'd0, increment_4};
    assign added_metric = total_4[24] ? 24'hFFFFFF : total_4[23:0];

    always_ff @(posedge pipeline_clk) begin
      metric_5 <= added_metric;
      out_metric <= metric_5;
    end

  end

  // VALID PIPELINE

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      out_valid <= valid_5;
    end
  end

endmodule
