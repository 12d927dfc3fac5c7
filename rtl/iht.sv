// Interferer hypothesis tester, top level.
module iht
  import iht_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // samples
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [7:0]   smp_tag,
  input  logic [127:0] smp_data,

  // channel records
  input  logic         chn_valid,
  output logic         chn_ready,
  input  logic         chn_first,
  input  logic [7:0]   chn_tag,
  input  logic [127:0] chn_data,

  // decisions
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data,

  // threshold ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic rst;
  logic ring_rst;

  iht_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  iht_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // INGEST
  logic                      smp_ready_q;
  logic                      chn_ready_q;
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

  ingest u_ingest (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready_q),
    .smp_first    (smp_first),
    .smp_tag      (smp_tag),
    .smp_data     (smp_data),
    .chn_valid    (chn_valid),
    .chn_ready    (chn_ready_q),
    .chn_first    (chn_first),
    .chn_tag      (chn_tag),
    .chn_data     (chn_data),
    .re_wr_en     (re_wr_en),
    .re_wr_bank   (re_wr_bank),
    .re_wr_index  (re_wr_index),
    .re_wr_data   (re_wr_data),
    .rec_wr_en    (rec_wr_en),
    .rec_wr_bank  (rec_wr_bank),
    .rec_wr_index (rec_wr_index),
    .rec_wr_data  (rec_wr_data),
    .work_bank    (work_bank),
    .swap         (swap),
    .swap_take    (swap_take),
    .swap_count   (swap_count),
    .work_tags    (work_tags),
    .work_idle    (work_idle),
    .work_done    (work_done),
    .enable       (enable),
    .error_count  (error_count)
  );

  // Ports close in the cycle in which the logic behind them enters reset
  assign smp_ready = smp_ready_q & ~rst;
  assign chn_ready = chn_ready_q & ~rst;

  // BUFFERS
  logic                      re_rd_en;
  logic                      re_rd_bank;
  logic [RE_INDEX_W-1:0]     re_rd_index;
  logic [BEAT_W-1:0]         re_rd_data;
  logic                      rec_rd_en;
  logic                      rec_rd_bank;
  logic [RECORD_INDEX_W-1:0] rec_rd_index;
  logic [RECORD_W-1:0]       rec_rd_data;

  re_buffer u_re_buffer (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .wr_en    (re_wr_en),
    .wr_bank  (re_wr_bank),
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
    .wr_bank  (rec_wr_bank),
    .wr_index (rec_wr_index),
    .wr_data  (rec_wr_data),
    .rd_en    (rec_rd_en),
    .rd_bank  (rec_rd_bank),
    .rd_index (rec_rd_index),
    .rd_data  (rec_rd_data)
  );

  // MATCHED FILTER
  logic                     fetch_valid;
  logic                     fetch_ready;
  logic [SLOT_W-1:0]        fetch_slot;
  logic [RE_W-1:0]          fetch_re;
  logic                     mf_valid;
  logic [SLOT_W-1:0]        mf_slot;
  logic [RE_W-1:0]          mf_re;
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
  logic [4:0]                mf_cut;

  // The shared array takes 18 cycles for the eight REs of a record, more than two passes an RE.
  mfilt #(
    .GRAM_ARRAY (hyp_rows(LANES) <= 2)
  ) u_mfilt (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .work_bank     (work_bank),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_slot    (fetch_slot),
    .fetch_re      (fetch_re),
    .re_rd_en      (re_rd_en),
    .re_rd_bank    (re_rd_bank),
    .re_rd_index   (re_rd_index),
    .re_rd_data    (re_rd_data),
    .rec_rd_en     (rec_rd_en),
    .rec_rd_bank   (rec_rd_bank),
    .rec_rd_index  (rec_rd_index),
    .rec_rd_data   (rec_rd_data),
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
    .mf_cut        (mf_cut)
  );

  // METRIC LOOP
  logic [THRESHOLD_W-1:0] t_prune;
  logic [THRESHOLD_W-1:0] t_stop;
  logic [PENALTY_W-1:0]   penalty_unit;
  logic                   dec_valid_q;

  metric_loop #(
    .LANES (LANES)
  ) u_metric_loop (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .swap          (swap),
    .swap_count    (swap_count),
    .work_tags     (work_tags),
    .work_idle     (work_idle),
    .work_done     (work_done),
    .t_prune       (t_prune),
    .t_stop        (t_stop),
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
    .dec_valid     (dec_valid_q),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data)
  );

  assign dec_valid = dec_valid_q & ~rst;

  // THRESHOLD PULL
  logic                req;
  logic                ack;
  threshold_set_t      transfer;
  logic [ERRORS_W-1:0] error_snapshot;

  pull u_pull (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .ack            (ack),
    .transfer       (transfer),
    .error_count    (error_count),
    .error_snapshot (error_snapshot),
    .swap_take      (swap_take),
    .enable         (enable),
    .t_prune        (t_prune),
    .t_stop         (t_stop),
    .penalty_unit   (penalty_unit)
  );

  ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .ack            (ack),
    .transfer       (transfer),
    .error_snapshot (error_snapshot)
  );

  // SCAN
  // The chains are stitched in the layout, where scan_out is connected.
  assign scan_out = '0;

endmodule
