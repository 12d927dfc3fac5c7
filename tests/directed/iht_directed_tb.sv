module iht_directed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import iht_model_pkg::*;
  import iht_stim_pkg::*;

  parameter int LANES = 6;                // the design's own count unless overridden below

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         smp_valid;
  logic         smp_ready;
  logic         smp_first;
  logic [7:0]   smp_tag;
  logic [127:0] smp_data;
  logic         chn_valid;
  logic         chn_ready;
  logic         chn_first;
  logic [7:0]   chn_tag;
  logic [127:0] chn_data;
  logic         dec_valid;
  logic         dec_ready;
  logic [31:0]  dec_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // The sign-off command builds its mutants with the design's own lane count, so the bench gives
  // the top a lane count only where a build asks for another one.
`ifdef DIRECTED_LANES_OVERRIDE
  iht #(
    .LANES (LANES)
  ) dut (
`else
  iht dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_first     (smp_first),
    .smp_tag       (smp_tag),
    .smp_data      (smp_data),
    .chn_valid     (chn_valid),
    .chn_ready     (chn_ready),
    .chn_first     (chn_first),
    .chn_tag       (chn_tag),
    .chn_data      (chn_data),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS

  localparam real RING_PERIOD_NS  = 10.0;
  localparam int  RESET_EDGES     = 6;
  localparam int  STALL_CYCLES    = 6000;      // a drain without progress for this long fails
  localparam int  WATCHDOG_CYCLES = 60000;
  localparam int  MAX_ERRORS      = 12;

  typedef struct packed {
    logic [23:0] prune;
    logic [23:0] stop;
    logic [15:0] noise;
  } thr_t;

  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle = 0;
  bit     started = 0;            // rst_n released once, so the ports are judged

  // CLOCKS

  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    wait (period_ns > 0.0);
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // REPORTING

  int error_count = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void need(input bit condition, input string text);
    if (!condition)
      fail($sformatf("run did not reach its case: %s", text));
  endfunction

  // RING

  logic [31:0] ring_queue[$];
  bit          ring_on = 0;

  always @(posedge ring_clk) begin : ring_edge
    if (ring_on && ring_queue.size() > 0 && !ring_in_valid) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_queue.pop_front();
    end else begin
      ring_in_valid <= 0;
    end
  end

  thr_t current_set;

  // The set is committed on the ring and reaches the core with its next pull.
  task automatic commit_set(input thr_t value);
    ring_queue.push_back({1'b1, ADDR_PRUNE, value.prune});
    ring_queue.push_back({1'b1, ADDR_STOP, value.stop});
    ring_queue.push_back({1'b1, ADDR_NOISE, 8'd0, value.noise});
    ring_queue.push_back({1'b1, ADDR_CTRL, 24'd1});
    ring_queue.push_back({1'b1, ADDR_COMMIT, 24'd0});
    while (ring_queue.size() > 0 || ring_in_valid)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    current_set = value;
  endtask

  function automatic thr_t make_set(input int prune, input int stop, input int noise);
    thr_t value;
    value.prune = 24'(prune);
    value.stop = 24'(stop);
    value.noise = 16'(noise);
    return value;
  endfunction

  // STREAM SOURCES

  beat_t       smp_queue[$];
  beat_t       chn_queue[$];
  logic [31:0] expected[$];       // decisions in arrival order
  logic [7:0]  next_tag;
  int          rbs_pushed = 0;
  int          smp_taken = 0;
  int          chn_taken = 0;

  // Every RB pushed is decided with the set in force, so a set changes only across a core reset
  // with nothing in flight.
  function automatic void push_rb(input rb_data_t rb);
    beat_t beat;
    for (int i = 0; i < RB_RES; i++) begin
      beat.first = i == 0;
      beat.tag = next_tag;
      beat.data = rb.samples[i];
      smp_queue.push_back(beat);
    end
    for (int i = 0; i < RB_CHN; i++) begin
      beat.first = i == 0;
      beat.tag = next_tag;
      beat.data = rb.records[i];
      chn_queue.push_back(beat);
    end
    expected.push_back(test_rb(rb.samples, rb.records, current_set.prune, current_set.stop,
                               current_set.noise, next_tag));
    next_tag++;
    rbs_pushed++;
  endfunction

  function automatic int rbs_complete();
    return (smp_taken / RB_RES < chn_taken / RB_CHN) ? smp_taken / RB_RES : chn_taken / RB_CHN;
  endfunction

  // DECISION SINK AND CHECKS

  int          decisions = 0;
  longint      decision_cycle[$];     // cycle at which each decision was taken
  logic [31:0] taken_word[$];         // each decision as taken
  longint      offer_cycle[$];        // cycle at which each decision was first seen offered
  bit          offered = 0;
  logic [31:0] offered_word;
  int          hold_index = -1;       // decision held at the port, -1 for none
  int          hold_cycles = 0;
  int          hold_left = 0;
  bit          holding = 0;
  longint      hold_start = 0;
  longint      hold_end = 0;
  int          short_from = 0;        // first decision that may get a short hold
  int          short_index = -1;      // decision whose short hold has started
  int          short_left = 0;
  bit          offered_before = 0;
  int          held_offers = 0;       // offers seen held for at least one cycle
  longint      first_beat_taken[$];   // cycle at which each RB's first sample beat was taken
  int          reason_count[4] = '{0, 0, 0, 0};

  // SHORT HOLDS
  // The first decision from short_from on and about one in three after it are held 2 to 16 cycles
  // from their offer. The lengths come from a hash of the seed and the decision's index, not from
  // $urandom, so that the RBs that the runs draw stay as they were.
  function automatic int short_hold(input int index);
    int unsigned mix;
    if (index < short_from)
      return 0;
    mix = 32'(seed) * 32'h9e3779b1 ^ 32'(index) * 32'h85ebca6b;
    mix ^= mix >> 15;
    mix *= 32'h2c1b3c6d;
    mix ^= mix >> 12;
    if (index != short_from && mix % 3 != 0)
      return 0;
    return 2 + int'((mix >> 8) % 15);
  endfunction

  function automatic void check_decision(input logic [31:0] word);
    logic [31:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("decision without an RB: %s", decision_text(word)));
      return;
    end
    want = expected.pop_front();
    if (word !== want)
      fail($sformatf("decision %0d: got %s, the model gives %s", decisions, decision_text(word),
                     decision_text(want)));
    reason_count[want[21:20]]++;
  endfunction

  always @(posedge clk) begin : core_edge
    bit smp_take;
    bit chn_take;
    bit dec_take;

    // Before the first reset has acted the ports hold whatever the registers started with.
    cycle++;
    smp_take = started && smp_valid && smp_ready === 1'b1;
    chn_take = started && chn_valid && chn_ready === 1'b1;
    dec_take = started && dec_valid === 1'b1 && dec_ready;

    // transfers
    if (smp_take) begin
      if (smp_queue[0].first)
        first_beat_taken.push_back(cycle);
      void'(smp_queue.pop_front());
      smp_taken++;
    end
    if (chn_take) begin
      void'(chn_queue.pop_front());
      chn_taken++;
    end

    // hold of one decision, counted from the cycle in which it is first offered
    if (started && hold_index == decisions && dec_valid === 1'b1 && !holding) begin
      holding = 1;
      hold_start = cycle;
      hold_left = hold_cycles;
    end

    // short holds, counted the same way
    if (started && dec_valid === 1'b1 && short_index != decisions) begin
      short_index = decisions;
      short_left = short_hold(decisions);
    end

    // An offered decision stays on the port, unchanged, until it is taken.
    if (offered && dec_valid !== 1'b1)
      fail($sformatf("decision %0d withdrawn before it was taken", decisions));
    else if (offered && dec_data !== offered_word)
      fail($sformatf("decision %0d changed while held: %s, offered as %s", decisions, decision_text(dec_data),
                     decision_text(offered_word)));
    if (offered && !offered_before)
      held_offers++;
    offered_before = offered;
    if (started && dec_valid === 1'b1 && !offered && offer_cycle.size() == decisions)
      offer_cycle.push_back(cycle);
    if (dec_take) begin
      check_decision(dec_data);
      decision_cycle.push_back(cycle);
      taken_word.push_back(dec_data);
      decisions++;
    end
    offered = started && dec_valid === 1'b1 && !dec_ready;
    offered_word = dec_data;

    if (holding && hold_left > 0) begin
      hold_left--;
      if (hold_left == 0)
        hold_end = cycle;
    end
    if (short_left > 0)
      short_left--;
    dec_ready <= !(hold_index == decisions && (!holding || hold_left > 0)) &&
                 !(short_hold(decisions) > 0 && (short_index != decisions || short_left > 0));

    // sources, back to back
    if (smp_queue.size() > 0) begin
      smp_valid <= 1;
      smp_first <= smp_queue[0].first;
      smp_tag <= smp_queue[0].tag;
      smp_data <= smp_queue[0].data;
    end else begin
      smp_valid <= 0;
    end
    if (chn_queue.size() > 0) begin
      chn_valid <= 1;
      chn_first <= chn_queue[0].first;
      chn_tag <= chn_queue[0].tag;
      chn_data <= chn_queue[0].data;
    end else begin
      chn_valid <= 0;
    end
  end

  // RESETS

  // Both resets from time 0; the ring leaves reset first and takes the set, so that the core's
  // first pull brings it.
  task automatic start(input thr_t value);
    repeat (RESET_EDGES) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    ring_on = 1;
    commit_set(value);
    @(posedge clk);
    rst_n = 1;
    started = 1;
  endtask

  // A new set through a core reset, with nothing in flight: the pull after rst_n brings it.
  task automatic restart(input thr_t value);
    if (expected.size() > 0 || smp_queue.size() > 0 || chn_queue.size() > 0)
      fail("set changed with RBs in flight");
    commit_set(value);
    @(posedge clk);
    rst_n = 0;
    repeat (RESET_EDGES) @(posedge clk);
    rst_n = 1;
  endtask

  // Waits for every expected decision, then for a while longer to catch an extra one.
  task automatic drain();
    longint last_progress;
    int     seen;
    last_progress = cycle;
    seen = -1;
    while ((expected.size() > 0 || smp_queue.size() > 0 || chn_queue.size() > 0) &&
           cycle - last_progress < STALL_CYCLES) begin
      @(posedge clk);
      if (decisions + smp_taken + chn_taken != seen)
        last_progress = cycle;
      seen = decisions + smp_taken + chn_taken;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d decisions missing, %0d sample and %0d channel beats not taken",
                     expected.size(), smp_queue.size(), chn_queue.size()));
    repeat (200) @(posedge clk);
  endtask

  task automatic wait_decisions(input int count, input int limit);
    longint stop_cycle;
    stop_cycle = cycle + limit;
    while (decisions < count && cycle < stop_cycle)
      @(posedge clk);
    if (decisions < count)
      fail($sformatf("decision %0d not taken within %0d cycles", count - 1, limit));
  endtask

  // DIRECTED RBS

  function automatic logic [127:0] beat_of(input int re_part[4], input int im_part[4]);
    logic [127:0] beat;
    for (int a = 0; a < 4; a++) begin
      beat[32*a +: 16] = 16'(re_part[a]);
      beat[32*a + 16 +: 16] = 16'(im_part[a]);
    end
    return beat;
  endfunction

  // Samples of one level on every antenna under zero records, so z and the Gram terms are 0 and
  // every hypothesis adds e plus its penalty. At level 0 every increment is the penalty alone.
  function automatic rb_data_t zero_channel_rb(input int level);
    rb_data_t rb;
    int       value[4];
    for (int a = 0; a < 4; a++)
      value[a] = level;
    for (int i = 0; i < RB_RES; i++)
      rb.samples[i] = beat_of(value, value);
    for (int i = 0; i < RB_CHN; i++)
      rb.records[i] = 0;
    return rb;
  endfunction

  // Real orthogonal columns of equal gain, h0 = A (1, 1, 1, 1) and h1 = A (1, -1, 1, -1), in every
  // record. REs before the switch carry rank 1 QPSK on c = 1 (ID 1), the rest on c = j (ID 9),
  // each as y = (h0 + c h1) (s_I + j s_Q) / 2 with s = +-1, which is exact in integers.
  function automatic rb_data_t emptied_rb(input int variant, input int switch_re);
    localparam int A = 8192;
    rb_data_t rb;
    int       h0[4];
    int       h1[4];
    int       zero[4];
    int       y_re[4];
    int       y_im[4];
    int       s_re;
    int       s_im;
    for (int a = 0; a < 4; a++) begin
      h0[a] = A;
      h1[a] = (a % 2 == 0) ? A : -A;
      zero[a] = 0;
    end
    for (int i = 0; i < RB_CHN; i += 2) begin
      rb.records[i] = beat_of(h0, zero);
      rb.records[i + 1] = beat_of(h1, zero);
    end
    for (int re = 0; re < RB_RES; re++) begin
      s_re = ((re * 5 + variant) % 4) < 2 ? 1 : -1;
      s_im = ((re * 3 + 2 * variant + 2) % 4) < 2 ? 1 : -1;
      for (int a = 0; a < 4; a++) begin
        if (re < switch_re) begin
          y_re[a] = (h0[a] + h1[a]) * s_re / 2;
          y_im[a] = (h0[a] + h1[a]) * s_im / 2;
        end else begin
          y_re[a] = (h0[a] * s_re - h1[a] * s_im) / 2;
          y_im[a] = (h0[a] * s_im + h1[a] * s_re) / 2;
        end
      end
      rb.samples[re] = beat_of(y_re, y_im);
    end
    return rb;
  endfunction

  // LAYER B AT ITS FIRST THRESHOLD

  // Layer b of a rank 2 ID as the model scores it, at the gain's fraction: the I value after layer
  // a is cancelled, its scaled gain, and how much the increment grows when the I rail is sliced to
  // +-1 instead. Also returns the increment itself, for a check against the model.
  function automatic void layer_b_i(input int id, input filter_t filter, input gram_t gram, input int penalty,
                                    output longint value, output longint kg, output longint step,
                                    output longint total);
    int     c;
    int     k;
    int     levels;
    int     weight;
    zf_t    zf;
    longint nr;
    longint ni;
    longint vr;
    longint vi;
    longint xr;
    longint xi;
    longint gdr;
    longint gdi;
    longint kg_a;
    longint value_q;
    longint point;
    longint prior;
    longint distance_a;
    longint distance;
    longint distance_q;
    longint distance_low;
    c = hyp_cvalue(id);
    k = k_const(2, hyp_modulation(id));
    levels = slicer_levels(hyp_modulation(id));
    weight = 2*(hyp_modulation(id) + 1);

    // layer a, sliced on its zero-forcing estimate
    zf = filter_ports(filter, gram);
    precode_ports(zf, c, nr, ni);
    xr = slice_level(nr, zf_gain(k, zf.d), levels);
    xi = slice_level(ni, zf_gain(k, zf.d), levels);
    if (nr < 0)
      xr = -xr;
    if (ni < 0)
      xi = -xi;
    precode(filter.zs0, filter.zs1, c, vr, vi);
    kg_a = scaled_gain(k, precoded_gain(gram.g00, gram.g11, gram.g01, c));
    distance_a = point_distance(vr <<< GAIN_FRACTION, kg_a, xr)
               + point_distance(vi <<< GAIN_FRACTION, kg_a, xi);

    // layer b
    gdr = longint'(gram.g00) - longint'(gram.g11);
    gdi = 2*(c == 0 ? longint'(gram.g01.im) : longint'(gram.g01.re));
    precode(filter.zs0, filter.zs1, negate_c(c), value, value_q);
    value = (value <<< GAIN_FRACTION) - ((longint'(k)*(gdr*xr - gdi*xi)) >>> (10 - GAIN_FRACTION));
    value_q = (value_q <<< GAIN_FRACTION) - ((longint'(k)*(gdr*xi + gdi*xr)) >>> (10 - GAIN_FRACTION));
    kg = scaled_gain(k, precoded_gain(gram.g00, gram.g11, gram.g01, negate_c(c)));
    distance = slice_axis(value, kg, levels, point);
    distance_low = slice_axis(value, kg, 0, point);
    distance_q = slice_axis(value_q, kg, levels, point);

    // Only the final shift floors, so the step depends on the whole sum.
    prior = 1024*longint'(penalty)*longint'(weight);
    total = longint'(filter.e) + ((longint'(k)*(distance_a + distance + distance_q) + prior)
                                  >>> (10 + GAIN_FRACTION));
    step = ((longint'(k)*(distance_a + distance_low + distance_q) + prior) >>> (10 + GAIN_FRACTION))
         - ((longint'(k)*(distance_a + distance + distance_q) + prior) >>> (10 + GAIN_FRACTION));
  endfunction

  // ID 19 (rank 2, c = 1, 64QAM) sent as x_a = 7 + 7j and x_b = -2 - 5j on a channel in units of
  // 1024, so the I rail of layer b lies on the threshold between -1 and -3. In the c = j
  // hypotheses the same ports need a rail at 8.5, beyond the constellation, so that ID 23 and ID
  // 24 fit worse. Antenna 3's column 1 is moved by 24 to put the floor of the sum where the slice
  // counts. The real part of antenna 0 is then stepped until that rail reads exactly -(2 kg_b + 1).
  // Every RE is the same.
  function automatic rb_data_t layer_b_edge_rb(input int penalty, output bit found);
    localparam int K = 79;
    int       h0_re[4] = '{-2, -8, 19, -10};
    int       h0_im[4] = '{-14, 17, -20, -13};
    int       h1_re[4] = '{-7, -12, 14, -8};
    int       h1_im[4] = '{-13, 12, 10, -6};
    int       y_re[4];
    int       y_im[4];
    int       plus_re;
    int       plus_im;
    int       minus_re;
    int       minus_im;
    rb_data_t rb;
    filter_t  filter;
    gram_t    gram;
    longint   value;
    longint   kg;
    longint   step;
    longint   total;
    for (int a = 0; a < 4; a++) begin
      h0_re[a] *= 1024;
      h0_im[a] *= 1024;
      h1_re[a] *= 1024;
      h1_im[a] *= 1024;
    end
    h1_re[3] += 24;
    for (int a = 0; a < 4; a++) begin
      plus_re = h0_re[a] + h1_re[a];
      plus_im = h0_im[a] + h1_im[a];
      minus_re = h0_re[a] - h1_re[a];
      minus_im = h0_im[a] - h1_im[a];
      y_re[a] = (7*plus_re - 7*plus_im - 2*minus_re + 5*minus_im) * K / 1024;
      y_im[a] = (7*plus_im + 7*plus_re - 2*minus_im - 5*minus_re) * K / 1024;
    end
    for (int i = 0; i < RB_CHN; i += 2) begin
      rb.records[i] = beat_of(h0_re, h0_im);
      rb.records[i + 1] = beat_of(h1_re, h1_im);
    end
    gram = gram_terms(rb.records[0], rb.records[1]);

    found = 0;
    y_re[0] -= 32;
    for (int offset = -32; offset < 32 && !found; offset++) begin
      filter = matched_filter(beat_of(y_re, y_im), rb.records[0], rb.records[1]);
      layer_b_i(19, filter, gram, penalty, value, kg, step, total);
      if (value == -(2*kg + 1))
        found = 1;
      else
        y_re[0]++;
    end
    for (int re = 0; re < RB_RES; re++)
      rb.samples[re] = beat_of(y_re, y_im);
    return rb;
  endfunction

  // STALE SLOTS

  // The sequential test once more, with a row that the placement table fills read again after its
  // survivors were all pruned: its slots then hold the metrics of the RE before. The decision
  // it gives shows what the RB exposes.
  function automatic logic [31:0] with_stale_rows(input rb_data_t rb, input thr_t value);
    logic [23:0] metric[NUM_HYP];
    logic [23:0] stored[NUM_HYP];
    bit          stored_valid[NUM_HYP];
    bit          read[NUM_HYP];
    bit          keep[NUM_HYP];
    int          row_of[NUM_HYP];
    int          best;
    int          second;
    int          left;
    longint      lead;
    filter_t     filter;
    gram_t       gram;
    for (int id = 0; id < NUM_HYP; id++) begin
      stored[id] = 0;
      stored_valid[id] = 0;
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < iht_pkg::hyp_rows(LANES); row++)
        if (iht_pkg::place_id(LANES, lane, row) >= 0)
          row_of[iht_pkg::place_id(LANES, lane, row)] = row;
    for (int re = 0; re < RB_RES; re++) begin
      filter = matched_filter(rb.samples[re], rb.records[2*(re/8)], rb.records[2*(re/8) + 1]);
      gram = gram_terms(rb.records[2*(re/8)], rb.records[2*(re/8) + 1]);
      for (int id = 0; id < NUM_HYP; id++) begin
        read[id] = (re == 0) || stored_valid[id];
        metric[id] = (re == 0) ? 24'd0 : stored[id];
        if (read[id])
          metric[id] = metric_update(metric[id], increment(id, filter, gram, penalty_unit(value.noise)));
      end
      best = -1;
      second = -1;
      for (int id = 0; id < NUM_HYP; id++)
        if (read[id]) begin
          if (best < 0 || metric[id] < metric[best]) begin
            second = best;
            best = id;
          end else if (second < 0 || metric[id] < metric[second]) begin
            second = id;
          end
        end
      lead = longint'(metric[second]) - longint'(metric[best]);
      left = 0;
      for (int id = 0; id < NUM_HYP; id++) begin
        keep[id] = read[id] && (id == best || longint'(metric[id]) - longint'(metric[best]) <= longint'(value.prune));
        left += int'(keep[id]);
      end
      // a row is written only while it holds a survivor
      for (int row = 0; row < iht_pkg::hyp_rows(LANES); row++) begin
        bit live;
        live = 0;
        for (int id = 0; id < NUM_HYP; id++)
          live |= row_of[id] == row && keep[id];
        if (live)
          for (int id = 0; id < NUM_HYP; id++)
            if (row_of[id] == row) begin
              stored[id] = metric[id];
              stored_valid[id] = keep[id];
            end
      end
      if (lead >= longint'(value.stop))
        return decision_word(0, best, re + 1, 1, lead);
      if (left == 1)
        return decision_word(0, best, re + 1, 2, lead);
      if (re == RB_RES - 1)
        return decision_word(0, best, re + 1, 3, lead);
    end
    return 0;
  endfunction

  // COMPACTED ROWS

  // The sequential test once more, with each lane's survivors compacted to its lowest rows after
  // every prune. Returns a survivor that is read in the same row as the decided ID at the RE that
  // decides, from a lower lane, with a higher ID and the same metric, or -1 where there is none.
  function automatic int compacted_rival(input rb_data_t rb, input thr_t value, output int best);
    logic [23:0] metric[NUM_HYP];
    bit          alive[NUM_HYP];
    bit          keep[NUM_HYP];
    int          row_of[NUM_HYP];
    int          lane_of[NUM_HYP];
    int          id;
    int          count;
    int          second;
    int          left;
    longint      lead;
    filter_t     filter;
    gram_t       gram;
    best = -1;
    for (int k = 0; k < NUM_HYP; k++) begin
      metric[k] = 0;
      alive[k] = 1;
    end
    for (int re = 0; re < RB_RES; re++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        count = 0;
        for (int row = 0; row < iht_pkg::hyp_rows(LANES); row++) begin
          id = iht_pkg::place_id(LANES, lane, row);
          if (id >= 0 && alive[id]) begin
            row_of[id] = count;
            lane_of[id] = lane;
            count++;
          end
        end
      end
      filter = matched_filter(rb.samples[re], rb.records[2*(re/8)], rb.records[2*(re/8) + 1]);
      gram = gram_terms(rb.records[2*(re/8)], rb.records[2*(re/8) + 1]);
      best = -1;
      second = -1;
      for (int k = 0; k < NUM_HYP; k++)
        if (alive[k]) begin
          metric[k] = metric_update(metric[k], increment(k, filter, gram, penalty_unit(value.noise)));
          if (best < 0 || metric[k] < metric[best]) begin
            second = best;
            best = k;
          end else if (second < 0 || metric[k] < metric[second]) begin
            second = k;
          end
        end
      lead = longint'(metric[second]) - longint'(metric[best]);
      left = 0;
      for (int k = 0; k < NUM_HYP; k++) begin
        keep[k] = alive[k] && (k == best || longint'(metric[k]) - longint'(metric[best]) <= longint'(value.prune));
        left += int'(keep[k]);
      end
      if (lead >= longint'(value.stop) || left == 1 || re == RB_RES - 1) begin
        for (int k = best + 1; k < NUM_HYP; k++)
          if (alive[k] && row_of[k] == row_of[best] && lane_of[k] < lane_of[best] && metric[k] == metric[best])
            return k;
        return -1;
      end
      alive = keep;
    end
    return -1;
  endfunction

  // DRAWS OF THE SEARCHES
  // The searches draw from a generator of their own, so that both simulators find the same RBs.
  int unsigned draw_state = 32'h2545f491;

  function automatic int draw_range(input int low, input int high);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return low + int'(draw_state % 32'(high - low + 1));
  endfunction

  // One channel in every record and one sample on every RE: y = h0 a + h1 b plus a little noise,
  // for random a and b, at a random scale.
  function automatic rb_data_t drawn_rb();
    int h0_re[4];
    int h0_im[4];
    int h1_re[4];
    int h1_im[4];
    int y_re[4];
    int y_im[4];
    int span;
    int noise;
    int a_re;
    int a_im;
    int b_re;
    int b_im;
    longint value;
    span = 1 << draw_range(7, 14);
    noise = draw_range(0, 1) ? 0 : 1 << draw_range(0, 9);
    a_re = draw_range(-64, 64);
    a_im = draw_range(-64, 64);
    b_re = draw_range(-64, 64);
    b_im = draw_range(-64, 64);
    for (int a = 0; a < 4; a++) begin
      h0_re[a] = draw_range(-span, span);
      h0_im[a] = draw_range(-span, span);
      h1_re[a] = draw_range(0, 3) == 0 ? 0 : draw_range(-span, span);
      h1_im[a] = draw_range(0, 3) == 0 ? 0 : draw_range(-span, span);
    end
    for (int a = 0; a < 4; a++) begin
      value = (longint'(h0_re[a])*a_re - longint'(h0_im[a])*a_im + longint'(h1_re[a])*b_re - longint'(h1_im[a])*b_im) / 64
            + draw_range(-noise, noise);
      y_re[a] = value > 32767 ? 32767 : value < -32768 ? -32768 : int'(value);
      value = (longint'(h0_re[a])*a_im + longint'(h0_im[a])*a_re + longint'(h1_re[a])*b_im + longint'(h1_im[a])*b_re) / 64
            + draw_range(-noise, noise);
      y_im[a] = value > 32767 ? 32767 : value < -32768 ? -32768 : int'(value);
    end
    return constant_rb(h0_re, h0_im, h1_re, h1_im, y_re, y_im);
  endfunction

  // RUNS

  // ALL-ZERO RB
  // All 25 hypotheses tie at metric 0 for 48 REs, and the lower ID ranks first, so the answer is
  // "none" with margin 0. With T_stop at 0 the tie stops at the first RE with the same answer.
  task automatic run_all_zero();
    logic [31:0] none_word;
    start(make_set(24'h001000, 24'h000800, 0));
    for (int i = 0; i < 11; i++)
      push_rb(zero_channel_rb(0));
    none_word = expected[0];
    need(none_word[31:8] == decision_word(0, 0, 48, 3, 0) >> 8, "none after 48 REs with margin 0");
    drain();

    restart(make_set(24'h001000, 0, 0));
    for (int i = 0; i < 6; i++)
      push_rb(zero_channel_rb(0));
    none_word = expected[0];
    need(none_word[31:8] == decision_word(0, 0, 1, 1, 0) >> 8, "none by lead at the first RE");
    drain();
  endtask

  // FIRST RE
  // Zero records leave e plus the penalty, so at the first RE "none" leads rank 1 QPSK by P =
  // (NOISE x 1420) >> 10 = 2773. T_stop = P stops there by lead; T_prune = P - 1 prunes all but
  // "none" there, a single stop.
  task automatic run_first_re();
    localparam int NOISE = 2000;
    localparam int P = 2773;
    logic [31:0] word;
    start(make_set(24'h001000, P, NOISE));
    for (int i = 0; i < 8; i++)
      push_rb(zero_channel_rb(i % 2 == 0 ? 0 : 1000 * i));
    word = expected[0];
    need(word[31:8] == decision_word(0, 0, 1, 1, P) >> 8, "none by lead at the first RE");
    drain();

    restart(make_set(P - 1, 24'hffffff, NOISE));
    for (int i = 0; i < 8; i++)
      push_rb(zero_channel_rb(i % 2 == 0 ? 0 : 1000 * i));
    word = expected[0];
    need(word[31:8] == decision_word(0, 0, 1, 2, P) >> 8, "none alone after the first RE");
    drain();
  endtask

  // A ROW EMPTIED WHILE THE RB GOES ON
  // At NOISE 289 (P = 400) and T_prune 3200 the first REs prune every hypothesis outside the c = 1
  // rank 1 IDs 1 to 4, which all sit in row 0; c = j 16QAM and 64QAM (10, 11) and rank 2 (18, 20,
  // 22 to 24) survive the first RE and go at the second. The signal then moves to c = j: slots
  // of those rows, read again with the metrics of the first RE, would come back within T_prune
  // and lead, while the RB itself stays on c = 1 until a single stop.
  task automatic run_lane_emptied();
    thr_t        value;
    rb_data_t    rb;
    logic [31:0] word;
    logic [31:0] stale;
    int          changed;
    value = make_set(3200, 24'hffffff, 289);
    start(value);
    changed = 0;
    for (int i = 0; i < 8; i++) begin
      rb = emptied_rb(i % 4, 2 + i / 4);
      push_rb(rb);
      word = expected[expected.size() - 1];
      stale = with_stale_rows(rb, value);
      need(word[21:20] == 2 && word[19:14] > 6'd10 && word[9:8] == 1 && word[11:10] == 0,
           $sformatf("a single stop on c = 1 well after the rows emptied (%s)", decision_text(word)));
      if (stale[31:8] != word[31:8])
        changed++;
      if (i == 0)
        $display("NOTE RB %0d: %s; rows read again would give %s", i, decision_text(word),
                 decision_text(stale));
    end
    need(changed == 8, $sformatf("RBs whose decision stale slots would change (%0d of 8)", changed));
    drain();
  endtask

  // BACK-PRESSURE FROM THE FIRST DECISION OF A BANK
  // With NOISE at 0 an RB under zero records ties every hypothesis and runs all 48 REs, while the
  // c = 1 QPSK RB leads by 1 at its first RE and stops there at T_stop = 1. The first bank holds
  // one tied RB, since the swap comes as soon as an RB is complete, and the next ten RBs fill the
  // second bank while it runs (about 830 cycles alone). The second bank starts with the short RB,
  // so its first decision, held for HOLD cycles from the cycle in which it is offered, waits
  // while the nine tied RBs behind it still have nearly all their REs to test, about 2,000 cycles
  // at 4.5 cycles an RE. Eleven more RBs are offered during the hold: the filling bank has ten
  // slots and the next swap waits for the held bank's last decision, so the eleventh waits as
  // long. A swap before that would hand the held decisions to the next bank's RBs. Short holds
  // start at the third bank, so that the nine decisions behind the held one leave back to back.
  task automatic run_backpressure_first();
    localparam int HOLD = 3000;
    localparam int NEXT_BANK = 11;
    localparam int LAST = NEXT_BANK + 10;
    logic [31:0] word;
    int          outstanding;
    int          taken_in_hold;
    short_from = NEXT_BANK;
    start(make_set(24'h001000, 1, 0));
    push_rb(zero_channel_rb(0));
    push_rb(emptied_rb(0, RB_RES));
    word = expected[1];
    need(expected[0][21:20] == 3 && word[21:14] == {2'd1, 6'd1}, "a tied RB of 48 REs and one that stops at RE 1");
    for (int i = 2; i < NEXT_BANK; i++)
      push_rb(zero_channel_rb(500 * i));
    hold_cycles = HOLD;
    hold_index = 1;
    wait_decisions(1, 4000);
    need(rbs_complete() == NEXT_BANK, $sformatf("ten RBs behind the first (%0d taken)", rbs_complete() - 1));
    while (!holding && cycle < decision_cycle[0] + 4000)
      @(posedge clk);
    need(holding, "the second bank's first decision offered");
    outstanding = rbs_complete() - decisions;
    need(outstanding == 10, $sformatf("ten RBs outstanding when the hold starts (%0d)", outstanding));
    for (int i = 0; i < 11; i++)
      push_rb(make_rb(pick(0, NUM_HYP - 1), 2500.0 + 9000.0 * uniform(), 300.0));
    wait_decisions(NEXT_BANK, HOLD + 1000);
    taken_in_hold = first_beat_taken.size() - NEXT_BANK;
    drain();

    // the held decision and the nine behind it
    if (decisions >= NEXT_BANK) begin
      if (decision_cycle[1] <= hold_end)
        fail("the held decision left before the end of the hold");
      if (decision_cycle[10] - decision_cycle[1] > 40)
        fail($sformatf("the nine decisions behind the held one took %0d cycles, so their RBs were not tested during the hold",
                       decision_cycle[10] - decision_cycle[1]));
      $display("NOTE decision held %0d cycles with %0d RBs outstanding; the nine behind it left in %0d cycles",
               decision_cycle[1] - offer_cycle[1], outstanding, decision_cycle[10] - decision_cycle[1]);
      $display("FIGURE held_cycles %0d", decision_cycle[1] - offer_cycle[1]);
    end

    // the filling bank during the hold, and the swap after it
    if (decisions >= NEXT_BANK && first_beat_taken.size() > LAST) begin
      if (first_beat_taken[LAST] <= decision_cycle[10])
        fail($sformatf("the eleventh RB offered in the hold started at cycle %0d, before the held bank's last decision left at %0d",
                       first_beat_taken[LAST], decision_cycle[10]));
      $display("NOTE %0d RBs started during the hold; the eleventh started %0d cycles after the last held decision",
               taken_in_hold, first_beat_taken[LAST] - decision_cycle[10]);
    end
  endtask

  // BANKS OF ONE RB
  // Each RB is pushed once the decision before it has left, so it runs alone in the loop. The
  // first two run all 48 REs with every hypothesis, six record starts and four passes an RE.
  task automatic run_one_rb_bank();
    longint      alone[$];
    longint      ready_cycle;
    logic [31:0] word;
    start(make_set(24'hffffff, 24'hffffff, noise_register(300.0)));
    for (int i = 0; i < 4; i++) begin
      if (i == 2)
        restart(make_set(2500, 1200, noise_register(300.0)));
      push_rb(make_rb(pick(1, NUM_HYP - 1), 2500.0 + 9000.0 * uniform(), 300.0));
      word = expected[0];
      while (rbs_complete() < rbs_pushed)
        @(posedge clk);
      ready_cycle = cycle;
      wait_decisions(decisions + 1, 4000);
      alone.push_back(offer_cycle[decisions - 1] - ready_cycle);
      $display("NOTE RB %0d alone: %s, offered %0d cycles after its last beat", i, decision_text(word),
               alone[i]);
      if (i < 2)
        need(word[21:20] == 3, "an RB that runs all 48 REs");
    end
    drain();
    $display("FIGURE alone_cycles_48 %0d", alone[0] > alone[1] ? alone[0] : alone[1]);
  endtask

  // LAYER B ONE ABOVE ITS FIRST THRESHOLD
  // Lane 5 holds ID 19 and slices layer b's I rail on |v_b| > 2 kg_b, both at four fraction bits.
  // At v_b = -(2 kg_b + 1) a negative rail lies one unit beyond the threshold, where a compare
  // formed as fold + ~T + sign carries through every bit of the sum. Here that value meets ID 19, the best at the first
  // RE, on a step of the score where it counts: slicing the rail to +-1 would add one to the
  // increment. NOISE 1 lets the prior keep the 256QAM IDs behind. T_stop is set to the exact lead
  // at that RE, so a slip of one unit moves the stop to RE 2 with twice the margin.
  task automatic run_layer_b_edge();
    localparam int NOISE = 1;
    rb_data_t    rb;
    bit          found;
    filter_t     filter;
    gram_t       gram;
    longint      value;
    longint      kg;
    longint      step;
    longint      score;
    longint      total[NUM_HYP];
    longint      lead;
    logic [31:0] word;
    rb = layer_b_edge_rb(penalty_unit(NOISE), found);
    need(found, "layer b's I value of ID 19 at -(2 kg_b + 1)");
    filter = matched_filter(rb.samples[0], rb.records[0], rb.records[1]);
    gram = gram_terms(rb.records[0], rb.records[1]);
    layer_b_i(19, filter, gram, penalty_unit(NOISE), value, kg, step, score);
    need(step == 1, $sformatf("one unit more for ID 19 with the rail at +-1 (%0d)", step));

    // lead of ID 19 at the first RE
    for (int id = 0; id < NUM_HYP; id++)
      total[id] = unclamped_increment(id, filter, gram, penalty_unit(NOISE));
    need(score == total[19], $sformatf("layer b rescored as the model scores ID 19 (%0d, %0d)", score, total[19]));
    lead = longint'(METRIC_MAX);
    for (int id = 0; id < NUM_HYP; id++)
      if (id != 19 && longint'(clamp_increment(total[id])) - total[19] < lead)
        lead = longint'(clamp_increment(total[id])) - total[19];
    need(total[19] >= 0 && lead > 0, $sformatf("ID 19 best at the first RE, unclamped (%0d, lead %0d)",
                                               total[19], lead));

    start(make_set(24'hffffff, int'(lead), NOISE));
    push_rb(rb);
    word = expected[0];
    $display("NOTE layer b of ID 19: v %0d, kg_b %0d, increment %0d, lead %0d; %s", value, kg, total[19],
             lead, decision_text(word));
    need(word[31:8] == decision_word(0, 19, 1, 1, lead) >> 8, "ID 19 by lead at the first RE");
    drain();
  endtask

  // CLEAN INTERFERERS

  // Every record and every RE alike, one complex value per antenna for column 0, column 1 and the
  // samples
  function automatic rb_data_t constant_rb(input int col0_re[4], input int col0_im[4], input int col1_re[4],
                                           input int col1_im[4], input int y_re[4], input int y_im[4]);
    rb_data_t rb;
    for (int i = 0; i < RB_CHN; i += 2) begin
      rb.records[i] = beat_of(col0_re, col0_im);
      rb.records[i + 1] = beat_of(col1_re, col1_im);
    end
    for (int re = 0; re < RB_RES; re++)
      rb.samples[re] = beat_of(y_re, y_im);
    return rb;
  endfunction

  // A noiseless RB of one interferer under the reset thresholds and NOISE 1, alone in the block
  // with dec_ready high. The decision must name the interferer, as the exact max-log metric does.
  // The same RB follows once that decision has left, so that a decision is also held.
  task automatic run_clean(input rb_data_t rb, input int id);
    logic [31:0] want;
    short_from = 1;
    start(make_set(24'h001000, 24'h000800, 1));
    push_rb(rb);
    want = decision_word(0, id, 0, 0, 0);
    need(expected[0][13:8] == want[13:8],
         $sformatf("the model names ID %0d (%s)", id, decision_text(expected[0])));
    $display("NOTE the model gives %s", decision_text(expected[0]));
    wait_decisions(1, 4000);
    if (taken_word.size() > 0 && taken_word[0][13:8] != want[13:8])
      fail($sformatf("the RB of ID %0d is named %s", id, decision_text(taken_word[0])));
    push_rb(rb);
    drain();
  endtask

  // ID 1 (rank 1, c = 1, QPSK) sending (1 + j)/sqrt2 on every RE
  task automatic run_clean_qpsk();
    run_clean(constant_rb('{4000, 4000, 4000, 4000}, '{0, 0, 0, 0},
                          '{4000, -4000, 0, 0}, '{0, 0, 4000, -4000},
                          '{4000, 0, 0, 4000}, '{4000, 0, 4000, 0}), 1);
  endtask

  // ID 18 (rank 2, c = 1, 16QAM) sending x_a = (-1 - 3j)/sqrt10 and x_b = (3 + 3j)/sqrt10 on every
  // RE, y = (h0 (x_a + x_b) + h1 (x_a - x_b)) / 2 rounded
  task automatic run_clean_rank2();
    run_clean(constant_rb('{4000, 4000, 4000, 4000}, '{0, 0, 0, 0},
                          '{4000, 0, 0, 0}, '{0, 0, 0, 0},
                          '{-1265, 1265, 1265, 1265}, '{-3795, 0, 0, 0}), 18);
  endtask

  // ID 18 sending x_a = (3 + j)/sqrt10 and x_b = (3 + 3j)/sqrt10 on every RE over a column 1 of 2000,
  // 15.6 dB below column 0. A cut of the Gram terms and z to 8 bits would lose column 1 here.
  task automatic run_rank2_weak_port();
    run_clean(constant_rb('{12000, 12000, 12000, 12000}, '{0, 0, 0, 0},
                          '{2000, -2000, 0, 0}, '{0, 0, 2000, -2000},
                          '{11384, 11384, 12017, 10752}, '{6957, 8222, 7589, 7589}), 18);
  endtask

  // ID 18 sending x_a = (3 - j)/sqrt10 and x_b = (1 + 3j)/sqrt10 on every RE over a column 1 of 800,
  // 23.5 dB below column 0. Estimates from zs and the Gram terms cut to 11 bits keep G'11 = 4 of
  // column 1 here and name ID 16 (rank 1, c = -j, 256QAM).
  task automatic run_rank2_faint_port();
    run_clean(constant_rb('{12000, 12000, 12000, 12000}, '{0, 0, 0, 0},
                          '{800, -800, 0, 0}, '{0, 0, 800, -800},
                          '{7842, 7336, 8095, 7084}, '{3289, 4301, 4048, 3542}), 18);
  endtask

  // ID 17 sending x_a + x_b = -2j/sqrt2 over a zero column 1, so the determinant is 0 and the rank
  // one estimate serves. IDs 17 and 21 tie on every RE and the lower ID is named.
  task automatic run_rank2_zero_column();
    run_clean(constant_rb('{4000, 4000, 4000, 4000}, '{0, 0, 0, 0},
                          '{0, 0, 0, 0}, '{0, 0, 0, 0},
                          '{0, 0, 0, 0}, '{-2828, -2828, -2828, -2828}), 17);
  endtask

  // A TIE IN A COMPACTED ROW
  // At six lanes the IDs of every row of the placement rise with the lane, so only compaction can
  // put a higher ID in a lower lane of the same row. With NOISE 0 small RBs tie many hypotheses at
  // the clamp. T_prune 0 leaves after the first RE only the hypotheses tied at the lowest
  // increment, and every RE repeats the first, so the tie lasts to RE 48. The RBs are drawn until the decided ID is compacted into the row of a tied, higher ID in
  // a lower lane, where a compare by lane would name the other.
  task automatic run_compacted_tie();
    localparam int RBS = 4;
    thr_t     value;
    rb_data_t rb;
    int       best;
    int       rival;
    int       found;
    draw_state ^= 32'(seed);
    value = make_set(0, 24'hffffff, 0);
    start(value);
    found = 0;
    for (int attempt = 0; attempt < 20000 && found < RBS; attempt++) begin
      rb = drawn_rb();
      rival = compacted_rival(rb, value, best);
      if (rival >= 0) begin
        push_rb(rb);
        need(expected[expected.size() - 1][31:8] == decision_word(0, best, 48, 3, 0) >> 8,
             $sformatf("ID %0d by the limit with margin 0", best));
        $display("NOTE attempt %0d: ID %0d ties ID %0d, a lower lane of its row; %s", attempt, best, rival,
                 decision_text(expected[expected.size() - 1]));
        found++;
      end
    end
    need(found == RBS, $sformatf("RBs whose decided ID ties a higher ID in a lower lane of its compacted row (%0d of %0d)",
                                 found, RBS));
    drain();
  endtask

  // THE LAST PLACE DECIDED AT THE FIRST RE
  // ID 24 (rank 2, c = j, 256QAM) takes the last place of the last lane. At the first RE the store
  // gives every filled place its hypothesis and every other place nothing. The RBs carry ID 24 with
  // NOISE 0, drawn until ID 24 leads at the first RE, and T_stop 1 stops each of them there by lead.
  task automatic run_last_place_first_re();
    localparam int RBS = 4;
    localparam int ID = 24;
    thr_t        value;
    rb_data_t    rb;
    logic [31:0] word;
    int          found;
    value = make_set(24'hffffff, 1, 0);
    start(value);
    found = 0;
    for (int attempt = 0; attempt < 200 && found < RBS; attempt++) begin
      rb = make_rb(ID, 2500.0 + 9000.0 * uniform(), 0.0);
      word = test_rb(rb.samples, rb.records, value.prune, value.stop, value.noise, 0);
      if (word[21:8] == 14'(decision_word(0, ID, 1, 1, 0) >> 8)) begin
        push_rb(rb);
        $display("NOTE attempt %0d: %s", attempt, decision_text(expected[expected.size() - 1]));
        found++;
      end
    end
    need(found == RBS, $sformatf("RBs of ID %0d decided by lead at the first RE (%0d of %0d)", ID, found, RBS));
    drain();
  endtask

  // RATE AT SIXTEEN LANES
  // With nothing pruned an RE takes ceil(25/L) passes, two at 16 lanes, so the worst RB costs 96
  // lane cycles. A bank swap costs about 28 cycles a bank of ten RBs at any lane count (194.8
  // against 192 at seven lanes), so the bound is 96 + 3. The mean decision interval is taken over
  // four whole banks with dec_ready high. The rate does not depend on the data, so the RBs are
  // simple ones: zero records, and QPSK on orthogonal columns.
  task automatic run_sixteen_lanes();
    localparam int  RBS   = 70;
    localparam real BOUND = 99.0;
    real interval;
    need(LANES == 16, $sformatf("the block built at 16 lanes (%0d)", LANES));
    short_from = RBS - 10;
    start(make_set(24'hffffff, 24'hffffff, 0));
    for (int i = 0; i < RBS; i++)
      push_rb(i % 2 == 0 ? zero_channel_rb(500 * (i % 8)) : emptied_rb(i % 4, RB_RES));
    drain();
    need(reason_count[3] == RBS, "every RB runs to RE 48");
    need(decision_cycle.size() > 55, $sformatf("56 decisions to measure (%0d)", decision_cycle.size()));
    if (decision_cycle.size() > 55) begin
      interval = real'(decision_cycle[55] - decision_cycle[15]) / 40.0;
      $display("FIGURE cycles_per_rb %0.1f", interval);
      if (interval > BOUND)
        fail($sformatf("%0.1f cycles per RB over decisions 15 to 55, above %0.1f", interval, BOUND));
    end
  endtask

  // SHIFT MODE
  // Three RBs are under test when the block enters shift mode with both resets high, and both
  // clocks run at 10 ns for 200 cycles. Function is free there and until the next reset, so the
  // ports go unjudged, and no assertion may fire. After both resets the block must decide new RBs
  // as the model does.
  task automatic run_shift_mode();
    localparam int SHIFT_CYCLES = 200;
    localparam int AFTER_CYCLES = 50;
    thr_t    value;
    real     functional_period;
    longint  stop_cycle;
    int      decided;
    int      shift_at;
    realtime shift_start;
    value = make_set(24'hffffff, 24'hffffff, 0);
    start(value);
    for (int i = 0; i < 3; i++)
      push_rb(emptied_rb(i, RB_RES));
    if ($value$plusargs("shift_at=%d", shift_at)) begin
      // shift mode while the streams are still taking beats, whose rest the source drops
      stop_cycle = cycle + shift_at;
      while (cycle < stop_cycle)
        @(posedge clk);
      need(rbs_complete() < 3, $sformatf("beats still in flight as shift mode begins (%0d RBs taken)",
                                         rbs_complete()));
    end else begin
      stop_cycle = cycle + 2000;
      while (rbs_complete() < rbs_pushed && cycle < stop_cycle)
        @(posedge clk);
      need(rbs_complete() == 3 && decisions < 3,
           $sformatf("three RBs taken, %0d decided, as shift mode begins", decisions));
    end

    // shift
    @(negedge clk);
    started = 0;
    expected.delete();
    smp_queue.delete();
    chn_queue.delete();
    shift_start = $realtime;
    functional_period = period_ns;
    period_ns = 10.0;
    test_mode = 1;
    scan_en = 1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 9'($urandom);
    end
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    period_ns = functional_period;
    $display("NOTE shift mode from %0.1f ns to %0.1f ns, %0d RBs decided before it", shift_start, $realtime,
             decisions);
    repeat (AFTER_CYCLES) @(posedge clk);

    // both resets, and the set again
    rst_n = 0;
    ring_rst_n = 0;
    start(value);
    decided = decisions;
    for (int i = 0; i < 8; i++)
      push_rb(i % 2 == 0 ? emptied_rb(i % 4, RB_RES) : zero_channel_rb(700 * i));
    drain();
    need(decisions - decided == 8, $sformatf("eight decisions after the resets (%0d)", decisions - decided));
  endtask

  // RUN SELECTION

  task automatic run_test(input string name);
    case (name)
      "all_zero": run_all_zero();
      "first_re": run_first_re();
      "lane_emptied": run_lane_emptied();
      "backpressure_first": run_backpressure_first();
      "one_rb_bank": run_one_rb_bank();
      "layer_b_edge": run_layer_b_edge();
      "clean_qpsk": run_clean_qpsk();
      "clean_rank2": run_clean_rank2();
      "rank2_weak_port": run_rank2_weak_port();
      "rank2_zero_column": run_rank2_zero_column();
      "rank2_faint_port": run_rank2_faint_port();
      "compacted_tie": run_compacted_tie();
      "last_place_first_re": run_last_place_first_re();
      "sixteen_lanes": run_sixteen_lanes();
      "shift_mode": run_shift_mode();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all_zero";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    void'($urandom(seed));

    rst_n = 0;
    ring_rst_n = 0;
    smp_valid = 0;
    smp_first = 0;
    smp_tag = 0;
    smp_data = 0;
    chn_valid = 0;
    chn_first = 0;
    chn_tag = 0;
    chn_data = 0;
    dec_ready = 1;
    ring_in_valid = 0;
    ring_in_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    next_tag = 8'(seed * 37);

    run_test(test_name);
    summary();
    $finish;
  end

  initial begin : watchdog
    wait (period_ns > 0.0);
    #(real'(WATCHDOG_CYCLES) * period_ns);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
    summary();
    $finish;
  end

  function automatic void summary();
    $display("SUMMARY test %s seed %0d: %0d of %0d RBs decided (lead %0d, single %0d, limit %0d), %0d cycles, %0d errors",
             test_name, seed, decisions, rbs_pushed, reason_count[1], reason_count[2], reason_count[3], cycle,
             error_count);
    $display("FIGURE held_offers %0d", held_offers);
    if (error_count == 0 && decisions == 0)
      fail("no decision was checked");
    if (error_count == 0 && held_offers == 0)
      fail("no offered decision was held, so the rule for held decisions went unchecked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
  endfunction

endmodule
