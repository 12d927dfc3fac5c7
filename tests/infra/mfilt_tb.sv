`timescale 1ns/1ps

module mfilt_tb #(
  parameter bit GRAM_ARRAY = 1'b0
);
  import iht_pkg::*;
  import iht_model_pkg::filter_t;
  import iht_model_pkg::gram_t;
  import iht_model_pkg::matched_filter;
  import iht_model_pkg::gram_terms;

  // Cycles from the edge that takes a fetch to the edge that samples its result, and between takes
  localparam int LATENCY        = 6;
  localparam int RECORD_LATENCY = GRAM_ARRAY ? 6 : 8;
  localparam int SPACING        = 2;
  localparam int RECORD_SPACING = GRAM_ARRAY ? 2 : 4;

  int seed       = 1;
  int fetches    = 20000;
  int fetch_pct  = 100;
  int extreme    = 0;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  always #0.5 clk = ~clk;

  // DUT AND BUFFERS
  logic                      work_bank;
  logic                      fetch_valid;
  logic                      fetch_ready;
  logic [SLOT_W-1:0]         fetch_slot;
  logic [RE_W-1:0]           fetch_re;
  logic                      re_rd_en;
  logic                      re_rd_bank;
  logic [RE_INDEX_W-1:0]     re_rd_index;
  logic [BEAT_W-1:0]         re_rd_data;
  logic                      rec_rd_en;
  logic                      rec_rd_bank;
  logic [RECORD_INDEX_W-1:0] rec_rd_index;
  logic [RECORD_W-1:0]       rec_rd_data;
  logic                      mf_valid;
  logic [SLOT_W-1:0]         mf_slot;
  logic [RE_W-1:0]           mf_re;
  logic signed [Z_W-1:0]     mf_z0_i;
  logic signed [Z_W-1:0]     mf_z0_q;
  logic signed [Z_W-1:0]     mf_z1_i;
  logic signed [Z_W-1:0]     mf_z1_q;
  logic        [E_W-1:0]     mf_e;
  logic                      mf_gram_valid;
  logic        [POWER_W-1:0] mf_g00;
  logic        [POWER_W-1:0] mf_g11;
  logic signed [Z_W-1:0]     mf_g01_i;
  logic signed [Z_W-1:0]     mf_g01_q;
  logic        [4:0]         mf_cut;

  logic                      re_wr_en;
  logic [RE_INDEX_W-1:0]     re_wr_index;
  logic [BEAT_W-1:0]         re_wr_data;
  logic                      rec_wr_en;
  logic [RECORD_INDEX_W-1:0] rec_wr_index;
  logic [RECORD_W-1:0]       rec_wr_data;

  mfilt #(.GRAM_ARRAY (GRAM_ARRAY)) dut (.*);

  re_buffer u_re_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (re_wr_en),
    .wr_bank  (~work_bank),
    .wr_index (re_wr_index),
    .wr_data  (re_wr_data),
    .rd_en    (re_rd_en),
    .rd_bank  (re_rd_bank),
    .rd_index (re_rd_index),
    .rd_data  (re_rd_data)
  );

  channel_buffer u_channel_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (rec_wr_en),
    .wr_bank  (~work_bank),
    .wr_index (rec_wr_index),
    .wr_data  (rec_wr_data),
    .rd_en    (rec_rd_en),
    .rd_bank  (rec_rd_bank),
    .rd_index (rec_rd_index),
    .rd_data  (rec_rd_data)
  );

  // CONTENTS
  logic [BEAT_W-1:0]   samples [2][512];
  logic [RECORD_W-1:0] records [2][64];

  function automatic logic [15:0] random_field();
    case (extreme ? $urandom % 4 : 4)
      0:       return 16'h8000;
      1:       return 16'h7fff;
      2:       return 16'h8001;
      3:       return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] beat;
    logic [15:0]       level;
    logic              uniform;
    // half of the extreme beats hold one full-scale value everywhere, which drives the sums to their limits
    level   = ($urandom % 2) ? 16'h8000 : 16'h7fff;
    uniform = extreme && ($urandom % 2 == 0);
    for (int field = 0; field < 8; field++)
      beat[16*field +: 16] = uniform ? level : random_field();
    return beat;
  endfunction

  // A column of a record: outside the extreme runs its fields lie between a random span and half
  // of it, with either sign, or all hold -2^15, so that the record's cut takes every value
  function automatic logic [BEAT_W-1:0] random_column();
    logic [BEAT_W-1:0] beat;
    int                span;
    int                magnitude;
    if (extreme)
      return random_beat();
    if ($urandom % 17 == 0)
      return {8{16'h8000}};
    span = $urandom_range(16384, 32767) >> $urandom_range(0, 15);
    for (int field = 0; field < 8; field++) begin
      magnitude = $urandom_range(span / 2, span);
      beat[16*field +: 16] = 16'($urandom % 2 ? -magnitude : magnitude);
    end
    return beat;
  endfunction

  // Fills the bank that is not read, one write a cycle, while fetches go on
  task automatic fill_bank();
    for (int index = 0; index < SLOTS * RB_RES; index++) begin
      @(negedge clk);
      re_wr_en    = 1'b1;
      re_wr_index = RE_INDEX_W'(index);
      re_wr_data  = random_beat();
      samples[~work_bank][index] = re_wr_data;
      rec_wr_en   = (index < SLOTS * RB_RECORDS);
      if (rec_wr_en) begin
        rec_wr_index = RECORD_INDEX_W'(index);
        rec_wr_data  = {random_column(), random_column()};
        records[~work_bank][index] = rec_wr_data;
      end
    end
    @(negedge clk);
    re_wr_en  = 1'b0;
    rec_wr_en = 1'b0;
  endtask

  // FETCHES AND EXPECTED RESULTS
  typedef struct {
    longint     due;
    logic [3:0] slot;
    logic [5:0] re;
    filter_t    filter;
    gram_t      gram;
  } expected_t;

  expected_t expected[$];
  bit        fetching = 1'b0;
  bit        offered = 1'b0;
  int        issued = 0;
  int        checked = 0;
  int        grams = 0;
  int        full_scale = 0;
  int        cut_counts [19];
  int        at_rate = 0;
  int        errors_seen = 0;
  longint    cycle = 0;
  longint    last_take = -100;
  int        spacing = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // An offered fetch stays on the port, unchanged, until it is taken. The payload is random
  // whenever no fetch is offered.
  always @(negedge clk) begin
    if (!offered) begin
      fetch_valid = fetching && ($urandom % 100 < fetch_pct);
      fetch_slot  = SLOT_W'($urandom % SLOTS);
      fetch_re    = RE_W'($urandom % RB_RES);
      offered     = fetch_valid;
    end
  end

  // HANDSHAKE AND RATE
  // Once the array is free again a fetch on the port must be taken, and never before.
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown(fetch_ready)) begin
        $display("BENCH FAIL: fetch_ready unknown at cycle %0d", cycle);
        errors_seen++;
      end
      if (fetch_valid && fetch_ready && cycle - last_take < spacing) begin
        $display("BENCH FAIL: fetch taken %0d cycles after the one before, at cycle %0d",
                 cycle - last_take, cycle);
        errors_seen++;
      end
      if (fetch_valid && !fetch_ready && cycle - last_take >= spacing) begin
        $display("BENCH FAIL: fetch refused %0d cycles after the one before, at cycle %0d",
                 cycle - last_take, cycle);
        errors_seen++;
      end
      if (fetch_valid && cycle - last_take == spacing)
        at_rate++;
    end

    if (!rst && fetch_valid && fetch_ready) begin
      expected_t item;
      logic [RECORD_W-1:0] record;
      logic                record_start;
      record       = records[work_bank][RB_RECORDS * fetch_slot + fetch_re / 8];
      record_start = (fetch_re % 8 == 0);
      item.due     = cycle + (record_start ? RECORD_LATENCY : LATENCY);
      item.slot    = fetch_slot;
      item.re      = fetch_re;
      item.filter  = matched_filter(samples[work_bank][RB_RES * fetch_slot + fetch_re], record[127:0], record[255:128]);
      item.gram    = gram_terms(record[127:0], record[255:128]);
      expected.push_back(item);
      issued++;
      offered   = 1'b0;
      last_take = cycle;
      spacing   = record_start ? RECORD_SPACING : SPACING;
    end
  end

  always @(posedge clk) begin
    if (!rst && mf_valid) begin
      expected_t item;
      if (expected.size() == 0) begin
        $display("BENCH FAIL: result without a fetch at cycle %0d", cycle);
        errors_seen++;
      end else begin
        item = expected.pop_front();
        if (cycle != item.due) begin
          $display("BENCH FAIL: result at cycle %0d, due at %0d", cycle, item.due);
          errors_seen++;
        end
        if (mf_slot != item.slot || mf_re != item.re) begin
          $display("BENCH FAIL: slot %0d RE %0d, expected %0d %0d", mf_slot, mf_re, item.slot, item.re);
          errors_seen++;
        end
        if (mf_z0_i != item.filter.z0.re || mf_z0_q != item.filter.z0.im ||
            mf_z1_i != item.filter.z1.re || mf_z1_q != item.filter.z1.im || mf_e != item.filter.e) begin
          $display("BENCH FAIL: slot %0d RE %0d: z0 %0d %0d z1 %0d %0d e %0d, expected %0d %0d %0d %0d %0d",
                   mf_slot, mf_re, mf_z0_i, mf_z0_q, mf_z1_i, mf_z1_q, mf_e,
                   item.filter.z0.re, item.filter.z0.im, item.filter.z1.re, item.filter.z1.im, item.filter.e);
          errors_seen++;
        end
        if (mf_gram_valid != (item.re % 8 == 0)) begin
          $display("BENCH FAIL: Gram valid %b for RE %0d", mf_gram_valid, item.re);
          errors_seen++;
        end
        if (mf_gram_valid) begin
          int cut;
          grams++;
          if (mf_g00 != item.gram.g00_exact || mf_g11 != item.gram.g11_exact ||
              mf_g01_i != item.gram.g01_exact.re || mf_g01_q != item.gram.g01_exact.im) begin
            $display("BENCH FAIL: Gram of slot %0d RE %0d: %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                     mf_slot, mf_re, mf_g00, mf_g11, mf_g01_i, mf_g01_q, item.gram.g00_exact,
                     item.gram.g11_exact, item.gram.g01_exact.re, item.gram.g01_exact.im);
            errors_seen++;
          end

          // the least shift that takes G00 and G11 below 2^16
          cut = 0;
          while ((longint'(item.gram.g00_exact) >> cut) > 65535 || (longint'(item.gram.g11_exact) >> cut) > 65535)
            cut++;
          cut_counts[cut]++;
          if (mf_cut != 5'(cut)) begin
            $display("BENCH FAIL: cut of slot %0d RE %0d: %0d, expected %0d for G00 %0d and G11 %0d", mf_slot,
                     mf_re, mf_cut, cut, item.gram.g00_exact, item.gram.g11_exact);
            errors_seen++;
          end
        end
        if (mf_z0_i >= 35'sh200000000 || mf_g01_i >= 35'sh200000000 || mf_g01_i <= -35'sh200000000)
          full_scale++;
        checked++;
      end
    end else if (!rst && mf_gram_valid) begin
      $display("BENCH FAIL: Gram valid without a result at cycle %0d", cycle);
      errors_seen++;
    end
  end

  // RUN
  initial begin
    string shifts;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fetches=%d", fetches));
    void'($value$plusargs("fetch_pct=%d", fetch_pct));
    void'($value$plusargs("extreme=%d", extreme));
    void'($urandom(seed));

    work_bank = 1'b1;
    re_wr_en  = 1'b0;
    rec_wr_en = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // bank 0 filled while idle, then each bank read while the other fills
    fill_bank();
    for (int round = 0; round < 4; round++) begin
      @(negedge clk);
      work_bank = ~work_bank;
      fetching  = 1'b1;
      fork
        fill_bank();
        wait (issued >= (round + 1) * fetches / 4);
      join
      fetching = 1'b0;
      wait (!offered);
      repeat (RECORD_LATENCY + 2) @(posedge clk);
    end

    if (expected.size() != 0 || checked != issued) begin
      $display("BENCH FAIL: %0d fetches, %0d results", issued, checked);
      errors_seen++;
    end
    if (at_rate == 0) begin
      $display("BENCH FAIL: no fetch was offered as soon as the array was free");
      errors_seen++;
    end
    foreach (cut_counts[k])
      if (!extreme && cut_counts[k] == 0) begin
        $display("BENCH FAIL: coverage: no record with cut %0d", k);
        errors_seen++;
      end
    $display("%0d results, %0d with Gram terms, %0d at 2^33, %0d fetches offered at the full rate",
             checked, grams, full_scale, at_rate);
    shifts = "";
    foreach (cut_counts[k])
      shifts = {shifts, $sformatf(" %0d", cut_counts[k])};
    $display("cut 0 to 18 in%s", shifts);
    if (errors_seen == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors_seen);
    $finish;
  end

endmodule
