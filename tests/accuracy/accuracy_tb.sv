// Naming accuracy of the reference model on clean interferers over Gaussian channels.
module accuracy_tb;

  import iht_model_pkg::*;
  import iht_stim_pkg::*;

  localparam real AMP      = 3000.0;    // rms of a channel entry
  localparam real STRONG   = 10000.0;   // rms of a strong channel's entry, where the Gram terms are cut
  localparam int  BAR      = 90;        // percent named right in a group, unless the group sets its own
  localparam int  GROUPS   = 34;

  // CHANNEL KINDS
  // Port 1's entry on each antenna is h1 = rho h0 + sqrt(1 - rho^2) w, then scaled down.
  typedef struct {
    string name;
    real   rms;
    real   scale;         // of port 1's entries
    real   rho;
  } channel_t;

  localparam real WEAK_SCALE  = 0.22360679774997896;   // 1/sqrt(20), 13 dB
  localparam real FAINT_SCALE = 0.1;                   // 20 dB

  localparam int INDEPENDENT = 0;
  localparam int WEAK_PORT   = 1;
  localparam int CORRELATED  = 2;
  localparam int WEAK_STRONG = 3;
  localparam int CORRELATED_STRONG = 4;
  localparam int FAINT_STRONG = 5;
  localparam int PARALLEL_STRONG = 6;
  localparam int WEAK_CORRELATED_STRONG = 7;
  localparam int FAINT = 8;
  localparam int PARALLEL = 9;
  localparam int WEAK_CORRELATED = 10;

  channel_t channels[11] = '{
    '{"independent",  AMP,    1.0,         0.0},
    '{"13 dB weaker", AMP,    WEAK_SCALE,  0.0},
    '{"rho 0.95",     AMP,    1.0,         0.95},
    '{"13 dB weaker", STRONG, WEAK_SCALE,  0.0},
    '{"rho 0.95",     STRONG, 1.0,         0.95},
    '{"20 dB weaker", STRONG, FAINT_SCALE, 0.0},
    '{"rho 0.99",     STRONG, 1.0,         0.99},
    '{"13 dB, 0.95",  STRONG, WEAK_SCALE,  0.95},
    '{"20 dB weaker", AMP,    FAINT_SCALE, 0.0},
    '{"rho 0.99",     AMP,    1.0,         0.99},
    '{"13 dB, 0.95",  AMP,    WEAK_SCALE,  0.95}
  };

  // GROUPS
  // A group sends the IDs of its mask in turn, lowest first.
  typedef struct {
    string       name;
    logic [24:0] ids;
    int          rbs;
    int          snr_db;
    int          channel;
    int          bar;
  } group_t;

  localparam logic [24:0] RANK1_QPSK  = 25'h0002222;   // IDs 1, 5, 9 and 13
  localparam logic [24:0] RANK2_QPSK  = 25'h0220000;   // IDs 17 and 21
  localparam logic [24:0] RANK2_LOWER = 25'h0EE0000;   // IDs 17 to 19 and 21 to 23

  group_t groups[GROUPS] = '{
    '{"rank 1 QPSK",     RANK1_QPSK,      100, 10, INDEPENDENT, BAR},
    '{"rank 1 QPSK",     RANK1_QPSK,      100, 20, INDEPENDENT, BAR},
    '{"rank 1 QPSK",     RANK1_QPSK,      100, 40, INDEPENDENT, BAR},
    '{"rank 1 16QAM",    RANK1_QPSK << 1, 100, 40, INDEPENDENT, BAR},
    '{"rank 1 64QAM",    RANK1_QPSK << 2, 100, 40, INDEPENDENT, BAR},
    '{"rank 1 256QAM",   RANK1_QPSK << 3, 100, 40, INDEPENDENT, BAR},
    '{"rank 2 QPSK",     RANK2_QPSK,      100, 20, INDEPENDENT, BAR},
    '{"rank 2 QPSK",     RANK2_QPSK,      100, 40, INDEPENDENT, BAR},
    '{"rank 2 16QAM",    RANK2_QPSK << 1, 100, 20, INDEPENDENT, BAR},
    '{"rank 2 16QAM",    RANK2_QPSK << 1, 100, 40, INDEPENDENT, BAR},
    '{"rank 2 64QAM",    RANK2_QPSK << 2, 100, 20, INDEPENDENT, BAR},
    '{"rank 2 64QAM",    RANK2_QPSK << 2, 100, 40, INDEPENDENT, BAR},
    '{"rank 2 256QAM",   RANK2_QPSK << 3, 100, 20, INDEPENDENT, BAR},
    '{"rank 2 256QAM",   RANK2_QPSK << 3, 100, 40, INDEPENDENT, BAR},
    '{"none",            25'h1,           100, 10, INDEPENDENT, BAR},
    '{"none",            25'h1,           100, 40, INDEPENDENT, BAR},

    // Rank 2 256QAM is left out here, because on these channels the exact max-log metric cannot
    // tell it from 64QAM either.
    '{"rank 2 QPSK",     RANK2_QPSK,      100, 40, WEAK_PORT, BAR},
    '{"rank 2 16QAM",    RANK2_QPSK << 1, 100, 40, WEAK_PORT, BAR},
    '{"rank 2 64QAM",    RANK2_QPSK << 2, 100, 40, WEAK_PORT, BAR},
    '{"rank 2 QPSK",     RANK2_QPSK,      100, 40, CORRELATED, BAR},
    '{"rank 2 16QAM",    RANK2_QPSK << 1, 100, 40, CORRELATED, BAR},
    '{"rank 2 64QAM",    RANK2_QPSK << 2, 100, 40, CORRELATED, BAR},
    '{"rank 2 QPSK",     RANK2_QPSK,      100, 40, WEAK_STRONG, BAR},
    '{"rank 2 16QAM",    RANK2_QPSK << 1, 100, 40, WEAK_STRONG, BAR},
    '{"rank 2 64QAM",    RANK2_QPSK << 2, 100, 40, WEAK_STRONG, BAR},
    '{"rank 2 QPSK",     RANK2_QPSK,      100, 40, CORRELATED_STRONG, BAR},
    '{"rank 2 16QAM",    RANK2_QPSK << 1, 100, 40, CORRELATED_STRONG, BAR},
    '{"rank 2 64QAM",    RANK2_QPSK << 2, 100, 40, CORRELATED_STRONG, BAR},

    // Faint and nearly parallel columns, 100 RBs an ID. On the last kind the exact max-log metric
    // itself names only about 90%.
    '{"rank 2 to 64QAM", RANK2_LOWER,     600, 40, FAINT_STRONG, BAR},
    '{"rank 2 to 64QAM", RANK2_LOWER,     600, 40, PARALLEL_STRONG, BAR},
    '{"rank 2 to 64QAM", RANK2_LOWER,     600, 40, WEAK_CORRELATED_STRONG, BAR},
    '{"rank 2 to 64QAM", RANK2_LOWER,     600, 40, FAINT, BAR},
    '{"rank 2 to 64QAM", RANK2_LOWER,     600, 40, PARALLEL, BAR},
    '{"rank 2 to 64QAM", RANK2_LOWER,     600, 40, WEAK_CORRELATED, 80}
  };

  // k-th ID of a group, taking the IDs of its mask in turn
  function automatic int group_id(input group_t group, input int k);
    int index;
    index = k % $countones(group.ids);
    for (int id = 0; id < NUM_HYP; id++)
      if (group.ids[id]) begin
        if (index == 0)
          return id;
        index--;
      end
    return -1;
  endfunction

  // ONE RB
  // One channel for the whole RB, uniform symbols and white noise of complex variance sigma2 per
  // antenna. ID 0 sends nothing. Every kind derives port 1 from the same draws, so the groups of
  // independent channels keep their RBs.
  function automatic rb_data_t clean_rb(input int id, input real sigma2, input channel_t channel);
    real h_re[4][2];
    real h_im[4][2];
    real col_re[4];
    real col_im[4];
    real y_re[4];
    real y_im[4];
    real x_re[2];
    real x_im[2];
    real a_re;
    real a_im;
    real b_re;
    real b_im;
    real deviation;
    int  modulation;
    int  c;
    rb_data_t rb;
    modulation = hyp_modulation(id);
    c = hyp_cvalue(id);
    deviation = $sqrt(sigma2 / 2.0);
    for (int a = 0; a < 4; a++)
      for (int k = 0; k < 2; k++) begin
        h_re[a][k] = channel.rms * 0.7071067811865476 * gauss();
        h_im[a][k] = channel.rms * 0.7071067811865476 * gauss();
      end
    for (int a = 0; a < 4; a++) begin
      if (channel.rho != 0.0) begin
        h_re[a][1] = channel.rho * h_re[a][0] + $sqrt(1.0 - channel.rho * channel.rho) * h_re[a][1];
        h_im[a][1] = channel.rho * h_im[a][0] + $sqrt(1.0 - channel.rho * channel.rho) * h_im[a][1];
      end
      if (channel.scale != 1.0) begin
        h_re[a][1] *= channel.scale;
        h_im[a][1] *= channel.scale;
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int a = 0; a < 4; a++) begin
        col_re[a] = h_re[a][k];
        col_im[a] = h_im[a][k];
      end
      for (int r = 0; r < 6; r++)
        rb.records[2*r + k] = pack_beat(col_re, col_im);
    end

    for (int re = 0; re < RB_RES; re++) begin
      x_re = '{0.0, 0.0};
      x_im = '{0.0, 0.0};
      if (hyp_rank(id) == 1) begin
        // x = (1, c) s / sqrt2
        a_re = axis_symbol(modulation) * 0.7071067811865476;
        a_im = axis_symbol(modulation) * 0.7071067811865476;
        x_re[0] = a_re;
        x_im[0] = a_im;
        case (c)
          0: begin x_re[1] = a_re; x_im[1] = a_im; end
          1: begin x_re[1] = -a_re; x_im[1] = -a_im; end
          2: begin x_re[1] = -a_im; x_im[1] = a_re; end
          default: begin x_re[1] = a_im; x_im[1] = -a_re; end
        endcase
      end else if (hyp_rank(id) == 2) begin
        // x = (x_a + x_b, c (x_a - x_b)) / 2
        a_re = axis_symbol(modulation) * 0.5;
        a_im = axis_symbol(modulation) * 0.5;
        b_re = axis_symbol(modulation) * 0.5;
        b_im = axis_symbol(modulation) * 0.5;
        x_re[0] = a_re + b_re;
        x_im[0] = a_im + b_im;
        if (c == 0) begin
          x_re[1] = a_re - b_re;
          x_im[1] = a_im - b_im;
        end else begin
          x_re[1] = -(a_im - b_im);
          x_im[1] = a_re - b_re;
        end
      end
      for (int a = 0; a < 4; a++) begin
        y_re[a] = deviation * gauss();
        y_im[a] = deviation * gauss();
        for (int k = 0; k < 2; k++) begin
          y_re[a] += h_re[a][k]*x_re[k] - h_im[a][k]*x_im[k];
          y_im[a] += h_re[a][k]*x_im[k] + h_im[a][k]*x_re[k];
        end
      end
      rb.samples[re] = pack_beat(y_re, y_im);
    end
    return rb;
  endfunction

  function automatic int named_id(input logic [31:0] word);
    if (word[9:8] == 2'd0)
      return 0;
    if (word[9:8] == 2'd1)
      return 1 + 4*int'(word[11:10]) + int'(word[13:12]);
    return 17 + 4*int'(word[11:10]) + int'(word[13:12]);
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // NOISE is the noise variance in metric units, rounded, and at least 1.
  function automatic logic [15:0] noise_setting(input real sigma2);
    real units;
    units = sigma2 / 65536.0;
    return units < 1.5 ? 16'd1 : 16'($rtoi(units + 0.5));
  endfunction

  // RUN

  int seed;

  initial begin
    rb_data_t    rb;
    channel_t    channel;
    logic [31:0] word;
    logic [15:0] noise;
    real         sigma2;
    int          id;
    int          right;
    int          named[NUM_HYP];
    int          below;
    int          shown;
    int          most;
    string       failing;
    string       wrong;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    below = 0;
    failing = "";

    $display("%s %s %6s %6s %6s %5s %6s %8s %4s  %s", padded("group", 15), padded("channel", 12), "rms", "SNR dB",
             "NOISE", "RBs", "right", "percent", "bar", "named instead");
    foreach (groups[g]) begin
      channel = channels[groups[g].channel];
      sigma2 = channel.rms ** 2 / $pow(10.0, real'(groups[g].snr_db) / 10.0);
      noise = noise_setting(sigma2);
      right = 0;
      for (int i = 0; i < NUM_HYP; i++)
        named[i] = 0;
      for (int k = 0; k < groups[g].rbs; k++) begin
        id = group_id(groups[g], k);
        rb = clean_rb(id, sigma2, channel);
        word = test_rb(rb.samples, rb.records, PRUNE_RESET, STOP_RESET, noise, 8'(k));
        if (named_id(word) == id)
          right++;
        else
          named[named_id(word)]++;
      end

      // the three IDs named most often in place of the truth
      wrong = "";
      for (shown = 0; shown < 3; shown++) begin
        most = 0;
        for (int i = 1; i < NUM_HYP; i++)
          if (named[i] > named[most])
            most = i;
        if (named[most] == 0)
          break;
        wrong = {wrong, $sformatf(" ID %0d x%0d", most, named[most])};
        named[most] = 0;
      end
      $display("%s %s %6d %6d %6d %5d %6d %7.1f%% %3d%%  %s", padded(groups[g].name, 15), padded(channel.name, 12),
               $rtoi(channel.rms), groups[g].snr_db, noise, groups[g].rbs, right,
               100.0 * real'(right) / real'(groups[g].rbs), groups[g].bar, wrong);
      if (right * 100 < groups[g].bar * groups[g].rbs) begin
        below++;
        failing = {failing, $sformatf("; %s, %s at rms %0d, %0d dB (%0d of %0d, bar %0d%%)", groups[g].name,
                                      channel.name, $rtoi(channel.rms), groups[g].snr_db, right, groups[g].rbs,
                                      groups[g].bar)};
      end
    end

    if (below == 0)
      $display("ACCURACY PASS: every group named right in at least its bar");
    else
      $display("ACCURACY FAIL: %0d of %0d groups below their bar%s", below, GROUPS, failing);
    $finish;
  end

endmodule
