`timescale 1ns/1ps

module random_tb;

  import iht_model_pkg::*;
  import iht_stim_pkg::*;

  // CLOCKS
  localparam realtime CLK_LOW     = 0.454;
  localparam realtime CLK_HIGH    = 0.455;
  localparam realtime CLK_PERIOD  = CLK_LOW + CLK_HIGH;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SAMPLE_LEAD = 0.010;   // outputs are read this long before a rising edge
  localparam realtime CORE_DRIVE  = 0.200;   // stream inputs change this long after a rising edge
  localparam realtime RING_DRIVE  = 2.000;   // ring inputs change this long after a rising edge

  int      seed;
  string   order;                // release at power-up: rst-first, ring-first or together
  realtime ring_start = 0.0;     // drawn by the sequence, no fixed phase to clk

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  event core_sample;

  initial begin
    forever begin
      #(CLK_LOW - SAMPLE_LEAD);
      -> core_sample;
      #(SAMPLE_LEAD);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    wait (ring_start > 0.0);
    #(ring_start);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  // DEVICE
  // Both resets are asserted from the start, and the streams stay idle until a set has arrived.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  wire          smp_ready;
  logic         smp_first = 1'b0;
  logic [7:0]   smp_tag = '0;
  logic [127:0] smp_data = '0;
  logic         chn_valid = 1'b0;
  wire          chn_ready;
  logic         chn_first = 1'b0;
  logic [7:0]   chn_tag = '0;
  logic [127:0] chn_data = '0;
  wire          dec_valid;
  logic         dec_ready = 1'b1;
  wire  [31:0]  dec_data;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  iht dut (.*);

  // PULL REGISTERS
  // The netlist's registers keep their RTL names, and each holds its value inverted at QN.
  wire pull_req  = ~dut.\u_pull.req$_DFFE_PP_ .QN;
  wire pull_done = ~dut.\u_pull.captured_valid$_DFF_P_ .QN;    // the cycle after a capture
  wire ring_ack  = ~dut.\u_ring.ack$_DFFE_PP_ .QN;
  wire pulled_enable_n = dut.\u_pull.enable$_DFFE_PP_ .QN;

  wire [23:0] pulled_prune_n = {
    dut.\u_pull.pulled_prune[23]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[22]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[21]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[20]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[19]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[18]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[17]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[16]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[15]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[14]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[13]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[12]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[11]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[10]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[9]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[8]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[7]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[6]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[5]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[4]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[3]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[2]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_prune[1]$_DFFE_PP_ .QN, dut.\u_pull.pulled_prune[0]$_DFFE_PP_ .QN};

  wire [23:0] pulled_stop_n = {
    dut.\u_pull.pulled_stop[23]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[22]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[21]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[20]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[19]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[18]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[17]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[16]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[15]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[14]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[13]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[12]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[11]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[10]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[9]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[8]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[7]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[6]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[5]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[4]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[3]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[2]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_stop[1]$_DFFE_PP_ .QN, dut.\u_pull.pulled_stop[0]$_DFFE_PP_ .QN};

  wire [20:0] pulled_penalty_n = {
    dut.\u_pull.pulled_penalty[20]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[19]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[18]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[17]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[16]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[15]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[14]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[13]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[12]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[11]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[10]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[9]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[8]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[7]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[6]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[5]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[4]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[3]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[2]$_DFFE_PP_ .QN, dut.\u_pull.pulled_penalty[1]$_DFFE_PP_ .QN,
    dut.\u_pull.pulled_penalty[0]$_DFFE_PP_ .QN};

  // THRESHOLD SETS
  typedef struct packed {
    logic        enable;
    logic [15:0] noise;
    logic [23:0] stop;
    logic [23:0] prune;
  } threshold_set_t;

  localparam threshold_set_t DEFAULTS = '{enable: 1'b1, noise: 16'h0000, stop: 24'h000800,
                                          prune: 24'h001000};

  // The core's set as the pull leaves it: the penalty unit is the noise times 2 ln 2 (1420/1024) in
  // units of 1/16.
  function automatic logic [69:0] core_view(input threshold_set_t set);
    logic [26:0] product = 27'(set.noise) * 27'd1420;
    return {set.enable, set.prune, set.stop, product[26:6]};
  endfunction

  function automatic string describe(input threshold_set_t set);
    return $sformatf("enable %0d prune %h stop %h noise %h", set.enable, set.prune, set.stop,
                     set.noise);
  endfunction

  // PULL CHECK
  // Every completed pull must bring the set that the ring holds now, or the one it held before the
  // latest change while that change is on its way. The current set must arrive within PULL_LIMIT
  // core cycles of the change, or of the release of the reset that made it. That is two pulls of
  // at most 121 cycles: 48 quiet cycles, three ring_clk periods through the ring's synchronizer
  // each way and three core cycles back each way.
  localparam int PULL_LIMIT = 250;

  threshold_set_t expected;
  threshold_set_t previous;
  bit             previous_valid;
  int             waited = -1;          // cycles since the change, -1 once it has arrived
  int             longest;
  int             pulls;
  int             arrivals;
  int             failures;
  bit             done_before;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 10)
      $display("RANDOM %0.3f ns: %s", $realtime, text);
  endfunction

  // A change starts its count when the core can pull again, so the caller holds it during a reset.
  function automatic void expect_set(input threshold_set_t set, input bit keep_previous);
    if (waited >= 0)
      fail($sformatf("a change came before the last one arrived: %s", describe(expected)));
    previous       = expected;
    previous_valid = keep_previous;
    expected       = set;
    waited         = 0;
  endfunction

  always @(core_sample) begin
    logic [69:0] seen;
    seen = ~{pulled_enable_n, pulled_prune_n, pulled_stop_n, pulled_penalty_n};
    if (done_before && rst_n) begin
      pulls++;
      if (seen == core_view(expected)) begin
        if (waited >= 0) begin
          arrivals++;
          longest = waited > longest ? waited : longest;
          $display("RANDOM %0.3f ns: set arrived after %0d cycles: %s", $realtime, waited,
                   describe(expected));
        end
        waited         = -1;
        previous_valid = 1'b0;
      end else if (!(previous_valid && seen == core_view(previous))) begin
        fail($sformatf("pull brought %h, expected %h (%s)", seen, core_view(expected),
                       describe(expected)));
      end
    end
    done_before = pull_done;
    if (waited >= 0 && rst_n && ring_rst_n) begin
      waited++;
      if (waited > PULL_LIMIT) begin
        fail($sformatf("no pull brought %s within %0d cycles (req %b ack %b)", describe(expected),
                       PULL_LIMIT, pull_req, ring_ack));
        waited = -1;
      end
    end
  end

  // RING WORDS
  task automatic write_word(input logic [6:0] address, input logic [23:0] data);
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b1, address, data};
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic write_set(output threshold_set_t set);
    set = '{enable: 1'($urandom), noise: 16'($urandom), stop: 24'($urandom), prune: 24'($urandom)};
    write_word(7'h10, set.prune);
    write_word(7'h11, set.stop);
    write_word(7'h12, 24'(set.noise));
    write_word(7'h13, 24'(set.enable));
    write_word(7'h14, 24'h0);
  endtask

  // STREAM TRAFFIC
  // RBs go back to back on both streams, and every decision taken at dec_* must be the model's for
  // the set in force, bit for bit. Any decision while none is due fails, once the first set has
  // arrived.
  localparam real SIGMA       = 300.0;
  localparam int  STALL_LIMIT = 2000;     // core cycles without a beat or a decision taken

  beat_t       smp_beats[$];
  beat_t       chn_beats[$];
  logic [31:0] model_decisions[$];
  logic [7:0]  next_tag;
  int          smp_taken;
  int          chn_taken;
  int          decisions;
  bit          sink_armed;

  always @(core_sample) begin
    if (smp_valid && smp_ready === 1'b1) begin
      void'(smp_beats.pop_front());
      smp_taken++;
    end
    if (chn_valid && chn_ready === 1'b1) begin
      void'(chn_beats.pop_front());
      chn_taken++;
    end
    if (sink_armed && dec_ready && dec_valid === 1'b1) begin
      if (model_decisions.size() == 0) begin
        fail($sformatf("decision %h without an RB", dec_data));
      end else begin
        if (dec_data !== model_decisions[0])
          fail($sformatf("decision %0d: got %s, the model gives %s", decisions, decision_text(dec_data),
                         decision_text(model_decisions[0])));
        $display("RANDOM decision %h at %0.3f ns: %s", dec_data, $realtime, decision_text(dec_data));
        void'(model_decisions.pop_front());
        decisions++;
      end
    end
  end

  always @(posedge clk) begin
    #(CORE_DRIVE);
    smp_valid = smp_beats.size() > 0;
    if (smp_valid) begin
      smp_first = smp_beats[0].first;
      smp_tag   = smp_beats[0].tag;
      smp_data  = smp_beats[0].data;
    end
    chn_valid = chn_beats.size() > 0;
    if (chn_valid) begin
      chn_first = chn_beats[0].first;
      chn_tag   = chn_beats[0].tag;
      chn_data  = chn_beats[0].data;
    end
  end

  function automatic void push_rb(input threshold_set_t set, input rb_data_t rb);
    beat_t beat;
    for (int index = 0; index < RB_RES; index++) begin
      beat = '{first: index == 0, tag: next_tag, data: rb.samples[index]};
      smp_beats.push_back(beat);
    end
    for (int index = 0; index < RB_CHN; index++) begin
      beat = '{first: index == 0, tag: next_tag, data: rb.records[index]};
      chn_beats.push_back(beat);
    end
    model_decisions.push_back(test_rb(rb.samples, rb.records, set.prune, set.stop, set.noise,
                                      next_tag));
    next_tag++;
  endfunction

  // Sends the RBs back to back and waits for every decision.
  task automatic send_rbs(input threshold_set_t set, input int count);
    int target;
    int progress;
    int still;
    target = decisions + count;
    for (int index = 0; index < count; index++)
      push_rb(set, make_rb(pick(0, NUM_HYP - 1), 2500.0 + 9000.0 * uniform(), SIGMA));

    progress = -1;
    still = 0;
    while (decisions < target && still < STALL_LIMIT) begin
      @(core_sample);
      if (smp_taken + chn_taken + decisions != progress)
        still = 0;
      else
        still++;
      progress = smp_taken + chn_taken + decisions;
    end
    if (decisions < target)
      fail($sformatf("%0d of %0d decisions missing after %0d cycles without progress, %0d sample and %0d channel beats not taken",
                     target - decisions, count, STALL_LIMIT, smp_beats.size(), chn_beats.size()));
    repeat (100) @(posedge clk);
  endtask

  // RESETS
  // Each reset is held for at least its minimum length and moves between edges of its clock.
  localparam int RESET_EDGES = 4;

  task automatic release_core();
    @(posedge clk);
    #(0.4 * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic release_ring();
    @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  // Power-up from the random state, with the core released at its minimum length when it goes
  // first, so that it may request while the ring is still in reset.
  task automatic power_up();
    case (order)
      "rst-first": begin
        repeat (RESET_EDGES) @(posedge clk);
        release_core();
        repeat (RESET_EDGES + $urandom_range(20)) @(posedge ring_clk);
        release_ring();
      end
      "ring-first": begin
        repeat (RESET_EDGES) @(posedge ring_clk);
        release_ring();
        repeat (RESET_EDGES + $urandom_range(100)) @(posedge clk);
        release_core();
      end
      "together": begin
        repeat (RESET_EDGES) @(posedge ring_clk);
        @(posedge clk);
        #(0.4 * CLK_PERIOD);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
      end
      default: begin
        fail($sformatf("unknown order %s", order));
        summary();
        $finish;
      end
    endcase
  endtask

  task automatic wait_arrival();
    while (waited >= 0 && failures == 0)
      @(core_sample);
  endtask

  // SEQUENCE
  localparam realtime RUN_LIMIT = 20000.0;

  threshold_set_t written;
  int             traffic_rbs;            // RBs after power-up

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("order=%s", order))
      order = "ring-first";
    if (!$value$plusargs("rbs=%d", traffic_rbs))
      traffic_rbs = 4;
    void'($urandom(seed));
    ring_start = 0.1 * (1 + $urandom_range(99));
    $display("RANDOM seed %0d, order %s, ring_clk starts at %0.1f ns", seed, order, ring_start);
    next_tag = 8'($urandom);
    expect_set(DEFAULTS, 1'b0);
    power_up();
    wait_arrival();

    // RBs under the defaults
    sink_armed = 1'b1;
    if (failures == 0 && traffic_rbs > 0)
      send_rbs(DEFAULTS, traffic_rbs);

    // a set written and committed while the core pulls
    repeat ($urandom_range(150)) @(posedge clk);
    write_set(written);
    expect_set(written, 1'b1);
    wait_arrival();
    repeat (2) @(posedge pull_done);

    // ring_rst_n alone, asserted as the core requests
    @(posedge pull_req);
    repeat (1 + $urandom_range(3)) @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_rst_n = 1'b0;
    expect_set(DEFAULTS, 1'b1);
    repeat (RESET_EDGES) @(posedge ring_clk);
    release_ring();
    wait_arrival();

    repeat ($urandom_range(150)) @(posedge clk);
    write_set(written);
    expect_set(written, 1'b1);
    wait_arrival();

    // rst_n alone, asserted while the ring acknowledges
    @(posedge ring_ack);
    repeat (1 + $urandom_range(3)) @(posedge clk);
    #(0.4 * CLK_PERIOD);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    expect_set(written, 1'b0);
    release_core();
    wait_arrival();
    repeat (2) @(posedge pull_done);
    repeat (10) @(posedge clk);

    summary();
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    fail($sformatf("sequence not finished after %0.0f ns", RUN_LIMIT));
    summary();
    $finish;
  end

  function automatic void summary();
    $display("RANDOM %0d pulls, %0d sets arrived, longest wait %0d cycles", pulls, arrivals,
             longest);
    $display("RANDOM %0d of %0d decisions compared with the model", decisions, traffic_rbs);
    if (arrivals != 5)
      fail($sformatf("%0d of 5 sets arrived", arrivals));
    if (decisions != traffic_rbs)
      fail($sformatf("%0d of %0d decisions compared", decisions, traffic_rbs));
    if (failures == 0) begin
      $display("random: seed %0d, order %s, %0d pulls, every set arrived within %0d cycles, %s, pass",
               seed, order, pulls, longest,
               decisions == 0 ? "no stream traffic" : $sformatf("%0d decisions match the model", decisions));
    end else begin
      $display("random: seed %0d, order %s, %0d decisions compared, %0d failures, FAIL", seed, order,
               decisions, failures);
      $error("random-start check failed");
    end
  endfunction

endmodule
