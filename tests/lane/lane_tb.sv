`timescale 1ns / 1ps

module lane_tb #(
  parameter int LANES = 1,        // lane count of the placement, 1 for every ID
  parameter int LANE = 0          // lane under test
);

  localparam logic [24:0] HYPOTHESES = iht_pkg::lane_hyps(LANES, LANE);

  // CLOCK, PLUSARGS AND DEVICE

  logic clk = 1'b0;
  real  half_period_ns = 0.4545;
  int   seed = 1;
  int   transactions = 200000;
  int   inject = -1;              // corrupts one expectation, so a failing check can be seen

  logic               rst;
  logic               in_valid;
  logic [4:0]         in_id;
  logic [23:0]        in_metric;
  logic signed [17:0] zs0_i;
  logic signed [17:0] zs0_q;
  logic signed [17:0] zs1_i;
  logic signed [17:0] zs1_q;
  logic [17:0]        e;
  logic [17:0]        g00;
  logic [17:0]        g11;
  logic signed [17:0] g01_i;
  logic signed [17:0] g01_q;
  logic signed [20:0] gram_plus_real;
  logic signed [20:0] gram_minus_real;
  logic signed [20:0] gram_plus_imag;
  logic signed [20:0] gram_minus_imag;

  // The scheduler hands the lane the four Gram sums with the terms
  assign gram_plus_real  = 21'(g00) + 21'(g11) + 21'(2 * 21'(g01_i));
  assign gram_minus_real = 21'(g00) + 21'(g11) - 21'(2 * 21'(g01_i));
  assign gram_plus_imag  = 21'(g00) + 21'(g11) + 21'(2 * 21'(g01_q));
  assign gram_minus_imag = 21'(g00) + 21'(g11) - 21'(2 * 21'(g01_q));
  logic [16:0]        penalty_unit;
  logic               out_valid;
  logic [23:0]        out_metric;

  always #(half_period_ns) clk = ~clk;

  lane #(
    .HYPOTHESES  (HYPOTHESES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_id       (in_id),
    .in_metric   (in_metric),
    .zs0_i       (zs0_i),
    .zs0_q       (zs0_q),
    .zs1_i       (zs1_i),
    .zs1_q       (zs1_q),
    .e           (e),
    .g00         (g00),
    .g11         (g11),
    .g01_i       (g01_i),
    .g01_q       (g01_q),
    .gram_plus_real  (gram_plus_real),
    .gram_minus_real (gram_minus_real),
    .gram_plus_imag  (gram_plus_imag),
    .gram_minus_imag (gram_minus_imag),
    .penalty_unit(penalty_unit),
    .out_valid   (out_valid),
    .out_metric  (out_metric)
  );

  // HYPOTHESES OF THE LANE

  int hypothesis_list [$];

  function automatic int rank_of(int id);
    return id == 0 ? 0 : (id <= 16 ? 1 : 2);
  endfunction

  function automatic int modulation_of(int id);
    return id == 0 ? 0 : (id - 1) % 4;
  endfunction

  // c is coded 0, 1, 2, 3 for 1, -1, j, -j
  function automatic int code_of(int id);
    if (id <= 16) return (id - 1) / 4;
    return (id - 17) / 4 == 0 ? 0 : 2;
  endfunction

  // REFERENCE MODEL OF THE METRIC ARITHMETIC

  localparam int     LEVELS  [4] = '{0, 1, 3, 7};
  localparam longint RANK1_K [4] = '{512, 229, 112, 56};
  localparam longint RANK2_K [4] = '{362, 162, 79, 39};

  function automatic longint constant_of(int id);
    return rank_of(id) == 1 ? RANK1_K[modulation_of(id)] : RANK2_K[modulation_of(id)];
  endfunction

  typedef struct {
    longint score;
    longint point_i;
    longint point_q;
    int     level_i;
    int     level_q;
    longint kg;
    int     ties;        // components with |v| exactly on a threshold
    int     above;       // components one above a threshold
    int     zeros;       // components with v = 0
  } layer_t;

  typedef struct {
    longint z0_i;
    longint z0_q;
    longint z1_i;
    longint z1_q;
    longint e;
    longint g00;
    longint g11;
    longint g01_i;
    longint g01_q;
    longint penalty;
    bit     legal;       // made by the matched filter from samples and a channel
  } sample_t;

  function automatic longint magnitude(longint x);
    return x < 0 ? -x : x;
  endfunction

  function automatic layer_t score_layer(longint v_i, longint v_q, longint gs, longint k, int levels);
    layer_t layer;
    longint s_i;
    longint s_q;
    longint t_i;
    longint t_q;
    layer.kg = (k * gs) >>> 10;
    layer.level_i = 0;
    layer.level_q = 0;
    layer.ties = 0;
    layer.above = 0;
    layer.zeros = (v_i == 0) + (v_q == 0);
    for (int j = 1; j <= levels; j++) begin
      if (magnitude(v_i) > 2 * j * layer.kg) layer.level_i++;
      if (magnitude(v_q) > 2 * j * layer.kg) layer.level_q++;
      if (layer.kg > 0) begin
        layer.ties += (magnitude(v_i) == 2 * j * layer.kg) + (magnitude(v_q) == 2 * j * layer.kg);
        layer.above += (magnitude(v_i) == 2 * j * layer.kg + 1) + (magnitude(v_q) == 2 * j * layer.kg + 1);
      end
    end
    s_i = 2 * layer.level_i + 1;
    s_q = 2 * layer.level_q + 1;
    t_i = s_i * s_i * layer.kg - 2 * s_i * magnitude(v_i);
    t_q = s_q * s_q * layer.kg - 2 * s_q * magnitude(v_q);
    layer.point_i = v_i < 0 ? -s_i : s_i;
    layer.point_q = v_q < 0 ? -s_q : s_q;
    layer.score = (k * (t_i + t_q)) >>> 10;
    return layer;
  endfunction

  function automatic void precode(sample_t x, int c, output longint v_i, output longint v_q);
    case (c)
      0: begin v_i = x.z0_i + x.z1_i; v_q = x.z0_q + x.z1_q; end
      1: begin v_i = x.z0_i - x.z1_i; v_q = x.z0_q - x.z1_q; end
      2: begin v_i = x.z0_i + x.z1_q; v_q = x.z0_q - x.z1_i; end
      default: begin v_i = x.z0_i - x.z1_q; v_q = x.z0_q + x.z1_i; end
    endcase
  endfunction

  // G00s + G11s + 2 q(c), before the limit at zero
  function automatic longint gain_sum(sample_t x, int c);
    longint q;
    case (c)
      0: q = x.g01_i;
      1: q = -x.g01_i;
      2: q = -x.g01_q;
      default: q = x.g01_q;
    endcase
    return x.g00 + x.g11 + 2 * q;
  endfunction

  function automatic longint gain(sample_t x, int c);
    return gain_sum(x, c) < 0 ? 0 : gain_sum(x, c);
  endfunction

  // w = gd(c) x_a, the layer a point seen in layer b
  function automatic void cross_term(sample_t x, int c, layer_t layer_a, output longint w_r, output longint w_i);
    longint gd_r;
    longint gd_i;
    gd_r = x.g00 - x.g11;
    gd_i = 2 * (c == 0 ? x.g01_q : x.g01_i);
    w_r = gd_r * layer_a.point_i - gd_i * layer_a.point_q;
    w_i = gd_r * layer_a.point_q + gd_i * layer_a.point_i;
  endfunction

  // coverage, by hypothesis and layer
  int id_count [25];
  int level_count [25][2][8];
  int tie_count [25][2];
  int above_count [25][2];
  int zero_count [25];
  int negative_gain_count [25][2];
  int zero_gain_count [25];
  int clamp_low_count [25];
  int clamp_high_count [25];
  int legal_low_count [25];
  int legal_high_count [25];
  int saturate_count [25];
  int idle_cycles;
  int closed_cycles;
  int flushes;

  function automatic void count_layer(int id, int side, layer_t layer, longint raw_gain);
    level_count[id][side][layer.level_i]++;
    level_count[id][side][layer.level_q]++;
    tie_count[id][side] += layer.ties;
    above_count[id][side] += layer.above;
    if (raw_gain < 0) negative_gain_count[id][side]++;
  endfunction

  function automatic longint increment(int id, sample_t x);
    int     rank;
    int     m;
    int     c;
    longint k;
    longint v_i;
    longint v_q;
    longint total;
    layer_t layer_a;
    layer_t layer_b;
    longint w_r;
    longint w_i;
    if (id == 0) return x.e;
    rank = rank_of(id);
    m = modulation_of(id);
    c = code_of(id);
    k = constant_of(id);
    precode(x, c, v_i, v_q);
    layer_a = score_layer(v_i, v_q, gain(x, c), k, LEVELS[m]);
    count_layer(id, 0, layer_a, gain_sum(x, c));
    if (layer_a.kg == 0) zero_gain_count[id]++;
    total = x.e + layer_a.score + rank * (m + 1) * x.penalty;
    if (rank == 2) begin
      if (layer_a.zeros != 0) zero_count[id]++;
      cross_term(x, c, layer_a, w_r, w_i);
      precode(x, c ^ 1, v_i, v_q);
      v_i = v_i - ((k * w_r) >>> 10);
      v_q = v_q - ((k * w_i) >>> 10);
      layer_b = score_layer(v_i, v_q, gain(x, c ^ 1), k, LEVELS[m]);
      count_layer(id, 1, layer_b, gain_sum(x, c ^ 1));
      total = total + layer_b.score;
    end
    if (total < 0) begin
      clamp_low_count[id]++;
      if (x.legal) legal_low_count[id]++;
      total = 0;
    end
    if (total > 262143) begin
      clamp_high_count[id]++;
      if (x.legal) legal_high_count[id]++;
      total = 262143;
    end
    return total;
  endfunction

  function automatic longint accumulate(int id, longint metric, longint step);
    if (metric + step > 24'hFFFFFF) begin
      saturate_count[id]++;
      return 24'hFFFFFF;
    end
    return metric + step;
  endfunction

  // MATCHED FILTER MODEL

  // Samples and a channel give inputs that the block can produce, which the clamp's ends need
  typedef struct {
    longint y_i [4];
    longint y_q [4];
    longint h_i [4][2];
    longint h_q [4][2];
  } antennas_t;

  function automatic longint sat18(longint x);
    return x > 131071 ? 131071 : (x < -131072 ? -131072 : x);
  endfunction

  function automatic longint pick_component(longint span);
    return longint'($urandom_range(32'(2 * span))) - span;
  endfunction

  // c h for c coded as in precode
  function automatic void rotate(int c, longint h_i, longint h_q, output longint r_i, output longint r_q);
    case (c)
      0: begin r_i = h_i; r_q = h_q; end
      1: begin r_i = -h_i; r_q = -h_q; end
      2: begin r_i = -h_q; r_q = h_i; end
      default: begin r_i = h_q; r_q = -h_i; end
    endcase
  endfunction

  function automatic longint pick_point(int levels);
    return 2 * longint'($urandom_range(32'(2 * levels + 1))) - 2 * levels - 1;
  endfunction

  // Noise-free samples of one point of the hypothesis, rounded to the sample grid.
  // Returns 0 where a sample does not fit 16 bits.
  function automatic bit fit_channel(int id, longint span, longint jitter, ref antennas_t a);
    int     c;
    longint k;
    longint x_a_i;
    longint x_a_q;
    longint x_b_i;
    longint x_b_q;
    longint r_i;
    longint r_q;
    longint p_i;
    longint p_q;
    longint m_i;
    longint m_q;
    longint sum_i;
    longint sum_q;
    c = code_of(id);
    k = constant_of(id);
    x_a_i = pick_point(LEVELS[modulation_of(id)]);
    x_a_q = pick_point(LEVELS[modulation_of(id)]);
    x_b_i = pick_point(LEVELS[modulation_of(id)]);
    x_b_q = pick_point(LEVELS[modulation_of(id)]);
    for (int n = 0; n < 4; n++) begin
      for (int col = 0; col < 2; col++) begin
        a.h_i[n][col] = pick_component(span);
        a.h_q[n][col] = pick_component(span);
      end
      rotate(c, a.h_i[n][1], a.h_q[n][1], r_i, r_q);
      p_i = a.h_i[n][0] + r_i;
      p_q = a.h_q[n][0] + r_q;
      sum_i = p_i * x_a_i - p_q * x_a_q;
      sum_q = p_i * x_a_q + p_q * x_a_i;
      if (rank_of(id) == 2) begin
        m_i = a.h_i[n][0] - r_i;
        m_q = a.h_q[n][0] - r_q;
        sum_i += m_i * x_b_i - m_q * x_b_q;
        sum_q += m_i * x_b_q + m_q * x_b_i;
      end
      a.y_i[n] = ((sum_i * k + 512) >>> 10) + pick_component(jitter);
      a.y_q[n] = ((sum_q * k + 512) >>> 10) + pick_component(jitter);
      if (magnitude(a.y_i[n]) > 32767 || magnitude(a.y_q[n]) > 32767) return 1'b0;
    end
    return 1'b1;
  endfunction

  // One full-scale channel on every antenna, both columns lined up for the hypothesis's
  // precoder, and samples orthogonal to it, so that v = 0 at the largest gain
  function automatic void orthogonal_channel(int id, ref antennas_t a);
    longint h_i;
    longint h_q;
    longint r_i;
    longint r_q;
    longint s_i;
    longint s_q;
    int     c;
    c = id == 0 ? 0 : code_of(id);
    h_i = $urandom_range(1) ? -32767 - longint'($urandom_range(1)) : 32767;
    h_q = $urandom_range(1) ? -32767 - longint'($urandom_range(1)) : 32767;
    // h1 = conj(c) h0, which rotate gives as the inverse code
    rotate(c == 2 ? 3 : (c == 3 ? 2 : c), h_i, h_q, r_i, r_q);
    if (r_i > 32767) r_i = 32767;
    if (r_q > 32767) r_q = 32767;
    s_i = pick_component(32767);
    s_q = pick_component(32767);
    for (int n = 0; n < 4; n++) begin
      a.h_i[n][0] = h_i;
      a.h_q[n][0] = h_q;
      a.h_i[n][1] = r_i;
      a.h_q[n][1] = r_q;
      a.y_i[n] = n % 2 == 0 ? s_i : -s_i;
      a.y_q[n] = n % 2 == 0 ? s_q : -s_q;
    end
  endfunction

  function automatic void random_channel(ref antennas_t a);
    for (int n = 0; n < 4; n++) begin
      a.y_i[n] = pick_component(32767) - longint'($urandom_range(1));
      a.y_q[n] = pick_component(32767) - longint'($urandom_range(1));
      for (int col = 0; col < 2; col++) begin
        a.h_i[n][col] = pick_component(32767) - longint'($urandom_range(1));
        a.h_q[n][col] = pick_component(32767) - longint'($urandom_range(1));
      end
    end
  endfunction

  // STIMULUS

  typedef struct {
    logic               rst;
    logic               valid;
    logic [4:0]         id;
    logic [23:0]        metric;
    logic signed [17:0] zs0_i;
    logic signed [17:0] zs0_q;
    logic signed [17:0] zs1_i;
    logic signed [17:0] zs1_q;
    logic [17:0]        e;
    logic [17:0]        g00;
    logic [17:0]        g11;
    logic signed [17:0] g01_i;
    logic signed [17:0] g01_q;
    logic [16:0]        penalty_unit;
    bit                 legal;
  } stimulus_t;

  function automatic sample_t sample_of(stimulus_t next);
    sample_t sample;
    sample.z0_i = next.zs0_i;
    sample.z0_q = next.zs0_q;
    sample.z1_i = next.zs1_i;
    sample.z1_q = next.zs1_q;
    sample.e = next.e;
    sample.g00 = next.g00;
    sample.g11 = next.g11;
    sample.g01_i = next.g01_i;
    sample.g01_q = next.g01_q;
    sample.penalty = next.penalty_unit;
    sample.legal = next.legal;
    return sample;
  endfunction

  function automatic void matched_filter(antennas_t a, longint noise, ref stimulus_t next);
    longint z_i [2];
    longint z_q [2];
    longint energy;
    longint power [2];
    longint cross_i;
    longint cross_q;
    energy = 0;
    cross_i = 0;
    cross_q = 0;
    for (int col = 0; col < 2; col++) begin
      z_i[col] = 0;
      z_q[col] = 0;
      power[col] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      energy += a.y_i[n] * a.y_i[n] + a.y_q[n] * a.y_q[n];
      for (int col = 0; col < 2; col++) begin
        z_i[col] += a.h_i[n][col] * a.y_i[n] + a.h_q[n][col] * a.y_q[n];
        z_q[col] += a.h_i[n][col] * a.y_q[n] - a.h_q[n][col] * a.y_i[n];
        power[col] += a.h_i[n][col] * a.h_i[n][col] + a.h_q[n][col] * a.h_q[n][col];
      end
      cross_i += a.h_i[n][0] * a.h_i[n][1] + a.h_q[n][0] * a.h_q[n][1];
      cross_q += a.h_i[n][0] * a.h_q[n][1] - a.h_q[n][0] * a.h_i[n][1];
    end
    next.zs0_i = 18'(sat18(z_i[0] >>> 16));
    next.zs0_q = 18'(sat18(z_q[0] >>> 16));
    next.zs1_i = 18'(sat18(z_i[1] >>> 16));
    next.zs1_q = 18'(sat18(z_q[1] >>> 16));
    next.e = 18'(energy >>> 16);
    next.g00 = 18'(power[0] >>> 16);
    next.g11 = 18'(power[1] >>> 16);
    next.g01_i = 18'(sat18(cross_i >>> 16));
    next.g01_q = 18'(sat18(cross_q >>> 16));
    next.penalty_unit = 17'((noise * 1420) >>> 10);
    next.legal = 1'b1;
  endfunction

  // Inputs from samples and a channel: exact fits of the hypothesis (the low end of the clamp
  // at NOISE = 0), fits with noise, the full-scale orthogonal case and random channels
  function automatic void pick_legal(int id, ref stimulus_t next);
    antennas_t a;
    longint    noise;
    longint    span;
    int        recipe;
    recipe = id == 0 ? 3 : $urandom_range(5);
    noise = $urandom_range(3) == 0 ? longint'($urandom_range(65535)) : 0;
    if (recipe <= 2) begin
      span = recipe == 2 ? longint'($urandom_range(4000)) : 32767 >> $urandom_range(8);
      while (!fit_channel(id, span, recipe == 1 ? span / 64 : 0, a)) span = span / 2;
    end
    else if (recipe == 3) begin
      random_channel(a);
      noise = $urandom_range(65535);
    end
    else begin
      orthogonal_channel(id, a);
    end
    matched_filter(a, noise, next);
  endfunction

  function automatic logic signed [17:0] pick_signed(int span);
    int value;
    value = int'($urandom_range(2 * span)) - span;
    if (value > 131071) value = 131071;
    if (value < -131072) value = -131072;
    return 18'(value);
  endfunction

  function automatic logic signed [17:0] pick_extreme();
    case ($urandom_range(4))
      0: return 18'sh20000;
      1: return 18'sh1FFFF;
      2: return 18'sh3FFFF;
      3: return 18'sh00001;
      default: return '0;
    endcase
  endfunction

  // target |v| on a threshold 2 j kg, one either side of it, or at zero
  function automatic longint pick_edge(longint kg, int levels);
    longint target;
    if (levels == 0 || $urandom_range(7) == 0) begin
      target = 0;
    end
    else begin
      target = 2 * longint'($urandom_range(levels, 1)) * kg + longint'($urandom_range(2)) - 1;
      if (target < 0) target = 0;
    end
    return $urandom_range(1) ? -target : target;
  endfunction

  // Observations placed on the slicer thresholds of both layers. v(c) and v(-c) are set and
  // zs0, zs1 solved from them, which needs v(c) + v(-c) even, so v(-c) moves by one where it is odd.
  // Returns 0 where a value does not fit its port.
  function automatic bit pick_edges(int id, ref stimulus_t next);
    sample_t sample;
    layer_t  layer_a;
    int      c;
    longint  k;
    longint  span;
    longint  kg_b;
    longint  v_a_i;
    longint  v_a_q;
    longint  v_b_i;
    longint  v_b_q;
    longint  w_r;
    longint  w_i;
    longint  d_i;
    longint  d_q;
    longint  r_i;
    longint  r_q;
    c = code_of(id);
    k = constant_of(id);
    span = 1 << $urandom_range(16, 3);
    next.g00 = 18'($urandom_range(32'(span)));
    next.g11 = 18'($urandom_range(32'(span)));
    next.g01_i = pick_signed(int'(span / 2));
    next.g01_q = pick_signed(int'(span / 2));
    sample = sample_of(next);
    layer_a.kg = (k * gain(sample, c)) >>> 10;
    v_a_i = pick_edge(layer_a.kg, LEVELS[modulation_of(id)]);
    v_a_q = pick_edge(layer_a.kg, LEVELS[modulation_of(id)]);
    if (rank_of(id) == 2) begin
      layer_a = score_layer(v_a_i, v_a_q, gain(sample, c), k, LEVELS[modulation_of(id)]);
      cross_term(sample, c, layer_a, w_r, w_i);
      kg_b = (k * gain(sample, c ^ 1)) >>> 10;
      v_b_i = pick_edge(kg_b, LEVELS[modulation_of(id)]) + ((k * w_r) >>> 10);
      v_b_q = pick_edge(kg_b, LEVELS[modulation_of(id)]) + ((k * w_i) >>> 10);
    end
    else begin
      v_b_i = pick_component(span);
      v_b_q = pick_component(span);
    end
    if ((v_a_i + v_b_i) % 2 != 0) v_b_i++;
    if ((v_a_q + v_b_q) % 2 != 0) v_b_q++;
    d_i = (v_a_i - v_b_i) / 2;
    d_q = (v_a_q - v_b_q) / 2;
    rotate(c, d_i, d_q, r_i, r_q);
    if (magnitude((v_a_i + v_b_i) / 2) > 131071 || magnitude((v_a_q + v_b_q) / 2) > 131071 ||
        magnitude(r_i) > 131071 || magnitude(r_q) > 131071) return 1'b0;
    next.zs0_i = 18'((v_a_i + v_b_i) / 2);
    next.zs0_q = 18'((v_a_q + v_b_q) / 2);
    next.zs1_i = 18'(r_i);
    next.zs1_q = 18'(r_q);
    return 1'b1;
  endfunction

  function automatic void pick_sample(int id, ref stimulus_t next);
    int style;
    int span;
    style = $urandom_range(19);
    next.legal = 1'b0;
    if (style <= 3) begin
      next.zs0_i = 18'($urandom());
      next.zs0_q = 18'($urandom());
      next.zs1_i = 18'($urandom());
      next.zs1_q = 18'($urandom());
      next.g00 = 18'($urandom());
      next.g11 = 18'($urandom());
      next.g01_i = 18'($urandom());
      next.g01_q = 18'($urandom());
    end
    else if (style <= 9) begin
      // gains and observations of one scale, so that every slicer level is reached
      span = (1 << $urandom_range(17)) + int'($urandom_range(1000));
      next.zs0_i = pick_signed(span);
      next.zs0_q = pick_signed(span);
      next.zs1_i = pick_signed(span);
      next.zs1_q = pick_signed(span);
      next.g00 = 18'($urandom_range(span > 262143 ? 262143 : span));
      next.g11 = 18'($urandom_range(span > 262143 ? 262143 : span));
      next.g01_i = pick_signed(span / 2);
      next.g01_q = pick_signed(span / 2);
    end
    else if (style == 10) begin
      next.zs0_i = pick_extreme();
      next.zs0_q = pick_extreme();
      next.zs1_i = pick_extreme();
      next.zs1_q = pick_extreme();
      next.g00 = $urandom_range(1) ? 18'h3FFFF : 18'h0;
      next.g11 = $urandom_range(1) ? 18'h3FFFF : 18'h0;
      next.g01_i = pick_extreme();
      next.g01_q = pick_extreme();
    end
    else if (style == 11) begin
      next.zs0_i = 18'($urandom());
      next.zs0_q = 18'($urandom());
      next.zs1_i = 18'($urandom());
      next.zs1_q = 18'($urandom());
      next.g00 = '0;
      next.g11 = '0;
      next.g01_i = '0;
      next.g01_q = '0;
    end
    else if (style <= 14 && id != 0) begin
      while (!pick_edges(id, next)) begin
      end
    end
    else begin
      pick_legal(id, next);
    end
    if (!next.legal) begin
      case ($urandom_range(3))
        0: next.e = 18'($urandom());
        1: next.e = 18'($urandom_range(131072));
        2: next.e = $urandom_range(1) ? 18'd131072 : 18'd0;
        default: next.e = 18'($urandom_range(2000));
      endcase
      case ($urandom_range(3))
        0: next.penalty_unit = 17'($urandom());
        1: next.penalty_unit = $urandom_range(1) ? 17'h1FFFF : 17'h0;
        default: next.penalty_unit = 17'($urandom_range(5000));
      endcase
    end
    case ($urandom_range(3))
      0: next.metric = 24'hFFFFFF - 24'($urandom_range(300000));
      1: next.metric = 24'($urandom_range(1000));
      default: next.metric = 24'($urandom());
    endcase
  endfunction

  // CHECKING

  // expected outputs, by the number of the clock edge that registers them
  logic        expect_valid [longint];
  logic [23:0] expect_metric [longint];
  longint      edge_count = 0;
  longint      checked = 0;
  longint      errors = 0;
  logic        armed = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // periods in which the lane's gated clock did not rise, once its pipeline was empty
  logic lane_clock_rose = 1'b0;

  always @(posedge dut.pipeline_clk) begin
    lane_clock_rose <= 1'b1;
  end

  always @(negedge clk) begin
    if (armed && !lane_clock_rose) closed_cycles++;
    lane_clock_rose <= 1'b0;
  end

  always @(negedge clk) begin
    if (armed) begin
      if (expect_valid.exists(edge_count) && expect_valid[edge_count]) begin
        if (out_valid !== 1'b1 || out_metric !== expect_metric[edge_count]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH edge %0d: valid %b metric %0d, expected metric %0d",
                     edge_count, out_valid, out_metric, expect_metric[edge_count]);
          end
        end
        checked++;
      end
      else if (out_valid !== 1'b0) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH edge %0d: out_valid %b without an input six edges earlier", edge_count, out_valid);
        end
      end
    end
  end

  // DRIVERS

  // An always block drives the inputs like a register. A nonblocking write from the initial block
  // after an edge was seen by the lane's gated flops at that same edge in Verilator.
  stimulus_t staged;
  logic      started = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      rst <= staged.rst;
      in_valid <= staged.valid;
      in_id <= staged.id;
      in_metric <= staged.metric;
      zs0_i <= staged.zs0_i;
      zs0_q <= staged.zs0_q;
      zs1_i <= staged.zs1_i;
      zs1_q <= staged.zs1_q;
      e <= staged.e;
      g00 <= staged.g00;
      g11 <= staged.g11;
      g01_i <= staged.g01_i;
      g01_q <= staged.g01_q;
      penalty_unit <= staged.penalty_unit;
    end
  end

  // COVERAGE GOALS

  function automatic void miss(string what);
    errors++;
    $display("COVERAGE %s", what);
  endfunction

  function automatic void check_coverage();
    int levels;
    foreach (hypothesis_list[n]) begin
      automatic int id = hypothesis_list[n];
      levels = LEVELS[modulation_of(id)];
      if (id_count[id] == 0) miss($sformatf("hypothesis %0d never driven", id));
      if (saturate_count[id] == 0) miss($sformatf("hypothesis %0d: metric never saturated", id));
      if (id == 0) continue;
      for (int side = 0; side < rank_of(id); side++) begin
        for (int level = 0; level <= levels; level++) begin
          if (level_count[id][side][level] == 0) begin
            miss($sformatf("hypothesis %0d: slicer level %0d of layer %s not reached", id, level, side == 0 ? "a" : "b"));
          end
        end
        if (levels > 0 && (tie_count[id][side] == 0 || above_count[id][side] == 0)) begin
          miss($sformatf("hypothesis %0d: layer %s never on or next to a threshold", id, side == 0 ? "a" : "b"));
        end
        if (negative_gain_count[id][side] == 0) begin
          miss($sformatf("hypothesis %0d: gain sum of layer %s never below zero", id, side == 0 ? "a" : "b"));
        end
      end
      if (rank_of(id) == 2 && zero_count[id] == 0) miss($sformatf("hypothesis %0d: layer a never at v = 0", id));
      if (zero_gain_count[id] == 0) miss($sformatf("hypothesis %0d: scaled gain never zero", id));
      if (legal_low_count[id] == 0) miss($sformatf("hypothesis %0d: low clamp not reached from samples", id));
      if (legal_high_count[id] == 0) miss($sformatf("hypothesis %0d: high clamp not reached from samples", id));
    end
    if (closed_cycles == 0) miss("the lane clock gate never closed");
    if (flushes == 0) miss("no reset with results in flight");
  endfunction

  function automatic void report_coverage();
    $display("  id  driven  levels a  levels b  ties a  ties b  next a  next b   v=0  gs<0 a  gs<0 b  kg=0   low  legal  high  legal  saturated");
    foreach (hypothesis_list[n]) begin
      automatic int id = hypothesis_list[n];
      automatic int levels = id == 0 ? 0 : LEVELS[modulation_of(id)] + 1;
      automatic int reached_a = 0;
      automatic int reached_b = 0;
      for (int level = 0; level < 8; level++) begin
        reached_a += level_count[id][0][level] != 0;
        reached_b += level_count[id][1][level] != 0;
      end
      $display("  %2d  %6d  %6s  %8s  %6d  %6d  %6d  %6d  %4d  %6d  %6d  %4d  %4d  %5d  %4d  %5d  %9d",
               id, id_count[id], $sformatf("%0d/%0d", reached_a, levels),
               rank_of(id) == 2 ? $sformatf("%0d/%0d", reached_b, levels) : "-",
               tie_count[id][0], tie_count[id][1], above_count[id][0], above_count[id][1], zero_count[id],
               negative_gain_count[id][0], negative_gain_count[id][1], zero_gain_count[id],
               clamp_low_count[id], legal_low_count[id], clamp_high_count[id], legal_high_count[id],
               saturate_count[id]);
    end
  endfunction

  // SEQUENCE

  // Values are chosen at a falling edge and driven just after the next rising edge, as a register
  // would drive them. With edge_count = j at the falling edge, they are taken at edge j + 2 and
  // their result is registered at edge j + 7.
  initial begin
    stimulus_t   next;
    sample_t     sample;
    logic [23:0] result;
    longint      driven;
    longint      owed;
    int          idle;
    int          id;
    string       mask_text;

    owed = 0;
    idle = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("transactions=%d", transactions));
    void'($value$plusargs("inject=%d", inject));
    void'($urandom(seed));

    mask_text = "";
    for (int k = 0; k < 25; k++) begin
      if (HYPOTHESES[k]) begin
        hypothesis_list.push_back(k);
        mask_text = {mask_text, $sformatf(" %0d", k)};
      end
    end
    $display("HYPOTHESES%s", mask_text);
    if (hypothesis_list.size() == 0) $fatal(1, "lane %0d of %0d holds no hypothesis", LANE, LANES);

    rst = 1'b1;
    in_valid = 1'b0;
    in_id = '0;
    in_metric = '0;
    zs0_i = '0;
    zs0_q = '0;
    zs1_i = '0;
    zs1_q = '0;
    e = '0;
    g00 = '0;
    g11 = '0;
    g01_i = '0;
    g01_q = '0;
    penalty_unit = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    armed = 1'b1;

    driven = 0;
    next = '{default: '0};
    next.rst = 1'b1;
    staged = next;
    started = 1'b1;
    while (driven < transactions || edge_count < 40) begin
      next.rst = $urandom_range(2999) == 0;
      // idle runs long enough for the pipeline clock gate to close
      if (idle == 0 && $urandom_range(299) == 0) idle = 8 + int'($urandom_range(12));
      if (idle > 0) idle--;
      next.valid = driven < transactions && idle == 0 && $urandom_range(99) < 85;
      if (!next.valid) idle_cycles++;
      if (driven % 50 < 25) begin
        id = hypothesis_list[driven % hypothesis_list.size()];
      end
      else begin
        id = hypothesis_list[$urandom_range(hypothesis_list.size() - 1)];
      end
      pick_sample(id, next);
      // an idle cycle carries any ID, in the mask or not
      next.id = next.valid ? 5'(id) : 5'($urandom());
      if (next.rst) begin
        for (longint k = edge_count + 2; k <= edge_count + 7; k++) begin
          if (expect_valid.exists(k) && expect_valid[k]) flushes++;
          expect_valid[k] = 1'b0;
        end
      end
      else if (next.valid) begin
        sample = sample_of(next);
        result = 24'(accumulate(id, next.metric, increment(id, sample)));
        if (driven == inject) result = result + 24'd1;
        id_count[id]++;
        expect_valid[edge_count + 7] = 1'b1;
        expect_metric[edge_count + 7] = result;
        driven++;
      end
      else begin
        expect_valid[edge_count + 7] = 1'b0;
      end
      staged = next;
      @(negedge clk);
    end
    next.valid = 1'b0;
    next.rst = 1'b0;
    staged = next;
    repeat (10) @(negedge clk);

    $display("lane %0d of %0d: checked %0d outputs, %0d errors", LANE, LANES, checked, errors);
    report_coverage();
    $display("idle input cycles %0d, falling edges with the lane clock gated off %0d, resets with results in flight %0d",
             idle_cycles, closed_cycles, flushes);
    check_coverage();
    foreach (expect_valid[k]) begin
      if (expect_valid[k]) owed++;
    end
    if (checked != owed || checked == 0) begin
      errors++;
      $display("CHECK %0d outputs were due and %0d were checked", owed, checked);
    end
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lane bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
