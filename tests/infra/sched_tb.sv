`timescale 1ns/1ps

module sched_tb;
  import iht_model_pkg::c18_t;
  import iht_model_pkg::filter_t;
  import iht_model_pkg::gram_t;
  import iht_model_pkg::zf_t;
  import iht_model_pkg::filter_ports;
  import iht_model_pkg::gram_terms;
  import iht_model_pkg::sat18;

  parameter int  LANES    = 12;
  localparam int CONTEXTS = 10;
  localparam int RES      = 48;
  localparam int RECORDS  = 6;
  localparam int RESULT_DELAY = 12;      // hub result after a group's last read
  localparam int TIMEOUT  = 400000;
  localparam int CUTS     = 19;          // cut of a 34-bit G00 or G11, 0 to 18
  localparam int SECOND_SHIFTS = 19;     // d below 2^32 after the cut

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
  logic signed [34:0] mf_z0_i = '0;
  logic signed [34:0] mf_z0_q = '0;
  logic signed [34:0] mf_z1_i = '0;
  logic signed [34:0] mf_z1_q = '0;
  logic        [17:0] mf_e = '0;
  logic               mf_gram_valid = 1'b0;
  logic        [33:0] mf_g00 = '0;
  logic        [33:0] mf_g11 = '0;
  logic signed [34:0] mf_g01_i = '0;
  logic signed [34:0] mf_g01_q = '0;
  logic        [4:0]  mf_cut = '0;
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

  function automatic longint wide(input int bits);
    return (longint'($urandom) << 32 | longint'($urandom)) & ((longint'(1) << bits) - 1);
  endfunction

  // Shift of a record, as the matched filter finds it: the least that takes G00 and G11 below 2^16
  function automatic logic [4:0] record_cut(input gram_t gram);
    int cut;
    cut = 0;
    while ((longint'(gram.g00_exact) >> cut) > 65535 || (longint'(gram.g11_exact) >> cut) > 65535)
      cut++;
    return 5'(cut);
  endfunction

  // Exact Gram terms given, with the shifted ones of the metric beside them
  function automatic gram_t exact_gram(input longint g00, input longint g11, input longint g01_re,
                                       input longint g01_im);
    gram_t gram;
    gram.g00_exact = 34'(g00);
    gram.g11_exact = 34'(g11);
    gram.g01_exact.re = 35'(g01_re);
    gram.g01_exact.im = 35'(g01_im);
    gram.g00 = 18'(g00 >> 16);
    gram.g11 = 18'(g11 >> 16);
    gram.g01.re = 18'(sat18(g01_re >>> 16));
    gram.g01.im = 18'(sat18(g01_im >>> 16));
    return gram;
  endfunction

  // G' made for a second shift k, each record of the kind taking the next k in turn. Up to k = 1 G'
  // stays below 2^15, which only cut 0 gives, and d is the trace of a lone column. At k = 2 and 3 d
  // is the trace of a lone or a parallel column, and from k = 4 on it is the determinant of
  // orthogonal columns. From k = 2 on the records also take every cut in turn.
  int second_turn = 0;
  int cut_turn = 0;

  function automatic gram_t second_gram();
    longint a;
    longint b;
    longint cr;
    longint low;
    longint high;
    int     k;
    int     cut;
    k = second_turn % SECOND_SHIFTS;
    second_turn++;
    b = 0;
    cr = 0;
    if (k <= 2) begin
      low = k == 0 ? 0 : longint'(1) << (13 + k);
      a = low + longint'($urandom_range(0, 32'((k == 0 ? 16384 : low) - 1)));
    end else begin
      a = 32768 + longint'($urandom_range(0, 32767));
      if (k == 3) begin
        b = 65536 - a + longint'($urandom_range(0, 32'(a - 1)));
        cr = longint'($floor($sqrt(real'(a) * real'(b))));
      end else begin
        // b from 2^(13 + k) / a to 2^(14 + k) / a, where a = 2^15 leaves no room at k = 18
        if (k == 18)
          a = 46341 + longint'($urandom_range(0, 65535 - 46341));
        low = ((longint'(1) << (13 + k)) + a - 1) / a;
        high = ((longint'(1) << (14 + k)) - 1) / a;
        if (high > 65535)
          high = 65535;
        b = low + longint'($urandom_range(0, 32'(high - low)));
      end
    end
    if ($urandom % 2) begin
      low = a;
      a = b;
      b = low;
    end
    cut = 0;
    if (k >= 2) begin
      cut = cut_turn % CUTS;
      cut_turn++;
    end
    return exact_gram((a << cut) + wide(cut), (b << cut) + wide(cut), (cr <<< cut) + wide(cut), wide(cut));
  endfunction

  // Gram terms of a drawn channel, or drawn directly within the bound that every channel keeps
  function automatic gram_t draw_gram();
    logic [127:0] col0;
    logic [127:0] col1;
    gram_t        gram;
    int           bits0;
    int           bits1;
    longint       g00;
    longint       g11;
    longint       bound;
    int           turn;
    int           kind;
    bits0 = $urandom_range(0, 15);
    bits1 = $urandom_range(0, 15);
    for (int f = 0; f < 8; f++) begin
      col0[16*f +: 16] = scaled_field(bits0);
      col1[16*f +: 16] = scaled_field(bits1);
    end
    kind = $urandom % 12;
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
      // cross terms beyond what a channel gives, which put D far below zero, also under a zero trace
      7: begin
        g00 = $urandom % 3 ? longint'($urandom_range(0, 127)) : 0;
        g11 = g00 == 0 ? 0 : longint'($urandom_range(0, 127));
        gram = exact_gram(g00, g11, $urandom % 2 ? 255 : -256, $urandom % 2 ? 255 : -256);
      end
      // weak columns, whose terms stay below 2^16 and the cut at 0
      10: begin
        bits0 = $urandom_range(0, 6);
        bits1 = $urandom_range(0, 6);
        for (int f = 0; f < 8; f++) begin
          col0[16*f +: 16] = scaled_field(bits0);
          col1[16*f +: 16] = scaled_field(bits1);
        end
        gram = gram_terms(col0, col1);
      end
      11: gram = second_gram();
      default: begin
        g00 = wide($urandom_range(1, 34));
        g11 = wide($urandom_range(1, 34));
        bound = (g00 + g11) / 2;
        gram = exact_gram(g00, g11, longint'(wide(36) % (2 * bound + 1)) - bound,
                          longint'(wide(36) % (2 * bound + 1)) - bound);
      end
    endcase
    return gram;
  endfunction

  // uniform over [-2^(bits - 1), 2^(bits - 1))
  function automatic longint signed_wide(input int bits);
    return wide(bits) - (longint'(1) << (bits - 1));
  endfunction

  // z of every width up to the port's, at the port's ends, or 0
  function automatic longint draw_z(input int kind);
    case (kind)
      0: return signed_wide(35);
      1: case ($urandom % 4)
           0: return (longint'(1) << 34) - 1;
           1: return -(longint'(1) << 34);
           2: return 0;
           default: return signed_wide(35);
         endcase
      default: return signed_wide($urandom_range(1, 35));
    endcase
  endfunction

  function automatic filter_t make_filter(input longint z [4], input logic [17:0] e);
    filter_t filter;
    filter.z0.re = 35'(z[0]);
    filter.z0.im = 35'(z[1]);
    filter.z1.re = 35'(z[2]);
    filter.z1.im = 35'(z[3]);
    filter.zs0.re = 18'(sat18(longint'(filter.z0.re) >>> 16));
    filter.zs0.im = 18'(sat18(longint'(filter.z0.im) >>> 16));
    filter.zs1.re = 18'(sat18(longint'(filter.z1.re) >>> 16));
    filter.zs1.im = 18'(sat18(longint'(filter.z1.im) >>> 16));
    filter.e = e;
    return filter;
  endfunction

  task automatic draw_bank(input int count);
    int     kind;
    longint z [4];
    // Every RB reaches the lanes with its first record, so half of the first records take the next
    // second shift and cut in turn.
    for (int s = 0; s < count; s++) begin
      for (int r = 0; r < RECORDS; r++)
        grams[s][r] = r == 0 && $urandom % 2 ? second_gram() : draw_gram();
      for (int re = 0; re < RES; re++) begin
        kind = $urandom % 3;
        foreach (z[k])
          z[k] = draw_z(kind);
        filters[s][re] = make_filter(z, 18'($urandom));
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
    {mf_slot, mf_re, mf_e} = $urandom;
    {mf_z0_i, mf_z0_q, mf_z1_i, mf_z1_q} = {$urandom, $urandom, $urandom, $urandom, $urandom};
    {mf_g00, mf_g11, mf_g01_i, mf_g01_q, mf_cut} = {$urandom, $urandom, $urandom, $urandom, $urandom};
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
      {mf_z0_i, mf_z0_q, mf_z1_i, mf_z1_q, mf_e} =
        {filter.z0.re, filter.z0.im, filter.z1.re, filter.z1.im, filter.e};
      if (item.re % 8 == 0) begin
        mf_gram_valid = 1'b1;
        {mf_g00, mf_g11, mf_g01_i, mf_g01_q} =
          {gram.g00_exact, gram.g11_exact, gram.g01_exact.re, gram.g01_exact.im};
        mf_cut = record_cut(gram);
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
  int     rank_one = 0;
  int     rank_one_positive = 0;
  int     rank_one_empty = 0;
  int     z_saturated [2];                // low, high
  int     u_saturated [2];
  int     cut_counts [CUTS];
  int     second_counts [SECOND_SHIFTS];

  // value held to [low, high], noting a hold at the low end in hits[0] and at the high end in hits[1]
  function automatic longint limit(input longint value, input longint low, input longint high, ref bit hits [2]);
    if (value < low) begin
      hits[0] = 1'b1;
      return low;
    end
    if (value > high) begin
      hits[1] = 1'b1;
      return high;
    end
    return value;
  endfunction

  // The estimates are derived here once more from the exact Gram terms and z for the coverage
  // figures, and the derivation must agree with the model's.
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
    bit     z_hits [2];
    bit     u_hits [2];
    bit     z_nonzero;
    cut = 0;
    while ((longint'(gram.g00_exact) >> cut) > 65535 || (longint'(gram.g11_exact) >> cut) > 65535)
      cut++;
    a = longint'(gram.g00_exact) >> cut;
    b = longint'(gram.g11_exact) >> cut;
    cr = longint'(gram.g01_exact.re) >>> cut;
    ci = longint'(gram.g01_exact.im) >>> cut;
    z = '{longint'(filter.z0.re), longint'(filter.z0.im), longint'(filter.z1.re), longint'(filter.z1.im)};
    z_hits = '{1'b0, 1'b0};
    z_nonzero = 1'b0;
    foreach (z[k]) begin
      z_nonzero |= z[k] != 0;
      z[k] = limit(z[k] >>> cut, -524288, 524287, z_hits);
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
    u_hits = '{1'b0, 1'b0};
    foreach (u[k])
      u[k] = limit(u[k] >>> second, -524288, 524287, u_hits);
    if (u[0] != zf.u0r || u[1] != zf.u0i || u[2] != zf.u1r || u[3] != zf.u1i || (d >> second) != zf.d)
      fail($sformatf({"derivation of slot %0d RE %0d: u0 (%0d, %0d) u1 (%0d, %0d) d %0d, the model gives ",
                      "(%0d, %0d) (%0d, %0d) d %0d"}, slot, re, u[0], u[1], u[2], u[3], d >> second,
                     zf.u0r, zf.u0i, zf.u1r, zf.u1i, zf.d));
    if (cut < CUTS)
      cut_counts[cut]++;
    else
      fail($sformatf("cut %0d at slot %0d RE %0d, beyond what 34 bits need", cut, slot, re));
    rank_one += det < trace && trace > 0;
    rank_one_positive += det < trace && det > 0;
    rank_one_empty += det < trace && trace == 0 && z_nonzero;
    foreach (z_hits[k]) begin
      z_saturated[k] += z_hits[k];
      u_saturated[k] += u_hits[k];
    end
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
    int unreached;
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
    unreached = 0;
    foreach (cut_counts[k])
      unreached += cut_counts[k] == 0;
    foreach (second_counts[k])
      unreached += second_counts[k] == 0;
    if (record_starts == 0 || rank_one == 0 || rank_one_positive == 0 || rank_one_empty == 0 ||
        z_saturated[0] == 0 || z_saturated[1] == 0 || u_saturated[0] == 0 || u_saturated[1] == 0 || unreached != 0)
      fail("coverage: a case of the port estimates was not reached");
    $display("%0d passes, %0d at a record start", checked, record_starts);
    $display("rank one at T > 0 in %0d, of them 0 < D < T in %0d, rank one at T = 0 with z nonzero in %0d", rank_one,
             rank_one_positive, rank_one_empty);
    $display("z' saturated low in %0d and high in %0d, u' low in %0d and high in %0d", z_saturated[0], z_saturated[1],
             u_saturated[0], u_saturated[1]);
    shifts = "";
    foreach (cut_counts[k])
      shifts = {shifts, $sformatf(" %0d", cut_counts[k])};
    $display("cut 0 to %0d in%s", CUTS - 1, shifts);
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
