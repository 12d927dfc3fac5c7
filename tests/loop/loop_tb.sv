// Unit testbench of the metric loop against the reference model of the sequential test.
`timescale 1ps / 1ps

module loop_tb;

  import iht_model_pkg::*;

  parameter int LANES = 12;

  localparam int ROWS = iht_pkg::hyp_rows(LANES);
  localparam int SLOTS = 10;
  localparam int PERIOD_PS = 909;

  // PLUSARGS

  string test_name;
  int    seed;
  int    mf_latency;
  int    ready_pct;
  int    banks;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("mf_latency=%d", mf_latency))
      mf_latency = 4;
    if (!$value$plusargs("ready_pct=%d", ready_pct))
      ready_pct = 100;
    if (!$value$plusargs("banks=%d", banks))
      banks = 4;
  end

  // CLOCK AND DUT

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD_PS / 2) clk = !clk;

  logic               swap = 1'b0;
  logic [3:0]         swap_count = 4'd0;
  logic [79:0]        work_tags = '0;
  logic               work_idle;
  logic [23:0]        t_prune = '0;
  logic [23:0]        t_stop = '0;
  logic [20:0]        penalty = '0;
  logic               fetch_valid;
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
  logic               dec_valid;
  logic               dec_ready = 1'b0;
  logic [31:0]        dec_data;

  metric_loop #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .swap          (swap),
    .swap_count    (swap_count),
    .work_tags     (work_tags),
    .work_idle     (work_idle),
    .t_prune       (t_prune),
    .t_stop        (t_stop),
    .penalty_unit  (penalty),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (1'b1),
    .fetch_slot    (fetch_slot),
    .fetch_re      (fetch_re),
    .mf_valid      (mf_valid),
    .mf_slot       (mf_slot),
    .mf_re         (mf_re),
    .mf_z0_i       (mf_z0_i),
    .mf_z0_q       (mf_z0_q),
    .mf_z1_i       (mf_z1_i),
    .mf_z1_q       (mf_z1_q),
    .mf_e          (mf_e),
    .mf_gram_valid (mf_gram_valid),
    .mf_g00        (mf_g00),
    .mf_g11        (mf_g11),
    .mf_g01_i      (mf_g01_i),
    .mf_g01_q      (mf_g01_q),
    .mf_cut        (mf_cut),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data)
  );

  // BANK DATA AND EXPECTED TRAJECTORIES

  filter_t     filters [SLOTS][RB_RES];
  gram_t       grams [SLOTS][6];
  logic [23:0] bank_prune;
  logic [23:0] bank_stop;
  int          bank_penalty;
  int          bank_count;
  int          bank_index = 0;
  logic [7:0]  bank_tags [SLOTS];

  // survivors after each RE, by ID
  int          snap_count [SLOTS][RB_RES];
  bit          snap_alive [SLOTS][RB_RES][NUM_HYP];
  logic [23:0] snap_metric [SLOTS][RB_RES][NUM_HYP];
  int          expect_res [SLOTS];
  logic [31:0] expect_word [SLOTS];

  int     errors = 0;
  longint cycle = 0;
  int decisions = 0;
  int reasons [4];
  int group_rows [6];
  int pruned_groups = 0;
  int tie_kinds [2] = '{0, 0};

  function automatic logic signed [15:0] clip16(input longint x);
    if (x > 32767)
      return 16'sd32767;
    if (x < -32768)
      return -16'sd32768;
    return 16'(x);
  endfunction

  // Samples follow a random hypothesis through a random channel with noise, at a random scale,
  // so that some RBs have a clear leader and others do not.
  task automatic make_rb(input int slot, output logic [127:0] samples[RB_RES],
                         output logic [127:0] records[RB_CHN]);
    int     true_id;
    int     h_amp;
    int     noise_amp;
    int     s_amp;
    longint h [4][2][2];
    longint x [2][2];
    longint y [2];
    true_id = $urandom_range(0, NUM_HYP - 1);
    h_amp = 1 << $urandom_range(9, 14);
    s_amp = 1 << $urandom_range(9, 14);
    noise_amp = 1 << $urandom_range(4, 13);
    for (int r = 0; r < RB_CHN / 2; r++) begin
      for (int a = 0; a < 4; a++)
        for (int k = 0; k < 2; k++)
          for (int q = 0; q < 2; q++)
            h[a][k][q] = longint'($urandom_range(0, 2 * h_amp)) - h_amp;
      for (int k = 0; k < 2; k++) begin
        for (int a = 0; a < 4; a++) begin
          records[2*r + k][32*a +: 16] = clip16(h[a][k][0]);
          records[2*r + k][32*a + 16 +: 16] = clip16(h[a][k][1]);
        end
      end
      for (int re = 8*r; re < 8*r + 8; re++) begin
        for (int k = 0; k < 2; k++)
          for (int q = 0; q < 2; q++)
            x[k][q] = (true_id == 0 || (true_id <= 16 && k == 1)) ? 0 :
                      ($urandom_range(0, 1) ? s_amp : -s_amp);
        if (true_id >= 1 && true_id <= 16) begin
          x[1][0] = x[0][0];
          x[1][1] = x[0][1];
        end
        for (int a = 0; a < 4; a++) begin
          y[0] = (h[a][0][0]*x[0][0] - h[a][0][1]*x[0][1] + h[a][1][0]*x[1][0] - h[a][1][1]*x[1][1]) >>> 15;
          y[1] = (h[a][0][0]*x[0][1] + h[a][0][1]*x[0][0] + h[a][1][0]*x[1][1] + h[a][1][1]*x[1][0]) >>> 15;
          y[0] += longint'($urandom_range(0, 2 * noise_amp)) - noise_amp;
          y[1] += longint'($urandom_range(0, 2 * noise_amp)) - noise_amp;
          samples[re][32*a +: 16] = clip16(y[0]);
          samples[re][32*a + 16 +: 16] = clip16(y[1]);
        end
      end
    end
  endtask

  // Place of each ID in the package's table
  int place_row [NUM_HYP];
  int place_lane [NUM_HYP];

  initial begin
    for (int r = 0; r < ROWS; r++)
      for (int l = 0; l < LANES; l++)
        if (iht_pkg::place_id(LANES, l, r) >= 0) begin
          place_row[iht_pkg::place_id(LANES, l, r)] = r;
          place_lane[iht_pkg::place_id(LANES, l, r)] = l;
        end
  end

  // ID that the model decides a slot on, and whether a survivor of the same row, in a lower lane
  // and with a higher ID, has its metric at that RE. The row is the one that the slot is read from
  // there: its place at the first RE, its compacted row after.
  function automatic bit row_tie(input int slot);
    int read_row [NUM_HYP];
    int read_lane [NUM_HYP];
    int re;
    int id;
    int best;
    re = expect_res[slot] - 1;
    for (int k = 0; k < NUM_HYP; k++)
      read_row[k] = -1;
    for (int l = 0; l < LANES; l++)
      for (int r = 0; r < ROWS; r++) begin
        id = re == 0 ? iht_pkg::place_id(LANES, l, r) : packed_id(slot, re - 1, l, r);
        if (id >= 0) begin
          read_row[id] = r;
          read_lane[id] = l;
        end
      end
    best = -1;
    for (int k = 0; k < NUM_HYP; k++)
      if (read_row[k] >= 0 && (best < 0 || snap_metric[slot][re][k] < snap_metric[slot][re][best]))
        best = k;
    for (int k = best + 1; k < NUM_HYP; k++)
      if (read_row[k] == read_row[best] && read_lane[k] < read_lane[best] &&
          snap_metric[slot][re][k] == snap_metric[slot][re][best])
        return 1;
    return 0;
  endfunction

  // Shift of a record, as the matched filter finds it: the least that takes G00 and G11 below 2^16
  function automatic logic [4:0] record_cut(input gram_t gram);
    int cut;
    cut = 0;
    while ((longint'(gram.g00_exact) >> cut) > 65535 || (longint'(gram.g11_exact) >> cut) > 65535)
      cut++;
    return 5'(cut);
  endfunction

  // Drawn zs and Gram terms stand for exact terms of 2^16 times their value, which the shift
  // takes back to them.
  function automatic void lift_exact(ref filter_t filter, ref gram_t gram);
    filter.z0.re = 35'(longint'(filter.zs0.re) <<< 16);
    filter.z0.im = 35'(longint'(filter.zs0.im) <<< 16);
    filter.z1.re = 35'(longint'(filter.zs1.re) <<< 16);
    filter.z1.im = 35'(longint'(filter.zs1.im) <<< 16);
    gram.g00_exact = 34'(longint'(gram.g00) << 16);
    gram.g11_exact = 34'(longint'(gram.g11) << 16);
    gram.g01_exact.re = 35'(longint'(gram.g01.re) <<< 16);
    gram.g01_exact.im = 35'(longint'(gram.g01.im) <<< 16);
  endfunction

  // Matched filter results that no samples need give: they are drawn until the lowest increment is
  // shared by hypotheses whose places leave the order to their IDs alone. In kind 0 a higher ID
  // sits in a lower lane of the same row at the RE that decides, and in kind 1 a higher ID sits in
  // an earlier row of the placement. Every RE of the RB repeats the draw, so the tie lasts to the
  // decision.
  task automatic make_tie(input int slot, input int kind);
    filter_t     filter;
    gram_t       gram;
    logic [17:0] inc [NUM_HYP];
    logic [17:0] lowest;
    int          low_id;
    int          reach;
    bit          found;
    found = 0;
    for (int attempt = 0; attempt < 200000 && !found; attempt++) begin
      gram.g00 = 18'($urandom_range(0, 2048));
      gram.g11 = 18'($urandom_range(0, 2048));
      // a cross term that a channel can have, |G01| at most (G00 + G11) / 2
      reach = (int'(gram.g00) + int'(gram.g11)) / 4;
      gram.g01.re = 18'($urandom_range(0, 2 * reach) - reach);
      gram.g01.im = 18'($urandom_range(0, 2 * reach) - reach);
      filter.zs0.re = 18'($urandom_range(0, 8192) - 4096);
      filter.zs0.im = 18'($urandom_range(0, 8192) - 4096);
      filter.zs1.re = 18'($urandom_range(0, 8192) - 4096);
      filter.zs1.im = 18'($urandom_range(0, 8192) - 4096);
      filter.e = 18'($urandom_range(0, 4096));
      lift_exact(filter, gram);
      for (int id = 0; id < NUM_HYP; id++)
        inc[id] = increment(id, filter, gram, bank_penalty);
      low_id = 0;
      for (int id = 1; id < NUM_HYP; id++)
        if (inc[id] < inc[low_id])
          low_id = id;
      lowest = inc[low_id];
      for (int id = low_id + 1; id < NUM_HYP; id++)
        if (inc[id] == lowest &&
            (kind == 0 ? place_lane[id] < place_lane[low_id] : place_row[id] < place_row[low_id]))
          found = 1;

      // The rows of kind 0 are those that compaction leaves, so the model's survivors decide.
      if (found && kind == 0) begin
        for (int re = 0; re < RB_RES; re++)
          filters[slot][re] = filter;
        for (int r = 0; r < RB_CHN / 2; r++)
          grams[slot][r] = gram;
        expect_rb(slot);
        found = row_tie(slot);
      end
    end
    if (!found) begin
      $display("BENCH FAIL no tie of kind %0d found for slot %0d", kind, slot);
      errors++;
    end
    for (int re = 0; re < RB_RES; re++)
      filters[slot][re] = filter;
    for (int r = 0; r < RB_CHN / 2; r++)
      grams[slot][r] = gram;
    tie_kinds[kind]++;
  endtask

  task automatic expect_rb(input int slot);
    logic [23:0] metric [NUM_HYP];
    bit          alive [NUM_HYP];
    int          best;
    int          second;
    int          n;
    longint      lead;
    gram_t       gram;
    filter_t     filter;
    for (int id = 0; id < NUM_HYP; id++) begin
      metric[id] = 0;
      alive[id] = 1;
    end
    expect_res[slot] = 0;
    for (int re = 0; re < RB_RES; re++) begin
      filter = filters[slot][re];
      gram = grams[slot][re / 8];
      for (int id = 0; id < NUM_HYP; id++)
        if (alive[id])
          metric[id] = metric_update(metric[id], increment(id, filter, gram, bank_penalty));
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
      for (int id = 0; id < NUM_HYP; id++)
        if (alive[id] && longint'(metric[id]) - longint'(metric[best]) > longint'(bank_prune))
          alive[id] = 0;
      n = 0;
      for (int id = 0; id < NUM_HYP; id++) begin
        snap_alive[slot][re][id] = alive[id];
        snap_metric[slot][re][id] = metric[id];
        if (alive[id])
          n++;
      end
      snap_count[slot][re] = n;
      if (lead >= longint'(bank_stop)) begin
        expect_word[slot] = decision_word(bank_tags[slot], best, re + 1, 1, lead);
      end else if (n == 1) begin
        expect_word[slot] = decision_word(bank_tags[slot], best, re + 1, 2, lead);
      end else if (re == RB_RES - 1) begin
        expect_word[slot] = decision_word(bank_tags[slot], best, re + 1, 3, lead);
      end
      if (lead >= longint'(bank_stop) || n == 1 || re == RB_RES - 1) begin
        expect_res[slot] = re + 1;
        break;
      end
    end
  endtask

  task automatic prepare_bank(input int count);
    logic [127:0] samples [RB_RES];
    logic [127:0] records [RB_CHN];
    logic [31:0]  model_word;
    logic [15:0]  noise;
    case (test_name)
      "full": begin
        bank_prune = 24'hFFFFFF;
        bank_stop = 24'hFFFFFF;
      end
      "prune": begin
        bank_prune = 24'(1 << $urandom_range(10, 19));
        bank_stop = 24'hFFFFFF;
      end
      "lead": begin
        bank_prune = 24'hFFFFFF;
        bank_stop = 24'(1 << $urandom_range(12, 21));
      end
      "ties": begin
        bank_prune = 24'($urandom_range(0, 1) ? 0 : 1 << $urandom_range(10, 19));
        bank_stop = 24'(1 << $urandom_range(12, 21));
      end
      // Every other bank prunes, so that compaction can bring a tie of kind 0 into one row. The
      // banks that keep every hypothesis draw ties of kind 1 alone.
      "place_ties": begin
        bank_prune = 24'(bank_index % 2 == 1 ? 24'hFFFFFF : 1 << $urandom_range(4, 12));
        bank_stop = 24'($urandom_range(0, 1) ? 24'hFFFFFF : 1 << $urandom_range(4, 12));
      end
      default: begin
        bank_prune = 24'((1 << $urandom_range(8, 19)) + $urandom_range(0, 255));
        bank_stop = 24'((1 << $urandom_range(10, 21)) + $urandom_range(0, 255));
        if ($urandom_range(0, 3) == 0)
          bank_prune = 24'hFFFFFF;
        if ($urandom_range(0, 3) == 0)
          bank_stop = 24'hFFFFFF;
      end
    endcase
    noise = 16'($urandom_range(0, 3) == 0 || test_name == "ties" ? 0 : $urandom_range(0, 4000));
    if (test_name == "place_ties")
      noise = 16'($urandom_range(0, 1) ? 0 : $urandom_range(0, 400));
    bank_penalty = penalty_unit(noise);
    bank_count = count;
    bank_index++;
    for (int s = 0; s < SLOTS; s++) begin
      bank_tags[s] = 8'($urandom);
      if (s >= count)
        continue;
      // The drawn ties have no samples, so the step model alone gives their decisions.
      if (test_name == "place_ties") begin
        make_tie(s, bank_prune == 24'hFFFFFF ? 1 : s % 2);
        expect_rb(s);
        continue;
      end
      make_rb(s, samples, records);
      // a channel of zeros gives every hypothesis the same increment, so only the ID breaks ties
      if (test_name == "ties" && s % 2 == 0)
        for (int r = 0; r < RB_CHN; r++)
          records[r] = '0;
      for (int re = 0; re < RB_RES; re++)
        filters[s][re] = matched_filter(samples[re], records[2*(re/8)], records[2*(re/8) + 1]);
      for (int r = 0; r < RB_CHN / 2; r++)
        grams[s][r] = gram_terms(records[2*r], records[2*r + 1]);
      expect_rb(s);
      model_word = test_rb(samples, records, bank_prune, bank_stop, noise, bank_tags[s]);
      if (model_word != expect_word[s]) begin
        $display("BENCH FAIL reference step model and test_rb differ on slot %0d", s);
        errors++;
      end
    end
  endtask

  // MATCHED FILTER RESPONDER

  logic       pending_valid [11];
  logic [3:0] pending_slot [11];
  logic [5:0] pending_re [11];

  always @(posedge clk) begin
    pending_valid[0] <= fetch_valid && !rst;
    pending_slot[0] <= fetch_slot;
    pending_re[0] <= fetch_re;
    for (int k = 1; k < 11; k++) begin
      pending_valid[k] <= pending_valid[k-1];
      pending_slot[k] <= pending_slot[k-1];
      pending_re[k] <= pending_re[k-1];
    end
  end

  // mf_valid follows fetch_valid by mf_latency cycles
  logic       source_valid;
  logic [3:0] source_slot;
  logic [5:0] source_re;

  always_comb begin
    source_valid = mf_latency == 1 ? fetch_valid && !rst : pending_valid[mf_latency - 2];
    source_slot = mf_latency == 1 ? fetch_slot : pending_slot[mf_latency - 2];
    source_re = mf_latency == 1 ? fetch_re : pending_re[mf_latency - 2];
  end

  always @(posedge clk) begin
    if (source_valid === 1'b1) begin
      mf_valid <= 1'b1;
      mf_slot <= source_slot;
      mf_re <= source_re;
      {mf_z0_i, mf_z0_q} <= filters[source_slot][source_re].z0;
      {mf_z1_i, mf_z1_q} <= filters[source_slot][source_re].z1;
      mf_e <= filters[source_slot][source_re].e;
      mf_gram_valid <= source_re % 8 == 0;
      mf_g00 <= grams[source_slot][source_re / 8].g00_exact;
      mf_g11 <= grams[source_slot][source_re / 8].g11_exact;
      {mf_g01_i, mf_g01_q} <= grams[source_slot][source_re / 8].g01_exact;
      mf_cut <= record_cut(grams[source_slot][source_re / 8]);
    end else begin
      mf_valid <= 1'b0;
      mf_gram_valid <= 1'b0;
      {mf_z0_i, mf_z0_q, mf_z1_i, mf_z1_q, mf_e} <= 'x;
      {mf_g00, mf_g11, mf_g01_i, mf_g01_q, mf_cut} <= 'x;
    end
  end

  // latency as seen at the ports
  int fetch_cycle [$];

  always @(posedge clk) begin
    if (!rst && fetch_valid)
      fetch_cycle.push_back(int'(cycle));
    if (!rst && mf_valid) begin
      if (fetch_cycle.size() == 0 || int'(cycle) - fetch_cycle[0] != mf_latency) begin
        $display("BENCH FAIL matched filter latency is not %0d", mf_latency);
        errors++;
      end
      if (fetch_cycle.size() > 0)
        void'(fetch_cycle.pop_front());
    end
  end

  // WRITE-BACK MONITOR

  // After each RE a lane's survivors sit in its lowest rows, in the order of their places, and a
  // group writes rows 0 up to the most that a lane holds. The expected layout comes from the
  // model's survivors and the package's table alone.
  int group_seen [SLOTS];
  int rows_seen [SLOTS];

  // ID that the model puts at a lane and row after an RE, or -1 where the slot is empty
  function automatic int packed_id(input int slot, input int re, input int lane, input int row);
    int n;
    int id;
    n = 0;
    for (int r = 0; r < ROWS; r++) begin
      id = iht_pkg::place_id(LANES, lane, r);
      if (id >= 0 && snap_alive[slot][re][id]) begin
        if (n == row)
          return id;
        n++;
      end
    end
    return -1;
  endfunction

  function automatic int packed_rows(input int slot, input int re);
    int n;
    n = 0;
    for (int l = 0; l < LANES; l++)
      for (int r = 0; r < ROWS; r++)
        if (packed_id(slot, re, l, r) >= 0 && r + 1 > n)
          n = r + 1;
    return n;
  endfunction

  task automatic close_group(input int slot);
    int want;
    int re;
    re = group_seen[slot] - 1;
    if (re < 0)
      return;
    want = packed_rows(slot, re);
    if (rows_seen[slot] != want) begin
      $display("BENCH FAIL slot %0d RE %0d wrote %0d rows, expected %0d", slot, re, rows_seen[slot], want);
      errors++;
    end
    group_rows[want]++;
    if (re == 0 ? snap_count[slot][re] < NUM_HYP : snap_count[slot][re] < snap_count[slot][re-1])
      pruned_groups++;
  endtask

  always @(posedge clk) begin
    int          slot;
    int          part;
    int          re;
    int          id;
    int          want;
    logic [29:0] word;
    if (!rst && dut.u_store.write_valid_q) begin
      slot = dut.u_store.write_row_q / ROWS;
      part = dut.u_store.write_row_q % ROWS;
      if (slot >= bank_count) begin
        $display("BENCH FAIL write to row %0d of an idle slot", dut.u_store.write_row_q);
        errors++;
      end else begin
        // a group ends once it has written as many rows as the model's compacted layout holds
        want = group_seen[slot] == 0 ? 0 : packed_rows(slot, group_seen[slot] - 1);
        if (group_seen[slot] == 0 || rows_seen[slot] >= want) begin
          close_group(slot);
          group_seen[slot]++;
          rows_seen[slot] = 0;
        end
        re = group_seen[slot] - 1;
        want = packed_rows(slot, re);
        if (rows_seen[slot] >= want || part != rows_seen[slot]) begin
          $display("BENCH FAIL slot %0d RE %0d wrote row %0d as its write %0d, expected rows 0 to %0d",
                   slot, re, part, rows_seen[slot], want - 1);
          errors++;
        end
        rows_seen[slot]++;
        for (int l = 0; l < LANES; l++) begin
          id = packed_id(slot, re, l, part);
          word = dut.u_store.write_data[l / 2][32 * (l % 2) +: 30];
          if (id >= 0) begin
            if (word !== {1'b1, 5'(id), snap_metric[slot][re][id]}) begin
              $display("BENCH FAIL slot %0d RE %0d row %0d lane %0d: wrote %b id %0d metric %0d, expected id %0d metric %0d",
                       slot, re, part, l, word[29], word[28:24], word[23:0], id, snap_metric[slot][re][id]);
              errors++;
            end
          end else if (word[29] !== 1'b0) begin
            $display("BENCH FAIL slot %0d RE %0d row %0d lane %0d written valid with id %0d, expected empty",
                     slot, re, part, l, word[28:24]);
            errors++;
          end
        end
      end
    end
  end

  // DECISION MONITOR

  int      next_slot;
  longint  first_decision_cycle;
  longint  last_decision_cycle;
  int      steady_decisions = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst)
      dec_ready <= $urandom_range(1, 100) <= ready_pct;
  end

  always @(posedge clk) begin
    if (!rst && dec_valid && dec_ready) begin
      if (next_slot >= bank_count) begin
        $display("BENCH FAIL decision beyond the bank's %0d slots", bank_count);
        errors++;
      end else begin
        if (dec_data !== expect_word[next_slot]) begin
          $display("BENCH FAIL slot %0d decision %s, expected %s", next_slot, decision_text(dec_data),
                   decision_text(expect_word[next_slot]));
          errors++;
        end
        if (group_seen[next_slot] != expect_res[next_slot] - 1) begin
          $display("BENCH FAIL slot %0d wrote back %0d groups for %0d REs", next_slot,
                   group_seen[next_slot], expect_res[next_slot]);
          errors++;
        end
        close_group(next_slot);
        group_seen[next_slot] = 0;
        reasons[dec_data[21:20]]++;
        next_slot++;
        decisions++;
        if (decisions == SLOTS)
          first_decision_cycle = cycle;
        if (decisions > SLOTS) begin
          steady_decisions++;
          last_decision_cycle = cycle;
        end
      end
    end
  end

  // GROUP SIZES AT ISSUE

  int issued_rows [6];

  always @(posedge clk) begin
    if (!rst && dut.issue_valid && dut.issue_last)
      issued_rows[dut.issue_pass + 1]++;
  end

  // SEQUENCE

  // Inputs change at the falling edge: under Verilator's timing, a nonblocking write made just after
  // a rising edge in an initial block reaches the flops at that same edge.

  initial begin
    int count;
    longint deadline;
    void'($urandom(seed));
    for (int s = 0; s < SLOTS; s++) begin
      group_seen[s] = 0;
      rows_seen[s] = 0;
    end
    for (int k = 0; k < 4; k++)
      reasons[k] = 0;
    for (int k = 0; k < 6; k++) begin
      group_rows[k] = 0;
      issued_rows[k] = 0;
    end
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);

    for (int bank = 0; bank < banks; bank++) begin
      while (work_idle !== 1'b1)
        @(negedge clk);
      count = test_name == "mixed" ? $urandom_range(1, SLOTS) : SLOTS;
      prepare_bank(count);
      next_slot = 0;
      swap <= 1'b1;
      swap_count <= 4'(count);
      for (int s = 0; s < SLOTS; s++)
        work_tags[8*s +: 8] <= bank_tags[s];
      t_prune <= bank_prune;
      t_stop <= bank_stop;
      penalty <= 21'(bank_penalty);
      @(negedge clk);
      swap <= 1'b0;
      @(negedge clk);
      deadline = cycle + 20000;
      while (next_slot < count && cycle < deadline)
        @(negedge clk);
      if (next_slot < count) begin
        $display("BENCH FAIL bank %0d: %0d of %0d decisions after 20000 cycles", bank, next_slot, count);
        errors++;
        break;
      end
    end
    repeat (4) @(negedge clk);
    if (work_idle !== 1'b1) begin
      $display("BENCH FAIL not idle after the last decision");
      errors++;
    end

    $display("decisions %0d: lead %0d, single %0d, limit %0d", decisions, reasons[1], reasons[2], reasons[3]);
    if (test_name == "place_ties")
      $display("drawn ties: %0d in one row, %0d across rows", tie_kinds[0], tie_kinds[1]);
    $display("groups issued with 1, 2, 3, 4, 5 passes: %0d %0d %0d %0d %0d", issued_rows[1], issued_rows[2],
             issued_rows[3], issued_rows[4], issued_rows[5]);
    $display("groups written back with 1, 2, 3, 4, 5 rows: %0d %0d %0d %0d %0d, %0d of them after pruning",
             group_rows[1], group_rows[2], group_rows[3], group_rows[4], group_rows[5], pruned_groups);
    if (steady_decisions > 0)
      $display("FIGURE cycles_per_rb %0.1f",
               real'(last_decision_cycle - first_decision_cycle) / steady_decisions);
    if (errors == 0 && decisions > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'(PERIOD_PS) * 2000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
