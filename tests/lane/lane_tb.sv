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
  logic signed [19:0] zf0_i;
  logic signed [19:0] zf0_q;
  logic signed [19:0] zf1_i;
  logic signed [19:0] zf1_q;
  logic [17:0]        zf_det;

  // The scheduler hands the lane the four Gram sums with the terms
  assign gram_plus_real  = 21'(g00) + 21'(g11) + 21'(2 * 21'(g01_i));
  assign gram_minus_real = 21'(g00) + 21'(g11) - 21'(2 * 21'(g01_i));
  assign gram_plus_imag  = 21'(g00) + 21'(g11) + 21'(2 * 21'(g01_q));
  assign gram_minus_imag = 21'(g00) + 21'(g11) - 21'(2 * 21'(g01_q));
  logic [20:0]        penalty_unit;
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
    .zf0_i       (zf0_i),
    .zf0_q       (zf0_q),
    .zf1_i       (zf1_i),
    .zf1_q       (zf1_q),
    .zf_det      (zf_det),
    .penalty_unit(penalty_unit),
    .out_valid   (out_valid),
    .out_metric  (out_metric)
  );

  // HYPOTHESES OF THE LANE

  int hypothesis_list [$];

  function automatic int rank_of(int id);
    return iht_model_pkg::hyp_rank(id);
  endfunction

  function automatic int modulation_of(int id);
    return iht_model_pkg::hyp_modulation(id);
  endfunction

  // c is coded 0, 1, 2, 3 for 1, -1, j, -j
  function automatic int code_of(int id);
    return iht_model_pkg::hyp_cvalue(id);
  endfunction

  function automatic longint constant_of(int id);
    return longint'(iht_model_pkg::k_const(rank_of(id), modulation_of(id)));
  endfunction

  localparam int LEVELS [4] = '{0, 1, 3, 7};
  localparam int SHIFTS = 19;         // cut shifts 0 to 18
  localparam int SECOND_SHIFTS = 19;  // shifts of d 0 to 18

  // REFERENCE MODEL

  // The expected increment is the reference model's. Rank 2 is taken from the ports as driven, with
  // the model's helpers, and must equal the model's own where the ports come from its estimates. The
  // layers are also taken apart here, for the coverage of slicer levels, thresholds and the
  // zero-forcing terms, and that sum must equal the expected increment.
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
    iht_model_pkg::filter_t filter;   // zs, e and the exact z, as the scheduler receives them
    iht_model_pkg::gram_t   gram;     // shifted and exact Gram terms
    iht_model_pkg::zf_t ports;   // zero-forcing ports as driven
    bit     legal;       // made by the matched filter from samples and a channel
    bit     direct;      // ports drawn apart from zs and the Gram terms
  } sample_t;

  typedef struct {
    longint total;           // e + ((K t + 1024 w P) >> 14), before the clamp
    longint distance;        // t of both layers
    longint distance_a;      // t of layer a
    int     level [2][2];    // by layer, then I and Q
    int     ties [2];        // components with the observation on a threshold
    int     above [2];       // components one above a threshold
    longint raw [2];         // gain sums of both layers before the limit at zero
    longint kg;              // scaled gain of layer a
    longint kz;              // gain of the zero-forcing estimate
    int     estimate_zeros;  // components of n at zero
    int     sign_flips;      // components of x_a with a sign other than that of a nonzero v
    int     shift;           // cut of the Gram terms and z
    int     second;          // shift of d and u
    bit     rank_one;        // D below the trace
    bit     det_zero;
    bit     z_saturated;     // z' saturated
    bit     saturated;       // u' saturated
    bit     cut_differs;     // estimates derived here differ from the model's
    bit     direct;
  } layers_t;

  function automatic longint magnitude(longint x);
    return x < 0 ? -x : x;
  endfunction

  // x held to a signed width, noting where it was held
  function automatic longint limit(longint x, int bits, ref bit held);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (x > high || x < -high - 1) begin
      held = 1'b1;
      return x > high ? high : -high - 1;
    end
    return x;
  endfunction

  function automatic iht_model_pkg::c18_t complex18(longint re, longint im);
    iht_model_pkg::c18_t value;
    value.re = 18'(re);
    value.im = 18'(im);
    return value;
  endfunction

  // The model's unclamped increment with the zero-forcing ports as given, so that rank 2 can be
  // checked on port values that the model's own estimates never produce
  function automatic longint port_increment(int id, sample_t x);
    iht_model_pkg::c18_t zs0;
    iht_model_pkg::c18_t zs1;
    iht_model_pkg::c18_t g01;
    int                  modulation;
    int                  c;
    int                  k;
    int                  levels;
    longint              vr;
    longint              vi;
    longint              kg;
    longint              nr;
    longint              ni;
    longint              kz;
    longint              xr;
    longint              xi;
    longint              gdr;
    longint              gdi;
    longint              wr;
    longint              wi;
    longint              vbr;
    longint              vbi;
    longint              distance;
    zs0 = complex18(x.z0_i, x.z0_q);
    zs1 = complex18(x.z1_i, x.z1_q);
    g01 = complex18(x.g01_i, x.g01_q);
    if (rank_of(id) != 2) begin
      return iht_model_pkg::lane_increment(id, zs0, zs1, 18'(x.e), 18'(x.g00), 18'(x.g11), g01, x.ports,
                                           int'(x.penalty));
    end
    modulation = modulation_of(id);
    c = code_of(id);
    k = int'(constant_of(id));
    levels = iht_model_pkg::slicer_levels(modulation);
    iht_model_pkg::precode(zs0, zs1, c, vr, vi);
    kg = iht_model_pkg::scaled_gain(k, iht_model_pkg::precoded_gain(18'(x.g00), 18'(x.g11), g01, c));

    // layer a
    iht_model_pkg::precode_ports(x.ports, c, nr, ni);
    kz = iht_model_pkg::zf_gain(k, x.ports.d);
    xr = iht_model_pkg::slice_level(nr, kz, levels);
    xi = iht_model_pkg::slice_level(ni, kz, levels);
    if (nr < 0) xr = -xr;
    if (ni < 0) xi = -xi;
    distance = iht_model_pkg::point_distance(vr <<< 4, kg, xr) + iht_model_pkg::point_distance(vi <<< 4, kg, xi);

    // layer b
    gdr = x.g00 - x.g11;
    gdi = 2 * (c == 0 ? x.g01_q : x.g01_i);
    wr = gdr * xr - gdi * xi;
    wi = gdr * xi + gdi * xr;
    iht_model_pkg::precode(zs0, zs1, iht_model_pkg::negate_c(c), vbr, vbi);
    vbr = (vbr <<< 4) - ((longint'(k) * wr) >>> 6);
    vbi = (vbi <<< 4) - ((longint'(k) * wi) >>> 6);
    kg = iht_model_pkg::scaled_gain(k, iht_model_pkg::precoded_gain(18'(x.g00), 18'(x.g11), g01,
                                                                    iht_model_pkg::negate_c(c)));
    distance += iht_model_pkg::slice_axis(vbr, kg, levels, xr) + iht_model_pkg::slice_axis(vbi, kg, levels, xi);
    return x.e + ((longint'(k) * distance + 1024 * x.penalty * 2 * (modulation + 1)) >>> 14);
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

  // A threshold 2k g seen by an observation o in units of 1/unit of what is compared (unit 16 for
  // rank 1, whose v is compared as 16 v) lies at floor(2k g / unit) in o's units.
  function automatic void count_boundary(longint o, longint gain, int levels, longint unit,
                                         ref int ties, ref int above);
    if (gain <= 0) return;
    for (int k = 1; k <= levels; k++) begin
      ties += magnitude(o) == (2 * k * gain) / unit;
      above += magnitude(o) == (2 * k * gain) / unit + 1;
    end
  endfunction

  // signed point of an observation in the model's units, and its level
  function automatic longint slice_point(longint o, longint gain, int levels, output int level);
    longint s;
    s = iht_model_pkg::slice_level(o, gain, levels);
    level = int'((s - 1) / 2);
    return o < 0 ? -s : s;
  endfunction

  function automatic layers_t take_layers(int id, sample_t x);
    layers_t             layers;
    iht_model_pkg::c18_t zs0;
    iht_model_pkg::c18_t zs1;
    iht_model_pkg::c18_t g01;
    iht_model_pkg::zf_t  zf;
    int                  rank;
    int                  m;
    int                  c;
    int                  levels;
    longint              k;
    longint              v_i;
    longint              v_q;
    longint              n_i;
    longint              n_q;
    longint              x_i;
    longint              x_q;
    longint              kg_b;
    longint              gd_r;
    longint              gd_i;
    longint              w_r;
    longint              w_i;
    longint              v_b_i;
    longint              v_b_q;
    longint              distance;
    longint              a;
    longint              b;
    longint              cr;
    longint              ci;
    longint              u [4];
    longint              z [4];
    longint              det;
    layers = '{default: 0};
    layers.total = x.e;
    if (id == 0) return layers;
    rank = rank_of(id);
    m = modulation_of(id);
    c = code_of(id);
    levels = LEVELS[m];
    k = constant_of(id);
    zs0 = complex18(x.z0_i, x.z0_q);
    zs1 = complex18(x.z1_i, x.z1_q);
    g01 = complex18(x.g01_i, x.g01_q);
    iht_model_pkg::precode(zs0, zs1, c, v_i, v_q);
    layers.raw[0] = gain_sum(x, c);
    layers.kg = iht_model_pkg::scaled_gain(int'(k), iht_model_pkg::precoded_gain(18'(x.g00), 18'(x.g11), g01, c));
    if (rank == 1) begin
      x_i = slice_point(v_i <<< 4, layers.kg, levels, layers.level[0][0]);
      x_q = slice_point(v_q <<< 4, layers.kg, levels, layers.level[0][1]);
      count_boundary(v_i, layers.kg, levels, 16, layers.ties[0], layers.above[0]);
      count_boundary(v_q, layers.kg, levels, 16, layers.ties[0], layers.above[0]);
      distance = iht_model_pkg::point_distance(v_i <<< 4, layers.kg, x_i)
               + iht_model_pkg::point_distance(v_q <<< 4, layers.kg, x_q);
    end
    else begin
      // zero-forcing terms, as the scheduler forms them from the exact z and Gram terms
      z = '{longint'(x.filter.z0.re), longint'(x.filter.z0.im), longint'(x.filter.z1.re), longint'(x.filter.z1.im)};
      zf = iht_model_pkg::filter_ports(x.filter, x.gram);
      while ((longint'(x.gram.g00_exact) >> layers.shift) > 65535 || (longint'(x.gram.g11_exact) >> layers.shift) > 65535)
        layers.shift++;
      a = longint'(x.gram.g00_exact) >> layers.shift;
      b = longint'(x.gram.g11_exact) >> layers.shift;
      cr = longint'(x.gram.g01_exact.re) >>> layers.shift;
      ci = longint'(x.gram.g01_exact.im) >>> layers.shift;
      foreach (z[j]) z[j] = limit(z[j] >>> layers.shift, 20, layers.z_saturated);
      det = a * b - cr * cr - ci * ci;
      layers.rank_one = det < a + b;
      if (layers.rank_one) begin
        u = z;
        det = a + b;
      end
      else begin
        u[0] = b * z[0] - (cr * z[2] - ci * z[3]);
        u[1] = b * z[1] - (cr * z[3] + ci * z[2]);
        u[2] = a * z[2] - (cr * z[0] + ci * z[1]);
        u[3] = a * z[3] - (cr * z[1] - ci * z[0]);
      end
      while ((det >> layers.second) > 16383) layers.second++;
      foreach (u[j]) u[j] = limit(u[j] >>> layers.second, 20, layers.saturated);
      layers.cut_differs = u[0] != zf.u0r || u[1] != zf.u0i || u[2] != zf.u1r || u[3] != zf.u1i ||
                           (det >> layers.second) != zf.d;
      layers.direct = x.direct;
      zf = x.ports;
      layers.det_zero = zf.d == 0;

      // layer a: sliced on n at kz, scored on v at kg
      iht_model_pkg::precode_ports(zf, c, n_i, n_q);
      layers.kz = iht_model_pkg::zf_gain(int'(k), zf.d);
      x_i = slice_point(n_i, layers.kz, levels, layers.level[0][0]);
      x_q = slice_point(n_q, layers.kz, levels, layers.level[0][1]);
      count_boundary(n_i, layers.kz, levels, 1, layers.ties[0], layers.above[0]);
      count_boundary(n_q, layers.kz, levels, 1, layers.ties[0], layers.above[0]);
      layers.estimate_zeros = (n_i == 0) + (n_q == 0);
      layers.sign_flips = (v_i != 0 && (x_i < 0) != (v_i < 0)) + (v_q != 0 && (x_q < 0) != (v_q < 0));
      distance = iht_model_pkg::point_distance(v_i <<< 4, layers.kg, x_i)
               + iht_model_pkg::point_distance(v_q <<< 4, layers.kg, x_q);
      layers.distance_a = distance;

      // layer b: v(-c) less w = gd(c) x_a
      gd_r = x.g00 - x.g11;
      gd_i = 2 * (c == 0 ? x.g01_q : x.g01_i);
      w_r = gd_r * x_i - gd_i * x_q;
      w_i = gd_r * x_q + gd_i * x_i;
      iht_model_pkg::precode(zs0, zs1, c ^ 1, v_b_i, v_b_q);
      v_b_i = (v_b_i <<< 4) - ((k * w_r) >>> 6);
      v_b_q = (v_b_q <<< 4) - ((k * w_i) >>> 6);
      layers.raw[1] = gain_sum(x, c ^ 1);
      kg_b = iht_model_pkg::scaled_gain(int'(k), iht_model_pkg::precoded_gain(18'(x.g00), 18'(x.g11), g01, c ^ 1));
      x_i = slice_point(v_b_i, kg_b, levels, layers.level[1][0]);
      x_q = slice_point(v_b_q, kg_b, levels, layers.level[1][1]);
      count_boundary(v_b_i, kg_b, levels, 1, layers.ties[1], layers.above[1]);
      count_boundary(v_b_q, kg_b, levels, 1, layers.ties[1], layers.above[1]);
      distance += iht_model_pkg::point_distance(v_b_i, kg_b, x_i)
                + iht_model_pkg::point_distance(v_b_q, kg_b, x_q);
    end
    layers.distance = distance;
    layers.total = x.e + ((k * distance + 1024 * x.penalty * (m + 1) * rank) >>> 14);
    return layers;
  endfunction

  // coverage, by hypothesis and layer
  int id_count [25];
  int level_count [25][2][8];
  int tie_count [25][2];
  int above_count [25][2];
  int zero_count [25];
  int flip_count [25];
  int shift_count [25][SHIFTS];
  int second_count [25][SECOND_SHIFTS];
  int rank_one_count [25];
  int z_saturated_count [25];
  int det_zero_count [25];
  int kz_zero_count [25];
  int saturated_count [25];
  int negative_gain_count [25][2];
  int zero_gain_count [25];
  int clamp_low_count [25];
  int clamp_high_count [25];
  int legal_low_count [25];
  int legal_high_count [25];
  int saturate_count [25];
  longint lowest_distance [25];
  longint highest_distance_a [25];
  longint highest_total [25];
  longint highest_kz [25];
  int top_kz_count [25];
  int top_level_count [25][8];
  int top_tie_count [25];
  int top_above_count [25];
  int idle_cycles;
  int closed_cycles;
  int flushes;
  int split_errors;
  int edge_misses;

  // kz at d = 2^18 - 1, the end of the port, and the top bit that it sets
  function automatic longint kz_end(int id);
    return iht_model_pkg::zf_gain(int'(constant_of(id)), 262143);
  endfunction

  function automatic longint kz_top(int id);
    longint top;
    top = 1;
    while (2 * top <= kz_end(id)) top = 2 * top;
    return top;
  endfunction

  function automatic void count_layers(int id, layers_t layers);
    for (int side = 0; side < rank_of(id); side++) begin
      level_count[id][side][layers.level[side][0]]++;
      level_count[id][side][layers.level[side][1]]++;
      tie_count[id][side] += layers.ties[side];
      above_count[id][side] += layers.above[side];
      if (layers.raw[side] < 0) negative_gain_count[id][side]++;
    end
    if (layers.kg == 0) zero_gain_count[id]++;
    if (layers.distance < lowest_distance[id]) lowest_distance[id] = layers.distance;
    if (layers.distance_a > highest_distance_a[id]) highest_distance_a[id] = layers.distance_a;
    if (rank_of(id) == 2) begin
      if (layers.estimate_zeros != 0) zero_count[id]++;
      flip_count[id] += layers.sign_flips;
      if (layers.det_zero) det_zero_count[id]++;
      if (layers.kz == 0) kz_zero_count[id]++;
      if (layers.kz > highest_kz[id]) highest_kz[id] = layers.kz;
      if (layers.kz >= kz_top(id)) begin
        top_kz_count[id]++;
        top_level_count[id][layers.level[0][0]]++;
        top_level_count[id][layers.level[0][1]]++;
        top_tie_count[id] += layers.ties[0];
        top_above_count[id] += layers.above[0];
      end

      // the scheduler's cut, where the ports come from it
      if (!layers.direct) begin
        shift_count[id][layers.shift]++;
        second_count[id][layers.second]++;
        if (layers.rank_one) rank_one_count[id]++;
        if (layers.z_saturated) z_saturated_count[id]++;
        if (layers.saturated) saturated_count[id]++;
      end
    end
  endfunction

  function automatic longint increment(int id, sample_t x);
    layers_t layers;
    longint  total;
    longint  model;
    layers = take_layers(id, x);
    total = port_increment(id, x);
    model = iht_model_pkg::lane_increment(id, complex18(x.z0_i, x.z0_q), complex18(x.z1_i, x.z1_q), 18'(x.e),
                                          18'(x.g00), 18'(x.g11), complex18(x.g01_i, x.g01_q), x.ports,
                                          int'(x.penalty));
    if (model != total) begin
      split_errors++;
      if (split_errors <= 10) begin
        $display("CHECK ID %0d: the increment from the ports is %0d and the model's from the same ports %0d", id,
                 total, model);
      end
    end
    if (!x.direct) begin
      model = iht_model_pkg::unclamped_increment(id, x.filter, x.gram, int'(x.penalty));
      if (model != total) begin
        split_errors++;
        if (split_errors <= 10) begin
          $display("CHECK ID %0d: the increment from the ports is %0d and the model gives %0d", id, total, model);
        end
      end
    end
    if (layers.cut_differs) begin
      split_errors++;
      if (split_errors <= 10) begin
        $display("CHECK ID %0d: estimates at cut %0d and shift %0d differ from the model's", id, layers.shift,
                 layers.second);
      end
    end
    if (layers.total != total) begin
      split_errors++;
      if (split_errors <= 10) begin
        $display("CHECK ID %0d: the layers add to %0d and the increment is %0d", id, layers.total, total);
      end
    end
    if (id != 0) count_layers(id, layers);
    if (total > highest_total[id]) highest_total[id] = total;
    if (total < 0) begin
      clamp_low_count[id]++;
      if (x.legal) legal_low_count[id]++;
    end
    if (total > 262143) begin
      clamp_high_count[id]++;
      if (x.legal) legal_high_count[id]++;
    end
    return longint'(iht_model_pkg::clamp_increment(total));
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
    logic signed [19:0] zf0_i;
    logic signed [19:0] zf0_q;
    logic signed [19:0] zf1_i;
    logic signed [19:0] zf1_q;
    logic [17:0]        zf_det;
    logic [20:0]        penalty_unit;
    iht_model_pkg::c35_t z0;             // exact z and Gram terms under zs and the shifted ones
    iht_model_pkg::c35_t z1;
    logic [33:0]        g00_exact;
    logic [33:0]        g11_exact;
    iht_model_pkg::c35_t g01_exact;
    bit                 exact;      // exact terms drawn, not lifted from the lane inputs
    bit                 legal;
    bit                 direct;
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
    sample.filter.zs0 = complex18(next.zs0_i, next.zs0_q);
    sample.filter.zs1 = complex18(next.zs1_i, next.zs1_q);
    sample.filter.e = next.e;
    sample.filter.z0 = next.z0;
    sample.filter.z1 = next.z1;
    sample.gram.g00 = next.g00;
    sample.gram.g11 = next.g11;
    sample.gram.g01 = complex18(next.g01_i, next.g01_q);
    sample.gram.g00_exact = next.g00_exact;
    sample.gram.g11_exact = next.g11_exact;
    sample.gram.g01_exact = next.g01_exact;
    sample.ports.u0r = next.zf0_i;
    sample.ports.u0i = next.zf0_q;
    sample.ports.u1r = next.zf1_i;
    sample.ports.u1i = next.zf1_q;
    sample.ports.d = longint'(next.zf_det);
    sample.legal = next.legal;
    sample.direct = next.direct;
    return sample;
  endfunction

  // A value drawn for a lane input stands for the exact term that the value times 2^16 gives, since
  // the shift drops the low bits. The exact terms are made so where no samples gave them.
  function automatic void lift_exact(ref stimulus_t next);
    next.z0.re = 35'(longint'(next.zs0_i) <<< 16);
    next.z0.im = 35'(longint'(next.zs0_q) <<< 16);
    next.z1.re = 35'(longint'(next.zs1_i) <<< 16);
    next.z1.im = 35'(longint'(next.zs1_q) <<< 16);
    next.g00_exact = 34'(longint'(next.g00) << 16);
    next.g11_exact = 34'(longint'(next.g11) << 16);
    next.g01_exact.re = 35'(longint'(next.g01_i) <<< 16);
    next.g01_exact.im = 35'(longint'(next.g01_q) <<< 16);
  endfunction

  // The zero-forcing ports follow from the exact z and Gram terms, as the scheduler forms them.
  function automatic void add_estimates(ref stimulus_t next);
    iht_model_pkg::zf_t zf;
    if (!next.exact) lift_exact(next);
    zf = iht_model_pkg::zf_ports(next.z0, next.z1, next.g00_exact, next.g11_exact, next.g01_exact);
    next.zf0_i = 20'(zf.u0r);
    next.zf0_q = 20'(zf.u0i);
    next.zf1_i = 20'(zf.u1r);
    next.zf1_q = 20'(zf.u1i);
    next.zf_det = 18'(zf.d);
    next.direct = 1'b0;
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
    next.z0.re = 35'(z_i[0]);
    next.z0.im = 35'(z_q[0]);
    next.z1.re = 35'(z_i[1]);
    next.z1.im = 35'(z_q[1]);
    next.g00_exact = 34'(power[0]);
    next.g11_exact = 34'(power[1]);
    next.g01_exact.re = 35'(cross_i);
    next.g01_exact.im = 35'(cross_q);
    next.zs0_i = 18'(sat18(z_i[0] >>> 16));
    next.zs0_q = 18'(sat18(z_q[0] >>> 16));
    next.zs1_i = 18'(sat18(z_i[1] >>> 16));
    next.zs1_q = 18'(sat18(z_q[1] >>> 16));
    next.e = 18'(energy >>> 16);
    next.g00 = 18'(power[0] >>> 16);
    next.g11 = 18'(power[1] >>> 16);
    next.g01_i = 18'(sat18(cross_i >>> 16));
    next.g01_q = 18'(sat18(cross_q >>> 16));
    next.penalty_unit = 21'(iht_model_pkg::penalty_unit(16'(noise)));
    next.exact = 1'b1;
    next.legal = 1'b1;
  endfunction

  // Exact Gram terms of two columns, the second one weaker, parallel or missing, with G' made for a
  // second shift k that each call of an ID takes in turn, 0 to 18, at a random cut. Up to k = 1 G'
  // stays below 2^15, which only cut 0 gives, and d is the trace of a lone column. At k = 2 and 3
  // d is the trace of a lone or a parallel column, and from k = 4 on it is the determinant of
  // orthogonal columns. z' is drawn at the cut's scale, sometimes beyond 20 bits.
  int faint_turn [25];

  function automatic void pick_faint_column(int id, ref stimulus_t next);
    longint a;
    longint b;
    longint cr;
    longint low;
    longint high;
    longint z [4];
    int     k;
    int     cut;
    k = faint_turn[id] % 19;
    faint_turn[id]++;
    cr = 0;
    b = 0;
    if (k <= 2) begin
      low = k == 0 ? 0 : longint'(1) << (13 + k);
      a = low + longint'($urandom_range(32'((k == 0 ? 16384 : low) - 1)));
    end
    else begin
      a = 32768 + longint'($urandom_range(32767));
      if (k == 3) begin
        b = 65536 - a + longint'($urandom_range(32'(a - 1)));
        cr = longint'($floor($sqrt(real'(a) * real'(b))));
      end
      else begin
        // b from 2^(13 + k) / a to 2^(14 + k) / a, where a = 2^15 leaves no room at k = 18
        if (k == 18) a = 46341 + longint'($urandom_range(65535 - 46341));
        low = ((longint'(1) << (13 + k)) + a - 1) / a;
        high = ((longint'(1) << (14 + k)) - 1) / a;
        if (high > 65535) high = 65535;
        b = low + longint'($urandom_range(32'(high - low)));
      end
    end
    if ($urandom_range(1)) begin
      low = a;
      a = b;
      b = low;
    end
    cut = k >= 2 ? $urandom_range(18) : 0;
    foreach (z[j]) z[j] = pick_component($urandom_range(3) == 0 ? 600000 : longint'(1) << $urandom_range(19));
    next.g00_exact = 34'((a << cut) + longint'($urandom_range(32'((longint'(1) << cut) - 1))));
    next.g11_exact = 34'((b << cut) + longint'($urandom_range(32'((longint'(1) << cut) - 1))));
    next.g01_exact.re = 35'((cr <<< cut) + longint'($urandom_range(32'((longint'(1) << cut) - 1))));
    next.g01_exact.im = 35'(longint'($urandom_range(32'((longint'(1) << cut) - 1))));
    next.z0.re = 35'((z[0] <<< cut) + longint'($urandom_range(32'((longint'(1) << cut) - 1))));
    next.z0.im = 35'((z[1] <<< cut) + longint'($urandom_range(32'((longint'(1) << cut) - 1))));
    next.z1.re = 35'((z[2] <<< cut) + longint'($urandom_range(32'((longint'(1) << cut) - 1))));
    next.z1.im = 35'((z[3] <<< cut) + longint'($urandom_range(32'((longint'(1) << cut) - 1))));
    next.zs0_i = 18'(sat18(longint'(next.z0.re) >>> 16));
    next.zs0_q = 18'(sat18(longint'(next.z0.im) >>> 16));
    next.zs1_i = 18'(sat18(longint'(next.z1.re) >>> 16));
    next.zs1_q = 18'(sat18(longint'(next.z1.im) >>> 16));
    next.g00 = 18'(longint'(next.g00_exact) >> 16);
    next.g11 = 18'(longint'(next.g11_exact) >> 16);
    next.g01_i = 18'(sat18(longint'(next.g01_exact.re) >>> 16));
    next.g01_q = 18'(sat18(longint'(next.g01_exact.im) >>> 16));
    next.exact = 1'b1;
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
      // Half of them take NOISE in its upper half, from which rank 1 16QAM reaches the high clamp.
      if ($urandom_range(1) == 0) noise = 32768 + longint'($urandom_range(32767));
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

  // An observation on a threshold, one either side of it, or at zero, in the units of the
  // observation (see count_boundary)
  function automatic longint pick_edge(longint gain, int levels, longint unit);
    longint target;
    if (levels == 0 || $urandom_range(7) == 0) begin
      target = 0;
    end
    else begin
      target = (2 * longint'($urandom_range(levels, 1)) * gain) / unit + longint'($urandom_range(2)) - 1;
      if (target < 0) target = 0;
    end
    return $urandom_range(1) ? -target : target;
  endfunction

  function automatic longint floor_mod(longint x, longint modulus);
    return ((x % modulus) + modulus) % modulus;
  endfunction

  // v(-c) whose layer b observation 16 v(-c) - q lies on a threshold 2k kg_b or one above it, where
  // the residue of q allows it, else a random one
  function automatic longint pick_layer_b(longint q, longint kg_b, int levels);
    int     first;
    int     k;
    longint target;
    first = $urandom_range(4 * levels);
    for (int n = 0; n < 4 * levels; n++) begin
      k = (first + n) % (4 * levels);
      target = 2 * longint'(k / 4 + 1) * kg_b + longint'(k % 2);
      if ((k / 2) % 2 == 1) target = -target;
      if (floor_mod(q + target, 16) == 0) return (q + target) / 16;
    end
    return pick_component(300);
  endfunction

  // An estimate that slices to the point x at kz and is congruent to r modulo a divisor, or 1 and
  // valid 0 where the slicer region of x holds none
  function automatic longint pick_estimate(longint x, longint kz, int levels, longint r, longint divisor,
                                           output bit valid);
    longint level;
    longint low;
    longint high;
    longint target;
    level = (magnitude(x) - 1) / 2;
    low = level == 0 ? (x > 0 ? 0 : 1) : 2 * level * kz + 1;
    high = level == levels ? low + 2 * divisor + 64 : 2 * (level + 1) * kz;
    target = low + floor_mod((x > 0 ? r : -r) - low, divisor);
    valid = target <= high;
    return x > 0 ? target : -target;
  endfunction

  // zs0 and zs1 from v(-c) = V and p = n - alpha V, where n = alpha V + D zs1 for c = 1 and
  // n = alpha V - j D zs1 for c = j (the Gram terms at shift 0, D = gs(-c))
  function automatic bit solve_ports(int c, longint v_i, longint v_q, longint p_i, longint p_q,
                                     longint divisor, ref stimulus_t next);
    longint s0_i;
    longint s0_q;
    longint s1_i;
    longint s1_q;
    if (floor_mod(p_i, divisor) != 0 || floor_mod(p_q, divisor) != 0) return 1'b0;
    p_i = p_i / divisor;
    p_q = p_q / divisor;
    if (c == 0) begin
      s1_i = p_i;
      s1_q = p_q;
    end
    else begin
      s1_i = -p_q;
      s1_q = p_i;
    end
    s0_i = v_i + p_i;
    s0_q = v_q + p_q;
    if (magnitude(s0_i) > 131071 || magnitude(s0_q) > 131071 || magnitude(s1_i) > 131071 ||
        magnitude(s1_q) > 131071) return 1'b0;
    next.zs0_i = 18'(s0_i);
    next.zs0_q = 18'(s0_q);
    next.zs1_i = 18'(s1_i);
    next.zs1_q = 18'(s1_q);
    return 1'b1;
  endfunction

  // Rank 1: v(c) on the slicer thresholds. v(c) and v(-c) are set and zs0, zs1 solved from them,
  // which needs v(c) + v(-c) even, so v(-c) moves by one where it is odd.
  function automatic bit pick_edges_rank1(int id, ref stimulus_t next);
    sample_t sample;
    int      c;
    longint  k;
    longint  span;
    longint  kg;
    longint  v_a_i;
    longint  v_a_q;
    longint  v_b_i;
    longint  v_b_q;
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
    kg = iht_model_pkg::scaled_gain(int'(k), gain_sum(sample, c) < 0 ? 0 : gain_sum(sample, c));
    v_a_i = pick_edge(kg, LEVELS[modulation_of(id)], 16);
    v_a_q = pick_edge(kg, LEVELS[modulation_of(id)], 16);
    v_b_i = pick_component(span);
    v_b_q = pick_component(span);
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

  // Ports of small Gram terms and zs taken as they stand: u = adj(G) zs and d = det(G), or the rank
  // one estimate u = zs and d = G00 + G11 where the determinant is below the trace. The scheduler
  // forms its ports from the exact terms, at another scale, so these are given as ports of their
  // own. Returns 0 where u does not fit 20 bits.
  function automatic bit edge_ports(ref stimulus_t next);
    longint a;
    longint b;
    longint cr;
    longint ci;
    longint z [4];
    longint u [4];
    longint d;
    bit     held;
    a = next.g00;
    b = next.g11;
    cr = next.g01_i;
    ci = next.g01_q;
    z = '{next.zs0_i, next.zs0_q, next.zs1_i, next.zs1_q};
    d = a * b - cr * cr - ci * ci;
    if (d < a + b) begin
      u = z;
      d = a + b;
    end
    else begin
      u[0] = b * z[0] - (cr * z[2] - ci * z[3]);
      u[1] = b * z[1] - (cr * z[3] + ci * z[2]);
      u[2] = a * z[2] - (cr * z[0] + ci * z[1]);
      u[3] = a * z[3] - (cr * z[1] - ci * z[0]);
    end
    held = 1'b0;
    foreach (u[j]) u[j] = limit(u[j], 20, held);
    lift_exact(next);
    next.zf0_i = 20'(u[0]);
    next.zf0_q = 20'(u[1]);
    next.zf1_i = 20'(u[2]);
    next.zf1_q = 20'(u[3]);
    next.zf_det = 18'(d);
    next.direct = 1'b1;
    return !held && d < 16384;
  endfunction

  // Rank 2, with G00 and G11 below 2^7, zs inside 15 bits and ports taken from them as they stand
  // (edge_ports). Either the columns are nearly parallel (gs(-c) = 1), which takes the rank one
  // estimate n = v(c) at d = G00 + G11, and n lies on a threshold of kz, or layer a's point is drawn
  // first and layer b's observation put on a threshold of kg_b, with n = adj(G) zs then placed in
  // that point's slicer region. Returns 0 where the draw misses, which the model's layers then show.
  function automatic bit pick_edges_rank2(int id, ref stimulus_t next);
    int      c;
    int      levels;
    longint  k;
    longint  a;
    longint  b;
    longint  cr;
    longint  ci;
    longint  divisor;
    longint  det;
    longint  kz;
    longint  kg_b;
    longint  alpha_r;
    longint  alpha_i;
    longint  v_i;
    longint  v_q;
    longint  n_i;
    longint  n_q;
    longint  x_i;
    longint  x_q;
    longint  w_r;
    longint  w_i;
    longint  model_i;
    longint  model_q;
    longint  r_i;
    longint  r_q;
    bit      valid_i;
    bit      valid_q;
    c = code_of(id);
    k = constant_of(id);
    levels = LEVELS[modulation_of(id)];
    if ($urandom_range(1) == 0) begin
      a = $urandom_range(127, 1);
      b = a + 2 * longint'($urandom_range(3)) - 3;
      if (b < 0 || a + b > 255) return 1'b0;
      if (c == 0) begin
        cr = (a + b - 1) / 2;
        ci = longint'($urandom_range(4)) - 2;
      end
      else begin
        ci = -(a + b - 1) / 2;
        cr = longint'($urandom_range(4)) - 2;
      end
      kz = iht_model_pkg::zf_gain(int'(k), a + b);
      n_i = pick_edge(kz, levels, 1);
      n_q = pick_edge(kz, levels, 1);

      // v(c) = n and v(-c) = V, which needs n + V even
      v_i = pick_component(500);
      v_q = pick_component(500);
      if ((n_i + v_i) % 2 != 0) v_i++;
      if ((n_q + v_q) % 2 != 0) v_q++;
      rotate(c, (n_i - v_i) / 2, (n_q - v_q) / 2, r_i, r_q);
      next.g00 = 18'(a);
      next.g11 = 18'(b);
      next.g01_i = 18'(cr);
      next.g01_q = 18'(ci);
      next.zs0_i = 18'((n_i + v_i) / 2);
      next.zs0_q = 18'((n_q + v_q) / 2);
      next.zs1_i = 18'(r_i);
      next.zs1_q = 18'(r_q);
    end
    else begin
      a = $urandom_range(127, 1);
      b = $urandom_range(127, 1);
      if (c == 0) begin
        cr = -longint'($urandom_range(32'(a < b ? a : b) / 2));
        ci = pick_component((a < b ? a : b) / 4);
        divisor = a + b - 2 * cr;
      end
      else begin
        ci = longint'($urandom_range(32'(a < b ? a : b) / 2));
        cr = pick_component((a < b ? a : b) / 4);
        divisor = a + b + 2 * ci;
      end
      det = a * b - cr * cr - ci * ci;
      kz = iht_model_pkg::zf_gain(int'(k), det < 0 ? 0 : det);
      kg_b = iht_model_pkg::scaled_gain(int'(k), divisor);
      x_i = pick_point(levels);
      x_q = pick_point(levels);
      w_r = (a - b) * x_i - 2 * (c == 0 ? ci : cr) * x_q;
      w_i = (a - b) * x_q + 2 * (c == 0 ? ci : cr) * x_i;
      v_i = pick_layer_b((k * w_r) >>> 6, kg_b, levels);
      v_q = pick_layer_b((k * w_i) >>> 6, kg_b, levels);
      alpha_r = c == 0 ? b - cr : b + ci;
      alpha_i = c == 0 ? ci : cr;
      n_i = pick_estimate(x_i, kz, levels, alpha_r * v_i - alpha_i * v_q, divisor, valid_i);
      n_q = pick_estimate(x_q, kz, levels, alpha_r * v_q + alpha_i * v_i, divisor, valid_q);
      if (!valid_i || !valid_q) return 1'b0;
      next.g00 = 18'(a);
      next.g11 = 18'(b);
      next.g01_i = 18'(cr);
      next.g01_q = 18'(ci);
      if (!solve_ports(c, v_i, v_q, n_i - (alpha_r * v_i - alpha_i * v_q), n_q - (alpha_r * v_q + alpha_i * v_i),
                       divisor, next)) return 1'b0;
    end

    // the estimate must come out as drawn
    if (!edge_ports(next)) return 1'b0;
    iht_model_pkg::precode_ports(sample_of(next).ports, c, model_i, model_q);
    return model_i == n_i && model_q == n_q;
  endfunction

  function automatic logic signed [17:0] pick_large();
    case ($urandom_range(5))
      0: return 18'sh20000;
      1: return 18'sh1FFFF;
      2: return 18'sh30000;
      3: return 18'sh0FFFF;
      default: return 18'($urandom());
    endcase
  endfunction

  // Gram terms at full scale. For the lowest t, gs(-c) is about zero and gd(c) as large as it
  // gets, so that layer b sees about 16 x 262143 x 15 x 2 K / 1024 at kg_b = 0. For the largest
  // sum, gs(c) is at its top.
  function automatic void extreme_gram(int c, bit lowest, ref stimulus_t next);
    logic signed [17:0] other;
    other = $urandom_range(1) ? 18'sh20000 : 18'sh1FFFF;
    if (lowest) begin
      next.g00 = $urandom_range(1) ? 18'h3FFFF : 18'h0;
      next.g11 = next.g00 == 18'h0 ? 18'h3FFFF : 18'h0;
      next.g01_i = c == 0 ? 18'sh1FFFF : other;
      next.g01_q = c == 0 ? other : 18'sh20000;
    end
    else begin
      next.g00 = 18'h3FFFF;
      next.g11 = 18'h3FFFF;
      next.g01_i = c == 0 ? 18'sh1FFFF : (c == 1 ? 18'sh20000 : other);
      next.g01_q = c == 2 ? 18'sh20000 : (c == 3 ? 18'sh1FFFF : other);
      if ($urandom_range(1) == 0) begin
        if (c < 2) next.g01_q = 18'($urandom());
        else next.g01_i = 18'($urandom());
      end
    end
  endfunction

  // Rank 2 at its largest t: both gains at the top of their 18 bits with G01 = 0, so that gs(c) and
  // gs(-c) are large and gd(c) = 0, v(c) = 2 zs0 at full scale and v(-c) about zero, and layer a at
  // its top level against the sign of v(c). Nearly parallel columns would take the rank one
  // estimate, which follows v(c), so the ports are given apart from zs and the Gram terms, with n
  // beyond the top threshold of kz and u1 = 0.
  function automatic void against_ports(int id, ref stimulus_t next);
    longint v_i;
    longint v_q;
    longint r_i;
    longint r_q;
    longint d;
    longint kz;
    longint top;
    next.g00 = 18'h3FFFF;
    next.g11 = 18'h3FFFF;
    next.g01_i = '0;
    next.g01_q = '0;
    next.zs0_i = $urandom_range(1) ? 18'sd131071 : -18'sd131071;
    next.zs0_q = $urandom_range(1) ? 18'sd131071 : -18'sd131071;
    rotate(code_of(id), next.zs0_i, next.zs0_q, r_i, r_q);
    next.zs1_i = 18'(r_i);
    next.zs1_q = 18'(r_q);
    iht_model_pkg::precode(complex18(next.zs0_i, next.zs0_q), complex18(next.zs1_i, next.zs1_q), code_of(id),
                           v_i, v_q);
    d = longint'($urandom_range(16383, 1));
    kz = iht_model_pkg::zf_gain(int'(constant_of(id)), d);
    top = 2 * LEVELS[modulation_of(id)] * kz + 1;
    next.zf0_i = 20'(v_i < 0 ? top + longint'($urandom_range(1000)) : -top - longint'($urandom_range(1000)));
    next.zf0_q = 20'(v_q < 0 ? top + longint'($urandom_range(1000)) : -top - longint'($urandom_range(1000)));
    next.zf1_i = '0;
    next.zf1_q = '0;
    next.zf_det = 18'(d);
    next.direct = 1'b1;
  endfunction

  // Rank 2 at its lowest t: layer a at its top level, with d = 0 so that kz = 0 and each part of n
  // gives only the sign. The estimates of the extreme Gram terms keep d above 2^10 and n below
  // 2^11, which leaves 256QAM at level 6, so the ports are given apart from zs and the Gram terms.
  function automatic void top_ports(ref stimulus_t next);
    next.zf0_i = 20'($urandom_range(1) ? longint'($urandom_range(524287, 1)) : -longint'($urandom_range(524288, 1)));
    next.zf0_q = 20'($urandom_range(1) ? longint'($urandom_range(524287, 1)) : -longint'($urandom_range(524288, 1)));
    next.zf1_i = '0;
    next.zf1_q = '0;
    next.zf_det = '0;
    next.direct = 1'b1;
  endfunction

  // Samples at the ends of the ranges that the widths are sized for: the lowest t of rank 2, and
  // the largest sum before the shift with e and the penalty at their tops. The best of 64 draws is
  // kept, as the model's layers rate them. For rank 2 the first draws take ports of their own.
  function automatic void pick_range_ends(int id, ref stimulus_t next);
    stimulus_t trial;
    layers_t   layers;
    bit        lowest;
    longint    rating;
    longint    best;
    longint    r_i;
    longint    r_q;
    longint    lift;
    int        c;
    c = code_of(id);
    lowest = rank_of(id) == 2 && $urandom_range(2) == 0;
    best = 0;
    for (int n = 0; n < 64; n++) begin
      trial = next;
      extreme_gram(c, lowest, trial);
      trial.zs0_i = pick_large();
      trial.zs0_q = pick_large();
      trial.zs1_i = pick_large();
      trial.zs1_q = pick_large();
      // v(c) = 0 for rank 1, where t is largest
      if (rank_of(id) == 1 && $urandom_range(1) == 0) begin
        rotate(c, -longint'(trial.zs0_i), -longint'(trial.zs0_q), r_i, r_q);
        trial.zs1_i = 18'(sat18(r_i));
        trial.zs1_q = 18'(sat18(r_q));
      end
      trial.e = lowest ? 18'($urandom()) : 18'h3FFFF;
      trial.penalty_unit = lowest ? 21'($urandom()) : 21'h1FFFFF;
      trial.legal = 1'b0;
      add_estimates(trial);
      if (rank_of(id) == 2 && !lowest && n < 8) against_ports(id, trial);
      if (rank_of(id) == 2 && lowest && n < 16) top_ports(trial);
      layers = take_layers(id, sample_of(trial));
      rating = lowest ? -layers.distance : layers.total;
      if (n == 0 || rating > best) begin
        best = rating;
        next = trial;
      end
    end

    // The penalty lifts the lowest t to the middle of the clamp's range, so that an error in layer
    // b shows in the increment instead of being clamped to zero.
    if (lowest) begin
      layers = take_layers(id, sample_of(next));
      lift = ((longint'(1) << 31) - constant_of(id) * layers.distance) / (1024 * 2 * (modulation_of(id) + 1));
      if (lift >= 0 && lift <= 21'h1FFFFF) next.penalty_unit = 21'(lift);
    end
  endfunction

  function automatic longint pick_port();
    case ($urandom_range(5))
      0: return -524288;
      1: return 524287;
      2: return longint'($urandom_range(2)) - 1;
      default: return longint'($urandom_range(1048575)) - 524288;
    endcase
  endfunction

  // One part of n = u0 + conj(c) u1 on a target t: the part of u1 at random where u0 = t - it fits
  // 20 bits. The part is kept off -2^19 so that u1 = -part fits too.
  function automatic void split_estimate(longint target, output longint own, output longint partner);
    longint low;
    longint high;
    low = target - 524287 > -524287 ? target - 524287 : -524287;
    high = target + 524288 < 524287 ? target + 524288 : 524287;
    partner = low + longint'($urandom_range(32'(high - low)));
    own = target - partner;
  endfunction

  // Zero-forcing ports over their whole ranges, apart from zs and the Gram terms: d anywhere, at
  // the port's end or small, and most often where kz reaches its top bit, with u at random, at the
  // ends of 20 bits, or with n on or next to a threshold of kz.
  function automatic void pick_ports(int id, ref stimulus_t next);
    int     c;
    int     levels;
    longint k;
    longint d;
    longint kz;
    longint n_i;
    longint n_q;
    longint u0_i;
    longint u0_q;
    longint p_i;
    longint p_q;
    c = code_of(id);
    k = constant_of(id);
    levels = LEVELS[modulation_of(id)];
    case ($urandom_range(5))
      0: d = longint'($urandom_range(262143));
      1: d = 262143 - longint'($urandom_range(3));
      2: d = longint'($urandom_range(16));
      default: d = longint'($urandom_range(262143, 32'((kz_top(id) * 512 + k - 1) / k)));
    endcase
    kz = iht_model_pkg::zf_gain(int'(k), d);
    if ($urandom_range(2) != 0) begin
      n_i = pick_edge(kz, levels, 1);
      n_q = pick_edge(kz, levels, 1);
      split_estimate(n_i, u0_i, p_i);
      split_estimate(n_q, u0_q, p_q);
      next.zf0_i = 20'(u0_i);
      next.zf0_q = 20'(u0_q);
      // p = u1 for c = 1, and p = (u1_Q, -u1_I) for c = j
      next.zf1_i = 20'(c == 0 ? p_i : -p_q);
      next.zf1_q = 20'(c == 0 ? p_q : p_i);
    end
    else begin
      next.zf0_i = 20'(pick_port());
      next.zf0_q = 20'(pick_port());
      next.zf1_i = 20'(pick_port());
      next.zf1_q = 20'(pick_port());
    end
    next.zf_det = 18'(d);
    next.legal = 1'b0;
    next.direct = 1'b1;
  endfunction

  function automatic void pick_sample(int id, ref stimulus_t next);
    int style;
    int span;
    int tries;
    bit ports;
    // a fifth of rank 2 draws take ports of their own on zs and Gram terms of the first styles
    ports = rank_of(id) == 2 && $urandom_range(4) == 0;
    style = ports ? $urandom_range(10) : $urandom_range(19);
    next.exact = 1'b0;
    next.legal = 1'b0;
    next.direct = 1'b0;
    if (style == 3 && rank_of(id) == 2) begin
      pick_faint_column(id, next);
    end
    else if (style <= 3) begin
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
      // half of them with |G01|^2 <= G00 G11, as a channel gives, so that d is seldom cut to zero
      if ($urandom_range(1) == 0) begin
        span = int'($sqrt(real'(next.g00) * real'(next.g11) / 2.0));
        next.g01_i = pick_signed(span);
        next.g01_q = pick_signed(span);
      end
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
    else if (style == 15 && id != 0) begin
      pick_range_ends(id, next);
    end
    else if (style <= 14 && id != 0) begin
      tries = 0;
      while (rank_of(id) == 1 ? !pick_edges_rank1(id, next) : !pick_edges_rank2(id, next)) begin
        tries++;
        edge_misses++;
        if (tries == 200) $fatal(1, "no edge sample for ID %0d in %0d draws", id, tries);
      end
    end
    else begin
      pick_legal(id, next);
    end
    // the range ends and the rank 2 edges come with their ports
    if (!(style == 15 && id != 0) && !next.direct) add_estimates(next);
    if (ports) pick_ports(id, next);
    if (!next.legal && !(style == 15 && id != 0)) begin
      case ($urandom_range(3))
        0: next.e = 18'($urandom());
        1: next.e = 18'($urandom_range(131072));
        2: next.e = $urandom_range(1) ? 18'd131072 : 18'd0;
        default: next.e = 18'($urandom_range(2000));
      endcase
      case ($urandom_range(3))
        0: next.penalty_unit = 21'($urandom());
        1: next.penalty_unit = $urandom_range(1) ? 21'h1FFFFF : 21'h0;
        default: next.penalty_unit = 21'($urandom_range(80000));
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
      zf0_i <= staged.zf0_i;
      zf0_q <= staged.zf0_q;
      zf1_i <= staged.zf1_i;
      zf1_q <= staged.zf1_q;
      zf_det <= staged.zf_det;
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
      if (rank_of(id) == 2) begin
        if (zero_count[id] == 0) miss($sformatf("hypothesis %0d: n never zero", id));
        if (flip_count[id] == 0) miss($sformatf("hypothesis %0d: layer a point never against the sign of v", id));
        if (det_zero_count[id] == 0) miss($sformatf("hypothesis %0d: d never zero", id));
        if (kz_zero_count[id] == 0) miss($sformatf("hypothesis %0d: kz never zero", id));
        if (saturated_count[id] == 0) miss($sformatf("hypothesis %0d: u' never saturated", id));
        if (z_saturated_count[id] == 0) miss($sformatf("hypothesis %0d: z' never saturated", id));
        if (rank_one_count[id] == 0) miss($sformatf("hypothesis %0d: rank one estimate never taken", id));
        for (int shift = 0; shift < SHIFTS; shift++) begin
          if (shift_count[id][shift] == 0) miss($sformatf("hypothesis %0d: cut shift %0d not reached", id, shift));
        end
        for (int shift = 0; shift < SECOND_SHIFTS; shift++) begin
          if (second_count[id][shift] == 0) miss($sformatf("hypothesis %0d: shift %0d of d not reached", id, shift));
        end
      end

      // kz up to the port's end of d, with layer a sliced over every level above its top bit
      if (rank_of(id) == 2 && levels > 0) begin
        if (top_kz_count[id] == 0) miss($sformatf("hypothesis %0d: kz never at 2^%0d", id, $clog2(kz_top(id))));
        if (highest_kz[id] != kz_end(id)) miss($sformatf("hypothesis %0d: kz never at its end %0d", id, kz_end(id)));
        for (int level = 0; level <= levels; level++) begin
          if (top_level_count[id][level] == 0) begin
            miss($sformatf("hypothesis %0d: slicer level %0d of layer a not reached with kz at 2^%0d", id, level,
                           $clog2(kz_top(id))));
          end
        end
        if (top_tie_count[id] == 0 || top_above_count[id] == 0) begin
          miss($sformatf("hypothesis %0d: layer a never on or next to a threshold with kz at 2^%0d", id,
                         $clog2(kz_top(id))));
        end
      end
      if (zero_gain_count[id] == 0) miss($sformatf("hypothesis %0d: scaled gain never zero", id));
      // the top bits of t and of the sum before the shift, where a hypothesis reaches them
      if (rank_of(id) == 2 && modulation_of(id) == 3) begin
        if (highest_distance_a[id] < (longint'(1) << 28)) miss($sformatf("hypothesis %0d: t of layer a never at 2^28", id));
        if (highest_total[id] < (longint'(1) << 21)) miss($sformatf("hypothesis %0d: sum before the shift never at 2^35", id));
      end
      if (rank_of(id) == 2 && (modulation_of(id) == 1 || modulation_of(id) == 2) && highest_total[id] < (longint'(1) << 20)) begin
        miss($sformatf("hypothesis %0d: sum before the shift never at 2^34", id));
      end
      if (rank_of(id) == 1 && highest_total[id] < (longint'(1) << 19)) begin
        miss($sformatf("hypothesis %0d: sum before the shift never at 2^33", id));
      end
      if (legal_low_count[id] == 0) miss($sformatf("hypothesis %0d: low clamp not reached from samples", id));
      if (legal_high_count[id] == 0) miss($sformatf("hypothesis %0d: high clamp not reached from samples", id));
    end
    if (closed_cycles == 0) miss("the lane clock gate never closed");
    if (flushes == 0) miss("no reset with results in flight");
  endfunction

  function automatic void report_coverage();
    $display("  id  lowest t  highest t_a  highest increment before the clamp  highest kz  kz at top bit  ties there");
    foreach (hypothesis_list[n]) begin
      automatic int id = hypothesis_list[n];
      $display("  %2d  %10d  %11d  %34d  %10d  %13d  %10d", id, lowest_distance[id], highest_distance_a[id], highest_total[id],
               highest_kz[id], top_kz_count[id], top_tie_count[id]);
    end
    $display("  id  driven  levels a  levels b  ties a  ties b  next a  next b   n=0  flips  d=0  kz=0  u' sat  gs<0 a  gs<0 b  kg=0   low  legal  high  legal  saturated");
    foreach (hypothesis_list[n]) begin
      automatic int id = hypothesis_list[n];
      automatic int levels = id == 0 ? 0 : LEVELS[modulation_of(id)] + 1;
      automatic int reached_a = 0;
      automatic int reached_b = 0;
      for (int level = 0; level < 8; level++) begin
        reached_a += level_count[id][0][level] != 0;
        reached_b += level_count[id][1][level] != 0;
      end
      $display("  %2d  %6d  %6s  %8s  %6d  %6d  %6d  %6d  %4d  %5d  %3d  %4d  %6d  %6d  %6d  %4d  %4d  %5d  %4d  %5d  %9d",
               id, id_count[id], $sformatf("%0d/%0d", reached_a, levels),
               rank_of(id) == 2 ? $sformatf("%0d/%0d", reached_b, levels) : "-",
               tie_count[id][0], tie_count[id][1], above_count[id][0], above_count[id][1], zero_count[id],
               flip_count[id], det_zero_count[id], kz_zero_count[id], saturated_count[id],
               negative_gain_count[id][0], negative_gain_count[id][1], zero_gain_count[id],
               clamp_low_count[id], legal_low_count[id], clamp_high_count[id], legal_high_count[id],
               saturate_count[id]);
    end

    // estimates that the scheduler forms, by hypothesis of rank 2
    $display("  id  rank one  z' sat  cut shifts 0-18 / shifts of d 0-18");
    foreach (hypothesis_list[n]) begin
      automatic int id = hypothesis_list[n];
      automatic string shifts = "";
      if (id == 0 || rank_of(id) != 2) continue;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        shifts = {shifts, $sformatf(" %0d", shift_count[id][shift])};
      end
      shifts = {shifts, " /"};
      for (int shift = 0; shift < SECOND_SHIFTS; shift++) begin
        shifts = {shifts, $sformatf(" %0d", second_count[id][shift])};
      end
      $display("  %2d  %8d  %6d %s", id, rank_one_count[id], z_saturated_count[id], shifts);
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
    zf0_i = '0;
    zf0_q = '0;
    zf1_i = '0;
    zf1_q = '0;
    zf_det = '0;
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
    $display("edge draws missed %0d", edge_misses);
    check_coverage();
    foreach (expect_valid[k]) begin
      if (expect_valid[k]) owed++;
    end
    errors += split_errors;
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
