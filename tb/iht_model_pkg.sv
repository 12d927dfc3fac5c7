package iht_model_pkg;

  // TYPES

  typedef struct packed {
    logic signed [17:0] re;
    logic signed [17:0] im;
  } c18_t;

  typedef struct packed {
    logic signed [34:0] re;
    logic signed [34:0] im;
  } c35_t;

  // zs and e as the lanes take them, z exact for rank 2's estimates
  typedef struct packed {
    c18_t        zs0;
    c18_t        zs1;
    logic [17:0] e;
    c35_t        z0;
    c35_t        z1;
  } filter_t;

  // shifted terms as the lanes take them, exact ones for rank 2's estimates
  typedef struct packed {
    logic [17:0] g00;
    logic [17:0] g11;
    c18_t        g01;
    logic [33:0] g00_exact;
    logic [33:0] g11_exact;
    c35_t        g01_exact;
  } gram_t;

  typedef struct packed {
    logic       first;
    logic [7:0] tag;
  } beat_head_t;

  typedef struct {
    int         smp_start;
    int         chn_start;
    logic [7:0] tag;
  } rb_pair_t;

  localparam int NUM_HYP     = 25;
  localparam int RB_RES      = 48;
  localparam int RB_CHN      = 12;
  localparam int LANES       = 12;
  localparam int INC_MAX     = 262143;
  localparam int METRIC_MAX  = 16777215;

  localparam logic [23:0] PRUNE_RESET = 24'h001000;
  localparam logic [23:0] STOP_RESET  = 24'h000800;
  localparam logic [23:0] NOISE_RESET = 24'h000000;
  localparam logic [23:0] CTRL_RESET  = 24'h000001;

  localparam logic [6:0] ADDR_PRUNE  = 7'h10;
  localparam logic [6:0] ADDR_STOP   = 7'h11;
  localparam logic [6:0] ADDR_NOISE  = 7'h12;
  localparam logic [6:0] ADDR_CTRL   = 7'h13;
  localparam logic [6:0] ADDR_COMMIT = 7'h14;
  localparam logic [6:0] ADDR_ERRORS = 7'h15;

  // HYPOTHESES

  function automatic int hyp_rank(input int id);
    /* verilator no_inline_task */
    if (id == 0)
      return 0;
    if (id <= 16)
      return 1;
    return 2;
  endfunction

  function automatic int hyp_precoder(input int id);
    /* verilator no_inline_task */
    if (id == 0)
      return 0;
    if (id <= 16)
      return (id - 1) / 4;
    return (id - 17) / 4;
  endfunction

  function automatic int hyp_modulation(input int id);
    /* verilator no_inline_task */
    if (id == 0)
      return 0;
    if (id <= 16)
      return (id - 1) % 4;
    return (id - 17) % 4;
  endfunction

  // Precoder values are coded 0 to 3 for c = 1, -1, j, -j.
  function automatic int hyp_cvalue(input int id);
    /* verilator no_inline_task */
    if (hyp_rank(id) == 1)
      return hyp_precoder(id);
    return hyp_precoder(id) == 0 ? 0 : 2;
  endfunction

  function automatic int negate_c(input int c);
    /* verilator no_inline_task */
    return c ^ 1;
  endfunction

  function automatic int k_const(input int rank, input int modulation);
    /* verilator no_inline_task */
    int k1[4] = '{512, 229, 112, 56};
    int k2[4] = '{362, 162, 79, 39};
    return rank == 2 ? k2[modulation] : k1[modulation];
  endfunction

  function automatic int slicer_levels(input int modulation);
    /* verilator no_inline_task */
    int levels[4] = '{0, 1, 3, 7};
    return levels[modulation];
  endfunction

  // ARITHMETIC HELPERS

  function automatic longint sat18(input longint x);
    /* verilator no_inline_task */
    if (x > 131071)
      return 131071;
    if (x < -131072)
      return -131072;
    return x;
  endfunction

  function automatic longint iabs(input longint x);
    /* verilator no_inline_task */
    return x < 0 ? -x : x;
  endfunction

  function automatic longint field16(input logic [127:0] beat, input int index);
    /* verilator no_inline_task */
    logic signed [15:0] value;
    value = beat[16*index +: 16];
    return longint'(value);
  endfunction

  // MATCHED FILTER AND GRAM TERMS

  function automatic filter_t matched_filter(input logic [127:0] sample, input logic [127:0] col0,
                                             input logic [127:0] col1);
    /* verilator no_inline_task */
    filter_t result;
    longint  z0r;
    longint  z0i;
    longint  z1r;
    longint  z1i;
    longint  energy;
    longint  yr;
    longint  yi;
    longint  h0r;
    longint  h0i;
    longint  h1r;
    longint  h1i;
    z0r = 0;
    z0i = 0;
    z1r = 0;
    z1i = 0;
    energy = 0;
    for (int a = 0; a < 4; a++) begin
      yr = field16(sample, 2*a);
      yi = field16(sample, 2*a + 1);
      h0r = field16(col0, 2*a);
      h0i = field16(col0, 2*a + 1);
      h1r = field16(col1, 2*a);
      h1i = field16(col1, 2*a + 1);
      z0r += h0r*yr + h0i*yi;
      z0i += h0r*yi - h0i*yr;
      z1r += h1r*yr + h1i*yi;
      z1i += h1r*yi - h1i*yr;
      energy += yr*yr + yi*yi;
    end
    result.z0.re = 35'(z0r);
    result.z0.im = 35'(z0i);
    result.z1.re = 35'(z1r);
    result.z1.im = 35'(z1i);
    result.zs0.re = 18'(sat18(z0r >>> 16));
    result.zs0.im = 18'(sat18(z0i >>> 16));
    result.zs1.re = 18'(sat18(z1r >>> 16));
    result.zs1.im = 18'(sat18(z1i >>> 16));
    result.e = 18'(energy >>> 16);
    return result;
  endfunction

  function automatic gram_t gram_terms(input logic [127:0] col0, input logic [127:0] col1);
    /* verilator no_inline_task */
    gram_t  result;
    longint p00;
    longint p11;
    longint p01r;
    longint p01i;
    longint h0r;
    longint h0i;
    longint h1r;
    longint h1i;
    p00 = 0;
    p11 = 0;
    p01r = 0;
    p01i = 0;
    for (int a = 0; a < 4; a++) begin
      h0r = field16(col0, 2*a);
      h0i = field16(col0, 2*a + 1);
      h1r = field16(col1, 2*a);
      h1i = field16(col1, 2*a + 1);
      p00 += h0r*h0r + h0i*h0i;
      p11 += h1r*h1r + h1i*h1i;
      p01r += h0r*h1r + h0i*h1i;
      p01i += h0r*h1i - h0i*h1r;
    end
    result.g00_exact = 34'(p00);
    result.g11_exact = 34'(p11);
    result.g01_exact.re = 35'(p01r);
    result.g01_exact.im = 35'(p01i);
    result.g00 = 18'(p00 >>> 16);
    result.g11 = 18'(p11 >>> 16);
    result.g01.re = 18'(sat18(p01r >>> 16));
    result.g01.im = 18'(sat18(p01i >>> 16));
    return result;
  endfunction

  // PRECODING

  function automatic void precode(input c18_t zs0, input c18_t zs1, input int c,
                                  output longint vr, output longint vi);
    /* verilator no_inline_task */
    longint z0r;
    longint z0i;
    longint z1r;
    longint z1i;
    z0r = longint'(zs0.re);
    z0i = longint'(zs0.im);
    z1r = longint'(zs1.re);
    z1i = longint'(zs1.im);
    case (c)
      0: begin vr = z0r + z1r; vi = z0i + z1i; end
      1: begin vr = z0r - z1r; vi = z0i - z1i; end
      2: begin vr = z0r + z1i; vi = z0i - z1r; end
      default: begin vr = z0r - z1i; vi = z0i + z1r; end
    endcase
  endfunction

  function automatic longint precoded_gain(input logic [17:0] g00, input logic [17:0] g11,
                                           input c18_t g01, input int c);
    /* verilator no_inline_task */
    longint q;
    longint gain;
    case (c)
      0: q = longint'(g01.re);
      1: q = -longint'(g01.re);
      2: q = -longint'(g01.im);
      default: q = longint'(g01.im);
    endcase
    gain = longint'(g00) + longint'(g11) + 2*q;
    return gain < 0 ? 0 : gain;
  endfunction

  // LAYER SCORE

  localparam int GAIN_FRACTION = 4;     // fraction bits of the scaled gain and the observations

  function automatic longint scaled_gain(input int k, input longint gain);
    /* verilator no_inline_task */
    return (longint'(k)*gain) >>> (10 - GAIN_FRACTION);
  endfunction

  // s = 2n + 1, n the count of k in 1 to levels with |value| > 2k gain
  function automatic longint slice_level(input longint value, input longint gain, input int levels);
    /* verilator no_inline_task */
    longint magnitude;
    int     n;
    magnitude = iabs(value);
    n = 0;
    for (int k = 1; k <= levels; k++)
      if (magnitude > 2*k*gain)
        n++;
    return 2*n + 1;
  endfunction

  function automatic longint point_distance(input longint v, input longint kg, input longint x);
    /* verilator no_inline_task */
    return x*x*kg - 2*x*v;
  endfunction

  // v and kg at the gain's fraction; the point takes the sign of v
  function automatic longint slice_axis(input longint v, input longint kg, input int levels,
                                        output longint point);
    /* verilator no_inline_task */
    longint s;
    s = slice_level(v, kg, levels);
    point = v < 0 ? -s : s;
    return point_distance(v, kg, point);
  endfunction

  function automatic longint layer_score(input longint vr, input longint vi, input longint gain,
                                         input int k, input int levels,
                                         output longint xr, output longint xi);
    /* verilator no_inline_task */
    longint kg;
    longint tr;
    longint ti;
    kg = scaled_gain(k, gain);
    tr = slice_axis(vr <<< GAIN_FRACTION, kg, levels, xr);
    ti = slice_axis(vi <<< GAIN_FRACTION, kg, levels, xi);
    return (longint'(k)*(tr + ti)) >>> (10 + GAIN_FRACTION);
  endfunction

  // ZERO-FORCING PORT ESTIMATES

  typedef struct {
    longint u0r;
    longint u0i;
    longint u1r;
    longint u1i;
    longint d;
  } zf_t;

  function automatic longint sat20(input longint x);
    /* verilator no_inline_task */
    if (x > 524287)
      return 524287;
    if (x < -524288)
      return -524288;
    return x;
  endfunction

  // G' = G >> sh with sh the least shift that takes G00 and G11 below 2^16, z' = sat20(z >> sh),
  // then u = adj(G') z' and d = det(G') where the determinant reaches the trace, else the rank one
  // estimate u = z' and d = trace, both shifted until d is below 2^14
  function automatic zf_t zf_ports(input c35_t z0, input c35_t z1, input logic [33:0] g00,
                                   input logic [33:0] g11, input c35_t g01);
    /* verilator no_inline_task */
    zf_t    result;
    int     shift;
    longint a;
    longint b;
    longint cr;
    longint ci;
    longint z0r;
    longint z0i;
    longint z1r;
    longint z1i;
    longint det;
    longint trace;
    longint u0r;
    longint u0i;
    longint u1r;
    longint u1i;
    longint d;
    shift = 0;
    while ((longint'(g00) >> shift) >= 65536 || (longint'(g11) >> shift) >= 65536)
      shift++;
    a = longint'(g00) >> shift;
    b = longint'(g11) >> shift;
    cr = longint'(g01.re) >>> shift;
    ci = longint'(g01.im) >>> shift;
    z0r = sat20(longint'(z0.re) >>> shift);
    z0i = sat20(longint'(z0.im) >>> shift);
    z1r = sat20(longint'(z1.re) >>> shift);
    z1i = sat20(longint'(z1.im) >>> shift);
    det = a*b - (cr*cr + ci*ci);
    trace = a + b;
    if (det >= trace) begin
      u0r = b*z0r - (cr*z1r - ci*z1i);
      u0i = b*z0i - (cr*z1i + ci*z1r);
      u1r = a*z1r - (cr*z0r + ci*z0i);
      u1i = a*z1i - (cr*z0i - ci*z0r);
      d = det;
    end else begin
      u0r = z0r;
      u0i = z0i;
      u1r = z1r;
      u1i = z1i;
      d = trace;
    end

    // common shift
    shift = 0;
    while ((d >> shift) >= 16384)
      shift++;
    result.u0r = sat20(u0r >>> shift);
    result.u0i = sat20(u0i >>> shift);
    result.u1r = sat20(u1r >>> shift);
    result.u1i = sat20(u1i >>> shift);
    result.d = d >> shift;
    return result;
  endfunction

  function automatic zf_t filter_ports(input filter_t filter, input gram_t gram);
    /* verilator no_inline_task */
    return zf_ports(filter.z0, filter.z1, gram.g00_exact, gram.g11_exact, gram.g01_exact);
  endfunction

  // precoding of the port estimates, as of zs: n(c) = u0 + conj(c) u1
  function automatic void precode_ports(input zf_t zf, input int c, output longint nr,
                                        output longint ni);
    /* verilator no_inline_task */
    case (c)
      0: begin nr = zf.u0r + zf.u1r; ni = zf.u0i + zf.u1i; end
      1: begin nr = zf.u0r - zf.u1r; ni = zf.u0i - zf.u1i; end
      2: begin nr = zf.u0r + zf.u1i; ni = zf.u0i - zf.u1r; end
      default: begin nr = zf.u0r - zf.u1i; ni = zf.u0i + zf.u1r; end
    endcase
  endfunction

  function automatic longint zf_gain(input int k, input longint d);
    /* verilator no_inline_task */
    return (longint'(k)*d) >>> 9;
  endfunction

  // INCREMENT OF ONE HYPOTHESIS

  // NOISE times 2 ln 2, in units of 1/16
  function automatic int penalty_unit(input logic [15:0] noise);
    /* verilator no_inline_task */
    return int'((longint'(noise)*1420) >>> (10 - GAIN_FRACTION));
  endfunction

  // e + score + penalty before the clamp, from what a lane takes: zs, e, the shifted Gram terms
  // and rank 2's port estimates
  function automatic longint lane_increment(input int id, input c18_t zs0, input c18_t zs1,
                                            input logic [17:0] e, input logic [17:0] g00,
                                            input logic [17:0] g11, input c18_t g01, input zf_t zf,
                                            input int penalty);
    /* verilator no_inline_task */
    int     rank;
    int     modulation;
    int     c;
    int     k;
    int     levels;
    int     weight;
    longint vr;
    longint vi;
    longint gain;
    longint xr;
    longint xi;
    longint gdr;
    longint gdi;
    longint wr;
    longint wi;
    longint vbr;
    longint vbi;
    longint total;
    longint nr;
    longint ni;
    longint kz;
    longint kg;
    longint tr;
    longint ti;
    longint distance;
    rank = hyp_rank(id);
    if (rank == 0)
      return longint'(e);
    modulation = hyp_modulation(id);
    c = hyp_cvalue(id);
    k = k_const(rank, modulation);
    levels = slicer_levels(modulation);
    precode(zs0, zs1, c, vr, vi);
    gain = precoded_gain(g00, g11, g01, c);
    kg = scaled_gain(k, gain);
    if (rank == 1) begin
      tr = slice_axis(vr <<< GAIN_FRACTION, kg, levels, xr);
      ti = slice_axis(vi <<< GAIN_FRACTION, kg, levels, xi);
      distance = tr + ti;
    end else begin
      // layer a: sliced on its zero-forcing estimate, scored on v(c)
      precode_ports(zf, c, nr, ni);
      kz = zf_gain(k, zf.d);
      xr = slice_level(nr, kz, levels);
      xi = slice_level(ni, kz, levels);
      if (nr < 0)
        xr = -xr;
      if (ni < 0)
        xi = -xi;
      distance = point_distance(vr <<< GAIN_FRACTION, kg, xr)
               + point_distance(vi <<< GAIN_FRACTION, kg, xi);

      // layer b: v(-c) less layer a's share
      gdr = longint'(g00) - longint'(g11);
      gdi = 2*(c == 0 ? longint'(g01.im) : longint'(g01.re));
      wr = gdr*xr - gdi*xi;
      wi = gdr*xi + gdi*xr;
      precode(zs0, zs1, negate_c(c), vbr, vbi);
      vbr = (vbr <<< GAIN_FRACTION) - ((longint'(k)*wr) >>> (10 - GAIN_FRACTION));
      vbi = (vbi <<< GAIN_FRACTION) - ((longint'(k)*wi) >>> (10 - GAIN_FRACTION));
      kg = scaled_gain(k, precoded_gain(g00, g11, g01, negate_c(c)));
      distance += slice_axis(vbr, kg, levels, xr) + slice_axis(vbi, kg, levels, xi);
    end
    weight = (modulation + 1)*rank;
    total = longint'(e) + ((longint'(k)*distance + 1024*longint'(penalty)*longint'(weight))
                           >>> (10 + GAIN_FRACTION));
    return total;
  endfunction

  function automatic longint unclamped_increment(input int id, input filter_t filter, input gram_t gram,
                                                 input int penalty);
    /* verilator no_inline_task */
    zf_t zf;
    zf = '{default: 0};
    if (hyp_rank(id) == 2)
      zf = filter_ports(filter, gram);
    return lane_increment(id, filter.zs0, filter.zs1, filter.e, gram.g00, gram.g11, gram.g01, zf, penalty);
  endfunction

  function automatic logic [17:0] clamp_increment(input longint total);
    /* verilator no_inline_task */
    if (total < 0)
      return 0;
    if (total > longint'(INC_MAX))
      return 18'(INC_MAX);
    return 18'(total);
  endfunction

  function automatic logic [17:0] increment(input int id, input filter_t filter, input gram_t gram,
                                            input int penalty);
    /* verilator no_inline_task */
    return clamp_increment(unclamped_increment(id, filter, gram, penalty));
  endfunction

  function automatic logic [23:0] metric_update(input logic [23:0] metric, input logic [17:0] inc);
    /* verilator no_inline_task */
    int sum;
    sum = int'(metric) + int'(inc);
    return sum > METRIC_MAX ? 24'(METRIC_MAX) : 24'(sum);
  endfunction

  // DECISION WORD

  function automatic logic [31:0] decision_word(input logic [7:0] tag, input int id, input int res,
                                                input int reason, input longint lead);
    /* verilator no_inline_task */
    logic [31:0] word;
    longint      margin;
    margin = lead >>> 6;
    if (margin > 1023)
      margin = 1023;
    word[7:0] = tag;
    word[9:8] = 2'(hyp_rank(id));
    word[11:10] = 2'(hyp_precoder(id));
    word[13:12] = 2'(hyp_modulation(id));
    word[19:14] = 6'(res);
    word[21:20] = 2'(reason);
    word[31:22] = 10'(margin);
    return word;
  endfunction

  function automatic string decision_text(input logic [31:0] word);
    /* verilator no_inline_task */
    return $sformatf("tag %0d rank %0d p %0d mod %0d res %0d reason %0d margin %0d",
                     word[7:0], word[9:8], word[11:10], word[13:12], word[19:14], word[21:20],
                     word[31:22]);
  endfunction

  // SEQUENTIAL TEST OF ONE RB

  // Also counts the REs tested with one, two and three passes, and the increments clamped low
  // (clamps[0]) and high (clamps[1]).
  function automatic logic [31:0] test_rb_counted(input logic [127:0] samples[RB_RES],
                                                  input logic [127:0] records[RB_CHN],
                                                  input logic [23:0] t_prune,
                                                  input logic [23:0] t_stop,
                                                  input logic [15:0] noise,
                                                  input logic [7:0] tag,
                                                  output int passes[4],
                                                  output int clamps[2]);
    /* verilator no_inline_task */
    logic [23:0] metric[NUM_HYP];
    bit          alive[NUM_HYP];
    int          survivors;
    int          best;
    int          second;
    int          penalty;
    longint      lead;
    filter_t     filter;
    gram_t       gram;
    longint      total;
    for (int i = 0; i < 4; i++)
      passes[i] = 0;
    clamps[0] = 0;
    clamps[1] = 0;
    for (int id = 0; id < NUM_HYP; id++) begin
      metric[id] = 0;
      alive[id] = 1;
    end
    survivors = NUM_HYP;
    penalty = penalty_unit(noise);

    for (int re = 0; re < RB_RES; re++) begin
      passes[(survivors + LANES - 1) / LANES]++;
      filter = matched_filter(samples[re], records[2*(re/8)], records[2*(re/8) + 1]);
      gram = gram_terms(records[2*(re/8)], records[2*(re/8) + 1]);

      // update
      for (int id = 0; id < NUM_HYP; id++)
        if (alive[id]) begin
          total = unclamped_increment(id, filter, gram, penalty);
          if (total < 0)
            clamps[0]++;
          if (total > longint'(INC_MAX))
            clamps[1]++;
          metric[id] = metric_update(metric[id], clamp_increment(total));
        end

      // best and second, lower ID first on a tie
      best = -1;
      second = -1;
      for (int id = 0; id < NUM_HYP; id++)
        if (alive[id]) begin
          if (best < 0 || metric[id] < metric[best]) begin
            second = best;
            best = id;
          end else if (second < 0 || metric[id] < metric[second]) begin
            second = id;
          end
        end
      lead = longint'(metric[second]) - longint'(metric[best]);

      // prune
      for (int id = 0; id < NUM_HYP; id++)
        if (alive[id] && id != best && longint'(metric[id]) - longint'(metric[best]) > longint'(t_prune)) begin
          alive[id] = 0;
          survivors--;
        end

      // stop
      if (lead >= longint'(t_stop))
        return decision_word(tag, best, re + 1, 1, lead);
      if (survivors == 1)
        return decision_word(tag, best, re + 1, 2, lead);
      if (re == RB_RES - 1)
        return decision_word(tag, best, re + 1, 3, lead);
    end
    return 0;
  endfunction

  function automatic logic [31:0] test_rb_passes(input logic [127:0] samples[RB_RES],
                                                 input logic [127:0] records[RB_CHN],
                                                 input logic [23:0] t_prune,
                                                 input logic [23:0] t_stop,
                                                 input logic [15:0] noise,
                                                 input logic [7:0] tag,
                                                 output int passes[4]);
    /* verilator no_inline_task */
    int clamps[2];
    return test_rb_counted(samples, records, t_prune, t_stop, noise, tag, passes, clamps);
  endfunction

  function automatic logic [31:0] test_rb(input logic [127:0] samples[RB_RES],
                                          input logic [127:0] records[RB_CHN],
                                          input logic [23:0] t_prune, input logic [23:0] t_stop,
                                          input logic [15:0] noise, input logic [7:0] tag);
    /* verilator no_inline_task */
    int passes[4];
    return test_rb_passes(samples, records, t_prune, t_stop, noise, tag, passes);
  endfunction

  // FRAMING AND PAIRING

  function automatic bit tag_older(input logic [7:0] a, input logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] distance;
    distance = b - a;
    return distance >= 1 && distance <= 127;
  endfunction

  function automatic int next_first(input beat_head_t beats[$], input int from);
    /* verilator no_inline_task */
    int index;
    index = from;
    while (index < beats.size() && !beats[index].first)
      index++;
    return index;
  endfunction

  // Checks the body of an RB and returns the index of the first offending beat, or -1.
  function automatic int body_error(input beat_head_t beats[$], input int start, input int length);
    /* verilator no_inline_task */
    for (int i = 1; i < length; i++) begin
      if (start + i >= beats.size())
        return -1;
      if (beats[start + i].first || beats[start + i].tag != beats[start].tag)
        return start + i;
    end
    return -1;
  endfunction

  // Pairs the beats from smp_from and chn_from as ingest does after rst_n. Only RBs that are
  // complete on both streams are listed. The outcome does not depend on timing as long as
  // at most one of the two bodies of an RB holds an offending beat.
  function automatic void frame_streams(input beat_head_t smp[$], input beat_head_t chn[$],
                                        input int smp_from, input int chn_from,
                                        output rb_pair_t rbs[$], output int errors);
    /* verilator no_inline_task */
    int       i;
    int       j;
    int       smp_bad;
    int       chn_bad;
    rb_pair_t pair;
    rbs = {};
    errors = 0;
    i = next_first(smp, smp_from);
    j = next_first(chn, chn_from);
    while (i < smp.size() && j < chn.size()) begin
      if (smp[i].tag != chn[j].tag) begin
        if (tag_older(smp[i].tag, chn[j].tag))
          i = next_first(smp, i + 1);
        else
          j = next_first(chn, j + 1);
        errors++;
        continue;
      end
      if (i + RB_RES > smp.size() || j + RB_CHN > chn.size())
        break;
      smp_bad = body_error(smp, i, RB_RES);
      chn_bad = body_error(chn, j, RB_CHN);
      if (smp_bad < 0 && chn_bad < 0) begin
        pair.smp_start = i;
        pair.chn_start = j;
        pair.tag = smp[i].tag;
        rbs.push_back(pair);
        i += RB_RES;
        j += RB_CHN;
        i = next_first(smp, i);
        j = next_first(chn, j);
        continue;
      end
      errors++;
      if (smp_bad >= 0) begin
        i = smp[smp_bad].first ? smp_bad : next_first(smp, smp_bad + 1);
        j = next_first(chn, j + 1);
      end else begin
        j = chn[chn_bad].first ? chn_bad : next_first(chn, chn_bad + 1);
        i = next_first(smp, i + 1);
      end
    end
  endfunction

  // RING REGISTERS

  function automatic logic [23:0] ring_reset_value(input logic [6:0] addr);
    /* verilator no_inline_task */
    case (addr)
      ADDR_PRUNE: return PRUNE_RESET;
      ADDR_STOP: return STOP_RESET;
      ADDR_NOISE: return NOISE_RESET;
      ADDR_CTRL: return CTRL_RESET;
      default: return 0;
    endcase
  endfunction

  function automatic bit ring_owned(input logic [6:0] addr);
    /* verilator no_inline_task */
    return addr >= ADDR_PRUNE && addr <= ADDR_ERRORS;
  endfunction

  // Register width as read back; writes keep the same bits.
  function automatic logic [23:0] ring_mask(input logic [6:0] addr);
    /* verilator no_inline_task */
    case (addr)
      ADDR_PRUNE, ADDR_STOP: return 24'hFFFFFF;
      ADDR_NOISE, ADDR_ERRORS: return 24'h00FFFF;
      ADDR_CTRL: return 24'h000001;
      default: return 24'h000000;
    endcase
  endfunction

endpackage
