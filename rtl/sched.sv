// Bank contexts, RE group issue, matched filter prefetch and decision order of the metric loop.
module sched #(
  parameter int LANES = 12
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      swap,
  input  logic [3:0]                swap_count,
  input  logic [79:0]               work_tags,
  output logic                      work_idle,
  output logic                      work_done,
  input  logic [20:0]               penalty_unit,

  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output logic [3:0]                fetch_slot,
  output logic [5:0]                fetch_re,
  input  logic                      mf_valid,
  input  logic [3:0]                mf_slot,
  input  logic [5:0]                mf_re,
  input  logic signed [34:0]        mf_z0_i,          // exact
  input  logic signed [34:0]        mf_z0_q,
  input  logic signed [34:0]        mf_z1_i,
  input  logic signed [34:0]        mf_z1_q,
  input  logic        [17:0]        mf_e,
  input  logic                      mf_gram_valid,
  input  logic        [33:0]        mf_g00,           // exact
  input  logic        [33:0]        mf_g11,
  input  logic signed [34:0]        mf_g01_i,
  input  logic signed [34:0]        mf_g01_q,
  input  logic [4:0]                mf_cut,

  output logic                      issue_valid,      // read cycle of one pass
  output logic                      issue_first,      // RE 0, no row is read
  output logic                      issue_last,
  output logic [2:0]                issue_pass,
  output logic [2:0]                issue_hyp_row,    // row inside the context
  output logic [3:0]                issue_slot,
  output logic [5:0]                issue_row,
  output logic [5:0]                issue_re,

  output logic                      lane_valid,       // loop cycle 2
  output logic signed [17:0]        lane_zs0_i,
  output logic signed [17:0]        lane_zs0_q,
  output logic signed [17:0]        lane_zs1_i,
  output logic signed [17:0]        lane_zs1_q,
  output logic        [17:0]        lane_e,
  output logic        [17:0]        lane_g00,
  output logic        [17:0]        lane_g11,
  output logic signed [17:0]        lane_g01_i,
  output logic signed [17:0]        lane_g01_q,
  output logic signed [20:0]        lane_gram_plus_real,
  output logic signed [20:0]        lane_gram_minus_real,
  output logic signed [20:0]        lane_gram_plus_imag,
  output logic signed [20:0]        lane_gram_minus_imag,
  output logic signed [19:0]        lane_zf0_i,       // zero-forcing port estimates times d, shifted with it
  output logic signed [19:0]        lane_zf0_q,
  output logic signed [19:0]        lane_zf1_i,
  output logic signed [19:0]        lane_zf1_q,
  output logic        [17:0]        lane_zf_det,
  output logic        [20:0]        lane_penalty,

  input  logic                      result_valid,     // loop cycle 12
  input  logic [3:0]                result_slot,
  input  logic                      result_stop,
  input  logic [2:0]                result_rows,      // rows 0 to n - 1 hold the survivors
  input  logic [23:0]               result_word,      // decision bits 31 to 8

  output logic                      dec_valid,
  input  logic                      dec_ready,
  output logic [31:0]               dec_data
);

  localparam int CONTEXTS = 10;
  localparam int ROWS = iht_pkg::hyp_rows(LANES);
  localparam int LOOP = 14;
  localparam logic [5:0] LAST_RE = 6'd47;

  // PLACEMENT

  // Rows that the placement table fills, all of them read at the first RE. Each lane fills its
  // lowest rows.
  function automatic int filled_count();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++) begin
      if (iht_pkg::lane_rows(LANES, l) > count) begin
        count = iht_pkg::lane_rows(LANES, l);
      end
    end
    return count;
  endfunction

  localparam logic [2:0] FILLED_ROWS = 3'(filled_count());

  // CONTEXT STATE

  logic [CONTEXTS-1:0] active;
  logic [CONTEXTS-1:0] filter_ready;
  logic [CONTEXTS-1:0] fetch_wanted;              // next RE waits for the fetch register
  logic [CONTEXTS-1:0] fetch_busy;                // next RE fetched, result not yet back
  logic [CONTEXTS-1:0] loop_ready;
  logic [CONTEXTS-1:0] eligible;
  logic [5:0]          next_re [CONTEXTS];
  logic [2:0]          rows [CONTEXTS];           // rows 0 to rows - 1 hold survivors
  logic [4:0]          loop_timer [CONTEXTS];
  logic [89:0]         filter [CONTEXTS];         // zs0, zs1, e of the next RE
  logic [71:0]         gram [CONTEXTS];
  logic [93:0]         ports [CONTEXTS];          // u0', u1' and d' of the next RE
  logic [65:0]         cut_grams [CONTEXTS];      // G' of the record
  logic [4:0]          cuts [CONTEXTS];           // shift of the record's Gram terms

  logic [3:0]          bank_size;
  logic [3:0]          turn;                      // round-robin start
  logic [3:0]          window_tail;               // write cycles reserved past the earliest new window

  // ARBITRATION

  logic                start;
  logic                reads_free;
  logic                found;
  logic [3:0]          pick;
  logic [2:0]          pick_rows;
  logic [CONTEXTS-1:0] upper;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ready
    assign loop_ready[c] = loop_timer[c] == 5'd0;
    assign eligible[c] = active[c] && filter_ready[c] && loop_ready[c];
    assign upper[c] = eligible[c] && (4'(c) >= turn);
  end

  always_comb begin
    found = 1'b0;
    pick = 4'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        found = 1'b1;
        pick = 4'(c);
      end
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (upper[c]) begin
        pick = 4'(c);
      end
    end
  end

  assign pick_rows = rows[pick];
  assign reads_free = !issue_valid || issue_last;

  // A shorter group must not write into the window of a longer one issued before it.
  assign start = found && reads_free && ({1'b0, pick_rows} > window_tail);

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= 4'd0;
      window_tail <= 4'd0;
    end else begin
      if (swap) begin
        turn <= 4'd0;
      end else if (start) begin
        turn <= (pick == 4'(CONTEXTS - 1)) ? 4'd0 : pick + 4'd1;
      end
      if (start) begin
        window_tail <= {pick_rows, 1'b0} - 4'd2;
      end else if (window_tail != 4'd0) begin
        window_tail <= window_tail - 4'd1;
      end
    end
  end

  // ISSUE

  // A group reads its context's rows from row 0 up on consecutive cycles, one pass a row.
  logic [2:0] issue_rows;                         // rows of the group being read

  assign issue_hyp_row = issue_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_pass <= 3'd0;
      issue_slot <= 4'd0;
      issue_row <= 6'd0;
      issue_re <= 6'd0;
      issue_rows <= 3'd0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_first <= next_re[pick] == 6'd0;
      issue_last <= pick_rows == 3'd1;
      issue_pass <= 3'd0;
      issue_slot <= pick;
      issue_row <= 6'(ROWS * pick);
      issue_re <= next_re[pick];
      issue_rows <= pick_rows;
    end else if (issue_valid && !issue_last) begin
      issue_last <= issue_pass + 3'd2 == issue_rows;
      issue_pass <= issue_pass + 3'd1;
      issue_row <= issue_row + 6'd1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  // PER-CONTEXT BOOKKEEPING

  logic                mf_take;
  logic [CONTEXTS-1:0] mf_hit;
  logic [CONTEXTS-1:0] mf_load;                 // result registered, written in this cycle
  logic [CONTEXTS-1:0] ports_load;              // port estimates written, the context ready
  logic                mf_gram_load;
  logic [89:0]         mf_filter_q;
  logic [71:0]         mf_gram_q;
  logic [5:0]          mf_re_q;
  logic                group_done;
  logic                fetch_free;
  logic                fetch_found;
  logic [3:0]          fetch_pick;
  logic [3:0]          fetch_turn;
  logic [CONTEXTS-1:0] fetch_upper;

  // A context that stopped may still have a fetch in flight. Its result is taken and dropped.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_hit
    assign mf_hit[c] = mf_valid && (mf_slot == 4'(c)) && fetch_busy[c] && (next_re[c] == mf_re);
  end

  assign mf_take = |mf_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      mf_load <= '0;
      ports_load <= '0;
    end else begin
      mf_load <= mf_hit & active;
      ports_load <= mf_load & active & {CONTEXTS{!swap}};
    end
  end

  // zs and the Gram terms of the metric, shifted right by 16
  function automatic logic signed [17:0] scaled(input logic signed [34:0] value);
    logic signed [18:0] quotient;
    quotient = value[34:16];
    if (quotient[18] != quotient[17])
      return quotient[18] ? -18'sd131072 : 18'sd131071;
    return quotient[17:0];
  endfunction

  always_ff @(posedge clk) begin
    mf_gram_load <= mf_gram_valid;
    mf_filter_q <= {scaled(mf_z0_i), scaled(mf_z0_q), scaled(mf_z1_i), scaled(mf_z1_q), mf_e};
    mf_gram_q <= {mf_g00[33:16], mf_g11[33:16], scaled(mf_g01_i), scaled(mf_g01_q)};
    mf_re_q <= mf_re;
  end

  // ZERO-FORCING PORT ESTIMATES
  // With G' = [a, c; conj(c), b] the cut Gram terms and z' the cut z, the estimates are
  // u0 = b z0' - c z1' and u1 = a z1' - conj(c) z0', and d = ab - |c|^2. They are formed in three
  // cycles from the exact filter result: the cut, the products, then the rank one case and the shift.
  logic [4:0]  cut_shift;
  logic [4:0]  cut_shift_q;
  logic [65:0] record_gram;                      // G' of a record's first RE

  // G' is formed at a record's first RE and kept for the rest with its shift, which keeps the
  // shift off the path from the stored terms. A slot number past the last context reads zeros,
  // not an unknown.
  logic [65:0] slot_gram;
  logic [4:0]  slot_cut;

  always_comb begin
    slot_gram = '0;
    slot_cut = 5'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (mf_slot == 4'(c)) begin
        slot_gram = cut_grams[c];
        slot_cut = cuts[c];
      end
    end
  end

  // A cross term is at most the larger column term, so 17 bits hold it after the cut.
  logic signed [34:0] g01_i_shifted;
  logic signed [34:0] g01_q_shifted;

  assign g01_i_shifted = mf_g01_i >>> mf_cut;
  assign g01_q_shifted = mf_g01_q >>> mf_cut;
  assign record_gram = {16'(mf_g00 >> mf_cut), 16'(mf_g11 >> mf_cut), g01_i_shifted[16:0], g01_q_shifted[16:0]};

  assign cut_shift = mf_gram_valid ? mf_cut : slot_cut;

  // z beyond 20 bits estimates a point far outside every constellation. Whether z >> k still fits
  // is found for every k beside the shift's select, which leaves only a select after it.
  function automatic logic signed [19:0] cut_z(input logic signed [34:0] value, input logic [4:0] shift);
    logic signed [34:0] shifted;
    logic        [34:0] outside;
    logic        [15:0] beyond [5];             // beyond[4][k]: z >> k needs more than 20 bits
    outside = value ^ {35{value[34]}};
    beyond[0] = outside[34:19];
    for (int level = 0; level < 4; level++) begin
      beyond[level + 1] = beyond[level] | (beyond[level] >> (1 << level));
    end
    shifted = value >>> shift;
    if (shift < 5'd16 && beyond[4][shift[3:0]])
      return value[34] ? -20'sd524288 : 20'sd524287;
    return shifted[19:0];
  endfunction

  logic        [15:0] cut_a;
  logic        [15:0] cut_b;
  logic signed [16:0] cut_cr;
  logic signed [16:0] cut_ci;
  logic signed [19:0] cut_z0_i;
  logic signed [19:0] cut_z0_q;
  logic signed [19:0] cut_z1_i;
  logic signed [19:0] cut_z1_q;
  logic        [65:0] cut_gram_q;

  assign {cut_a, cut_b, cut_cr, cut_ci} = cut_gram_q;

  always_ff @(posedge clk) begin
    cut_gram_q <= mf_gram_valid ? record_gram : slot_gram;
    cut_z0_i <= cut_z(mf_z0_i, cut_shift);
    cut_z0_q <= cut_z(mf_z0_q, cut_shift);
    cut_z1_i <= cut_z(mf_z1_i, cut_shift);
    cut_z1_q <= cut_z(mf_z1_q, cut_shift);
    cut_shift_q <= cut_shift;
  end

  // PRODUCTS
  // Each u is summed in two halves, on the upper and the lower ten bits of z', and the halves are
  // added in the next cycle beside the compare of d with the trace, which halves the depth of the
  // products.
  logic signed [16:0] gain_a;
  logic signed [16:0] gain_b;
  logic signed [9:0]  upper_z [4];              // z0' I, z0' Q, z1' I, z1' Q
  logic signed [10:0] lower_z [4];
  logic signed [28:0] port_upper [4];           // u0 I, u0 Q, u1 I, u1 Q
  logic signed [29:0] port_lower [4];
  logic signed [33:0] det_full;
  logic        [16:0] trace;
  logic signed [19:0] port_plain [4];           // z', the rank one estimate

  assign gain_a = $signed({1'b0, cut_a});
  assign gain_b = $signed({1'b0, cut_b});

  always_comb begin
    logic signed [19:0] cut [4];
    cut = '{cut_z0_i, cut_z0_q, cut_z1_i, cut_z1_q};
    for (int k = 0; k < 4; k++) begin
      upper_z[k] = cut[k][19:10];
      lower_z[k] = $signed({1'b0, cut[k][9:0]});
    end
  end

  always_ff @(posedge clk) begin
    port_upper[0] <= gain_b * upper_z[0] - (cut_cr * upper_z[2] - cut_ci * upper_z[3]);
    port_upper[1] <= gain_b * upper_z[1] - (cut_cr * upper_z[3] + cut_ci * upper_z[2]);
    port_upper[2] <= gain_a * upper_z[2] - (cut_cr * upper_z[0] + cut_ci * upper_z[1]);
    port_upper[3] <= gain_a * upper_z[3] - (cut_cr * upper_z[1] - cut_ci * upper_z[0]);
    port_lower[0] <= gain_b * lower_z[0] - (cut_cr * lower_z[2] - cut_ci * lower_z[3]);
    port_lower[1] <= gain_b * lower_z[1] - (cut_cr * lower_z[3] + cut_ci * lower_z[2]);
    port_lower[2] <= gain_a * lower_z[2] - (cut_cr * lower_z[0] + cut_ci * lower_z[1]);
    port_lower[3] <= gain_a * lower_z[3] - (cut_cr * lower_z[1] - cut_ci * lower_z[0]);
    det_full <= gain_a * gain_b - (cut_cr * cut_cr + cut_ci * cut_ci);
    trace <= 17'(cut_a) + 17'(cut_b);
    port_plain <= '{cut_z0_i, cut_z0_q, cut_z1_i, cut_z1_q};
  end

  // RANK ONE CASE AND SHIFT
  // Where d is below the trace, the Gram terms cannot tell the columns apart, and the estimate is
  // the rank one Gram's, u = z' and d = T. One shift then takes d below 2^14 and u with it.
  logic               rank_one;
  logic signed [37:0] port_full [4];
  logic signed [37:0] port_pick [4];
  logic        [31:0] det_pick;
  logic        [4:0]  port_shift;
  logic signed [37:0] port_shifted [4];
  logic        [19:0] port_out [4];
  logic        [13:0] det_out;

  assign rank_one = det_full < $signed({17'd0, trace});

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_full[k] = (38'(port_upper[k]) <<< 10) + 38'(port_lower[k]);
      port_pick[k] = rank_one ? 38'(port_plain[k]) : port_full[k];
    end
  end

  assign det_pick = rank_one ? 32'(trace) : 32'(det_full);

  always_comb begin
    port_shift = 5'd0;
    for (int b = 14; b < 32; b++) begin
      if (det_pick[b]) begin
        port_shift = 5'(b - 13);
      end
    end
  end

  function automatic logic [19:0] saturate(input logic signed [37:0] value);
    if (value[37:19] != {19{value[37]}})
      return value[37] ? 20'h80000 : 20'h7FFFF;
    return value[19:0];
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_shifted[k] = port_pick[k] >>> port_shift;
      port_out[k] = saturate(port_shifted[k]);
    end
  end

  assign det_out = 14'(det_pick >> port_shift);

  // The next RE is asked for at the group's last read, so its result can only land after the last
  // pass has taken the current one into the lane bundle.
  assign group_done = issue_valid && issue_last && (issue_re != LAST_RE);

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic starts;
    logic joins;
    logic retires;
    logic fetches;

    assign starts = start && (pick == 4'(c));
    assign joins = swap && (4'(c) < swap_count);
    assign retires = result_valid && (result_slot == 4'(c)) && result_stop;
    assign fetches = fetch_free && fetch_found && (fetch_pick == 4'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        active[c] <= 1'b0;
        filter_ready[c] <= 1'b0;
        fetch_wanted[c] <= 1'b0;
        fetch_busy[c] <= 1'b0;
        next_re[c] <= 6'd0;
        rows[c] <= 3'd0;
        loop_timer[c] <= 5'd0;
      end else if (swap) begin
        active[c] <= joins;
        filter_ready[c] <= 1'b0;
        fetch_wanted[c] <= joins;
        fetch_busy[c] <= 1'b0;
        next_re[c] <= 6'd0;
        rows[c] <= FILLED_ROWS;
        loop_timer[c] <= 5'd0;
      end else begin
        if (retires) begin
          active[c] <= 1'b0;
        end
        if (starts) begin
          filter_ready[c] <= 1'b0;
        end else if (ports_load[c]) begin
          filter_ready[c] <= 1'b1;
        end
        if (fetches || retires) begin
          fetch_wanted[c] <= 1'b0;
        end else if (group_done && (issue_slot == 4'(c))) begin
          fetch_wanted[c] <= 1'b1;
        end
        if (fetches) begin
          fetch_busy[c] <= 1'b1;
        end else if (mf_hit[c]) begin
          fetch_busy[c] <= 1'b0;
        end
        if (starts) begin
          next_re[c] <= next_re[c] + 6'd1;
        end
        if (result_valid && (result_slot == 4'(c)) && !result_stop) begin
          rows[c] <= result_rows;
        end
        // first read of the next group at R + 14
        if (starts) begin
          loop_timer[c] <= 5'(pick_rows) + 5'(LOOP - 2);
        end else if (!loop_ready[c]) begin
          loop_timer[c] <= loop_timer[c] - 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mf_load[c]) begin
        filter[c] <= mf_filter_q;
        if (mf_gram_load) begin
          gram[c] <= mf_gram_q;
          cut_grams[c] <= cut_gram_q;
          cuts[c] <= cut_shift_q;
        end
      end
      if (ports_load[c]) begin
        ports[c] <= {port_out[0], port_out[1], port_out[2], port_out[3], det_out};
      end
    end
  end

  // MATCHED FILTER FETCH

  // The filter takes a fetch when it has room, so a request waits in its context until the fetch
  // register is free. Waiting contexts are served round-robin by slot.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_fetch
    assign fetch_upper[c] = fetch_wanted[c] && (4'(c) >= fetch_turn);
  end

  always_comb begin
    fetch_found = 1'b0;
    fetch_pick = 4'd0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (fetch_wanted[c]) begin
        fetch_found = 1'b1;
        fetch_pick = 4'(c);
      end
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (fetch_upper[c]) begin
        fetch_pick = 4'(c);
      end
    end
  end

  assign fetch_free = !fetch_valid || fetch_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_slot <= 4'd0;
      fetch_re <= 6'd0;
      fetch_turn <= 4'd0;
    end else begin
      if (fetch_free) begin
        fetch_valid <= fetch_found;
        fetch_slot <= fetch_pick;
        fetch_re <= next_re[fetch_pick];
      end
      if (swap) begin
        fetch_turn <= 4'd0;
      end else if (fetch_free && fetch_found) begin
        fetch_turn <= (fetch_pick == 4'(CONTEXTS - 1)) ? 4'd0 : fetch_pick + 4'd1;
      end
    end
  end

  // LANE BUNDLE

  logic       bundle_valid;
  logic [3:0] bundle_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      bundle_valid <= 1'b0;
      bundle_slot <= 4'd0;
      lane_valid <= 1'b0;
    end else begin
      bundle_valid <= issue_valid;
      bundle_slot <= issue_slot;
      lane_valid <= bundle_valid;
    end
  end

  // A group's passes share its context's z and port estimates, so these are taken when the group
  // starts.
  logic [71:0] issue_zs;
  logic [93:0] issue_ports;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (pick == 4'(c)) begin
          issue_zs <= filter[c][89:18];
          issue_ports <= ports[c];
        end
      end
    end
  end

  logic signed [17:0] bundle_zs0_i;
  logic signed [17:0] bundle_zs0_q;
  logic signed [17:0] bundle_zs1_i;
  logic signed [17:0] bundle_zs1_q;
  logic [93:0]        bundle_ports;

  always_ff @(posedge clk) begin
    {bundle_zs0_i, bundle_zs0_q, bundle_zs1_i, bundle_zs1_q} <= issue_zs;
    bundle_ports <= issue_ports;
  end

  logic [17:0] bundle_e;
  logic [71:0] bundle_gram;

  always_comb begin
    bundle_e = '0;
    bundle_gram = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (bundle_slot == 4'(c)) begin
        bundle_e = filter[c][17:0];
        bundle_gram = gram[c];
      end
    end
  end

  // The lanes' gain path starts from G00 + G11 + 2q for each q, so the sums are made here, where
  // the bundle has slack, rather than at the head of every lane.
  logic        [17:0] bundle_g00;
  logic        [17:0] bundle_g11;
  logic signed [17:0] bundle_g01_i;
  logic signed [17:0] bundle_g01_q;
  logic signed [20:0] bundle_sum;

  assign {bundle_g00, bundle_g11, bundle_g01_i, bundle_g01_q} = bundle_gram;
  assign bundle_sum = $signed({3'b000, bundle_g00}) + $signed({3'b000, bundle_g11});

  // LANE OUTPUTS

  always_ff @(posedge clk) begin
    lane_zs0_i <= bundle_zs0_i;
    lane_zs0_q <= bundle_zs0_q;
    lane_zs1_i <= bundle_zs1_i;
    lane_zs1_q <= bundle_zs1_q;
    lane_e <= bundle_e;
    {lane_g00, lane_g11, lane_g01_i, lane_g01_q} <= bundle_gram;
    lane_gram_plus_real  <= bundle_sum + (21'(bundle_g01_i) <<< 1);
    lane_gram_minus_real <= bundle_sum - (21'(bundle_g01_i) <<< 1);
    lane_gram_plus_imag  <= bundle_sum + (21'(bundle_g01_q) <<< 1);
    lane_gram_minus_imag <= bundle_sum - (21'(bundle_g01_q) <<< 1);
    {lane_zf0_i, lane_zf0_q, lane_zf1_i, lane_zf1_q} <= bundle_ports[93:14];
    lane_zf_det <= 18'(bundle_ports[13:0]);
    lane_penalty <= penalty_unit;
  end

  // DECISIONS

  logic [CONTEXTS-1:0] dec_full;
  logic [23:0]         dec_word [CONTEXTS];
  logic [3:0]          out_slot;
  logic                out_ready;
  logic                out_move;
  logic [31:0]         out_word;

  // A context that stops has usually fetched its next RE already. Its decision waits for that
  // result, so the filter is done with the working bank once the last decision has left.
  always_comb begin
    out_ready = 1'b0;
    out_word = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (out_slot == 4'(c)) begin
        out_ready = (out_slot < bank_size) && dec_full[c] && !fetch_busy[c];
        out_word = {dec_word[c], work_tags[8*c +: 8]};
      end
    end
  end

  assign out_move = out_ready && (!dec_valid || dec_ready);

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        dec_full[c] <= 1'b0;
      end else if (result_valid && result_stop && (result_slot == 4'(c))) begin
        dec_full[c] <= 1'b1;
      end else if (out_move && (out_slot == 4'(c))) begin
        dec_full[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (result_valid && result_stop && (result_slot == 4'(c))) begin
        dec_word[c] <= result_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_size <= 4'd0;
      out_slot <= 4'd0;
      dec_valid <= 1'b0;
    end else begin
      if (swap) begin
        bank_size <= swap_count;
        out_slot <= 4'd0;
      end else if (out_move) begin
        out_slot <= out_slot + 4'd1;
      end
      if (out_move) begin
        dec_valid <= 1'b1;
      end else if (dec_ready) begin
        dec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_move) begin
      dec_data <= out_word;
    end
  end

  assign work_idle = !(|active) && !(|dec_full) && !dec_valid;
  assign work_done = !(|active) && !(|dec_full);

  // ASSERTIONS
  // The checks start one edge after the first edge that sees the reset high. A disable condition
  // reads the flag as that edge leaves it, so a flag set by the reset edge itself would let the
  // edge check a start state that no reset has cleared. Shift mode clears both flags from its first
  // edge until the next reset, because the clock gates then pass every edge and the state is free.
  // The flags are read by nothing else, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (rst)
      reset_seen <= 1'b1;
    checks_on <= reset_seen && !scan_en;
  end

  logic [CONTEXTS-1:0] in_flight;
  logic [6:0]          filter_re [CONTEXTS];    // RE of the loaded filter, 64 when none

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_check
    logic       last_read;
    logic [4:0] since_read;                     // cycles since the last read of a group, held at 31

    assign last_read = issue_valid && issue_last && (issue_slot == 4'(c));

    always_ff @(posedge clk) begin
      if (rst || swap) begin
        in_flight[c] <= 1'b0;
        filter_re[c] <= 7'd64;
        since_read <= 5'd31;
      end else begin
        if (start && (pick == 4'(c))) begin
          in_flight[c] <= 1'b1;
        end else if (result_valid && (result_slot == 4'(c))) begin
          in_flight[c] <= 1'b0;
        end
        if (mf_load[c]) begin
          filter_re[c] <= {1'b0, mf_re_q};
        end
        if (last_read) begin
          since_read <= 5'd1;
        end else if (since_read != 5'd31) begin
          since_read <= since_read + 5'd1;
        end
      end
    end

    // the loop: released LOOP - 1 cycles after the last read, so the next read can be at R + LOOP
    assert property (@(posedge clk) disable iff (rst || !checks_on) since_read == 5'(LOOP - 1) |-> loop_ready[c])
      else $error("context %0d not released %0d cycles after its last read", c, LOOP);
    assert property (@(posedge clk) disable iff (rst || !checks_on) $rose(loop_ready[c]) |-> since_read == 5'(LOOP - 1))
      else $error("context %0d released %0d cycles after its last read", c, since_read);
    assert property (@(posedge clk) disable iff (rst || !checks_on) $rose(loop_ready[c]) |-> !in_flight[c])
      else $error("context %0d released before its hub result", c);
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on) issue_valid |-> filter_re[issue_slot] == {1'b0, issue_re})
    else $error("slot %0d read for RE %0d without its matched filter", issue_slot, issue_re);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   bundle_valid |-> filter_re[bundle_slot] == {1'b0, $past(issue_re)})
    else $error("lane bundle of slot %0d is not the RE in flight", bundle_slot);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   issue_valid && !issue_last |=> issue_valid && (issue_slot == $past(issue_slot)) &&
                                                 (issue_pass == $past(issue_pass) + 3'd1) &&
                                                 (issue_hyp_row > $past(issue_hyp_row)))
    else $error("passes of a group not on consecutive cycles in ascending rows");
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   issue_valid |-> issue_hyp_row < rows[issue_slot] &&
                                   (issue_row == 6'(ROWS * issue_slot) + 6'(issue_hyp_row)))
    else $error("slot %0d reads row %0d, which holds no survivor", issue_slot, issue_hyp_row);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   result_valid && !result_stop |-> result_rows != 3'd0 && result_rows <= rows[result_slot])
    else $error("slot %0d keeps %0d rows after a group of %0d", result_slot, result_rows, rows[result_slot]);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   issue_valid && issue_last |-> 3'(issue_pass + 3'd1) == rows[issue_slot])
    else $error("group of slot %0d read %0d rows of %0d", issue_slot, issue_pass + 3'd1, rows[issue_slot]);
  assert property (@(posedge clk) disable iff (rst || !checks_on) mf_valid |-> mf_take)
    else $error("matched filter result for slot %0d RE %0d not expected", mf_slot, mf_re);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   fetch_valid && !fetch_ready |=> fetch_valid && (fetch_slot == $past(fetch_slot)) &&
                                                  (fetch_re == $past(fetch_re)))
    else $error("fetch of slot %0d withdrawn before the matched filter took it", $past(fetch_slot));
  assert property (@(posedge clk) disable iff (rst || !checks_on) swap |-> work_idle)
    else $error("swap while the working bank is busy");
  assert property (@(posedge clk) disable iff (rst || !checks_on) swap |-> !(|fetch_wanted) && !(|fetch_busy))
    else $error("swap while the matched filter still reads the working bank");
  assert property (@(posedge clk) disable iff (rst || !checks_on) swap |-> swap_count >= 4'd1 && swap_count <= 4'(CONTEXTS))
    else $error("swap count %0d out of range", swap_count);

endmodule
