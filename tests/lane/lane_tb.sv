`timescale 1ns / 1ps

module lane_tb;

  // CLOCK, PLUSARGS AND DEVICE

  logic clk = 1'b0;
  real  half_period_ns = 0.4545;
  int   seed = 1;
  int   transactions = 200000;
  int   inject = -1;              // corrupts one expectation, so a failing check can be seen

  logic               rst;
  logic               in_valid;
  logic [4:0]         in_id;
  logic [23:0]        in_metric;
  logic signed [17:0] zs0_i;
  logic signed [17:0] zs0_q;
  logic signed [17:0] zs1_i;
  logic signed [17:0] zs1_q;
  logic [17:0]        e;
  logic [17:0]        g00;
  logic [17:0]        g11;
  logic signed [17:0] g01_i;
  logic signed [17:0] g01_q;
  logic signed [20:0] gram_plus_real;
  logic signed [20:0] gram_minus_real;
  logic signed [20:0] gram_plus_imag;
  logic signed [20:0] gram_minus_imag;

  // The scheduler hands the lane the four Gram sums with the terms
  assign gram_plus_real  = 21'(g00) + 21'(g11) + 21'(2 * 21'(g01_i));
  assign gram_minus_real = 21'(g00) + 21'(g11) - 21'(2 * 21'(g01_i));
  assign gram_plus_imag  = 21'(g00) + 21'(g11) + 21'(2 * 21'(g01_q));
  assign gram_minus_imag = 21'(g00) + 21'(g11) - 21'(2 * 21'(g01_q));
  logic [16:0]        penalty_unit;
  logic               out_valid;
  logic [4:0]         out_id;
  logic [23:0]        out_metric;

  always #(half_period_ns) clk = ~clk;

  lane dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_id       (in_id),
    .in_metric   (in_metric),
    .zs0_i       (zs0_i),
    .zs0_q       (zs0_q),
    .zs1_i       (zs1_i),
    .zs1_q       (zs1_q),
    .e           (e),
    .g00         (g00),
    .g11         (g11),
    .g01_i       (g01_i),
    .g01_q       (g01_q),
    .gram_plus_real  (gram_plus_real),
    .gram_minus_real (gram_minus_real),
    .gram_plus_imag  (gram_plus_imag),
    .gram_minus_imag (gram_minus_imag),
    .penalty_unit(penalty_unit),
    .out_valid   (out_valid),
    .out_id      (out_id),
    .out_metric  (out_metric)
  );

  // REFERENCE MODEL OF THE METRIC ARITHMETIC

  localparam int     LEVELS  [4] = '{0, 1, 3, 7};
  localparam longint RANK1_K [4] = '{512, 229, 112, 56};
  localparam longint RANK2_K [4] = '{362, 162, 79, 39};

  typedef struct {
    longint score;
    longint point_i;
    longint point_q;
    int     level_i;
    int     level_q;
    longint kg;
  } layer_t;

  typedef struct {
    longint z0_i;
    longint z0_q;
    longint z1_i;
    longint z1_q;
    longint e;
    longint g00;
    longint g11;
    longint g01_i;
    longint g01_q;
    longint penalty;
  } sample_t;

  function automatic longint magnitude(longint x);
    return x < 0 ? -x : x;
  endfunction

  function automatic layer_t score_layer(longint v_i, longint v_q, longint gs, longint k, int levels);
    layer_t layer;
    longint s_i;
    longint s_q;
    longint t_i;
    longint t_q;
    layer.kg = (k * gs) >>> 10;
    layer.level_i = 0;
    layer.level_q = 0;
    for (int j = 1; j <= levels; j++) begin
      if (magnitude(v_i) > 2 * j * layer.kg) layer.level_i++;
      if (magnitude(v_q) > 2 * j * layer.kg) layer.level_q++;
    end
    s_i = 2 * layer.level_i + 1;
    s_q = 2 * layer.level_q + 1;
    t_i = s_i * s_i * layer.kg - 2 * s_i * magnitude(v_i);
    t_q = s_q * s_q * layer.kg - 2 * s_q * magnitude(v_q);
    layer.point_i = v_i < 0 ? -s_i : s_i;
    layer.point_q = v_q < 0 ? -s_q : s_q;
    layer.score = (k * (t_i + t_q)) >>> 10;
    return layer;
  endfunction

  // c is coded 0, 1, 2, 3 for 1, -1, j, -j
  function automatic void precode(sample_t x, int c, output longint v_i, output longint v_q);
    case (c)
      0: begin v_i = x.z0_i + x.z1_i; v_q = x.z0_q + x.z1_q; end
      1: begin v_i = x.z0_i - x.z1_i; v_q = x.z0_q - x.z1_q; end
      2: begin v_i = x.z0_i + x.z1_q; v_q = x.z0_q - x.z1_i; end
      default: begin v_i = x.z0_i - x.z1_q; v_q = x.z0_q + x.z1_i; end
    endcase
  endfunction

  function automatic longint gain(sample_t x, int c);
    longint q;
    longint gs;
    case (c)
      0: q = x.g01_i;
      1: q = -x.g01_i;
      2: q = -x.g01_q;
      default: q = x.g01_q;
    endcase
    gs = x.g00 + x.g11 + 2 * q;
    return gs < 0 ? 0 : gs;
  endfunction

  // coverage of the model's internal cases
  int id_count [25];
  int level_a_count [8];
  int level_b_count [8];
  int clamp_low_count;
  int clamp_high_count;
  int saturate_count;
  int zero_gain_count;
  int idle_cycles;
  int closed_cycles;

  function automatic longint increment(int id, sample_t x);
    int     rank;
    int     m;
    int     c;
    longint k;
    longint v_i;
    longint v_q;
    longint total;
    layer_t layer_a;
    layer_t layer_b;
    longint gd_r;
    longint gd_i;
    longint w_r;
    longint w_i;
    if (id == 0) return x.e;
    rank = id <= 16 ? 1 : 2;
    m = (id - 1) % 4;
    c = rank == 1 ? (id - 1) / 4 : ((id - 17) / 4 == 0 ? 0 : 2);
    k = rank == 1 ? RANK1_K[m] : RANK2_K[m];
    precode(x, c, v_i, v_q);
    layer_a = score_layer(v_i, v_q, gain(x, c), k, LEVELS[m]);
    if (layer_a.kg == 0) zero_gain_count++;
    if (m == 3) begin
      level_a_count[layer_a.level_i]++;
      level_a_count[layer_a.level_q]++;
    end
    total = x.e + layer_a.score + rank * (m + 1) * x.penalty;
    if (rank == 2) begin
      gd_r = x.g00 - x.g11;
      gd_i = 2 * (c == 0 ? x.g01_q : x.g01_i);
      w_r = gd_r * layer_a.point_i - gd_i * layer_a.point_q;
      w_i = gd_r * layer_a.point_q + gd_i * layer_a.point_i;
      precode(x, c ^ 1, v_i, v_q);
      v_i = v_i - ((k * w_r) >>> 10);
      v_q = v_q - ((k * w_i) >>> 10);
      layer_b = score_layer(v_i, v_q, gain(x, c ^ 1), k, LEVELS[m]);
      if (m == 3) begin
        level_b_count[layer_b.level_i]++;
        level_b_count[layer_b.level_q]++;
      end
      total = total + layer_b.score;
    end
    if (total < 0) begin
      clamp_low_count++;
      total = 0;
    end
    if (total > 262143) begin
      clamp_high_count++;
      total = 262143;
    end
    return total;
  endfunction

  function automatic longint accumulate(longint metric, longint step);
    if (metric + step > 24'hFFFFFF) begin
      saturate_count++;
      return 24'hFFFFFF;
    end
    return metric + step;
  endfunction

  // STIMULUS

  typedef struct {
    logic               rst;
    logic               valid;
    logic [4:0]         id;
    logic [23:0]        metric;
    logic signed [17:0] zs0_i;
    logic signed [17:0] zs0_q;
    logic signed [17:0] zs1_i;
    logic signed [17:0] zs1_q;
    logic [17:0]        e;
    logic [17:0]        g00;
    logic [17:0]        g11;
    logic signed [17:0] g01_i;
    logic signed [17:0] g01_q;
    logic [16:0]        penalty_unit;
  } stimulus_t;

  function automatic logic signed [17:0] pick_signed(int span);
    int value;
    value = int'($urandom_range(2 * span)) - span;
    if (value > 131071) value = 131071;
    if (value < -131072) value = -131072;
    return 18'(value);
  endfunction

  function automatic logic signed [17:0] pick_extreme();
    case ($urandom_range(4))
      0: return 18'sh20000;
      1: return 18'sh1FFFF;
      2: return 18'sh3FFFF;
      3: return 18'sh00001;
      default: return '0;
    endcase
  endfunction

  function automatic void pick_sample(ref stimulus_t next);
    int style;
    int span;
    style = $urandom_range(9);
    if (style <= 2) begin
      next.zs0_i = 18'($urandom());
      next.zs0_q = 18'($urandom());
      next.zs1_i = 18'($urandom());
      next.zs1_q = 18'($urandom());
      next.g00 = 18'($urandom());
      next.g11 = 18'($urandom());
      next.g01_i = 18'($urandom());
      next.g01_q = 18'($urandom());
    end
    else if (style <= 7) begin
      // gains and observations of one scale, so that every slicer level is reached
      span = (1 << $urandom_range(17)) + int'($urandom_range(1000));
      next.zs0_i = pick_signed(span);
      next.zs0_q = pick_signed(span);
      next.zs1_i = pick_signed(span);
      next.zs1_q = pick_signed(span);
      next.g00 = 18'($urandom_range(span > 262143 ? 262143 : span));
      next.g11 = 18'($urandom_range(span > 262143 ? 262143 : span));
      next.g01_i = pick_signed(span / 2);
      next.g01_q = pick_signed(span / 2);
    end
    else if (style == 8) begin
      next.zs0_i = pick_extreme();
      next.zs0_q = pick_extreme();
      next.zs1_i = pick_extreme();
      next.zs1_q = pick_extreme();
      next.g00 = $urandom_range(1) ? 18'h3FFFF : 18'h0;
      next.g11 = $urandom_range(1) ? 18'h3FFFF : 18'h0;
      next.g01_i = pick_extreme();
      next.g01_q = pick_extreme();
    end
    else begin
      next.zs0_i = 18'($urandom());
      next.zs0_q = 18'($urandom());
      next.zs1_i = 18'($urandom());
      next.zs1_q = 18'($urandom());
      next.g00 = '0;
      next.g11 = '0;
      next.g01_i = '0;
      next.g01_q = '0;
    end
    case ($urandom_range(3))
      0: next.e = 18'($urandom());
      1: next.e = 18'($urandom_range(131072));
      2: next.e = $urandom_range(1) ? 18'd131072 : 18'd0;
      default: next.e = 18'($urandom_range(2000));
    endcase
    case ($urandom_range(3))
      0: next.penalty_unit = 17'($urandom());
      1: next.penalty_unit = $urandom_range(1) ? 17'h1FFFF : 17'h0;
      default: next.penalty_unit = 17'($urandom_range(5000));
    endcase
    case ($urandom_range(3))
      0: next.metric = 24'hFFFFFF - 24'($urandom_range(300000));
      1: next.metric = 24'($urandom_range(1000));
      default: next.metric = 24'($urandom());
    endcase
  endfunction

  // CHECKING

  // expected outputs, by the number of the clock edge that registers them
  logic        expect_valid [longint];
  logic [4:0]  expect_id [longint];
  logic [23:0] expect_metric [longint];
  longint      edge_count = 0;
  longint      checked = 0;
  longint      errors = 0;
  logic        armed = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // periods in which the lane's gated clock did not rise, once its pipeline was empty
  logic lane_clock_rose = 1'b0;

  always @(posedge dut.pipeline_clk) begin
    lane_clock_rose <= 1'b1;
  end

  always @(negedge clk) begin
    if (armed && !lane_clock_rose) closed_cycles++;
    lane_clock_rose <= 1'b0;
  end

  always @(negedge clk) begin
    if (armed) begin
      if (expect_valid.exists(edge_count) && expect_valid[edge_count]) begin
        if (out_valid !== 1'b1 || out_id !== expect_id[edge_count] || out_metric !== expect_metric[edge_count]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH edge %0d: valid %b id %0d metric %0d, expected id %0d metric %0d",
                     edge_count, out_valid, out_id, out_metric, expect_id[edge_count], expect_metric[edge_count]);
          end
        end
        checked++;
      end
      else if (out_valid !== 1'b0) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH edge %0d: out_valid %b without an input six edges earlier", edge_count, out_valid);
        end
      end
    end
  end

  // DRIVERS

  // An always block drives the inputs like a register. A nonblocking write from the initial block
  // after an edge was seen by the lane's gated flops at that same edge in Verilator.
  stimulus_t staged;
  logic      started = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      rst <= staged.rst;
      in_valid <= staged.valid;
      in_id <= staged.id;
      in_metric <= staged.metric;
      zs0_i <= staged.zs0_i;
      zs0_q <= staged.zs0_q;
      zs1_i <= staged.zs1_i;
      zs1_q <= staged.zs1_q;
      e <= staged.e;
      g00 <= staged.g00;
      g11 <= staged.g11;
      g01_i <= staged.g01_i;
      g01_q <= staged.g01_q;
      penalty_unit <= staged.penalty_unit;
    end
  end

  // SEQUENCE

  // Values are chosen at a falling edge and driven just after the next rising edge, as a register
  // would drive them. With edge_count = j at the falling edge, they are taken at edge j + 2 and
  // their result is registered at edge j + 7.
  initial begin
    stimulus_t   next;
    sample_t     sample;
    logic [23:0] result;
    longint      driven;
    longint      owed;
    int          idle;

    owed = 0;
    idle = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("transactions=%d", transactions));
    void'($value$plusargs("inject=%d", inject));
    void'($urandom(seed));

    rst = 1'b1;
    in_valid = 1'b0;
    in_id = '0;
    in_metric = '0;
    zs0_i = '0;
    zs0_q = '0;
    zs1_i = '0;
    zs1_q = '0;
    e = '0;
    g00 = '0;
    g11 = '0;
    g01_i = '0;
    g01_q = '0;
    penalty_unit = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    armed = 1'b1;

    driven = 0;
    next = '{default: '0};
    next.rst = 1'b1;
    staged = next;
    started = 1'b1;
    while (driven < transactions || edge_count < 40) begin
      next.rst = $urandom_range(2999) == 0;
      // idle runs long enough for the pipeline clock gate to close
      if (idle == 0 && $urandom_range(299) == 0) idle = 8 + int'($urandom_range(12));
      if (idle > 0) idle--;
      next.valid = driven < transactions && idle == 0 && $urandom_range(99) < 85;
      if (!next.valid) idle_cycles++;
      next.id = driven % 50 < 25 ? 5'(driven % 25) : 5'($urandom_range(24));
      pick_sample(next);
      if (next.rst) begin
        for (longint k = edge_count + 2; k <= edge_count + 7; k++) expect_valid[k] = 1'b0;
      end
      else if (next.valid) begin
        sample.z0_i = next.zs0_i;
        sample.z0_q = next.zs0_q;
        sample.z1_i = next.zs1_i;
        sample.z1_q = next.zs1_q;
        sample.e = next.e;
        sample.g00 = next.g00;
        sample.g11 = next.g11;
        sample.g01_i = next.g01_i;
        sample.g01_q = next.g01_q;
        sample.penalty = next.penalty_unit;
        result = 24'(accumulate(next.metric, increment(int'(next.id), sample)));
        if (driven == inject) result = result + 24'd1;
        id_count[next.id]++;
        expect_valid[edge_count + 7] = 1'b1;
        expect_id[edge_count + 7] = next.id;
        expect_metric[edge_count + 7] = result;
        driven++;
      end
      else begin
        expect_valid[edge_count + 7] = 1'b0;
      end
      staged = next;
      @(negedge clk);
    end
    next.valid = 1'b0;
    next.rst = 1'b0;
    staged = next;
    repeat (10) @(negedge clk);

    $display("checked %0d outputs, %0d errors", checked, errors);
    $display("slicer levels of 256QAM, layer a: %p", level_a_count);
    $display("slicer levels of 256QAM, layer b: %p", level_b_count);
    $display("clamped low %0d, clamped high %0d, saturated %0d, zero gain %0d",
             clamp_low_count, clamp_high_count, saturate_count, zero_gain_count);
    for (int k = 0; k < 25; k++) begin
      if (id_count[k] == 0) begin
        errors++;
        $display("COVERAGE hypothesis %0d never driven", k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (level_a_count[k] == 0 || level_b_count[k] == 0) begin
        errors++;
        $display("COVERAGE slicer level %0d not reached", k);
      end
    end
    $display("idle input cycles %0d, falling edges with the lane clock gated off %0d", idle_cycles, closed_cycles);
    if (closed_cycles == 0) begin
      errors++;
      $display("COVERAGE the lane clock gate never closed");
    end
    if (clamp_low_count == 0 || clamp_high_count == 0 || saturate_count == 0 || zero_gain_count == 0) begin
      errors++;
      $display("COVERAGE a clamp, saturation or zero-gain case was not reached");
    end
    foreach (expect_valid[k]) begin
      if (expect_valid[k]) owed++;
    end
    if (checked != owed) begin
      errors++;
      $display("CHECK %0d outputs were due and %0d were checked", owed, checked);
    end
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "lane bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
