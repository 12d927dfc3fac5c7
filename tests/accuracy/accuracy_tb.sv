// Naming accuracy of the reference model on clean interferers over Gaussian channels.
module accuracy_tb;

  import iht_model_pkg::*;
  import iht_stim_pkg::*;

  localparam real AMP      = 3000.0;    // rms of a channel entry
  localparam real STRONG   = 10000.0;   // rms of a strong channel's entry, where the Gram terms are cut
  localparam int  RBS      = 100;       // per group and SNR
  localparam int  BAR      = 90;        // percent named right in every group
  localparam int  GROUPS   = 28;

  // channel kinds
  localparam int  INDEPENDENT = 0;
  localparam int  WEAK_PORT   = 1;      // port 1's entries 13 dB below port 0's
  localparam int  CORRELATED  = 2;      // each port 1 entry correlated 0.95 with its port 0 entry
  localparam int  WEAK_STRONG = 3;      // weak port 1 on a strong channel
  localparam int  CORRELATED_STRONG = 4;
  localparam real WEAK_SCALE  = 0.22360679774997896;   // 1/sqrt(20)
  localparam real RHO         = 0.95;

  // GROUPS
  // A group sends its IDs in turn: first, first + stride and so on.
  typedef struct {
    string name;
    int    first;
    int    count;
    int    stride;
    int    snr_db;
    int    channel;
  } group_t;

  group_t groups[GROUPS] = '{
    '{"rank 1 QPSK",    1,  4, 4, 10, INDEPENDENT},
    '{"rank 1 QPSK",    1,  4, 4, 20, INDEPENDENT},
    '{"rank 1 QPSK",    1,  4, 4, 40, INDEPENDENT},
    '{"rank 1 16QAM",   2,  4, 4, 40, INDEPENDENT},
    '{"rank 1 64QAM",   3,  4, 4, 40, INDEPENDENT},
    '{"rank 1 256QAM",  4,  4, 4, 40, INDEPENDENT},
    '{"rank 2 QPSK",    17, 2, 4, 20, INDEPENDENT},
    '{"rank 2 QPSK",    17, 2, 4, 40, INDEPENDENT},
    '{"rank 2 16QAM",   18, 2, 4, 20, INDEPENDENT},
    '{"rank 2 16QAM",   18, 2, 4, 40, INDEPENDENT},
    '{"rank 2 64QAM",   19, 2, 4, 20, INDEPENDENT},
    '{"rank 2 64QAM",   19, 2, 4, 40, INDEPENDENT},
    '{"rank 2 256QAM",  20, 2, 4, 20, INDEPENDENT},
    '{"rank 2 256QAM",  20, 2, 4, 40, INDEPENDENT},
    '{"none",           0,  1, 1, 10, INDEPENDENT},
    '{"none",           0,  1, 1, 40, INDEPENDENT},

    // Rank 2 256QAM is left out here, because on these channels the exact max-log metric cannot
    // tell it from 64QAM either.
    '{"rank 2 QPSK",    17, 2, 4, 40, WEAK_PORT},
    '{"rank 2 16QAM",   18, 2, 4, 40, WEAK_PORT},
    '{"rank 2 64QAM",   19, 2, 4, 40, WEAK_PORT},
    '{"rank 2 QPSK",    17, 2, 4, 40, CORRELATED},
    '{"rank 2 16QAM",   18, 2, 4, 40, CORRELATED},
    '{"rank 2 64QAM",   19, 2, 4, 40, CORRELATED},
    '{"rank 2 QPSK",    17, 2, 4, 40, WEAK_STRONG},
    '{"rank 2 16QAM",   18, 2, 4, 40, WEAK_STRONG},
    '{"rank 2 64QAM",   19, 2, 4, 40, WEAK_STRONG},
    '{"rank 2 QPSK",    17, 2, 4, 40, CORRELATED_STRONG},
    '{"rank 2 16QAM",   18, 2, 4, 40, CORRELATED_STRONG},
    '{"rank 2 64QAM",   19, 2, 4, 40, CORRELATED_STRONG}
  };

  function automatic real channel_rms(input int channel);
    return channel == WEAK_STRONG || channel == CORRELATED_STRONG ? STRONG : AMP;
  endfunction

  function automatic string channel_text(input int channel);
    case (channel)
      WEAK_PORT: return "weak port 1";
      CORRELATED: return "correlated";
      WEAK_STRONG: return "weak, strong";
      CORRELATED_STRONG: return "corr., strong";
      default: return "independent";
    endcase
  endfunction

  // ONE RB
  // One channel for the whole RB, entries of rms AMP or STRONG, uniform symbols and white noise of complex
  // variance sigma2 per antenna. ID 0 sends nothing. The weak and correlated kinds derive port 1
  // from the same draws, so the independent groups keep their RBs.
  function automatic rb_data_t clean_rb(input int id, input real sigma2, input int channel);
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
        h_re[a][k] = channel_rms(channel) * 0.7071067811865476 * gauss();
        h_im[a][k] = channel_rms(channel) * 0.7071067811865476 * gauss();
      end
    for (int a = 0; a < 4; a++)
      if (channel == WEAK_PORT || channel == WEAK_STRONG) begin
        h_re[a][1] *= WEAK_SCALE;
        h_im[a][1] *= WEAK_SCALE;
      end else if (channel == CORRELATED || channel == CORRELATED_STRONG) begin
        h_re[a][1] = RHO * h_re[a][0] + $sqrt(1.0 - RHO * RHO) * h_re[a][1];
        h_im[a][1] = RHO * h_im[a][0] + $sqrt(1.0 - RHO * RHO) * h_im[a][1];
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

    $display("%s %s %6s %6s %5s %6s %8s  %s", padded("group", 14), padded("channel", 12), "SNR dB", "NOISE",
             "RBs", "right", "percent", "named instead");
    foreach (groups[g]) begin
      sigma2 = channel_rms(groups[g].channel) ** 2 / $pow(10.0, real'(groups[g].snr_db) / 10.0);
      noise = noise_setting(sigma2);
      right = 0;
      for (int i = 0; i < NUM_HYP; i++)
        named[i] = 0;
      for (int k = 0; k < RBS; k++) begin
        id = groups[g].first + groups[g].stride * (k % groups[g].count);
        rb = clean_rb(id, sigma2, groups[g].channel);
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
      $display("%s %s %6d %6d %5d %6d %7.1f%%  %s", padded(groups[g].name, 14),
               padded(channel_text(groups[g].channel), 12), groups[g].snr_db, noise, RBS, right,
               100.0 * real'(right) / real'(RBS), wrong);
      if (right * 100 < BAR * RBS) begin
        below++;
        failing = {failing, $sformatf("; %s, %s, at %0d dB", groups[g].name, channel_text(groups[g].channel),
                                      groups[g].snr_db)};
      end
    end

    if (below == 0)
      $display("ACCURACY PASS: every group named right in at least %0d%% of its RBs", BAR);
    else
      $display("ACCURACY FAIL: %0d of %0d groups below %0d%%%s", below, GROUPS, BAR, failing);
    $finish;
  end

endmodule
