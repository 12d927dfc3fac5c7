// Directed test of the max-log prior: a QPSK interferer at about 10 dB is named QPSK only with NOISE set.
module prior_tb;

  import iht_model_pkg::*;
  import iht_stim_pkg::*;

  localparam int  RBS   = 40;
  localparam real AMP   = 2000.0;
  localparam real SIGMA = 0.32 * AMP;

  rb_data_t    rb;
  logic [31:0] word;
  logic [15:0] noise;
  int          with_prior;
  int          without_prior;
  int          none_with_prior;
  int          none_without_prior;
  int          hypothesis;

  initial begin
    noise = noise_register(SIGMA);
    with_prior = 0;
    without_prior = 0;
    none_with_prior = 0;
    none_without_prior = 0;

    // QPSK interferers of every rank 1 precoder
    for (int k = 0; k < RBS; k++) begin
      hypothesis = 1 + 4 * (k % 4);
      rb = make_rb(hypothesis, AMP, SIGMA);
      word = test_rb(rb.samples, rb.records, 24'h001000, 24'h000800, noise, 8'(k));
      if (word[9:8] == 2'd1 && word[13:12] == 2'd0)
        with_prior++;
      word = test_rb(rb.samples, rb.records, 24'h001000, 24'h000800, 16'd0, 8'(k));
      if (word[9:8] == 2'd1 && word[13:12] == 2'd0)
        without_prior++;
    end

    // noise alone
    for (int k = 0; k < RBS; k++) begin
      rb = make_rb(0, AMP, SIGMA);
      word = test_rb(rb.samples, rb.records, 24'h001000, 24'h000800, noise, 8'(k));
      if (word[9:8] == 2'd0)
        none_with_prior++;
      word = test_rb(rb.samples, rb.records, 24'h001000, 24'h000800, 16'd0, 8'(k));
      if (word[9:8] == 2'd0)
        none_without_prior++;
    end

    $display("NOISE register %0d", noise);
    $display("QPSK named QPSK: %0d of %0d with the prior, %0d without", with_prior, RBS, without_prior);
    $display("noise named none: %0d of %0d with the prior, %0d without", none_with_prior, RBS,
             none_without_prior);

    // The prior must name the truth, and leaving it out must show the fault it cures.
    if (with_prior < RBS * 9 / 10 || none_with_prior < RBS * 9 / 10)
      $display("PRIOR FAIL: the prior does not name the true hypothesis");
    else if (without_prior > RBS / 2)
      $display("PRIOR FAIL: without the prior QPSK still wins, so the case shows nothing");
    else
      $display("PRIOR PASS");
    $finish;
  end

endmodule
