`timescale 1ns/1ps

module sched_tb;
  import iht_model_pkg::c18_t;
  import iht_model_pkg::filter_t;
  import iht_model_pkg::gram_t;
  import iht_model_pkg::zf_t;
  import iht_model_pkg::filter_ports;
  import iht_model_pkg::gram_terms;

  parameter int  LANES    = 12;
  localparam int CONTEXTS = 10;
  localparam int RES      = 48;
  localparam int RECORDS  = 6;
  localparam int RESULT_DELAY = 12;      // hub result after a group's last read
  localparam int TIMEOUT  = 400000;
  localparam int CUT_TOP  = 7;           // cut of an 18-bit G00 or G11
  localparam int SECOND_SHIFTS = 9;      // d below 2^22 after the cut

  int seed       = 1;
  int banks      = 12;
  int fetch_pct  = 100;
  int extra_max  = 0;                    // cycles of matched filter delay beyond the least
  int stop_pct   = 2;                    // groups that stop their context early
  int ready_pct  = 100;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  always #0.5 clk = ~clk;

  // DUT
  logic               swap = 1'b0;
  logic [3:0]         swap_count = '0;
  logic [79:0]        work_tags = '0;
  logic               work_idle;
  logic               work_done;
  logic [20:0]        penalty_unit = '0;
  logic               fetch_valid;
  logic               fetch_ready = 1'b0;
  logic [3:0]         fetch_slot;
  logic [5:0]         fetch_re;
  logic               mf_valid = 1'b0;
  logic [3:0]         mf_slot = '0;
  logic [5:0]         mf_re = '0;
  logic signed [17:0] mf_zs0_i = '0;
  logic signed [17:0] mf_zs0_q = '0;
  logic signed [17:0] mf_zs1_i = '0;
  logic signed [17:0] mf_zs1_q = '0;
  logic        [17:0] mf_e = '0;
  logic               mf_gram_valid = 1'b0;
  logic        [17:0] mf_g00 = '0;
  logic        [17:0] mf_g11 = '0;
  logic signed [17:0] mf_g01_i = '0;
  logic signed [17:0] mf_g01_q = '0;
  logic               issue_valid;
  logic               issue_first;
  logic               issue_last;
  logic [2:0]         issue_pass;
  logic [2:0]         issue_hyp_row;
  logic [3:0]         issue_slot;
  logic [5:0]         issue_row;
  logic [5:0]         issue_re;
  logic               lane_valid;
  logic signed [17:0] lane_zs0_i;
  logic signed [17:0] lane_zs0_q;
  logic signed [17:0] lane_zs1_i;
  logic signed [17:0] lane_zs1_q;
  logic        [17:0] lane_e;
  logic        [17:0] lane_g00;
  logic        [17:0] lane_g11;
  logic signed [17:0] lane_g01_i;
  logic signed [17:0] lane_g01_q;
  logic signed [20:0] lane_gram_plus_real;
  logic signed [20:0] lane_gram_minus_real;
  logic signed [20:0] lane_gram_plus_imag;
  logic signed [20:0] lane_gram_minus_imag;
  logic signed [19:0] lane_zf0_i;
  logic signed [19:0] lane_zf0_q;
  logic signed [19:0] lane_zf1_i;
  logic signed [19:0] lane_zf1_q;
  logic        [17:0] lane_zf_det;
  logic        [20:0] lane_penalty;
  logic               result_valid = 1'b0;
  logic [3:0]         result_slot = '0;
  logic               result_stop = 1'b0;
  logic [2:0]         result_rows = '0;
  logic [23:0]        result_word = '0;
  logic               dec_valid;
  logic               dec_ready = 1'b1;
  logic [31:0]        dec_data;

  sched #(
    .LANES (LANES)
  ) dut (.*);

  // BANK CONTENTS
  filter_t filters [CONTEXTS][RES];
  gram_t   grams   [CONTEXTS][RECORDS];
  int      errors_seen = 0;

  task automatic fail(input string text);
    if (errors_seen < 20)
      $display("BENCH FAIL: %s", text);
    errors_seen++;
  endtask

  function automatic logic [15:0] scaled_field(input int bits);
    int value;
    value = $urandom_range(0, (1 << (bits + 1)) - 1) - (1 << bits);
    return 16'(value);
  endfunction

  // Gram terms of a drawn channel, or drawn directly within the bound that every channel keeps
  function automatic gram_t draw_gram();
    logic [127:0] col0;
    logic [127:0] col1;
    gram_t        gram;
    int           bits0;
    int           bits1;
    longint       bound;
    int           turn;
    int           kind;
    bits0 = $urandom_range(0, 15);
    bits1 = $urandom_range(0, 15);
    for (int f = 0; f < 8; f++) begin
      col0[16*f +: 16] = scaled_field(bits0);
      col1[16*f +: 16] = scaled_field(bits1);
    end
    kind = $urandom % 11;
    case (kind)
      0, 1, 2: gram = gram_terms(col0, col1);
      // parallel columns, whose determinant comes out at or below zero, and nearly parallel ones,
      // whose determinant may lie between zero and the trace
      3, 4, 9: begin
        bits0 = $urandom_range(0, 14);
        turn = $urandom % 4;
        for (int f = 0; f < 8; f++)
          col0[16*f +: 16] = scaled_field(bits0);
        for (int a = 0; a < 4; a++) begin
          case (turn)
            0: col1[32*a +: 32] = col0[32*a +: 32];
            1: col1[32*a +: 32] = {-col0[32*a+16 +: 16], -col0[32*a +: 16]};
            2: col1[32*a +: 32] = {col0[32*a +: 16], -col0[32*a+16 +: 16]};
            default: col1[32*a +: 32] = {-col0[32*a +: 16], col0[32*a+16 +: 16]};
          endcase
        end
        if (kind == 9) begin
          bits1 = $urandom_range(0, 4);
          for (int f = 0; f < 8; f++)
            col1[16*f +: 16] = col1[16*f +: 16] + scaled_field(bits1);
        end
        gram = gram_terms(col0, col1);
      end
      // every field at full scale, the largest sum a channel reaches, or nearly orthogonal columns at
      // full scale, whose determinant takes the second shift to its largest
      5: begin
        if ($urandom % 2) begin
          gram = gram_terms({8{16'h8000}}, {8{16'h8000}});
        end else begin
          for (int f = 0; f < 8; f++) begin
            col0[16*f +: 16] = 16'($urandom_range(29000, 32767));
            col1[16*f +: 16] = f < 4 ? col0[16*f +: 16] : -col0[16*f +: 16];
          end
          gram = gram_terms(col0, col1);
        end
      end
      6: gram = gram_terms('0, '0);
      // cross terms beyond what a channel gives, which put D far below zero
      7: begin
        gram.g00 = 18'($urandom_range(0, 127));
        gram.g11 = 18'($urandom_range(0, 127));
        gram.g01.re = $urandom % 2 ? 18'sd255 : -18'sd256;
        gram.g01.im = $urandom % 2 ? 18'sd255 : -18'sd256;
      end
      // columns too weak for G00 and G11 to reach a unit, whose cross term can still floor to -1
      10: begin
        bits0 = $urandom_range(0, 6);
        bits1 = $urandom_range(0, 6);
        for (int f = 0; f < 8; f++) begin
          col0[16*f +: 16] = scaled_field(bits0);
          col1[16*f +: 16] = scaled_field(bits1);
        end
        gram = gram_terms(col0, col1);
      end
      default: begin
        gram.g00 = 18'($urandom_range(0, (1 << $urandom_range(1, 18)) - 1));
        gram.g11 = 18'($urandom_range(0, (1 << $urandom_range(1, 18)) - 1));
        bound = (longint'(gram.g00) + longint'(gram.g11)) / 2 + 1;
        if (bound > 131071)
          bound = 131071;
        gram.g01.re = 18'(longint'($urandom_range(0, 2 * bound)) - bound);
        gram.g01.im = 18'(longint'($urandom_range(0, 2 * bound)) - bound);
      end
    endcase
    return gram;
  endfunction

  function automatic logic signed [17:0] draw_z(input int kind);
    case (kind)
      0: return 18'($urandom);
      1: case ($urandom % 4)
           0: return 18'sh1ffff;
           1: return -18'sh20000;
           2: return '0;
           default: return 18'($urandom);
         endcase
      default: return 18'(int'($urandom_range(0, 2047)) - 1024);
    endcase
  endfunction

  task automatic draw_bank(input int count);
    int kind;
    for (int s = 0; s < count; s++) begin
      for (int r = 0; r < RECORDS; r++)
        grams[s][r] = draw_gram();
      for (int re = 0; re < RES; re++) begin
        kind = $urandom % 3;
        filters[s][re].zs0.re = draw_z(kind);
        filters[s][re].zs0.im = draw_z(kind);
        filters[s][re].zs1.re = draw_z(kind);
        filters[s][re].zs1.im = draw_z(kind);
        filters[s][re].e = 18'($urandom);
      end
    end
  endtask

  // MATCHED FILTER
  // Results come back in fetch order, six cycles after the take and eight at a record start, plus
  // a random delay. Between results the outputs carry noise, Gram terms included.
  typedef struct {
    longint     due;
    logic [3:0] slot;
    logic [5:0] re;
  } fetch_t;

  fetch_t fetches[$];
  longint now = 0;
  longint last_due = 0;

  always @(posedge clk) begin
    now <= now + 1;
    if (!rst && fetch_valid && fetch_ready) begin
      fetch_t item;
      item.slot = fetch_slot;
      item.re = fetch_re;
      item.due = now + ((fetch_re % 8 == 0) ? 8 : 6) + $urandom_range(0, extra_max);
      if (item.due <= last_due)
        item.due = last_due + 1;
      last_due = item.due;
      fetches.push_back(item);
    end
  end

  always @(negedge clk) begin
    fetch_ready = ($urandom % 100) < fetch_pct;
    mf_valid = 1'b0;
    mf_gram_valid = 1'b0;
    {mf_slot, mf_re, mf_zs0_i, mf_zs0_q, mf_zs1_i, mf_zs1_q, mf_e} = {$urandom, $urandom, $urandom};
    {mf_g00, mf_g11, mf_g01_i, mf_g01_q} = {$urandom, $urandom, $urandom};
    if (fetches.size() != 0 && fetches[0].due == now) begin
      fetch_t  item;
      filter_t filter;
      gram_t   gram;
      item = fetches.pop_front();
      filter = filters[item.slot][item.re];
      gram = grams[item.slot][item.re / 8];
      mf_valid = 1'b1;
      mf_slot = item.slot;
      mf_re = item.re;
      {mf_zs0_i, mf_zs0_q, mf_zs1_i, mf_zs1_q, mf_e} =
        {filter.zs0.re, filter.zs0.im, filter.zs1.re, filter.zs1.im, filter.e};
      if (item.re % 8 == 0) begin
        mf_gram_valid = 1'b1;
        {mf_g00, mf_g11, mf_g01_i, mf_g01_q} = {gram.g00, gram.g11, gram.g01.re, gram.g01.im};
      end
    end
  end

  // HUB
  // Each group's result comes RESULT_DELAY cycles after its last read, keeping a random number of
  // the rows it read, and stops the context at its last RE or at random.
  typedef struct {
    longint      due;
    logic [3:0]  slot;
    logic        stop;
    logic [2:0]  rows;
    logic [23:0] word;
  } result_t;

  result_t results[$];
  logic [23:0] stop_words [CONTEXTS];

  always @(posedge clk) begin
    if (!rst && issue_valid && issue_last) begin
      result_t item;
      item.due = now + RESULT_DELAY;
      item.slot = issue_slot;
      item.stop = issue_re == 6'd47 || ($urandom % 100) < stop_pct;
      item.rows = 3'($urandom_range(1, int'(issue_pass) + 1));
      item.word = 24'($urandom);
      results.push_back(item);
    end
  end

  always @(negedge clk) begin
    result_valid = 1'b0;
    {result_slot, result_stop, result_rows, result_word} = 32'($urandom);
    if (results.size() != 0 && results[0].due == now) begin
      result_t item;
      item = results.pop_front();
      result_valid = 1'b1;
      result_slot = item.slot;
      result_stop = item.stop;
      result_rows = item.rows;
      result_word = item.word;
      if (item.stop)
        stop_words[item.slot] = item.word;
    end
    dec_ready = ($urandom % 100) < ready_pct;
  end

  // LANE BUNDLE
  // Every pass brings its context's RE to the lanes two cycles after its read.
  typedef struct {
    longint     due;
    logic [3:0] slot;
    logic [5:0] re;
  } pass_t;

  pass_t  passes[$];
  logic [20:0] bank_penalty;
  int     checked = 0;
  int     record_starts = 0;
  int     cut_zero = 0;
  int     cut_top = 0;
  int     rank_one = 0;
  int     rank_one_positive = 0;
  int     rank_one_empty = 0;
  int     z_saturated = 0;
  int     u_saturated = 0;
  int     second_counts [SECOND_SHIFTS];

  function automatic longint limit(input longint value, input longint low, input longint high, ref bit hit);
    if (value > high || value < low) begin
      hit = 1'b1;
      return value > high ? high : low;
    end
    return value;
  endfunction

  // The estimates are derived here once more from the Gram terms and z for the coverage figures,
  // and the derivation must agree with the model's.
  function automatic void tally(input filter_t filter, input gram_t gram, input zf_t zf, input int slot,
                                input int re);
    longint a;
    longint b;
    longint cr;
    longint ci;
    longint z [4];
    longint u [4];
    longint det;
    longint trace;
    longint d;
    int     cut;
    int     second;
    bit     z_hit;
    bit     u_hit;
    bit     z_nonzero;
    cut = 0;
    while ((longint'(gram.g00) >> cut) > 2047 || (longint'(gram.g11) >> cut) > 2047)
      cut++;
    a = longint'(gram.g00) >> cut;
    b = longint'(gram.g11) >> cut;
    cr = longint'(gram.g01.re) >>> cut;
    ci = longint'(gram.g01.im) >>> cut;
    z = '{longint'(filter.zs0.re), longint'(filter.zs0.im), longint'(filter.zs1.re), longint'(filter.zs1.im)};
    z_hit = 1'b0;
    z_nonzero = 1'b0;
    foreach (z[k]) begin
      z_nonzero |= z[k] != 0;
      z[k] = limit(z[k] >>> cut, -16384, 16383, z_hit);
    end
    det = a*b - cr*cr - ci*ci;
    trace = a + b;
    if (det < trace) begin
      u = z;
      d = trace;
    end else begin
      u[0] = b*z[0] - cr*z[2] + ci*z[3];
      u[1] = b*z[1] - cr*z[3] - ci*z[2];
      u[2] = a*z[2] - cr*z[0] - ci*z[1];
      u[3] = a*z[3] - cr*z[1] + ci*z[0];
      d = det;
    end
    second = 0;
    while ((d >> second) > 16383)
      second++;
    u_hit = 1'b0;
    foreach (u[k])
      u[k] = limit(u[k] >>> second, -524288, 524287, u_hit);
    if (u[0] != zf.u0r || u[1] != zf.u0i || u[2] != zf.u1r || u[3] != zf.u1i || (d >> second) != zf.d)
      fail($sformatf({"derivation of slot %0d RE %0d: u0 (%0d, %0d) u1 (%0d, %0d) d %0d, the model gives ",
                      "(%0d, %0d) (%0d, %0d) d %0d"}, slot, re, u[0], u[1], u[2], u[3], d >> second,
                     zf.u0r, zf.u0i, zf.u1r, zf.u1i, zf.d));
    cut_zero += cut == 0;
    cut_top += cut == CUT_TOP;
    rank_one += det < trace && trace > 0;
    rank_one_positive += det < trace && det > 0;
    rank_one_empty += det < trace && trace == 0 && z_nonzero;
    z_saturated += z_hit;
    u_saturated += u_hit;
    if (second < SECOND_SHIFTS)
      second_counts[second]++;
    else
      fail($sformatf("second shift %0d at slot %0d RE %0d, beyond what the cut allows", second, slot, re));
  endfunction

  always @(posedge clk) begin
    if (!rst && issue_valid) begin
      pass_t item;
      item.due = now + 2;
      item.slot = issue_slot;
      item.re = issue_re;
      passes.push_back(item);
    end
    if (!rst && lane_valid) begin
      pass_t   item;
      filter_t filter;
      gram_t   gram;
      zf_t     zf;
      if (passes.size() == 0 || passes[0].due != now) begin
        fail($sformatf("lane pass at cycle %0d without a read two cycles before", now));
      end else begin
        item = passes.pop_front();
        filter = filters[item.slot][item.re];
        gram = grams[item.slot][item.re / 8];
        zf = filter_ports(filter, gram);
        if (lane_zs0_i != filter.zs0.re || lane_zs0_q != filter.zs0.im || lane_zs1_i != filter.zs1.re ||
            lane_zs1_q != filter.zs1.im || lane_e != filter.e)
          fail($sformatf("bundle of slot %0d RE %0d holds zs (%0d, %0d) (%0d, %0d) e %0d", item.slot, item.re,
                         lane_zs0_i, lane_zs0_q, lane_zs1_i, lane_zs1_q, lane_e));
        if (lane_g00 != gram.g00 || lane_g11 != gram.g11 || lane_g01_i != gram.g01.re ||
            lane_g01_q != gram.g01.im ||
            lane_gram_plus_real != 21'(gram.g00) + 21'(gram.g11) + 21'(2 * 21'(gram.g01.re)) ||
            lane_gram_minus_real != 21'(gram.g00) + 21'(gram.g11) - 21'(2 * 21'(gram.g01.re)) ||
            lane_gram_plus_imag != 21'(gram.g00) + 21'(gram.g11) + 21'(2 * 21'(gram.g01.im)) ||
            lane_gram_minus_imag != 21'(gram.g00) + 21'(gram.g11) - 21'(2 * 21'(gram.g01.im)))
          fail($sformatf("bundle of slot %0d RE %0d holds Gram terms %0d %0d (%0d, %0d)", item.slot, item.re,
                         lane_g00, lane_g11, lane_g01_i, lane_g01_q));
        if (lane_penalty != bank_penalty)
          fail($sformatf("bundle of slot %0d RE %0d holds penalty %0d, not %0d", item.slot, item.re,
                         lane_penalty, bank_penalty));
        if (lane_zf0_i != zf.u0r || lane_zf0_q != zf.u0i || lane_zf1_i != zf.u1r || lane_zf1_q != zf.u1i)
          fail($sformatf({"estimates of slot %0d RE %0d: u0 (%0d, %0d) u1 (%0d, %0d), ",
                          "expected (%0d, %0d) (%0d, %0d), Gram %0d %0d (%0d, %0d)"},
                         item.slot, item.re, lane_zf0_i, lane_zf0_q, lane_zf1_i, lane_zf1_q,
                         zf.u0r, zf.u0i, zf.u1r, zf.u1i, gram.g00, gram.g11, gram.g01.re, gram.g01.im));
        if (lane_zf_det != zf.d)
          fail($sformatf("det of slot %0d RE %0d: %0d, expected %0d, Gram %0d %0d (%0d, %0d)", item.slot, item.re,
                         lane_zf_det, zf.d, gram.g00, gram.g11, gram.g01.re, gram.g01.im));
        tally(filter, gram, zf, item.slot, item.re);
        record_starts += item.re % 8 == 0;
        checked++;
      end
    end
  end

  // DECISIONS
  int decisions = 0;
  int out_slot = 0;

  always @(posedge clk) begin
    if (!rst && dec_valid && dec_ready) begin
      if (dec_data != {stop_words[out_slot], work_tags[8*out_slot +: 8]})
        fail($sformatf("decision %h for slot %0d, expected %h", dec_data, out_slot,
                       {stop_words[out_slot], work_tags[8*out_slot +: 8]}));
      out_slot++;
      decisions++;
    end
  end

  // RUN
  initial begin
    int count;
    int expected_decisions;
    string shifts;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("banks=%d", banks));
    void'($value$plusargs("fetch_pct=%d", fetch_pct));
    void'($value$plusargs("extra_max=%d", extra_max));
    void'($value$plusargs("stop_pct=%d", stop_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    expected_decisions = 0;
    for (int bank = 0; bank < banks; bank++) begin
      count = (bank % 3 == 0) ? CONTEXTS : $urandom_range(1, CONTEXTS);
      draw_bank(count);
      fork
        wait (work_idle);
        begin
          repeat (TIMEOUT) @(posedge clk);
          fail($sformatf("bank %0d not done after %0d cycles", bank - 1, TIMEOUT));
          $finish;
        end
      join_any
      disable fork;
      @(negedge clk);
      out_slot = 0;
      swap = 1'b1;
      swap_count = 4'(count);
      work_tags = {$urandom, $urandom, $urandom};
      bank_penalty = 21'($urandom);
      penalty_unit = bank_penalty;
      expected_decisions += count;
      @(negedge clk);
      swap = 1'b0;
      repeat (2) @(negedge clk);
    end
    wait (work_idle);
    repeat (4) @(negedge clk);

    if (decisions != expected_decisions)
      fail($sformatf("%0d decisions, expected %0d", decisions, expected_decisions));
    if (passes.size() != 0 || fetches.size() != 0 || results.size() != 0)
      fail($sformatf("%0d passes, %0d fetches and %0d results left over", passes.size(), fetches.size(),
                     results.size()));
    if (record_starts == 0 || cut_zero == 0 || cut_top == 0 || rank_one == 0 || rank_one_positive == 0 ||
        rank_one_empty == 0 || z_saturated == 0 || u_saturated == 0 || second_counts[0] == 0 ||
        second_counts[SECOND_SHIFTS - 1] == 0)
      fail("coverage: a case of the port estimates was not reached");
    $display("%0d passes, %0d at a record start, cut shift 0 in %0d and %0d in %0d", checked, record_starts, cut_zero,
             CUT_TOP, cut_top);
    $display("rank one at T > 0 in %0d, of them 0 < D < T in %0d, rank one at T = 0 with z nonzero in %0d", rank_one,
             rank_one_positive, rank_one_empty);
    $display("z' saturated in %0d, u' saturated in %0d", z_saturated, u_saturated);
    shifts = "";
    foreach (second_counts[k])
      shifts = {shifts, $sformatf(" %0d", second_counts[k])};
    $display("second shift 0 to %0d in%s", SECOND_SHIFTS - 1, shifts);
    if (errors_seen == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors_seen);
    $finish;
  end

endmodule
