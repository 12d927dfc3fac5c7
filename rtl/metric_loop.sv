// Metric loop: scheduler, survivor store, lanes and hub.
module metric_loop #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               swap,
  input  logic [3:0]         swap_count,
  input  logic [79:0]        work_tags,
  output logic               work_idle,
  output logic               work_done,

  input  logic [23:0]        t_prune,
  input  logic [23:0]        t_stop,
  input  logic [20:0]        penalty_unit,

  output logic               fetch_valid,
  input  logic               fetch_ready,
  output logic [3:0]         fetch_slot,
  output logic [5:0]         fetch_re,
  input  logic               mf_valid,
  input  logic [3:0]         mf_slot,
  input  logic [5:0]         mf_re,
  input  logic signed [34:0] mf_z0_i,
  input  logic signed [34:0] mf_z0_q,
  input  logic signed [34:0] mf_z1_i,
  input  logic signed [34:0] mf_z1_q,
  input  logic        [17:0] mf_e,
  input  logic               mf_gram_valid,
  input  logic        [33:0] mf_g00,
  input  logic        [33:0] mf_g11,
  input  logic signed [34:0] mf_g01_i,
  input  logic signed [34:0] mf_g01_q,
  input  logic [4:0]         mf_cut,

  output logic               dec_valid,
  input  logic               dec_ready,
  output logic [31:0]        dec_data
);

  localparam int ROWS = iht_pkg::hyp_rows(LANES);
  localparam int PLACE_W = iht_pkg::place_bits(LANES);
  localparam int WRITE_DELAY = 13;
  localparam int LANE_DELAY = 6;

  // SCHEDULER

  logic                   issue_valid;
  logic                   issue_first;
  logic                   issue_last;
  logic [2:0]             issue_pass;
  logic [2:0]             issue_hyp_row;
  logic [3:0]             issue_slot;
  logic [5:0]             issue_row;
  logic [5:0]             issue_re;

  logic                   bundle_valid;
  logic signed [17:0]     zs0_i;
  logic signed [17:0]     zs0_q;
  logic signed [17:0]     zs1_i;
  logic signed [17:0]     zs1_q;
  logic        [17:0]     energy;
  logic        [17:0]     g00;
  logic        [17:0]     g11;
  logic signed [17:0]     g01_i;
  logic signed [17:0]     g01_q;
  logic signed [20:0]     gram_plus_real;
  logic signed [20:0]     gram_minus_real;
  logic signed [20:0]     gram_plus_imag;
  logic signed [20:0]     gram_minus_imag;
  logic signed [19:0]     zf0_i;
  logic signed [19:0]     zf0_q;
  logic signed [19:0]     zf1_i;
  logic signed [19:0]     zf1_q;
  logic        [17:0]     zf_det;
  logic        [20:0]     penalty;

  logic                   result_valid;
  logic [3:0]             result_slot;
  logic                   result_stop;
  logic [2:0]             result_rows;
  logic [23:0]            result_word;

  sched #(
    .LANES (LANES)
  ) u_sched (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .swap          (swap),
    .swap_count    (swap_count),
    .work_tags     (work_tags),
    .work_idle     (work_idle),
    .work_done     (work_done),
    .penalty_unit  (penalty_unit),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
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
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_last    (issue_last),
    .issue_pass    (issue_pass),
    .issue_hyp_row (issue_hyp_row),
    .issue_slot    (issue_slot),
    .issue_row     (issue_row),
    .issue_re      (issue_re),
    .lane_valid    (bundle_valid),
    .lane_zs0_i    (zs0_i),
    .lane_zs0_q    (zs0_q),
    .lane_zs1_i    (zs1_i),
    .lane_zs1_q    (zs1_q),
    .lane_e        (energy),
    .lane_g00      (g00),
    .lane_g11      (g11),
    .lane_g01_i    (g01_i),
    .lane_g01_q    (g01_q),
    .lane_gram_plus_real  (gram_plus_real),
    .lane_gram_minus_real (gram_minus_real),
    .lane_gram_plus_imag  (gram_plus_imag),
    .lane_gram_minus_imag (gram_minus_imag),
    .lane_zf0_i    (zf0_i),
    .lane_zf0_q    (zf0_q),
    .lane_zf1_i    (zf1_i),
    .lane_zf1_q    (zf1_q),
    .lane_zf_det   (zf_det),
    .lane_penalty  (penalty),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_stop   (result_stop),
    .result_rows   (result_rows),
    .result_word   (result_word),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data)
  );

  // SURVIVOR STORE

  logic [LANES-1:0]       slot_valid;
  logic [LANES-1:0][4:0]  slot_id;
  logic [LANES-1:0][23:0] slot_metric;
  logic                   write_valid;
  logic [5:0]             write_row;
  logic [LANES-1:0][29:0] write_slots;

  survivor_store #(
    .LANES (LANES)
  ) u_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_valid  (issue_valid),
    .read_first  (issue_first),
    .read_hyp_row (issue_hyp_row),
    .read_row    (issue_row),
    .slot_valid  (slot_valid),
    .slot_id     (slot_id),
    .slot_metric (slot_metric),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_slots (write_slots)
  );

  // LANES

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][23:0] lane_metric;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(
      .HYPOTHESES (iht_pkg::lane_hyps(LANES, l))
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .in_valid     (bundle_valid && slot_valid[l]),
      .in_id        (slot_id[l]),
      .in_metric    (slot_metric[l]),
      .zs0_i        (zs0_i),
      .zs0_q        (zs0_q),
      .zs1_i        (zs1_i),
      .zs1_q        (zs1_q),
      .e            (energy),
      .g00          (g00),
      .g11          (g11),
      .g01_i        (g01_i),
      .g01_q        (g01_q),
      .gram_plus_real  (gram_plus_real),
      .gram_minus_real (gram_minus_real),
      .gram_plus_imag  (gram_plus_imag),
      .gram_minus_imag (gram_minus_imag),
      .zf0_i        (zf0_i),
      .zf0_q        (zf0_q),
      .zf1_i        (zf1_i),
      .zf1_q        (zf1_q),
      .zf_det       (zf_det),
      .penalty_unit (penalty),
      .out_valid    (lane_valid[l]),
      .out_metric   (lane_metric[l])
    );
  end

  // SLOT IDS TO THE HUB

  // Each slot's ID follows its pass through the lanes as the row at which its lane places it, which
  // names the ID exactly in fewer bits than the ID itself. The line matches the lanes' six cycles
  // from the store's read to the hub.
  logic [LANES-1:0][PLACE_W-1:0] slot_place;
  logic [LANES-1:0][PLACE_W-1:0] place_line [LANE_DELAY];
  logic [LANE_DELAY-2:0]         line_valid;
  logic                          line_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_place
    logic [31:0][PLACE_W-1:0] place_of;

    for (genvar id = 0; id < 32; id++) begin : g_id
      localparam int ROW = (id < iht_pkg::HYPS) ? iht_pkg::place_row(LANES, l, id) : -1;

      assign place_of[id] = (ROW >= 0) ? PLACE_W'(ROW) : '0;
    end

    assign slot_place[l] = place_of[slot_id[l]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LANE_DELAY-3:0], bundle_valid};
    end
  end

  iht_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (bundle_valid || (|line_valid) || rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    place_line[0] <= slot_place;
    for (int k = 1; k < LANE_DELAY; k++) begin
      place_line[k] <= place_line[k-1];
    end
  end

  // HUB

  hub #(
    .LANES (LANES)
  ) u_hub (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .t_prune      (t_prune),
    .t_stop       (t_stop),
    .issue_valid  (issue_valid),
    .issue_last   (issue_last),
    .issue_pass   (issue_pass),
    .issue_hyp_row (issue_hyp_row),
    .issue_slot   (issue_slot),
    .issue_re     (issue_re),
    .lane_valid   (lane_valid),
    .lane_metric  (lane_metric),
    .lane_place   (place_line[LANE_DELAY-1]),
    .write_valid  (write_valid),
    .write_row    (write_row),
    .write_slots  (write_slots),
    .result_valid (result_valid),
    .result_slot  (result_slot),
    .result_stop  (result_stop),
    .result_rows  (result_rows),
    .result_word  (result_word)
  );

  // ASSERTIONS

  // Write windows as reserved at each group's last read R: cycles R + 13 to R + 12 + k for a group of
  // k passes, each with the group's slot and the rows it read. Entry i stands for the cycle i after
  // the present one.
  localparam int HORIZON = WRITE_DELAY + ROWS + 1;

  logic [HORIZON-1:0] reserved;
  logic [HORIZON-1:0] claim;
  logic [3:0]         reserved_slot [HORIZON];
  logic [ROWS-1:0]    reserved_read [HORIZON];
  logic [2:0]         reserved_offset [HORIZON];
  logic [ROWS-1:0]    group_read;
  logic [ROWS-1:0]    claim_read;

  assign claim = (issue_valid && issue_last) ?
                 HORIZON'(((1 << (issue_pass + 3'd1)) - 1) << WRITE_DELAY) : '0;
  assign claim_read = ((issue_pass == 3'd0) ? '0 : group_read) | ROWS'(1 << issue_hyp_row);

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      group_read <= claim_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= (reserved | claim) >> 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < HORIZON; i++) begin
      reserved_slot[i-1] <= claim[i] ? issue_slot : reserved_slot[i];
      reserved_read[i-1] <= claim[i] ? claim_read : reserved_read[i];
      reserved_offset[i-1] <= claim[i] ? 3'(i - WRITE_DELAY) : reserved_offset[i];
    end
    reserved_slot[HORIZON-1] <= 4'd0;
    reserved_read[HORIZON-1] <= '0;
    reserved_offset[HORIZON-1] <= 3'd0;
  end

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

  // The writes are watched as the macro sees them, inside the store. The references stand only in
  // assertions, which synthesis and the sign-off reader leave out.
  assert property (@(posedge clk) disable iff (rst || !checks_on) (reserved & claim) == '0)
    else $error("write window of slot %0d overlaps one already reserved", issue_slot);
  // A group writes rows 0 to n - 1 of its context from the start of its window, one a cycle, and
  // never more rows than it read.
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   u_store.write_valid_q |->
                   reserved[0] && (4'(u_store.write_row_q / 6'(ROWS)) == reserved_slot[0]) &&
                   (3'(u_store.write_row_q % 6'(ROWS)) == reserved_offset[0]) &&
                   (reserved_read[0] & ROWS'(1 << 3'(u_store.write_row_q % 6'(ROWS)))) != '0)
    else $error("survivor row %0d written outside its reserved cycle or to a row its group did not read",
                u_store.write_row_q);
  assert property (@(posedge clk) disable iff (rst || !checks_on)
                   u_store.write_valid_q && (reserved_offset[0] != 3'd0) |-> $past(u_store.write_valid_q))
    else $error("survivor row %0d written after a gap", u_store.write_row_q);

endmodule
