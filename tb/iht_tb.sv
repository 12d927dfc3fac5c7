module iht_tb;

  import iht_model_pkg::*;
  import iht_stim_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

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

  iht dut (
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

  localparam real RING_PERIOD_NS = 10.0;
  localparam real PULL_MAX_NS    = 300.0;   // a commit is in use by every swap this long after it
  localparam int  QUIET_CYCLES   = 16;
  localparam int  MAX_ERRORS     = 12;
  localparam int  STALL_CYCLES   = 6000;

  typedef struct packed {
    logic [23:0] prune;
    logic [23:0] stop;
    logic [15:0] noise;
    logic        enable;
  } thr_t;

  string test_name;
  int    seed;
  real   period_ns;
  real   watchdog_us;

  // CLOCKS

  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at a phase that depends on the seed.
  initial begin
    ring_clk = 0;
    wait (period_ns > 0.0);
    #(1.0 + 0.083 * real'((seed * 37) % 97));
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle;
  longint ring_cycle;

  // REPORTING

  int error_count;
  int decisions_checked;
  int ring_words_checked;
  int swap_count;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // THRESHOLD SETS IN WRITE ORDER

  // A set may reach the core from its early time on and is in use from its late time plus
  // PULL_MAX_NS on.
  thr_t    sets[$];
  realtime set_early[$];
  realtime set_late[$];
  realtime core_release_time;

  function automatic void add_set(input thr_t value, input realtime early, input realtime late);
    sets.push_back(value);
    set_early.push_back(early);
    set_late.push_back(late);
  endfunction

  function automatic int newest_set_before(input realtime moment, input bit use_late);
    int found;
    found = 0;
    for (int i = 0; i < sets.size(); i++)
      if ((use_late ? set_late[i] : set_early[i]) <= moment)
        found = i;
    return found;
  endfunction

  // Sets that may be in use at a swap at time now.
  function automatic void set_window(output int low, output int high);
    realtime floor_time;
    floor_time = $realtime - PULL_MAX_NS;
    if (core_release_time <= $realtime && core_release_time > floor_time)
      floor_time = core_release_time;
    low = newest_set_before(floor_time, 1);
    high = newest_set_before($realtime, 0);
    if (high < low)
      high = low;
  endfunction

  // RING REGISTER MODEL

  logic [23:0] shadow[4];
  logic [23:0] active[4];
  int          errors_expect;        // ERRORS read check, -1 for none

  function automatic thr_t active_set();
    thr_t value;
    value.prune = active[0];
    value.stop = active[1];
    value.noise = active[2][15:0];
    value.enable = active[3][0];
    return value;
  endfunction

  function automatic void ring_defaults();
    for (int i = 0; i < 4; i++) begin
      shadow[i] = ring_reset_value(ADDR_PRUNE + 7'(i));
      active[i] = shadow[i];
    end
  endfunction

  // STIMULUS

  beat_t      smp_beats[$];
  beat_t      chn_beats[$];
  beat_head_t smp_heads[$];
  beat_head_t chn_heads[$];
  logic [7:0] next_tag;

  function automatic void push_smp(input logic first, input logic [7:0] tag, input logic [127:0] data);
    beat_t beat;
    beat.first = first;
    beat.tag = tag;
    beat.data = data;
    smp_beats.push_back(beat);
    smp_heads.push_back('{first, tag});
  endfunction

  function automatic void push_chn(input logic first, input logic [7:0] tag, input logic [127:0] data);
    beat_t beat;
    beat.first = first;
    beat.tag = tag;
    beat.data = data;
    chn_beats.push_back(beat);
    chn_heads.push_back('{first, tag});
  endfunction

  typedef enum int {
    CLEAN,
    SMP_MISSING,
    CHN_MISSING,
    SMP_SHORT,
    CHN_SHORT,
    SMP_TAG,
    CHN_TAG,
    SMP_FIRST,
    CHN_FIRST,
    SMP_TAG_END,       // the wrong tag is the last beat of a short RB
    CHN_TAG_END
  } fault_t;

  bit smp_behind_tag[int];     // index of a first beat that follows a wrong tag
  bit chn_behind_tag[int];
  int smp_behind_taken;        // such first beats taken in the cycle after the wrong tag
  int chn_behind_taken;

  // Adds one RB to both streams, with at most one framing fault.
  function automatic void add_rb(input rb_data_t rb, input fault_t fault);
    int cut;
    cut = fault inside {SMP_SHORT, SMP_TAG, SMP_FIRST, SMP_TAG_END} ? pick(1, RB_RES - 1) : pick(1, RB_CHN - 1);
    if (fault != SMP_MISSING)
      for (int i = 0; i < RB_RES; i++) begin
        if ((fault == SMP_SHORT && i == cut) || (fault == SMP_TAG_END && i > cut))
          break;
        if (fault == SMP_TAG_END && i == cut)
          smp_behind_tag[smp_beats.size() + 1] = 1;
        if (fault inside {SMP_TAG, SMP_TAG_END} && i == cut)
          push_smp(0, next_tag + 8'd1, rb.samples[i]);
        else
          push_smp(i == 0 || (fault == SMP_FIRST && i == cut), next_tag, rb.samples[i]);
      end
    if (fault != CHN_MISSING)
      for (int i = 0; i < RB_CHN; i++) begin
        if ((fault == CHN_SHORT && i == cut) || (fault == CHN_TAG_END && i > cut))
          break;
        if (fault == CHN_TAG_END && i == cut)
          chn_behind_tag[chn_beats.size() + 1] = 1;
        if (fault inside {CHN_TAG, CHN_TAG_END} && i == cut)
          push_chn(0, next_tag - 8'd1, rb.records[i]);
        else
          push_chn(i == 0 || (fault == CHN_FIRST && i == cut), next_tag, rb.records[i]);
      end
    next_tag++;
  endfunction

  real noise_sigma;
  int  noise_share;          // percent of RBs with noise alone

  function automatic rb_data_t random_rb();
    int  hypothesis;
    real amp;
    hypothesis = pick(0, 99) < noise_share ? 0 : pick(0, NUM_HYP - 1);
    amp = pick(0, 9) < 2 ? 300.0 + 500.0 * uniform() : 2500.0 + 9000.0 * uniform();
    return make_rb(hypothesis, amp, noise_sigma);
  endfunction

  function automatic void add_random_rbs(input int count);
    for (int i = 0; i < count; i++)
      add_rb(random_rb(), CLEAN);
    refresh_expect();
  endfunction

  // EXPECTED RBS OF THE CURRENT SEGMENT

  // A segment starts at the release of rst_n. Its RBs follow from the beats that the sources
  // offer from then on, by the framing model.
  rb_pair_t expect_rbs[$];
  int       expect_next;
  int       segment_errors;
  int       segment_smp_from;
  int       segment_chn_from;
  int       rb_bank[$];
  bit [1:0] rb_started[$];
  bit [1:0] rb_done[$];

  function automatic void refresh_expect();
    frame_streams(smp_heads, chn_heads, segment_smp_from, segment_chn_from, expect_rbs, segment_errors);
    while (rb_bank.size() < expect_rbs.size()) begin
      rb_bank.push_back(-1);
      rb_started.push_back(0);
      rb_done.push_back(0);
    end
  endfunction

  // BANK TRACKING

  // In exact mode the sources offer no first beat from the moment a swap may be pending until
  // QUIET_CYCLES after the swap, so the bench knows the bank of every RB. Without it, bank
  // membership is only a guess and the sets must not change after the first release.
  bit     exact;
  int     work_bank;
  int     work_outstanding;
  int     fill_bank;
  int     fill_rbs;
  int     fill_complete;
  longint last_swap_cycle;
  int     bank_low[$];
  int     bank_high[$];
  longint bank_mask[$];
  int     bank_decided[$];
  int     chosen_floor;
  int     track_smp;
  int     track_chn;
  bit     smp_inside;
  bit     chn_inside;
  int     smp_position;
  int     chn_position;
  int     started_rbs;
  int     base_set;
  int     distinguishing;
  int     swaps_both_mid;
  int     swaps_smp_mid;

  function automatic void reset_tracking();
    work_bank = -1;
    work_outstanding = 0;
    fill_rbs = 0;
    fill_complete = 0;
    track_smp = 0;
    track_chn = 0;
    smp_inside = 0;
    chn_inside = 0;
    rb_bank = {};
    rb_started = {};
    rb_done = {};
    started_rbs = 0;
    last_swap_cycle = cycle;
  endfunction

  function automatic void close_bank(input int bank);
    int chosen;
    if (bank < 0 || bank >= bank_mask.size() || bank_decided[bank] == 0)
      return;
    chosen = -1;
    for (int i = 0; i < 64; i++)
      if (bank_mask[bank][i] && bank_low[bank] + i >= chosen_floor && chosen < 0)
        chosen = bank_low[bank] + i;
    if (chosen < 0)
      fail($sformatf("bank %0d used a set older than its predecessor (sets %0d to %0d, mask %h, floor %0d)",
                     bank, bank_low[bank], bank_high[bank], bank_mask[bank], chosen_floor));
    else
      chosen_floor = chosen;
  endfunction

  function automatic void do_swap();
    int low;
    int high;
    close_bank(work_bank);
    set_window(low, high);
    if (high - low > 63)
      low = high - 63;
    work_bank = fill_bank;
    work_outstanding = fill_rbs;
    while (bank_low.size() <= fill_bank) begin
      bank_low.push_back(0);
      bank_high.push_back(0);
      bank_mask.push_back(0);
      bank_decided.push_back(0);
    end
    bank_low[fill_bank] = low;
    bank_high[fill_bank] = high;
    bank_mask[fill_bank] = (high - low == 63) ? -64'sd1 : (64'd1 << (high - low + 1)) - 64'd1;
    fill_bank++;
    fill_rbs = 0;
    fill_complete = 0;
    last_swap_cycle = cycle;
    swap_count++;
  endfunction

  function automatic bit in_progress();
    return smp_inside || chn_inside || (track_smp != track_chn);
  endfunction

  function automatic bit quiet();
    if (!exact)
      return 0;
    return (work_outstanding == 0 && (fill_complete > 0 || in_progress())) ||
           (cycle - last_swap_cycle < QUIET_CYCLES);
  endfunction

  // A first beat whose partner stream has already started the same RB is never held back.
  function automatic bit hold_first(input bit channel);
    int k;
    if (!quiet())
      return 0;
    k = channel ? track_chn : track_smp;
    if (k < expect_rbs.size() && rb_started[k] == (channel ? 2'b01 : 2'b10))
      return 0;
    return 1;
  endfunction

  function automatic void rb_start(input int k);
    int low;
    int high;
    bit enabled;
    rb_bank[k] = fill_bank;
    fill_rbs++;
    started_rbs++;
    if (exact && fill_rbs > 10)
      fail($sformatf("RB tag %0d started as the eleventh RB of one bank", expect_rbs[k].tag));
    set_window(low, high);
    enabled = 0;
    for (int i = low; i <= high; i++)
      enabled |= sets[i].enable;
    if (!enabled)
      fail($sformatf("RB tag %0d started while the enable was low (sets %0d to %0d)",
                     expect_rbs[k].tag, low, high));
  endfunction

  function automatic void track_smp_beat(input int index);
    int k;
    k = track_smp;
    if (k >= expect_rbs.size())
      return;
    if (index == expect_rbs[k].smp_start) begin
      smp_inside = 1;
      rb_started[k][0] = 1;
      if (rb_started[k] == 2'b11)
        rb_start(k);
    end
    if (smp_inside)
      smp_position = index - expect_rbs[k].smp_start + 1;
    if (smp_inside && index == expect_rbs[k].smp_start + RB_RES - 1) begin
      smp_inside = 0;
      rb_done[k][0] = 1;
      track_smp++;
      if (rb_done[k] == 2'b11)
        fill_complete++;
    end
  endfunction

  function automatic void track_chn_beat(input int index);
    int k;
    k = track_chn;
    if (k >= expect_rbs.size())
      return;
    if (index == expect_rbs[k].chn_start) begin
      chn_inside = 1;
      rb_started[k][1] = 1;
      if (rb_started[k] == 2'b11)
        rb_start(k);
    end
    if (chn_inside)
      chn_position = index - expect_rbs[k].chn_start + 1;
    if (chn_inside && index == expect_rbs[k].chn_start + RB_CHN - 1) begin
      chn_inside = 0;
      rb_done[k][1] = 1;
      track_chn++;
      if (rb_done[k] == 2'b11)
        fill_complete++;
    end
  endfunction

  // DECISION CHECK

  realtime decision_time[$];
  int      passes_total[4];
  int      reason_count[4];
  int      clamps_low;             // increments that the model clamps, in checked decisions
  int      clamps_high;

  function automatic logic [31:0] expected_word(input int k, input int set_index, input bit count);
    logic [127:0] samples[RB_RES];
    logic [127:0] records[RB_CHN];
    int           passes[4];
    int           clamps[2];
    logic [31:0]  word;
    for (int i = 0; i < RB_RES; i++)
      samples[i] = smp_beats[expect_rbs[k].smp_start + i].data;
    for (int i = 0; i < RB_CHN; i++)
      records[i] = chn_beats[expect_rbs[k].chn_start + i].data;
    word = test_rb_counted(samples, records, sets[set_index].prune, sets[set_index].stop,
                           sets[set_index].noise, expect_rbs[k].tag, passes, clamps);
    if (count) begin
      for (int i = 1; i < 4; i++)
        passes_total[i] += passes[i];
      clamps_low += clamps[0];
      clamps_high += clamps[1];
    end
    return word;
  endfunction

  function automatic void check_decision(input logic [31:0] word);
    int     k;
    int     bank;
    int     low;
    int     high;
    longint mask;
    string  text;
    if (expect_next >= expect_rbs.size())
      refresh_expect();
    if (expect_next >= expect_rbs.size()) begin
      fail($sformatf("extra decision: %s", decision_text(word)));
      return;
    end
    k = expect_next;
    expect_next++;
    decision_time.push_back($realtime);
    bank = rb_bank[k];
    if (exact) begin
      if (bank < 0 || bank != work_bank) begin
        fail($sformatf("decision of tag %0d is in bank %0d, the bench expects bank %0d",
                       expect_rbs[k].tag, bank, work_bank));
        bank = -1;
      end
    end else begin
      bank = -1;
    end
    if (bank >= 0) begin
      low = bank_low[bank];
      high = bank_high[bank];
    end else begin
      low = base_set;
      high = sets.size() - 1;
      if (high - low > 63)
        low = high - 63;
    end
    mask = 0;
    for (int s = low; s <= high; s++)
      if (expected_word(k, s, 0) == word)
        mask[s - low] = 1;
    void'(expected_word(k, high, 1));
    reason_count[word[21:20]]++;
    decisions_checked++;
    if (mask == 0) begin
      text = $sformatf("decision %0d mismatch: got %s", k, decision_text(word));
      for (int s = low; s <= high && s < low + 3; s++)
        text = {text, $sformatf("; set %0d expects %s", s, decision_text(expected_word(k, s, 0)))};
      fail(text);
      return;
    end
    if (low == high && low > 0 && expected_word(k, low - 1, 0) != word)
      distinguishing++;
    if (bank >= 0) begin
      bank_mask[bank] &= mask;
      bank_decided[bank]++;
      if (bank_mask[bank] == 0)
        fail($sformatf("tag %0d used another set than earlier RBs of bank %0d", expect_rbs[k].tag, bank));
    end
  endfunction

  // CORE EDGE

  // Every transfer is judged on the values just before the edge. core_sync models the
  // two-flop reset synchronizer, so core_sync[1] low means the port must be closed.
  bit      core_sync[2];
  bit      started;
  bit      streams_on;
  int      smp_gap;
  int      chn_gap;
  bit      first_without_gap;     // first beats are offered as soon as allowed
  int      dec_ready_share;
  bit      dec_hold;
  int      smp_next;
  int      chn_next;
  int      smp_skip_to;
  int      chn_skip_to;
  int      smp_taken;
  int      chn_taken;
  bit      expect_take_smp;
  bit      expect_take_chn;
  bit      check_first_cycle;
  int      first_cycle_checks;
  longint  ready_low_run;
  longint  longest_stall;
  longint  smp_last_take;
  longint  chn_last_take;

  always @(posedge clk) begin : core_edge
    bit open;
    bit release_edge;
    bit smp_take;
    bit chn_take;
    bit dec_take;
    bit offer;
    bit force_smp;
    bit force_chn;

    cycle++;
    open = core_sync[1];
    release_edge = core_sync[0] && !core_sync[1];
    core_sync[1] = core_sync[0];
    core_sync[0] = rst_n;

    smp_take = started && smp_valid && smp_ready === 1'b1;
    chn_take = started && chn_valid && chn_ready === 1'b1;
    dec_take = started && dec_valid === 1'b1 && dec_ready;

    // closed ports
    if (started && !open) begin
      if (smp_take)
        fail("sample beat taken while the core is in reset");
      if (chn_take)
        fail("channel beat taken while the core is in reset");
      if (dec_take)
        fail("decision taken while the core is in reset");
      smp_take = 0;
      chn_take = 0;
      dec_take = 0;
    end

    // first cycle after a reset
    if (expect_take_smp && !smp_take)
      fail("sample beat not taken in the first cycle after rst_n");
    if (expect_take_chn && !chn_take)
      fail("channel beat not taken in the first cycle after rst_n");
    first_cycle_checks += int'(expect_take_smp) + int'(expect_take_chn);
    expect_take_smp = 0;
    expect_take_chn = 0;

    // transfers
    if (smp_take) begin
      if (smp_behind_tag.exists(smp_next) && smp_last_take == cycle - 1)
        smp_behind_taken++;
      smp_last_take = cycle;
      track_smp_beat(smp_next);
      smp_next++;
      smp_taken++;
    end
    if (chn_take) begin
      if (chn_behind_tag.exists(chn_next) && chn_last_take == cycle - 1)
        chn_behind_taken++;
      chn_last_take = cycle;
      track_chn_beat(chn_next);
      chn_next++;
      chn_taken++;
    end
    if (dec_take) begin
      check_decision(dec_data);
      if (exact && work_outstanding == 0)
        fail("decision while the bench knows no outstanding RB in the working bank");
      if (work_outstanding > 0)
        work_outstanding--;
      if (work_outstanding == 0 && fill_complete > 0 && smp_inside && chn_inside &&
          chn_position * RB_RES > smp_position * RB_CHN)
        swaps_both_mid++;
      if (work_outstanding == 0 && fill_complete > 0 && smp_inside && !chn_inside)
        swaps_smp_mid++;
    end
    if (dec_valid === 1'b1 && !dec_ready) begin
      ready_low_run++;
      if (ready_low_run > longest_stall && work_outstanding == 10)
        longest_stall = ready_low_run;
    end else begin
      ready_low_run = 0;
    end

    // new segment at the release of the synchronized reset
    if (release_edge) begin
      if (smp_skip_to >= 0)
        smp_next = smp_skip_to;
      if (chn_skip_to >= 0)
        chn_next = chn_skip_to;
      smp_skip_to = -1;
      chn_skip_to = -1;
      segment_smp_from = smp_next;
      segment_chn_from = chn_next;
      expect_next = 0;
      core_release_time = $realtime;
      close_bank(work_bank);
      reset_tracking();
      refresh_expect();
      check_first_cycle = started;
    end

    // bench swap
    if (open && work_outstanding == 0 && fill_complete > 0 && !in_progress())
      do_swap();

    // sample source
    offer = started && streams_on && smp_next < smp_beats.size() &&
            !(smp_beats[smp_next].first && hold_first(0));
    force_smp = release_edge && check_first_cycle && offer && !smp_beats[smp_next].first;
    if (offer && (force_smp || smp_valid && !smp_take || pick(0, 99) >= smp_gap ||
                  first_without_gap && smp_beats[smp_next].first)) begin
      smp_valid <= 1;
      smp_first <= smp_beats[smp_next].first;
      smp_tag <= smp_beats[smp_next].tag;
      smp_data <= smp_beats[smp_next].data;
    end else begin
      smp_valid <= 0;
    end
    expect_take_smp = force_smp;

    // channel source
    offer = started && streams_on && chn_next < chn_beats.size() &&
            !(chn_beats[chn_next].first && hold_first(1));
    force_chn = release_edge && check_first_cycle && offer && !chn_beats[chn_next].first;
    if (offer && (force_chn || chn_valid && !chn_take || pick(0, 99) >= chn_gap ||
                  first_without_gap && chn_beats[chn_next].first)) begin
      chn_valid <= 1;
      chn_first <= chn_beats[chn_next].first;
      chn_tag <= chn_beats[chn_next].tag;
      chn_data <= chn_beats[chn_next].data;
    end else begin
      chn_valid <= 0;
    end
    expect_take_chn = force_chn;

    // decision sink
    dec_ready <= started && !dec_hold && pick(0, 99) < dec_ready_share;
  end

  // RING EDGE

  bit          ring_sync[2];
  bit          ring_started;
  logic [31:0] ring_queue[$];
  int          ring_gap_queue[$];
  int          ring_wait;
  logic [31:0] ring_expect_word[$];
  longint      ring_expect_edge[$];
  bit          ring_expect_first;
  int          ring_first_checks;
  int          ring_first_seen;

  function automatic logic [31:0] ring_apply(input logic [31:0] word);
    logic       write;
    logic [6:0] addr;
    logic [23:0] data;
    write = word[31];
    addr = word[30:24];
    data = word[23:0];
    if (!ring_owned(addr))
      return word;
    if (write) begin
      if (addr <= ADDR_CTRL)
        shadow[addr - ADDR_PRUNE] = data & ring_mask(addr);
      if (addr == ADDR_COMMIT) begin
        for (int i = 0; i < 4; i++)
          active[i] = shadow[i];
        add_set(active_set(), $realtime, $realtime);
      end
      return word;
    end
    if (addr <= ADDR_CTRL)
      return {word[31:24], shadow[addr - ADDR_PRUNE]};
    if (addr == ADDR_COMMIT)
      return {word[31:24], 24'd0};
    if (errors_expect < 0)
      fail("ERRORS read without an expected value");
    return {word[31:24], 24'(errors_expect)};
  endfunction

  always @(posedge ring_clk) begin : ring_edge
    bit          open;
    bit          release_edge;
    logic [31:0] expect_word;

    ring_cycle++;
    open = ring_sync[1];
    release_edge = ring_sync[0] && !ring_sync[1];
    ring_sync[1] = ring_sync[0];
    ring_sync[0] = ring_rst_n;

    // forwarded words
    if (ring_started && open) begin
      if (ring_expect_edge.size() > 0 && ring_expect_edge[0] == ring_cycle) begin
        expect_word = ring_expect_word.pop_front();
        void'(ring_expect_edge.pop_front());
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring word %h not forwarded", expect_word));
        else if (ring_out_data !== expect_word)
          fail($sformatf("ring forwarded %h, expected %h", ring_out_data, expect_word));
        else
          ring_words_checked++;
      end else if (ring_out_valid === 1'b1) begin
        fail($sformatf("unexpected ring word %h", ring_out_data));
      end
    end else if (ring_started && ring_out_valid === 1'b1 && ring_expect_edge.size() == 0) begin
      fail($sformatf("ring word %h forwarded while the ring is in reset", ring_out_data));
    end

    // word taken by the ring stage
    if (ring_started && open && ring_in_valid) begin
      ring_expect_word.push_back(ring_apply(ring_in_data));
      ring_expect_edge.push_back(ring_cycle + 1);
      if (ring_expect_first)
        ring_first_checks++;
    end
    ring_expect_first = 0;

    // next word
    if (ring_wait > 0)
      ring_wait--;
    if (ring_queue.size() > 0 && ring_wait == 0 && ring_started && ring_sync[1]) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_queue.pop_front();
      ring_wait = ring_gap_queue.pop_front();
      if (release_edge)
        ring_expect_first = 1;
    end else begin
      ring_in_valid <= 0;
    end
  end

  // RESET TASKS

  task automatic core_reset_steps(input int edges, input real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 0;
    repeat (edges) @(posedge clk);
    #(phase * period_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset_steps(input int edges, input real phase);
    int entry;
    ring_wait_idle_steps();
    @(posedge ring_clk);
    #(phase * RING_PERIOD_NS);
    ring_rst_n = 0;
    ring_defaults();
    add_set(active_set(), $realtime, 1.0e9);
    entry = sets.size() - 1;
    repeat (edges) @(posedge ring_clk);
    #(phase * RING_PERIOD_NS);
    ring_rst_n = 1;
    ring_read(ADDR_PRUNE);
    repeat (3) @(posedge ring_clk);
    set_late[entry] = $realtime;
    ring_wait_idle_steps();
    if (ring_first_checks == ring_first_seen)
      fail("no ring word was taken in the first cycle after ring_rst_n");
    ring_first_seen = ring_first_checks;
  endtask

  // Both resets low together, each for its own number of edges.
  task automatic both_resets_steps(input int core_edges, input int ring_edges);
    fork
      core_reset_steps(core_edges, 0.4);
      ring_reset_steps(ring_edges, 0.3);
    join
  endtask

  // RING TASKS

  function automatic void ring_send(input logic [31:0] word, input int gap);
    ring_queue.push_back(word);
    ring_gap_queue.push_back(gap);
  endfunction

  function automatic void ring_write(input logic [6:0] addr, input logic [23:0] data);
    ring_send({1'b1, addr, data}, pick(1, 3));
  endfunction

  function automatic void ring_read(input logic [6:0] addr);
    ring_send({1'b0, addr, 24'($urandom)}, 3);
  endfunction

  function automatic void commit_set(input thr_t value);
    ring_write(ADDR_PRUNE, value.prune);
    ring_write(ADDR_STOP, value.stop);
    ring_write(ADDR_NOISE, 24'(value.noise));
    ring_write(ADDR_CTRL, 24'(value.enable));
    ring_write(ADDR_COMMIT, 24'($urandom));
  endfunction

  task automatic ring_wait_idle_steps();
    while (ring_queue.size() > 0 || ring_expect_edge.size() > 0 || ring_wait > 0)
      @(posedge ring_clk);
  endtask

  // Reads every register of the block, and some words that are not its own.
  task automatic ring_read_all_steps();
    for (logic [6:0] addr = ADDR_PRUNE; addr <= ADDR_COMMIT; addr++)
      ring_read(addr);
    ring_send({1'b0, 7'h0f, 24'($urandom)}, 2);
    ring_send({1'b1, 7'h16, 24'($urandom)}, 1);
    ring_send({1'b1, 7'h7f, 24'($urandom)}, 1);
    ring_wait_idle_steps();
  endtask

  task automatic read_errors_steps(input int expected);
    errors_expect = expected > 65535 ? 65535 : expected;
    ring_read(ADDR_ERRORS);
    ring_wait_idle_steps();
    errors_expect = -1;
  endtask

  // TRAFFIC TASKS

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drained();
    if (expect_next < expect_rbs.size())
      return 0;
    return smp_next >= smp_beats.size() && chn_next >= chn_beats.size();
  endfunction

  // Waits until every expected decision has left, then watches for extra ones. It gives up
  // after stall_cycles without a decision or a beat.
  task automatic drain_steps(input int stall_cycles);
    longint last_progress;
    longint progress;
    longint seen;
    refresh_expect();
    last_progress = cycle;
    seen = -1;
    while (!drained() && cycle - last_progress < stall_cycles) begin
      @(posedge clk);
      progress = longint'(decisions_checked) + longint'(smp_taken) + longint'(chn_taken);
      if (progress != seen)
        last_progress = cycle;
      seen = progress;
    end
    if (!drained())
      fail($sformatf("missing decisions: %0d of %0d out, %0d of %0d sample and %0d of %0d channel beats taken",
                     expect_next, expect_rbs.size(), smp_next, smp_beats.size(), chn_next,
                     chn_beats.size()));
    cycles(300);
  endtask

  function automatic thr_t make_set(input logic [23:0] prune, input logic [23:0] stop,
                                    input logic [15:0] noise);
    thr_t value;
    value.prune = prune;
    value.stop = stop;
    value.noise = noise;
    value.enable = 1;
    return value;
  endfunction

  // The stop threshold stays below the prune threshold, or pruning ends most RBs first.
  function automatic thr_t realistic_set();
    int prune;
    prune = pick(1500, 6000);
    return make_set(24'(prune), 24'(pick(300, prune / 2)), noise_register(noise_sigma));
  endfunction

  // Commits the set and waits until every later swap must use it.
  task automatic apply_set_steps(input thr_t value);
    commit_set(value);
    ring_wait_idle_steps();
    #(PULL_MAX_NS);
    base_set = sets.size() - 1;
  endtask

  // START

  // Both resets are applied from time 0. The first reset of each domain lasts the given
  // number of edges.
  task automatic start_steps(input int core_edges, input int ring_edges, input thr_t initial_set);
    fork
      begin
        repeat (core_edges) @(posedge clk);
        #(0.4 * period_ns);
        rst_n = 1;
      end
      begin
        repeat (ring_edges) @(posedge ring_clk);
        #(0.3 * RING_PERIOD_NS);
        ring_rst_n = 1;
      end
    join
    add_set(active_set(), 0, $realtime);
    ring_started = 1;
    started = 1;
    apply_set_steps(initial_set);
  endtask

  task automatic wait_swaps_steps(input int count, input int limit_cycles);
    int     target;
    longint stop_cycle;
    target = swap_count + count;
    stop_cycle = cycle + limit_cycles;
    while (swap_count < target && cycle < stop_cycle)
      @(posedge clk);
    if (swap_count < target)
      fail($sformatf("no bank swap within %0d cycles", limit_cycles));
  endtask

  // COMMAND SERVER

  // Timed helpers run in this one process and the runs call them through small wrappers.
  // A timed task is copied into every caller, which made the bench too large to build.
  typedef enum int {
    CMD_CORE_RESET,
    CMD_RING_RESET,
    CMD_BOTH_RESETS,
    CMD_RING_IDLE,
    CMD_RING_READ_ALL,
    CMD_READ_ERRORS,
    CMD_DRAIN,
    CMD_APPLY_SET,
    CMD_START,
    CMD_WAIT_SWAPS
  } command_t;

  command_t command;
  int       command_first;
  int       command_second;
  real      command_phase;
  thr_t     command_set;
  int       command_issued;
  int       command_done;

  task automatic issue(input command_t kind, input int first, input int second, input real phase,
                       input thr_t value);
    command = kind;
    command_first = first;
    command_second = second;
    command_phase = phase;
    command_set = value;
    command_issued++;
    wait (command_done == command_issued);
  endtask

  initial begin : command_server
    forever begin
      wait (command_done != command_issued);
      case (command)
        CMD_CORE_RESET: core_reset_steps(command_first, command_phase);
        CMD_RING_RESET: ring_reset_steps(command_first, command_phase);
        CMD_BOTH_RESETS: both_resets_steps(command_first, command_second);
        CMD_RING_IDLE: ring_wait_idle_steps();
        CMD_RING_READ_ALL: ring_read_all_steps();
        CMD_READ_ERRORS: read_errors_steps(command_first);
        CMD_DRAIN: drain_steps(command_first);
        CMD_APPLY_SET: apply_set_steps(command_set);
        CMD_START: start_steps(command_first, command_second, command_set);
        default: wait_swaps_steps(command_first, command_second);
      endcase
      command_done = command_issued;
    end
  end

  task automatic core_reset(input int edges, input real phase);
    issue(CMD_CORE_RESET, edges, 0, phase, 0);
  endtask

  task automatic ring_reset(input int edges, input real phase);
    issue(CMD_RING_RESET, edges, 0, phase, 0);
  endtask

  task automatic both_resets(input int core_edges, input int ring_edges);
    issue(CMD_BOTH_RESETS, core_edges, ring_edges, 0.0, 0);
  endtask

  task automatic ring_wait_idle();
    issue(CMD_RING_IDLE, 0, 0, 0.0, 0);
  endtask

  task automatic ring_read_all();
    issue(CMD_RING_READ_ALL, 0, 0, 0.0, 0);
  endtask

  task automatic read_errors(input int expected);
    issue(CMD_READ_ERRORS, expected, 0, 0.0, 0);
  endtask

  task automatic drain(input int limit_cycles);
    issue(CMD_DRAIN, limit_cycles, 0, 0.0, 0);
  endtask

  task automatic apply_set(input thr_t value);
    issue(CMD_APPLY_SET, 0, 0, 0.0, value);
  endtask

  task automatic start(input int core_edges, input int ring_edges, input thr_t initial_set);
    issue(CMD_START, core_edges, ring_edges, 0.0, initial_set);
  endtask

  task automatic wait_swaps(input int count, input int limit_cycles);
    issue(CMD_WAIT_SWAPS, count, limit_cycles, 0.0, 0);
  endtask

  // RUNS

  task automatic wait_until_inside(input int smp_beat, input int limit_cycles);
    longint stop_cycle;
    stop_cycle = cycle + limit_cycles;
    while (!(smp_inside && smp_position >= smp_beat) && cycle < stop_cycle)
      @(posedge clk);
    if (!(smp_inside && smp_position >= smp_beat))
      fail("the sample stream never reached the middle of an RB");
  endtask

  function automatic void need(input bit condition, input string text);
    if (!condition)
      fail($sformatf("run did not reach its case: %s", text));
  endfunction

  // First beat of the channel RB after the one that the channel source is in, or the one it
  // waits at.
  function automatic int next_chn_first(input int from);
    int index;
    if (from < chn_beats.size() && chn_beats[from].first)
      return from;
    index = from + 1;
    while (index < chn_beats.size() && !chn_beats[index].first)
      index++;
    return index;
  endfunction

  // WORKLOAD

  task automatic run_workload();
    real interval;
    exact = 0;
    noise_share = 0;
    noise_sigma = 400.0;
    start(8, 6, make_set(24'hffffff, 24'hffffff, noise_register(noise_sigma)));
    add_random_rbs(64);
    drain(STALL_CYCLES);
    need(reason_count[3] == decisions_checked, "every RB runs to RE 48");
    if (decision_time.size() > 50) begin
      interval = (decision_time[50] - decision_time[10]) / 40.0 / period_ns;
      $display("FIGURE cycles_per_rb %0.1f", interval);
      $display("FIGURE steady_start_ns %0.1f", decision_time[10]);
      $display("FIGURE steady_end_ns %0.1f", decision_time[50]);
    end else begin
      fail("too few decisions for the throughput figure");
    end
  endtask

  // RANDOM TRAFFIC

  task automatic run_random();
    exact = 0;
    noise_share = 15;
    noise_sigma = 150.0 + 700.0 * uniform();
    start(6, 5, realistic_set());
    smp_gap = 20;
    chn_gap = 60;
    dec_ready_share = 70;
    add_random_rbs(70);
    drain(STALL_CYCLES);
    ring_read_all();
    read_errors(0);
    need(reason_count[1] > 0 && reason_count[2] + reason_count[3] > 0,
         "RBs that stop for lead and RBs that do not");
  endtask

  // SWAPS MID-RB

  task automatic run_swap_midrb();
    exact = 1;
    noise_share = 10;
    noise_sigma = 300.0;
    start(6, 5, make_set(24'd3000, 24'd600, noise_register(noise_sigma)));
    smp_gap = 70;
    chn_gap = 85;
    first_without_gap = 1;
    add_random_rbs(100);
    drain(STALL_CYCLES);
    need(swaps_both_mid >= 2, $sformatf("swaps pending with both streams mid-RB, the channel stream ahead (%0d)", swaps_both_mid));
    need(swaps_smp_mid >= 1, $sformatf("swaps pending with only the sample stream mid-RB (%0d)", swaps_smp_mid));
    $display("NOTE swaps pending with both streams mid-RB and the channel ahead %0d, sample stream alone %0d", swaps_both_mid,
             swaps_smp_mid);
  endtask

  // MIXED PASS COUNTS

  task automatic run_mixed_passes();
    rb_data_t     rbs[$];
    logic [23:0]  candidates[6] = '{24'd600, 24'd1200, 24'd2500, 24'd5000, 24'd10000, 24'd20000};
    logic [23:0]  best_prune;
    int           best_score;
    int           passes[4];
    int           sum[4];
    int           score;
    exact = 0;
    noise_share = 5;
    noise_sigma = 500.0;
    for (int i = 0; i < 40; i++)
      rbs.push_back(random_rb());

    // pick the prune threshold that mixes one, two and three passes best
    best_score = -1;
    best_prune = candidates[0];
    foreach (candidates[c]) begin
      sum = '{0, 0, 0, 0};
      foreach (rbs[i]) begin
        void'(test_rb_passes(rbs[i].samples, rbs[i].records, candidates[c], 24'hffffff,
                             noise_register(noise_sigma), 0, passes));
        for (int p = 1; p < 4; p++)
          sum[p] += passes[p];
      end
      score = sum[1] < sum[2] ? sum[1] : sum[2];
      score = score < sum[3] ? score : sum[3];
      if (score > best_score) begin
        best_score = score;
        best_prune = candidates[c];
      end
    end

    start(6, 5, make_set(best_prune, 24'hffffff, noise_register(noise_sigma)));
    foreach (rbs[i])
      add_rb(rbs[i], CLEAN);
    refresh_expect();
    drain(STALL_CYCLES);
    need(passes_total[1] >= 100 && passes_total[2] >= 100 && passes_total[3] >= 100,
         "REs with one, two and three passes");
  endtask

  // RING WRITES AND COMMIT

  task automatic run_ring_commit();
    thr_t first_set;
    thr_t second_set;
    thr_t third_set;
    exact = 1;
    noise_share = 10;
    noise_sigma = 350.0;
    first_set = make_set(24'd4000, 24'd2500, noise_register(noise_sigma));
    second_set = make_set(24'd1500, 24'd400, 16'(2 * noise_register(noise_sigma)));
    third_set = make_set(24'd9000, 24'd6000, 16'd0);
    start(6, 5, first_set);
    smp_gap = 10;
    chn_gap = 50;
    add_random_rbs(90);

    // commit in mid-bank
    wait_swaps(2, 20000);
    cycles(40);
    commit_set(second_set);
    ring_wait_idle();
    wait_swaps(2, 20000);

    // shadow writes without COMMIT must not reach the core
    cycles(20);
    ring_write(ADDR_PRUNE, third_set.prune);
    ring_wait_idle();
    #(PULL_MAX_NS * 2);
    ring_write(ADDR_STOP, third_set.stop);
    ring_write(ADDR_NOISE, 24'(third_set.noise));
    ring_wait_idle();
    wait_swaps(2, 20000);
    ring_read_all();

    // back-to-back writes and COMMIT
    ring_send({1'b1, ADDR_CTRL, 24'd1}, 1);
    ring_send({1'b1, ADDR_COMMIT, 24'($urandom)}, 1);
    ring_wait_idle();
    drain(STALL_CYCLES);
    ring_read_all();
    read_errors(0);
    need(distinguishing >= 5, $sformatf("decisions that tell the sets apart (%0d)", distinguishing));
  endtask

  // RESETS AFTER RING WRITES

  task automatic run_reset_pull();
    thr_t values[4];
    exact = 1;
    noise_share = 10;
    noise_sigma = 350.0;
    values[0] = make_set(24'd4000, 24'd300, noise_register(noise_sigma));
    values[1] = make_set(24'd2000, 24'd1500, 16'd0);
    values[2] = make_set(24'd8000, 24'd150, 16'(noise_register(noise_sigma) + 5));
    values[3] = make_set(24'd3000, 24'd5000, 16'd3);
    start(6, 5, values[0]);
    smp_gap = 15;
    chn_gap = 40;

    // rst_n alone after one write and COMMIT
    add_random_rbs(14);
    wait_swaps(2, 20000);
    ring_write(ADDR_STOP, values[1].stop);
    ring_write(ADDR_COMMIT, 0);
    ring_wait_idle();
    core_reset(6, 0.5);
    drain(STALL_CYCLES);

    // rst_n alone after two writes, each committed
    add_random_rbs(14);
    wait_swaps(2, 20000);
    ring_write(ADDR_NOISE, 24'(values[2].noise));
    ring_write(ADDR_COMMIT, 0);
    ring_write(ADDR_PRUNE, values[2].prune);
    ring_write(ADDR_COMMIT, 0);
    ring_wait_idle();
    core_reset(5, 0.3);
    drain(STALL_CYCLES);

    // ring_rst_n alone after one write and COMMIT
    add_random_rbs(14);
    wait_swaps(2, 20000);
    ring_write(ADDR_STOP, values[3].stop);
    ring_write(ADDR_COMMIT, 0);
    ring_wait_idle();
    ring_reset(5, 0.6);
    drain(STALL_CYCLES);

    // ring_rst_n alone after two writes, each committed
    apply_set(values[0]);
    add_random_rbs(14);
    wait_swaps(2, 20000);
    ring_write(ADDR_STOP, values[1].stop);
    ring_write(ADDR_COMMIT, 0);
    ring_write(ADDR_NOISE, 24'(values[3].noise));
    ring_write(ADDR_COMMIT, 0);
    ring_wait_idle();
    ring_reset(4, 0.2);
    drain(STALL_CYCLES);

    // a pull between two shadow writes leaves the set alone
    apply_set(values[2]);
    add_random_rbs(40);
    wait_swaps(1, 20000);
    ring_write(ADDR_STOP, values[3].stop);
    ring_wait_idle();
    wait_swaps(2, 20000);
    ring_write(ADDR_PRUNE, values[3].prune);
    ring_wait_idle();
    wait_swaps(2, 20000);
    ring_write(ADDR_COMMIT, 0);
    drain(STALL_CYCLES);
    ring_read_all();
    need(distinguishing >= 5, $sformatf("decisions that tell the sets apart (%0d)", distinguishing));
  endtask

  // RESETS IN MID-TRAFFIC

  task automatic run_reset_traffic();
    int limit;
    exact = 1;
    noise_share = 10;
    noise_sigma = 300.0;
    start(6, 5, make_set(24'd3500, 24'd900, noise_register(noise_sigma)));
    smp_gap = 5;
    chn_gap = 30;
    dec_ready_share = 60;
    add_random_rbs(100);

    // rst_n with a sample beat offered and ready
    wait_swaps(2, 20000);
    limit = 2000;
    while (limit > 0) begin
      @(negedge clk);
      if (smp_valid && smp_ready === 1'b1)
        break;
      limit--;
    end
    need(limit > 0, "sample valid and ready high together");
    #(0.1 * period_ns);
    rst_n = 0;
    repeat (5) @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1;
    wait_swaps(2, 20000);

    // rst_n with a decision offered and taken
    limit = 4000;
    while (limit > 0) begin
      @(negedge clk);
      if (dec_valid === 1'b1 && dec_ready)
        break;
      limit--;
    end
    need(limit > 0, "decision valid and ready high together");
    #(0.2 * period_ns);
    rst_n = 0;
    repeat (4) @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1;
    wait_swaps(2, 20000);

    // rst_n alone with the channel stream one RB ahead
    wait_until_inside(20, 4000);
    fork
      core_reset(6, 0.5);
      begin
        @(posedge clk);
        chn_skip_to = next_chn_first(chn_next) + 4;
      end
    join
    wait_swaps(3, 20000);

    // ring_rst_n alone in mid-traffic
    ring_reset(6, 0.5);
    wait_swaps(3, 20000);
    apply_set(make_set(24'd2500, 24'd500, noise_register(noise_sigma)));
    drain(STALL_CYCLES);
    read_errors(segment_errors);
    need(first_cycle_checks >= 3, $sformatf("beats offered in the first cycle after rst_n (%0d)", first_cycle_checks));
    need(segment_errors == 1, $sformatf("one framing error after the channel stream ran ahead (%0d)", segment_errors));
  endtask

  // RESETS AT MINIMUM LENGTH

  task automatic run_reset_min();
    thr_t values;
    exact = 1;
    noise_share = 10;
    noise_sigma = 300.0;
    values = make_set(24'd3000, 24'd700, noise_register(noise_sigma));
    start(4, 4, values);
    smp_gap = 10;
    chn_gap = 40;
    add_random_rbs(110);
    wait_swaps(3, 20000);
    core_reset(4, 0.5);
    wait_swaps(3, 20000);
    ring_reset(4, 0.5);
    wait_swaps(2, 20000);
    apply_set(values);
    wait_swaps(2, 20000);
    both_resets(4, 4);
    wait_swaps(2, 20000);
    apply_set(values);
    drain(STALL_CYCLES);
    ring_read_all();
  endtask

  // RESETS IN EACH CYCLE OF THE PULL

  task automatic run_reset_sweep();
    thr_t   values;
    int     decided_before;
    longint stop_cycle;
    exact = 1;
    noise_share = 0;
    noise_sigma = 300.0;
    values = make_set(24'd4000, 24'd0, noise_register(noise_sigma));
    start(6, 5, values);
    add_random_rbs(260);

    // rst_n at every clk cycle of the first pull after a release, alone or with ring_rst_n
    for (int offset = 0; offset < 100; offset += 1) begin
      streams_on = 0;
      core_reset(4, 0.5);
      cycles(2 + offset);
      if (offset % 4 == 3) begin
        both_resets(4, 4);
        apply_set(values);
      end else begin
        core_reset(4, 0.5);
      end
      streams_on = 1;
      decided_before = decisions_checked;
      stop_cycle = cycle + 1500;
      while (decisions_checked == decided_before && cycle < stop_cycle)
        @(posedge clk);
      need(decisions_checked > decided_before, $sformatf("a decision after the reset at offset %0d", offset));
    end

    // ring_rst_n at every ring_clk cycle of a pull, each after a fresh commit
    for (int offset = 0; offset < 16; offset++) begin
      apply_set(make_set(24'd4000, 24'(offset % 2), noise_register(noise_sigma)));
      repeat (offset) @(posedge ring_clk);
      ring_reset(4, 0.1 + 0.05 * real'(offset % 16));
      cycles(400);
    end
    apply_set(values);
    drain(STALL_CYCLES);
  endtask

  // FRAMING

  task automatic run_framing();
    fault_t faults[8] = '{SMP_MISSING, CHN_MISSING, SMP_SHORT, CHN_SHORT, SMP_TAG, CHN_TAG,
                          SMP_FIRST, CHN_FIRST};
    int     injected;
    exact = 0;
    noise_share = 10;
    noise_sigma = 300.0;

    // stray beats ahead of the first first beat count no error
    for (int i = 0; i < 5; i++)
      push_smp(0, next_tag, 128'($urandom));
    for (int i = 0; i < 3; i++)
      push_chn(0, next_tag, 128'($urandom));
    start(6, 5, make_set(24'd3000, 24'd800, noise_register(noise_sigma)));
    smp_gap = 20;
    chn_gap = 50;
    dec_ready_share = 80;

    injected = 0;
    for (int round = 0; round < 3; round++) begin
      foreach (faults[f]) begin
        add_rb(random_rb(), CLEAN);
        add_rb(random_rb(), faults[(f + round) % 8]);
        injected++;
      end
      add_rb(random_rb(), CLEAN);
      refresh_expect();
      drain(STALL_CYCLES);
      cycles(300);
      #(PULL_MAX_NS);
      read_errors(segment_errors);
    end

    // first beat right behind a wrong tag
    // Offered without a gap, the first beat is taken while ready is still high from the RB, and
    // lands after the abandon with nothing held.
    first_without_gap = 1;
    for (int i = 0; i < 6; i++) begin
      add_rb(random_rb(), CLEAN);
      add_rb(random_rb(), i % 2 == 0 ? SMP_TAG_END : CHN_TAG_END);
      injected++;
    end
    add_rb(random_rb(), CLEAN);
    refresh_expect();
    drain(STALL_CYCLES);
    cycles(300);
    #(PULL_MAX_NS);
    read_errors(segment_errors);
    need(smp_behind_taken > 0 && chn_behind_taken > 0,
         $sformatf("first beats taken right behind a wrong tag (samples %0d, channel %0d)",
                   smp_behind_taken, chn_behind_taken));
    need(segment_errors >= injected, $sformatf("framing errors counted by the model (%0d of %0d)",
                                               segment_errors, injected));
    $display("NOTE %0d faults injected, %0d framing errors expected, %0d and %0d first beats right behind a wrong tag",
             injected, segment_errors, smp_behind_taken, chn_behind_taken);
  endtask

  // ENABLE

  task automatic run_enable();
    thr_t   values;
    thr_t   disabled;
    int     taken_before;
    longint stop_cycle;
    exact = 1;
    noise_share = 10;
    noise_sigma = 300.0;
    values = make_set(24'd3000, 24'd800, noise_register(noise_sigma));
    disabled = values;
    disabled.enable = 0;
    start(6, 5, values);
    smp_gap = 10;
    chn_gap = 40;
    add_random_rbs(80);

    // enable low in mid-traffic
    wait_swaps(3, 20000);
    apply_set(disabled);
    taken_before = smp_taken;
    cycles(4000);
    need(smp_next < smp_beats.size() && smp_taken - taken_before < RB_RES,
         "sample beats waiting while the enable is low");
    if (expect_next != started_rbs)
      fail($sformatf("%0d RBs started but only %0d decided while the enable was low", started_rbs,
                     expect_next));
    apply_set(values);
    wait_swaps(3, 20000);

    // enable low across a long rst_n, so the pull after it starts afresh
    apply_set(disabled);
    core_reset(60, 0.5);
    cycles(2000);
    need(started_rbs == 0, "no RB after rst_n with the enable low");
    apply_set(values);
    drain(STALL_CYCLES);
    ring_read_all();
  endtask

  // BACK-PRESSURE

  task automatic run_backpressure();
    exact = 1;
    noise_share = 10;
    noise_sigma = 300.0;
    start(6, 5, make_set(24'd5000, 24'd4000, noise_register(noise_sigma)));
    add_random_rbs(80);
    // The hold ends 1,000 cycles after the bank's first decision is offered, so that the block's
    // rate does not decide how long a decision waits with the bank full.
    for (int round = 0; round < 3; round++) begin
      wait_swaps(1, 20000);
      dec_hold = 1;
      for (int waited = 0; waited < 4000 && dec_valid !== 1'b1; waited++)
        cycles(1);
      cycles(1000);
      dec_hold = 0;
      dec_ready_share = 30;
      cycles(1500);
      dec_ready_share = 100;
    end
    drain(STALL_CYCLES);
    need(longest_stall >= 400, $sformatf("a decision held with ten RBs outstanding (%0d cycles)", longest_stall));
  endtask

  // FULL SCALE

  task automatic run_full_scale();
    logic [31:0] word;
    int          low_before;
    int          high_before;
    exact = 0;
    start(6, 5, make_set(24'd100, 24'hffffff, 16'd0));
    smp_gap = 10;
    chn_gap = 30;
    for (int i = 0; i < 10; i++)
      add_rb(full_scale_rb(), CLEAN);
    refresh_expect();
    drain(STALL_CYCLES);
    need(clamps_low > 0 && clamps_high > 0,
         $sformatf("increments clamped low and high at full scale (%0d and %0d)", clamps_low, clamps_high));

    // Without the high clamp ID 1 would trail ID 9 by 131071 at RE 17 and be pruned there.
    for (int k = 0; k < expect_rbs.size(); k++) begin
      word = expected_word(k, base_set, 0);
      need(word[13:8] == 6'b001001 && word[19:14] > 6'd17,
           $sformatf("decision of RB %0d that rests on the high clamp: %s", k, decision_text(word)));
    end

    // The largest NOISE makes the penalty at least 3 x 90878 for rank 1 64QAM and 256QAM and
    // rank 2 16QAM to 256QAM, so these 14 hypotheses are clamped high in every RE. Nothing is
    // pruned, so all 25 run to RE 48.
    low_before = clamps_low;
    high_before = clamps_high;
    apply_set(make_set(24'hffffff, 24'hffffff, 16'hffff));
    for (int i = 0; i < 10; i++)
      add_rb(full_scale_rb(), CLEAN);
    refresh_expect();
    drain(STALL_CYCLES);
    need(reason_count[3] == 10, "RBs of the largest NOISE that run to RE 48");
    need(clamps_high - high_before >= 10 * 14 * RB_RES,
         $sformatf("increments clamped by the largest NOISE (%0d)", clamps_high - high_before));
    $display("NOTE model clamps: %0d low, %0d high; the largest NOISE alone %0d low, %0d high", clamps_low,
             clamps_high, clamps_low - low_before, clamps_high - high_before);
  endtask

  // RUN SELECTION

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "random": run_random();
      "swap_midrb": run_swap_midrb();
      "mixed_passes": run_mixed_passes();
      "ring_commit": run_ring_commit();
      "reset_pull": run_reset_pull();
      "reset_traffic": run_reset_traffic();
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      "framing": run_framing();
      "enable": run_enable();
      "backpressure": run_backpressure();
      "full_scale": run_full_scale();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    void'($urandom(seed));
    watchdog_us = 100.0;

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
    dec_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ring_defaults();
    errors_expect = -1;
    smp_skip_to = -1;
    chn_skip_to = -1;
    core_release_time = 1.0e9;
    streams_on = 1;
    dec_ready_share = 100;
    noise_sigma = 300.0;
    noise_share = 10;
    next_tag = 8'(pick(0, 255));
    reset_tracking();

    run_test(test_name);
    summary();
    $finish;
  end

  initial begin : watchdog
    wait (period_ns > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    summary();
    $finish;
  end

  function automatic void summary();
    if (ring_expect_edge.size() > 0)
      fail($sformatf("%0d ring words never forwarded", ring_expect_edge.size()));
    $display("SUMMARY test %s seed %0d: %0d decisions checked (lead %0d, single %0d, limit %0d), %0d swaps, %0d ring words checked, %0d errors",
             test_name, seed, decisions_checked, reason_count[1], reason_count[2], reason_count[3],
             swap_count, ring_words_checked, error_count);
    $display("SUMMARY REs by passes: one %0d, two %0d, three %0d; sample beats %0d, channel beats %0d, %0d ns",
             passes_total[1], passes_total[2], passes_total[3], smp_taken, chn_taken, $rtoi($realtime));
    if (error_count == 0 && decisions_checked == 0)
      fail("no decision was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
  endfunction

endmodule
