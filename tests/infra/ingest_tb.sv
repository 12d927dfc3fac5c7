`timescale 1ns/1ps

module ingest_tb;
  import iht_pkg::*;
  import iht_model_pkg::beat_head_t;
  import iht_model_pkg::rb_pair_t;
  import iht_model_pkg::frame_streams;

  // STIMULUS SETTINGS
  int seed      = 1;
  int rbs       = 400;
  int error_pct = 10;
  int gap_pct   = 20;
  int busy_max  = 300;
  int drain_max = 40;
  int off_pct   = 0;
  int first_tag = 250;
  int saturate  = 0;
  int flicker   = 0;
  bit clean;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  always #0.5 clk = ~clk;

  // DUT
  logic                      smp_valid;
  logic                      smp_ready;
  logic                      smp_first;
  logic [TAG_W-1:0]          smp_tag;
  logic [BEAT_W-1:0]         smp_data;
  logic                      chn_valid;
  logic                      chn_ready;
  logic                      chn_first;
  logic [TAG_W-1:0]          chn_tag;
  logic [BEAT_W-1:0]         chn_data;
  logic                      re_wr_en;
  logic                      re_wr_bank;
  logic [RE_INDEX_W-1:0]     re_wr_index;
  logic [BEAT_W-1:0]         re_wr_data;
  logic                      rec_wr_en;
  logic                      rec_wr_bank;
  logic [RECORD_INDEX_W-1:0] rec_wr_index;
  logic [RECORD_W-1:0]       rec_wr_data;
  logic                      work_bank;
  logic                      swap;
  logic                      swap_take;
  logic [SLOT_W-1:0]         swap_count;
  logic [TAGS_W-1:0]         work_tags;
  logic                      work_idle;
  logic                      work_done;
  logic                      enable;
  logic [ERRORS_W-1:0]       error_count;

  ingest dut (.*);

  // STREAMS
  typedef struct {
    logic              first;
    logic [TAG_W-1:0]  tag;
    logic [BEAT_W-1:0] data;
  } beat_t;

  beat_t smp_beats[$];
  beat_t chn_beats[$];

  function automatic logic [BEAT_W-1:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic push_rb(inout beat_t beats[$], input int length, input logic [TAG_W-1:0] tag);
    beat_t beat;
    int    cut;
    int    flip;
    int    kind;
    cut  = length;
    flip = -1;
    kind = ($urandom % 100 < error_pct) ? 1 + $urandom % 4 : 0;
    if (kind == 1)
      return;                                   // RB missing on this stream
    if (kind == 2)
      cut = 1 + $urandom % (length - 1);        // next first beat comes early
    if (kind == 3)
      flip = 1 + $urandom % (length - 1);       // tag changes inside the RB
    for (int i = 0; i < cut; i++) begin
      beat.first = (i == 0);
      beat.tag   = (i == flip) ? tag + 8'd1 + 8'($urandom % 200) : tag;
      beat.data  = random_data();
      beats.push_back(beat);
    end
    if (kind == 4)
      repeat (1 + $urandom % 3) begin           // stray beats after the RB
        beat.first = 1'b0;
        beat.tag   = tag;
        beat.data  = random_data();
        beats.push_back(beat);
      end
  endtask

  task automatic build_streams();
    beat_t beat;
    // lone first beats whose tags never pair: every sample beat is dropped as the older RB
    if (saturate) begin
      repeat (70000) begin
        beat = '{first: 1'b1, tag: 8'h10, data: '0};
        smp_beats.push_back(beat);
      end
      beat = '{first: 1'b1, tag: 8'h11, data: '0};
      chn_beats.push_back(beat);
      return;
    end
    // a stream may start inside an RB: those beats are dropped without an error
    repeat ($urandom % 5) begin
      beat = '{first: 1'b0, tag: 8'h11, data: random_data()};
      smp_beats.push_back(beat);
    end
    repeat ($urandom % 3) begin
      beat = '{first: 1'b0, tag: 8'h22, data: random_data()};
      chn_beats.push_back(beat);
    end
    for (int rb = 0; rb < rbs; rb++) begin
      push_rb(smp_beats, RB_RES, TAG_W'(first_tag + rb));
      push_rb(chn_beats, RB_CHN_BEATS, TAG_W'(first_tag + rb));
    end
    // a clean RB at the end completes any RB that a cut stream left open
    error_pct = 0;
    push_rb(smp_beats, RB_RES, TAG_W'(first_tag + rbs));
    push_rb(chn_beats, RB_CHN_BEATS, TAG_W'(first_tag + rbs));
  endtask

  // DRIVERS
  int smp_pos = 0;
  int chn_pos = 0;
  int smp_offered = -1;
  int chn_offered = -1;

  // the top closes the ports during reset
  always @(posedge clk) begin
    if (smp_valid && smp_ready && !rst)
      smp_pos <= smp_pos + 1;
    if (chn_valid && chn_ready && !rst)
      chn_pos <= chn_pos + 1;
  end

  // A source keeps a beat offered until it is taken, unless flicker lets it withdraw the beat
  always @(negedge clk) begin
    smp_valid = (smp_pos < smp_beats.size())
              && ((!flicker && smp_valid && smp_pos == smp_offered) || $urandom % 100 >= gap_pct);
    chn_valid = (chn_pos < chn_beats.size())
              && ((!flicker && chn_valid && chn_pos == chn_offered) || $urandom % 100 >= gap_pct);
    smp_offered = smp_pos;
    chn_offered = chn_pos;
    if (smp_pos < smp_beats.size()) begin
      smp_first = smp_beats[smp_pos].first;
      smp_tag   = smp_beats[smp_pos].tag;
      smp_data  = smp_beats[smp_pos].data;
    end else begin
      {smp_first, smp_tag, smp_data} = 'x;
    end
    if (chn_pos < chn_beats.size()) begin
      chn_first = chn_beats[chn_pos].first;
      chn_tag   = chn_beats[chn_pos].tag;
      chn_data  = chn_beats[chn_pos].data;
    end else begin
      {chn_first, chn_tag, chn_data} = 'x;
    end
  end

  // BUFFERS AND THE WORKING SIDE
  logic [BEAT_W-1:0]   re_memory  [2][512];
  logic [RECORD_W-1:0] rec_memory [2][64];
  int errors_seen = 0;

  always @(posedge clk) begin
    if (re_wr_en)
      re_memory[re_wr_bank][re_wr_index] <= re_wr_data;
    if (rec_wr_en)
      rec_memory[rec_wr_bank][rec_wr_index] <= rec_wr_data;
    if (!rst && re_wr_en && re_wr_bank == work_bank) begin
      $display("BENCH FAIL: sample write into the working bank at %0t", $time);
      errors_seen++;
    end
    if (!rst && rec_wr_en && rec_wr_bank == work_bank) begin
      $display("BENCH FAIL: record write into the working bank at %0t", $time);
      errors_seen++;
    end
  end

  // The working side is done once its last context has stopped, and idle once the last decision
  // has also been taken at the output, which takes at least one more cycle.
  int busy_cycles = 0;
  int drain_cycles = 0;

  always @(posedge clk) begin
    if (rst) begin
      work_done    <= 1'b1;
      work_idle    <= 1'b1;
      busy_cycles  <= 0;
      drain_cycles <= 0;
    end else if (swap) begin
      work_done    <= 1'b0;
      work_idle    <= 1'b0;
      busy_cycles  <= $urandom % (busy_max + 1);
      drain_cycles <= $urandom % (drain_max + 1);
    end else if (busy_cycles > 0) begin
      busy_cycles <= busy_cycles - 1;
    end else if (!work_done) begin
      work_done <= 1'b1;
    end else if (drain_cycles > 0) begin
      drain_cycles <= drain_cycles - 1;
    end else begin
      work_idle <= 1'b1;
    end
  end

  always @(negedge clk)
    enable = ($urandom % 1000 >= off_pct * 10) ? 1'b1 : (($urandom % 4) == 0 ? 1'b0 : enable);

  // CHECK AT EACH SWAP
  rb_pair_t expected[$];
  int       expected_errors;
  int       next_rb = 0;
  int       swaps = 0;

  always @(posedge clk) begin
    if (!rst && swap) begin
      swaps++;
      if (swap_count == 0 || swap_count > SLOTS) begin
        $display("BENCH FAIL: swap with %0d RBs", swap_count);
        errors_seen++;
      end
      for (int slot = 0; slot < swap_count; slot++) begin
        rb_pair_t rb;
        if (next_rb >= expected.size()) begin
          $display("BENCH FAIL: swap %0d holds more RBs than were sent", swaps);
          errors_seen++;
          break;
        end
        rb = expected[next_rb];
        if (work_tags[TAG_W*slot +: TAG_W] != rb.tag) begin
          $display("BENCH FAIL: swap %0d slot %0d tag %h, expected %h", swaps, slot,
                   work_tags[TAG_W*slot +: TAG_W], rb.tag);
          errors_seen++;
        end
        for (int re = 0; re < RB_RES; re++)
          if (re_memory[work_bank][RB_RES*slot + re] !== smp_beats[rb.smp_start + re].data) begin
            $display("BENCH FAIL: swap %0d slot %0d RE %0d differs", swaps, slot, re);
            errors_seen++;
          end
        for (int record = 0; record < RB_RECORDS; record++)
          if (rec_memory[work_bank][RB_RECORDS*slot + record] !==
              {chn_beats[rb.chn_start + 2*record + 1].data, chn_beats[rb.chn_start + 2*record].data}) begin
            $display("BENCH FAIL: swap %0d slot %0d record %0d differs", swaps, slot, record);
            errors_seen++;
          end
        next_rb++;
      end
    end
  end

  // SWAP RULES
  // An RB of the reference framing counts as complete once its last beats on both streams were
  // taken, which is never later than ingest completes it. The filling bank is empty again in the
  // cycle in which swap is high.
  int   completed = 0;
  int   delivered = 0;
  int   hold_cycles = 0;
  logic idle_before = 1'b0;

  always @(posedge clk) begin
    int filling;
    while (completed < expected.size() && smp_pos > expected[completed].smp_start + RB_RES - 1
           && chn_pos > expected[completed].chn_start + RB_CHN_BEATS - 1)
      completed++;
    filling = completed - delivered - (swap ? int'(swap_count) : 0);
    if (!rst) begin
      if (dut.start && work_done && filling > 0) begin
        $display("BENCH FAIL: RB started at %0t with the working side done and %0d RBs in the filling bank",
                 $time, filling);
        errors_seen++;
      end
      if (swap && !idle_before) begin
        $display("BENCH FAIL: swap at %0t while the working side was busy", $time);
        errors_seen++;
      end
      if (swap && completed - delivered != int'(swap_count)) begin
        $display("BENCH FAIL: swap of %0d RBs at %0t, %0d complete at the ports", swap_count, $time,
                 completed - delivered);
        errors_seen++;
      end
      if (work_done && filling > 0)
        hold_cycles++;
    end
    if (!rst && swap)
      delivered <= delivered + int'(swap_count);
    idle_before <= work_idle;
  end

  // BANK MEMBERSHIP AT THE PORTS
  // Without framing errors a first beat is taken only when its RB starts, so the RBs whose first
  // beats were both taken since the last swap are exactly the RBs of the next swap.
  int started_since_swap = 0;
  int smp_first_taken = 0;
  int chn_first_taken = 0;

  always @(posedge clk) begin
    if (!rst && clean && !saturate) begin
      if (swap) begin
        if (swap_count != started_since_swap) begin
          $display("BENCH FAIL: swap of %0d RBs, %0d started at the ports since the last swap",
                   swap_count, started_since_swap);
          errors_seen++;
        end
        started_since_swap = 0;
      end
      if (smp_valid && smp_ready && smp_first)
        smp_first_taken++;
      if (chn_valid && chn_ready && chn_first)
        chn_first_taken++;
      if (smp_first_taken > 0 && chn_first_taken > 0) begin
        smp_first_taken--;
        chn_first_taken--;
        started_since_swap++;
        if (started_since_swap > SLOTS) begin
          $display("BENCH FAIL: an eleventh RB started in one bank at %0t", $time);
          errors_seen++;
        end
      end
    end
  end

  // WAITING AND ENABLE
  // Between RBs a first beat is taken only once its RB has started or it is being dropped, but
  // for the blind take in the first cycle after reset. No RB starts while the enable is low.
  bit after_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (after_reset && smp_valid && smp_ready && smp_first && !dut.running[0] && !dut.discard[0]) begin
        $display("BENCH FAIL: waiting sample first beat taken at %0t", $time);
        errors_seen++;
      end
      if (after_reset && chn_valid && chn_ready && chn_first && !dut.running[1] && !dut.discard[1]) begin
        $display("BENCH FAIL: waiting channel first beat taken at %0t", $time);
        errors_seen++;
      end
      if (dut.start && !enable) begin
        $display("BENCH FAIL: RB started with the enable low at %0t", $time);
        errors_seen++;
      end
    end
    after_reset <= !rst;
  end

  // RUN
  initial begin
    beat_head_t smp_heads[$];
    beat_head_t chn_heads[$];
    int         quiet;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rbs=%d", rbs));
    void'($value$plusargs("error_pct=%d", error_pct));
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("busy_max=%d", busy_max));
    void'($value$plusargs("drain_max=%d", drain_max));
    void'($value$plusargs("off_pct=%d", off_pct));
    void'($value$plusargs("saturate=%d", saturate));
    void'($value$plusargs("flicker=%d", flicker));
    clean = (error_pct == 0);
    void'($urandom(seed));

    build_streams();
    foreach (smp_beats[i])
      smp_heads.push_back('{first: smp_beats[i].first, tag: smp_beats[i].tag});
    foreach (chn_beats[i])
      chn_heads.push_back('{first: chn_beats[i].first, tag: chn_beats[i].tag});
    frame_streams(smp_heads, chn_heads, 0, 0, expected, expected_errors);
    $display("streams: %0d sample beats, %0d channel beats, %0d RBs expected, %0d errors expected",
             smp_beats.size(), chn_beats.size(), expected.size(), expected_errors);

    enable = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // run until both streams are used up and the last bank has swapped and gone idle
    quiet = 0;
    while (quiet < 2000) begin
      int taken;
      taken = smp_pos + chn_pos;
      @(posedge clk);
      if (swap || re_wr_en || rec_wr_en || !work_idle || smp_pos + chn_pos != taken)
        quiet = 0;
      else
        quiet++;
      if ($time > 64'd500_000_000) begin
        $display("BENCH FAIL: watchdog");
        errors_seen++;
        break;
      end
    end

    if (next_rb != expected.size()) begin
      $display("BENCH FAIL: %0d RBs reached the working bank, %0d expected", next_rb, expected.size());
      errors_seen++;
    end
    if (expected_errors > 65535)
      expected_errors = 65535;
    if (error_count != ERRORS_W'(expected_errors)) begin
      $display("BENCH FAIL: error count %0d, expected %0d", error_count, expected_errors);
      errors_seen++;
    end
    if (expected.size() > SLOTS && hold_cycles == 0) begin
      $display("BENCH FAIL: the working side was never done with RBs waiting to swap");
      errors_seen++;
    end
    $display("%0d swaps, %0d RBs, %0d framing errors, %0d sample and %0d channel beats taken",
             swaps, next_rb, error_count, smp_pos, chn_pos);
    $display("%0d cycles with the working side done and the filling bank holding an RB", hold_cycles);
    if (errors_seen == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors_seen);
    $finish;
  end

endmodule
