package iht_stim_pkg;

  import iht_model_pkg::*;

  typedef struct {
    logic         first;
    logic [7:0]   tag;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    logic [127:0] samples[RB_RES];
    logic [127:0] records[RB_CHN];
  } rb_data_t;

  // RANDOM NUMBERS

  function automatic real uniform();
    /* verilator no_inline_task */
    return (real'($urandom) + 0.5) / 4294967296.0;
  endfunction

  function automatic real gauss();
    /* verilator no_inline_task */
    return $sqrt(-2.0*$ln(uniform())) * $cos(6.283185307179586*uniform());
  endfunction

  function automatic int pick(input int low, input int high);
    /* verilator no_inline_task */
    return low + int'($urandom % (high - low + 1));
  endfunction

  // QUANTIZATION

  function automatic logic [15:0] quantize(input real x);
    /* verilator no_inline_task */
    real rounded;
    rounded = x < 0.0 ? x - 0.5 : x + 0.5;
    if (rounded >= 32767.0)
      return 16'sh7fff;
    if (rounded <= -32768.0)
      return 16'sh8000;
    return 16'($rtoi(rounded));
  endfunction

  function automatic logic [127:0] pack_beat(input real re_part[4], input real im_part[4]);
    /* verilator no_inline_task */
    logic [127:0] beat;
    for (int a = 0; a < 4; a++) begin
      beat[32*a +: 16] = quantize(re_part[a]);
      beat[32*a + 16 +: 16] = quantize(im_part[a]);
    end
    return beat;
  endfunction

  // CONSTELLATION

  function automatic real amplitude(input int modulation);
    /* verilator no_inline_task */
    real table_value[4] = '{0.7071067811865476, 0.31622776601683794, 0.1543033499620919,
                            0.07669649888473704};
    return table_value[modulation];
  endfunction

  function automatic real axis_symbol(input int modulation);
    /* verilator no_inline_task */
    int levels;
    levels = 2 << modulation;
    return amplitude(modulation) * real'(2*pick(0, levels - 1) - levels + 1);
  endfunction

  // INTERFERER OF ONE RB

  // H has about amp per entry, the noise sigma per component; hypothesis 0 is noise alone.
  function automatic rb_data_t make_rb(input int hypothesis, input real amp, input real sigma);
    /* verilator no_inline_task */
    rb_data_t rb;
    real      h_re[4][2];
    real      h_im[4][2];
    real      r_re[4][2];
    real      r_im[4][2];
    real      col_re[4];
    real      col_im[4];
    real      y_re[4];
    real      y_im[4];
    real      x_re[2];
    real      x_im[2];
    real      s1_re;
    real      s1_im;
    real      s2_re;
    real      s2_im;
    int       rank;
    int       modulation;
    int       c;
    rank = hyp_rank(hypothesis);
    modulation = hyp_modulation(hypothesis);
    c = hyp_cvalue(hypothesis);
    for (int a = 0; a < 4; a++)
      for (int k = 0; k < 2; k++) begin
        h_re[a][k] = amp * 0.7071 * gauss();
        h_im[a][k] = amp * 0.7071 * gauss();
      end

    // records, with a slow drift across the RB
    for (int r = 0; r < 6; r++) begin
      for (int a = 0; a < 4; a++)
        for (int k = 0; k < 2; k++) begin
          r_re[a][k] = h_re[a][k] + 0.03 * amp * real'(r) * gauss();
          r_im[a][k] = h_im[a][k] + 0.03 * amp * real'(r) * gauss();
        end
      for (int k = 0; k < 2; k++) begin
        for (int a = 0; a < 4; a++) begin
          col_re[a] = r_re[a][k];
          col_im[a] = r_im[a][k];
        end
        rb.records[2*r + k] = pack_beat(col_re, col_im);
      end

      // samples of the REs this record covers
      for (int re = 8*r; re < 8*r + 8; re++) begin
        x_re = '{0.0, 0.0};
        x_im = '{0.0, 0.0};
        if (rank == 1) begin
          s1_re = axis_symbol(modulation) * 0.7071067811865476;
          s1_im = axis_symbol(modulation) * 0.7071067811865476;
          x_re[0] = s1_re;
          x_im[0] = s1_im;
          case (c)
            0: begin x_re[1] = s1_re; x_im[1] = s1_im; end
            1: begin x_re[1] = -s1_re; x_im[1] = -s1_im; end
            2: begin x_re[1] = -s1_im; x_im[1] = s1_re; end
            default: begin x_re[1] = s1_im; x_im[1] = -s1_re; end
          endcase
        end else if (rank == 2) begin
          s1_re = axis_symbol(modulation) * 0.5;
          s1_im = axis_symbol(modulation) * 0.5;
          s2_re = axis_symbol(modulation) * 0.5;
          s2_im = axis_symbol(modulation) * 0.5;
          x_re[0] = s1_re + s2_re;
          x_im[0] = s1_im + s2_im;
          if (c == 0) begin
            x_re[1] = s1_re - s2_re;
            x_im[1] = s1_im - s2_im;
          end else begin
            x_re[1] = -(s1_im - s2_im);
            x_im[1] = s1_re - s2_re;
          end
        end
        for (int a = 0; a < 4; a++) begin
          y_re[a] = sigma * gauss();
          y_im[a] = sigma * gauss();
          for (int k = 0; k < 2; k++) begin
            y_re[a] += r_re[a][k]*x_re[k] - r_im[a][k]*x_im[k];
            y_im[a] += r_re[a][k]*x_im[k] + r_im[a][k]*x_re[k];
          end
        end
        rb.samples[re] = pack_beat(y_re, y_im);
      end
    end
    return rb;
  endfunction

  // FULL-SCALE RB

  function automatic logic [127:0] pack_exact(input int re_part[4], input int im_part[4]);
    /* verilator no_inline_task */
    logic [127:0] beat;
    for (int a = 0; a < 4; a++) begin
      beat[32*a +: 16] = 16'(re_part[a]);
      beat[32*a + 16 +: 16] = 16'(im_part[a]);
    end
    return beat;
  endfunction

  // Drives rank 1 QPSK into both ends of the increment clamp at full scale, and makes the
  // decision depend on the high clamp. REs 0-7 fit c = 1, -1, j and -j exactly, with column 1 at
  // zero, so their floored increments fall a unit or two below zero and are clamped low, and
  // a prune threshold of 100 leaves only these four. REs 8-15 have zero samples and column 1 at
  // h (-1 + j) / 2, which prunes c = -1 and -j. In REs 16-47 both columns are -32768 - 32768j on
  // every antenna and the samples are orthogonal to them at 32767. ID 1 then sums 393207 and is
  // clamped to 262143, against 262136 for ID 9, so ID 9 gains 7 per RE. Without the clamp ID 1
  // would fall behind by 131071 at RE 17.
  function automatic rb_data_t full_scale_rb();
    /* verilator no_inline_task */
    rb_data_t rb;
    int       h_re[4];
    int       h_im[4];
    int       g_re[4];
    int       g_im[4];
    int       zero[4];
    int       corner[4];
    int       y_re[4];
    int       y_im[4];
    int       s_re;
    int       s_im;
    for (int a = 0; a < 4; a++) begin
      h_re[a] = pick(0, 1) == 1 ? 32766 : -32766;
      h_im[a] = pick(0, 1) == 1 ? 32766 : -32766;
      g_re[a] = (-h_re[a] - h_im[a]) / 2;
      g_im[a] = (h_re[a] - h_im[a]) / 2;
      zero[a] = 0;
      corner[a] = -32768;
    end

    // exact QPSK fit
    rb.records[0] = pack_exact(h_re, h_im);
    rb.records[1] = pack_exact(zero, zero);
    for (int re = 0; re < 8; re++) begin
      s_re = pick(0, 1) == 1 ? 1 : -1;
      s_im = pick(0, 1) == 1 ? 1 : -1;
      for (int a = 0; a < 4; a++) begin
        y_re[a] = (h_re[a]*s_re - h_im[a]*s_im) / 2;
        y_im[a] = (h_re[a]*s_im + h_im[a]*s_re) / 2;
      end
      rb.samples[re] = pack_exact(y_re, y_im);
    end

    // precoder split
    rb.records[2] = pack_exact(h_re, h_im);
    rb.records[3] = pack_exact(g_re, g_im);
    for (int re = 8; re < 16; re++)
      rb.samples[re] = pack_exact(zero, zero);

    // full scale
    y_re = '{-32767, 32767, 32767, -32767};
    y_im = '{-32767, -32767, 32767, 32767};
    for (int r = 2; r < 6; r++) begin
      rb.records[2*r] = pack_exact(corner, corner);
      rb.records[2*r + 1] = pack_exact(corner, corner);
    end
    for (int re = 16; re < RB_RES; re++)
      rb.samples[re] = pack_exact(y_re, y_im);
    return rb;
  endfunction

  // Noise variance per complex sample in metric units, for the NOISE register.
  function automatic logic [15:0] noise_register(input real sigma);
    /* verilator no_inline_task */
    real units;
    units = 2.0 * sigma * sigma / 65536.0;
    if (units > 65535.0)
      return 16'hffff;
    return 16'($rtoi(units + 0.5));
  endfunction

endpackage
