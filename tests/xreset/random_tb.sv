`timescale 1ns/1ps

module random_tb;

  // CLOCKS
  localparam realtime CLK_LOW     = 0.454;
  localparam realtime CLK_HIGH    = 0.455;
  localparam realtime CLK_PERIOD  = CLK_LOW + CLK_HIGH;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SAMPLE_LEAD = 0.010;   // outputs are read this long before a rising edge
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
  // Both resets are asserted from the start, and the streams stay idle.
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

  wire [16:0] pulled_penalty_n = {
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

  // The core's set as the pull leaves it: the penalty unit is the noise times 2 ln 2 (1420/1024).
  function automatic logic [65:0] core_view(input threshold_set_t set);
    logic [26:0] product = 27'(set.noise) * 27'd1420;
    return {set.enable, set.prune, set.stop, product[26:10]};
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
    logic [65:0] seen;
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

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("order=%s", order))
      order = "ring-first";
    void'($urandom(seed));
    ring_start = 0.1 * (1 + $urandom_range(99));
    $display("RANDOM seed %0d, order %s, ring_clk starts at %0.1f ns", seed, order, ring_start);
    expect_set(DEFAULTS, 1'b0);
    power_up();
    wait_arrival();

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
    if (arrivals != 5)
      fail($sformatf("%0d of 5 sets arrived", arrivals));
    if (failures == 0) begin
      $display("random: seed %0d, order %s, %0d pulls, every set arrived within %0d cycles, pass",
               seed, order, pulls, longest);
    end else begin
      $display("random: seed %0d, order %s, %0d failures, FAIL", seed, order, failures);
      $error("random-start pull check failed");
    end
  endfunction

endmodule
