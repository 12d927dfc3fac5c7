`timescale 1ns/1ps

package xreset_pkg;

  bit macros_armed;      // core registers have taken their reset
  int macros_watched;
  int macro_samples;
  int macro_failures;

endpackage

// Watches one port of a memory macro. The macro models skip an access whose enable is unknown, so
// an unknown enable, write select or address would pass unseen at the block's outputs.
module xreset_macro_watch #(
  parameter int ADDRESS_W = 8
) (
  input logic                 clk,
  input logic                 enable,
  input logic                 write,
  input logic [ADDRESS_W-1:0] address
);

  initial xreset_pkg::macros_watched++;

  always @(negedge clk) begin
    if (xreset_pkg::macros_armed) begin
      xreset_pkg::macro_samples++;
      if ($isunknown(enable) || (enable && ($isunknown(write) || $isunknown(address)))) begin
        xreset_pkg::macro_failures++;
        if (xreset_pkg::macro_failures <= 10)
          $display("XRESET %0.3f ns: %m: enable %b write %b address %b", $realtime, enable, write, address);
      end
    end
  end

endmodule

bind fakeram_256x64 xreset_macro_watch #(.ADDRESS_W(8)) u_xreset_watch (
  .clk(clk), .enable(ce_in), .write(we_in), .address(addr_in));
bind fakeram7_64x256 xreset_macro_watch #(.ADDRESS_W(6)) u_xreset_watch (
  .clk(clk), .enable(ce_in), .write(we_in), .address(addr_in));
bind fakeregfile_64x64 xreset_macro_watch #(.ADDRESS_W(6)) u_xreset_read_watch (
  .clk(rclk), .enable(ren_in), .write(1'b0), .address(raddr_in));
bind fakeregfile_64x64 xreset_macro_watch #(.ADDRESS_W(6)) u_xreset_write_watch (
  .clk(wclk), .enable(wen_in), .write(1'b1), .address(waddr_in));

module xreset_tb;

  import iht_model_pkg::*;
  import iht_stim_pkg::*;

  // CLOCKS
  localparam realtime CLK_LOW     = 0.454;
  localparam realtime CLK_HIGH    = 0.455;
  localparam realtime CLK_PERIOD  = CLK_LOW + CLK_HIGH;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_START  = 3.1;     // no fixed phase to clk
  localparam realtime SAMPLE_LEAD = 0.010;   // outputs are read this long before a rising edge
  localparam realtime CORE_DRIVE  = 0.200;   // inputs change this long after a rising edge
  localparam realtime RING_DRIVE  = 2.000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  event core_sample;
  event ring_sample;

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
    #(RING_START);
    forever begin
      #(RING_PERIOD / 2.0 - SAMPLE_LEAD);
      -> ring_sample;
      #(SAMPLE_LEAD);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  // DEVICE
  logic         rst_n;
  logic         ring_rst_n;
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

  // RESET PLAN
  // The checks follow the plan, and +no_reset keeps the pins high while the plan goes on, so a
  // netlist that never sees a reset is checked as if it had.
  logic core_plan = 1'b0;
  logic ring_plan = 1'b0;
  bit   no_reset;

  initial no_reset = $test$plusargs("no_reset");

  assign rst_n      = no_reset ? 1'b1 : core_plan;
  assign ring_rst_n = no_reset ? 1'b1 : ring_plan;

  // Copies of the two-flop synchronizers, 1 when out of reset
  bit core_meta = 1'b1;
  bit core_held = 1'b1;
  bit core_cleared;
  bit ring_meta = 1'b1;
  bit ring_held = 1'b1;
  bit ring_cleared;

  always @(posedge clk) begin
    core_meta    <= core_plan;
    core_held    <= core_meta;
    core_cleared <= !core_held;
  end

  always @(posedge ring_clk) begin
    ring_meta    <= ring_plan;
    ring_held    <= ring_meta;
    ring_cleared <= !ring_held;
  end

  // PORT CHECKS
  // A port is checked from the first sample at which its domain's reset has taken effect: the
  // gated ports once the synchronizer is low, ring_out_valid once its register has been cleared.
  typedef struct {
    int samples;
    int high;
    int in_reset;
    int closed_from_high;   // high at one sample and closed by the reset at the next
    int unknown;
    int open;
    bit was_high;
  } tally_t;

  tally_t tally[string];
  int     failures;
  int     data_checks;
  bit     core_armed;
  bit     ring_armed;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 10)
      $display("XRESET %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_port(input string name, input logic value, input bit closed);
    tally_t count;
    if (tally.exists(name))
      count = tally[name];
    else
      count = '{default: 0};
    count.samples++;
    if (closed)
      count.in_reset++;
    if ($isunknown(value)) begin
      count.unknown++;
      fail($sformatf("%s is %b", name, value));
    end else if (value) begin
      count.high++;
      if (closed) begin
        count.open++;
        fail($sformatf("%s is high during reset", name));
      end
    end else if (closed && count.was_high) begin
      count.closed_from_high++;
    end
    count.was_high = value === 1'b1;
    tally[name] = count;
  endfunction

  always @(core_sample) begin
    if (!core_held)
      core_armed = 1'b1;
    if (core_cleared)
      xreset_pkg::macros_armed = 1'b1;
    if (core_armed) begin
      expect_port("smp_ready", smp_ready, !core_held);
      expect_port("chn_ready", chn_ready, !core_held);
      expect_port("dec_valid", dec_valid, !core_held);
      if (dec_valid === 1'b1) begin
        data_checks++;
        if ($isunknown(dec_data))
          fail($sformatf("dec_data is %h while dec_valid is high", dec_data));
      end
    end
  end

  always @(ring_sample) begin
    if (ring_cleared)
      ring_armed = 1'b1;
    if (ring_armed) begin
      expect_port("ring_out_valid", ring_out_valid, ring_cleared);
      if (ring_out_valid === 1'b1) begin
        data_checks++;
        if ($isunknown(ring_out_data))
          fail($sformatf("ring_out_data is %h while ring_out_valid is high", ring_out_data));
      end
    end
  end

  // RESET STEPS
  // Each reset goes low and high between edges and is held for its minimum length.
  localparam int RESET_EDGES = 4;

  task automatic core_reset();
    @(posedge clk);
    #(0.4 * CLK_PERIOD);
    core_plan = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #(0.4 * CLK_PERIOD);
    core_plan = 1'b1;
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_plan = 1'b0;
    repeat (RESET_EDGES) @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_plan = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // JOINT RESET
  // +order sets how the two resets leave a joint reset: rst-first, ring-first or together (at one
  // instant). Both are held until the ring's reset has cleared its registers, but for rst-first at
  // power-up.
  localparam int RING_AFTER_CORE = 12;    // ring_rst_n still low at the core's first request

  string order;
  bit    ack_low;

  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "ring-first";
    ack_low = $test$plusargs("ack_low");
  end

  task automatic release_both();
    repeat (RESET_EDGES) @(posedge ring_clk);
    case (order)
      "rst-first": begin
        @(posedge clk);
        #(0.4 * CLK_PERIOD);
        core_plan = 1'b1;
        repeat (RING_AFTER_CORE) @(posedge ring_clk);
        #(0.3 * RING_PERIOD);
        ring_plan = 1'b1;
      end
      "ring-first": begin
        #(0.3 * RING_PERIOD);
        ring_plan = 1'b1;
        repeat (RESET_EDGES) @(posedge clk);
        #(0.4 * CLK_PERIOD);
        core_plan = 1'b1;
      end
      "together": begin
        @(posedge clk);
        #(0.4 * CLK_PERIOD);
        core_plan = 1'b1;
        ring_plan = 1'b1;
      end
      default: begin
        fail($sformatf("unknown order %s", order));
        core_plan = 1'b1;
        ring_plan = 1'b1;
      end
    endcase
  endtask

  // With rst-first the core leaves reset at its minimum length, while the ring's registers are still
  // unknown. The ring's acknowledge is held at one real value, high or with +ack_low low, until the
  // ring's reset has cleared it. An unknown acknowledge would leave the core's quiet count unknown
  // for good in four states, although every real value lets it end.
  task automatic power_up();
    if (order != "rst-first") begin
      release_both();
      return;
    end
    force dut.\u_ring.ack$_DFFE_PP_ .QN = ack_low;     // QN holds the inverted value
    repeat (RESET_EDGES) @(posedge clk);
    #(0.4 * CLK_PERIOD);
    core_plan = 1'b1;
    @(posedge core_held);
    if (ring_cleared)
      fail("the core left reset after the ring's registers had cleared");
    @(posedge ring_clk iff ring_cleared);
    #(0.3 * RING_PERIOD);
    release dut.\u_ring.ack$_DFFE_PP_ .QN;
    $display("XRESET core out of reset before %0.3f ns, acknowledge held %s until then", $realtime,
             ack_low ? "low" : "high");
    repeat (RING_AFTER_CORE) @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_plan = 1'b1;
  endtask

  // The step is clear of the edges of both clocks.
  task automatic joint_reset();
    @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    @(posedge clk);
    #(0.4 * CLK_PERIOD);
    core_plan = 1'b0;
    ring_plan = 1'b0;
    release_both();
  endtask

  // TRAFFIC
  localparam int RB_SAMPLES = 48;
  localparam int RB_RECORDS = 12;
  localparam logic [7:0] RB_TAG = 8'h5a;
  localparam int STREAM_LIMIT = 1000;

  int decisions;
  int ring_words;

  // MODEL CHECK
  // The bench never writes the ring, so every RB is decided under the reset values of the
  // thresholds. A decision taken at dec_* must be the model's, bit for bit, and one taken while
  // none is due fails.
  localparam int STALL_LIMIT = 2000;      // core cycles without a beat or a decision taken
  localparam int SLOTS       = 10;        // contexts of a bank

  logic [127:0] rb_samples[RB_RES];       // beats of the RB that offer_rb sent
  logic [127:0] rb_records[RB_CHN];
  logic [31:0]  model_decisions[$];
  int           model_checks;
  int           model_due;

  function automatic logic [31:0] model_decision(input logic [127:0] samples[RB_RES],
                                                 input logic [127:0] records[RB_CHN],
                                                 input logic [7:0] tag);
    return test_rb(samples, records, PRUNE_RESET, STOP_RESET, NOISE_RESET[15:0], tag);
  endfunction

  always @(core_sample) begin
    if (core_armed && dec_ready && dec_valid === 1'b1) begin
      if (model_decisions.size() == 0) begin
        fail($sformatf("decision %h taken without an RB", dec_data));
      end else begin
        if (dec_data !== model_decisions[0])
          fail($sformatf("decision %0d: got %h (%s), the model gives %s", model_checks, dec_data,
                         decision_text(dec_data), decision_text(model_decisions[0])));
        $display("XRESET decision %h taken at %0.3f ns: %s", dec_data, $realtime, decision_text(dec_data));
        void'(model_decisions.pop_front());
        model_checks++;
      end
    end
  end

  function automatic logic [127:0] random_beat();
    logic [127:0] beat;
    for (int word = 0; word < 4; word++)
      beat[32*word +: 32] = $urandom;
    return beat;
  endfunction

  // Offers beats of one RB on both streams until both are taken in full or the cycles run out.
  // An RB cut short by a reset is left unfinished.
  task automatic offer_rb(input logic [7:0] tag, input int cycles);
    int samples = 0;
    int records = 0;
    @(posedge clk);
    #(CORE_DRIVE);
    repeat (cycles) begin
      smp_valid = samples < RB_SAMPLES;
      smp_first = samples == 0;
      smp_tag   = tag;
      smp_data  = random_beat();
      chn_valid = records < RB_RECORDS;
      chn_first = records == 0;
      chn_tag   = tag;
      chn_data  = random_beat();
      @(core_sample);
      if (smp_valid && smp_ready === 1'b1) begin
        rb_samples[samples] = smp_data;
        samples++;
      end
      if (chn_valid && chn_ready === 1'b1) begin
        rb_records[records] = chn_data;
        records++;
      end
      @(posedge clk);
      #(CORE_DRIVE);
      if (samples == RB_SAMPLES && records == RB_RECORDS)
        break;
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    chn_valid = 1'b0;
    chn_first = 1'b0;
  endtask

  task automatic wait_decision(input int limit);
    int waited = 0;
    while (waited < limit && dec_valid !== 1'b1) begin
      @(core_sample);
      waited++;
    end
    if (dec_valid !== 1'b1) begin
      fail($sformatf("no decision within %0d cycles of the RB", limit));
    end else begin
      decisions++;
      model_due++;
      $display("XRESET decision %h at %0.3f ns", dec_data, $realtime);
      if (dec_data !== model_decision(rb_samples, rb_records, RB_TAG))
        fail($sformatf("decision offered %h (%s), the model gives %s", dec_data, decision_text(dec_data),
                       decision_text(model_decision(rb_samples, rb_records, RB_TAG))));
      else
        model_checks++;
    end
  endtask

  // RBs from the stimulus package, back to back on both streams. With fill_slots the first RB is
  // all zero, so its 25 hypotheses tie for all 48 REs, and the next bank fills in that time. Every
  // context slot then tests an RB over survivor rows that start unknown.
  task automatic send_rbs(input int count, input logic [7:0] first_tag, input bit fill_slots);
    beat_t    smp_beats[$];
    beat_t    chn_beats[$];
    rb_data_t rb;
    int       target;
    int       smp_taken = 0;
    int       chn_taken = 0;
    int       filled = -1;                // RBs taken on both streams at the first decision
    int       progress = -1;
    int       still = 0;
    target = model_checks + count;
    for (int index = 0; index < count; index++) begin
      if (fill_slots && index == 0) begin
        rb.samples = '{default: '0};
        rb.records = '{default: '0};
      end else begin
        rb = make_rb(pick(0, NUM_HYP - 1), 2500.0 + 9000.0 * uniform(), 300.0);
      end
      for (int beat = 0; beat < RB_RES; beat++)
        smp_beats.push_back('{first: beat == 0, tag: first_tag + 8'(index), data: rb.samples[beat]});
      for (int beat = 0; beat < RB_CHN; beat++)
        chn_beats.push_back('{first: beat == 0, tag: first_tag + 8'(index), data: rb.records[beat]});
      model_decisions.push_back(model_decision(rb.samples, rb.records, first_tag + 8'(index)));
      model_due++;
    end

    @(posedge clk);
    #(CORE_DRIVE);
    while (model_checks < target && still < STALL_LIMIT) begin
      smp_valid = smp_beats.size() > 0;
      chn_valid = chn_beats.size() > 0;
      if (smp_valid) begin
        smp_first = smp_beats[0].first;
        smp_tag   = smp_beats[0].tag;
        smp_data  = smp_beats[0].data;
      end
      if (chn_valid) begin
        chn_first = chn_beats[0].first;
        chn_tag   = chn_beats[0].tag;
        chn_data  = chn_beats[0].data;
      end
      @(core_sample);
      if (smp_valid && smp_ready === 1'b1) begin
        void'(smp_beats.pop_front());
        smp_taken++;
      end
      if (chn_valid && chn_ready === 1'b1) begin
        void'(chn_beats.pop_front());
        chn_taken++;
      end
      if (filled < 0 && model_checks > target - count) begin
        filled = smp_taken / RB_RES < chn_taken / RB_CHN ? smp_taken / RB_RES : chn_taken / RB_CHN;
        if (fill_slots && filled <= SLOTS)
          fail($sformatf("%0d RBs in at the first decision, so the second bank was not full", filled));
      end
      if (smp_taken + chn_taken + model_checks != progress)
        still = 0;
      else
        still++;
      progress = smp_taken + chn_taken + model_checks;
      @(posedge clk);
      #(CORE_DRIVE);
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    chn_valid = 1'b0;
    chn_first = 1'b0;
    if (model_checks < target)
      fail($sformatf("%0d of %0d decisions missing after %0d cycles without progress, %0d sample and %0d channel beats not taken",
                     target - model_checks, count, STALL_LIMIT, smp_beats.size(), chn_beats.size()));
    $display("XRESET %0d RBs sent, %0d in at the first decision", count, filled);
  endtask

  // A read of PRUNE comes back with its reset value in place of the data field.
  task automatic read_prune();
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 7'h10, 24'h0};
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    @(ring_sample);
    if (ring_out_valid !== 1'b1 || ring_out_data !== {1'b0, 7'h10, 24'h001000})
      fail($sformatf("ring read of PRUNE gave valid %b word %h", ring_out_valid, ring_out_data));
    else
      ring_words++;
  endtask

  // Words to an address outside the block, which pass unchanged
  task automatic pass_words(input int count);
    @(posedge ring_clk);
    #(RING_DRIVE);
    repeat (count) begin
      ring_in_valid = 1'b1;
      ring_in_data  = {1'b0, 7'h40, 24'($urandom)};
      @(posedge ring_clk);
      #(RING_DRIVE);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // SEQUENCE
  initial begin
    void'($urandom(1));
    $display("XRESET release order %s", order);

    // power-up, then a bank of one RB and a full bank
    power_up();
    idle(400);
    send_rbs(SLOTS + 1, 8'h10, 1'b1);
    idle(100);

    // each reset alone, then both together
    core_reset();
    idle(300);
    ring_reset();
    idle(300);
    joint_reset();
    idle(300);

    // one RB and one ring read, with the decision held back
    dec_ready = 1'b0;
    fork
      offer_rb(RB_TAG, STREAM_LIMIT);
      read_prune();
    join
    wait_decision(3000);
    idle(10);

    // rst_n with a decision offered, then in the middle of an RB
    core_reset();
    dec_ready = 1'b1;
    idle(300);
    fork
      offer_rb(RB_TAG + 8'd1, 40);
      begin
        idle(6);
        core_reset();
      end
    join
    idle(300);

    // ring_rst_n with words passing
    fork
      pass_words(12);
      begin
        repeat (3) @(posedge ring_clk);
        ring_reset();
      end
    join
    idle(200);

    summary();
    $finish;
  end

  // Every port must also have been closed by a reset while high, or its check during reset proved
  // nothing.
  function automatic void summary();
    string names[$] = '{"smp_ready", "chn_ready", "dec_valid", "ring_out_valid"};
    int    known = 0;
    foreach (names[index]) begin
      tally_t count;
      if (!tally.exists(names[index])) begin
        fail($sformatf("%s was never sampled", names[index]));
        continue;
      end
      count = tally[names[index]];
      $display("XRESET %s: %0d samples, %0d in reset, %0d high, %0d closed from high, %0d unknown, %0d high in reset",
               names[index], count.samples, count.in_reset, count.high, count.closed_from_high,
               count.unknown, count.open);
      if (count.closed_from_high == 0)
        fail($sformatf("%s was never closed by a reset while high", names[index]));
      if (count.unknown == 0)
        known++;
    end
    $display("XRESET %0d data words checked with their valid high, %0d decisions, %0d ring reads",
             data_checks, decisions, ring_words);
    $display("XRESET %0d of %0d decisions compared with the model", model_checks, model_due);
    if (model_checks == 0 || model_checks != model_due)
      fail($sformatf("%0d of %0d decisions compared with the model", model_checks, model_due));
    $display("XRESET %0d macro ports watched over %0d samples, %0d with an unknown control",
             xreset_pkg::macros_watched, xreset_pkg::macro_samples, xreset_pkg::macro_failures);
    if (xreset_pkg::macros_watched == 0)
      fail("no macro port was watched");
    if (failures == 0 && xreset_pkg::macro_failures == 0) begin
      $display("reset: %0d control outputs known after reset, %0d decisions match the model, pass",
               known, model_checks);
    end else begin
      $display("reset: %0d of %0d control outputs known after reset, FAIL", known, names.size());
      $error("reset check failed: %0d port failures, %0d macro failures", failures,
             xreset_pkg::macro_failures);
    end
  endfunction

endmodule
