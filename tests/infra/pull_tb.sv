`timescale 1ns/1ps

module pull_tb;
  import iht_pkg::*;
  import iht_model_pkg::penalty_unit;

  int seed   = 1;
  int rounds = 60;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  ring_half = 5.0;
  always #0.4545 clk = ~clk;
  always #(ring_half) ring_clk = ~ring_clk;

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  iht_reset_sync u_rst_sync (.clk(clk), .rst_n_raw(rst_n), .test_mode(1'b0), .rst(rst));
  iht_reset_sync u_ring_rst_sync (.clk(ring_clk), .rst_n_raw(ring_rst_n), .test_mode(1'b0), .rst(ring_rst));

  // DUT
  logic                   ring_in_valid = 1'b0;
  logic [RING_W-1:0]      ring_in_data = '0;
  logic                   ring_out_valid;
  logic [RING_W-1:0]      ring_out_data;
  logic                   req;
  logic                   ack;
  threshold_set_t         transfer;
  logic [ERRORS_W-1:0]    error_count = '0;
  logic [ERRORS_W-1:0]    error_snapshot;
  logic                   swap_take = 1'b0;
  logic                   enable;
  logic [THRESHOLD_W-1:0] t_prune;
  logic [THRESHOLD_W-1:0] t_stop;
  logic [PENALTY_W-1:0]   penalty;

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
    .penalty_unit   (penalty)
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

  int errors_seen = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL: %s at %0t", text, $realtime);
    errors_seen++;
  endtask

  // RING MODEL
  threshold_set_t shadow;
  threshold_set_t active;
  logic [ERRORS_W-1:0] errors_model;
  threshold_set_t history[$];     // every set that was ever active
  logic           out_valid_expected = 1'b0;
  bit             ring_reset_seen = 1'b0;
  logic [RING_W-1:0] out_data_expected;

  function automatic logic [RING_DATA_W-1:0] read_model(input logic [RING_ADDR_W-1:0] addr);
    case (addr)
      ADDR_PRUNE:  return shadow.prune;
      ADDR_STOP:   return shadow.stop;
      ADDR_NOISE:  return RING_DATA_W'(shadow.noise);
      ADDR_CTRL:   return RING_DATA_W'(shadow.enable);
      ADDR_ERRORS: return RING_DATA_W'(errors_model);
      default:     return '0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    logic                   write;
    logic [RING_ADDR_W-1:0] addr;
    logic [RING_DATA_W-1:0] data;

    // outputs are judged once the ring reset has acted
    if (!ring_reset_seen)
      ;
    else if (ring_out_valid !== out_valid_expected)
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, out_valid_expected));
    else if (ring_out_valid && ring_out_data !== out_data_expected)
      fail($sformatf("ring word %h, expected %h", ring_out_data, out_data_expected));

    {write, addr, data} = ring_in_data;
    if (ring_rst === 1'b1)
      ring_reset_seen = 1'b1;
    if (ring_rst) begin
      shadow = THRESHOLD_DEFAULTS;
      active = THRESHOLD_DEFAULTS;
      errors_model = '0;
      out_valid_expected = 1'b0;
    end else begin
      out_valid_expected = ring_in_valid;
      out_data_expected  = ring_in_data;
      if (ring_in_valid && !write && addr >= ADDR_PRUNE && addr <= ADDR_ERRORS)
        out_data_expected = {write, addr, read_model(addr)};
      if (u_ring.load)
        errors_model = error_snapshot;
      if (ring_in_valid && write) begin
        case (addr)
          ADDR_PRUNE:  shadow.prune  = data;
          ADDR_STOP:   shadow.stop   = data;
          ADDR_NOISE:  shadow.noise  = data[15:0];
          ADDR_CTRL:   shadow.enable = data[0];
          ADDR_COMMIT: begin
            active = shadow;
            history.push_back(active);
          end
          default: ;
        endcase
      end
    end
  end

  // CROSSING CHECKS
  // The transfer register moves only while the acknowledge is low, and the core captures it at least
  // two clk periods after it last moved. The error snapshot is still while the ring loads it.
  realtime transfer_changed = 0;
  realtime snapshot_changed = 0;

  threshold_set_t transfer_before;
  logic           ack_before = 1'b0;

  always @(transfer)
    transfer_changed = $realtime;

  always @(posedge ring_clk) begin
    if (ack_before && transfer !== transfer_before)
      fail("transfer register moved while the acknowledge was high");
    transfer_before = transfer;
    ack_before      = ack;
  end

  always @(error_snapshot) begin
    snapshot_changed = $realtime;
  end

  always @(posedge clk) begin
    if (!rst && u_pull.capture && $realtime - transfer_changed < 1.8)
      fail("transfer register captured within two clk periods of a change");
  end

  logic [ERRORS_W-1:0] snapshot_before;
  logic                req_before = 1'b0;
  logic                ack_sync_before = 1'b0;

  always @(posedge clk) begin
    if (!rst && (req_before || ack_sync_before) && error_snapshot !== snapshot_before)
      fail("error snapshot moved while the request or the synchronized acknowledge was high");
    snapshot_before = error_snapshot;
    req_before      = req;
    ack_sync_before = u_pull.ack_sync;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst && u_ring.load && $realtime - snapshot_changed < 1.8)
      fail("error snapshot loaded within two clk periods of a change");
  end

  // Every captured set is one that was active, never a mix of two
  int pulls = 0;

  always @(posedge clk) begin
    if (!rst && u_pull.captured_valid) begin
      bit found;
      found = 1'b0;
      foreach (history[i])
        if (history[i] == u_pull.captured)
          found = 1'b1;
      if (!found)
        fail($sformatf("captured set %h was never active", u_pull.captured));
      pulls++;
    end
  end

  // No RB may start before the first pull after rst completes
  bit pulled_since_reset = 1'b0;

  always @(posedge clk) begin
    if (rst)
      pulled_since_reset <= 1'b0;
    else if (u_pull.captured_valid)
      pulled_since_reset <= 1'b1;
    if (!rst && enable && !pulled_since_reset)
      fail("enable high before the first pull after rst");
  end

  // STIMULUS
  task automatic ring_word(input logic write, input logic [RING_ADDR_W-1:0] addr, input logic [RING_DATA_W-1:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {write, addr, data};
    @(negedge ring_clk);
    // traffic for other blocks between the words
    ring_in_valid = ($urandom % 4 == 0);
    ring_in_data  = {1'($urandom), 7'h40 | 7'($urandom), 24'($urandom)};
  endtask

  task automatic core_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int edges);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
  endtask

  task automatic swap_now();
    @(negedge clk);
    swap_take = 1'b1;
    @(negedge clk);
    swap_take = 1'b0;
  endtask

  // The framing error count moves at random outside the quiet spells
  bit counting = 1'b0;

  always @(negedge clk)
    if (counting && $urandom % 50 == 0)
      error_count = error_count + 1'b1;

  // After a quiet spell the next swap must apply the active set and ERRORS must read the count
  task automatic settle_and_check(input string step);
    logic [ERRORS_W-1:0] count;
    #2000;
    count = ERRORS_W'($urandom);
    counting = 1'b0;
    @(negedge clk);
    error_count = count;
    #1000;
    swap_now();
    @(posedge clk);
    if (t_prune != active.prune || t_stop != active.stop || penalty != PENALTY_W'(penalty_unit(active.noise))
        || enable != active.enable)
      fail($sformatf("%s: core holds %h %h %h %b, ring active %h %h %h(%h) %b", step, t_prune, t_stop, penalty,
                     enable, active.prune, active.stop, PENALTY_W'(penalty_unit(active.noise)), active.noise,
                     active.enable));
    ring_word(1'b0, ADDR_ERRORS, 24'h0);
    if (ring_out_data[RING_DATA_W-1:0] != RING_DATA_W'(count))
      fail($sformatf("%s: ERRORS read %h, count %h", step, ring_out_data[RING_DATA_W-1:0], count));
    counting = 1'b1;
  endtask

  task automatic random_writes(input bit commit);
    repeat (1 + $urandom % 6) begin
      case ($urandom % 6)
        0: ring_word(1'b1, ADDR_PRUNE, 24'($urandom));
        1: ring_word(1'b1, ADDR_STOP, 24'($urandom));
        2: ring_word(1'b1, ADDR_NOISE, 24'($urandom));
        3: ring_word(1'b1, ADDR_CTRL, 24'($urandom));
        4: ring_word(1'b0, RING_ADDR_W'(ADDR_PRUNE + $urandom % 6), 24'($urandom));
        default: ring_word($urandom % 2, ($urandom % 2) ? RING_ADDR_W'($urandom % 16)
                                                        : RING_ADDR_W'(8'h16 + $urandom % 106), 24'($urandom));
      endcase
    end
    if (commit)
      ring_word(1'b1, ADDR_COMMIT, 24'($urandom));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    ring_half = 5.0 + 0.001 * ($urandom % 50);

    shadow = THRESHOLD_DEFAULTS;
    active = THRESHOLD_DEFAULTS;
    history.push_back(THRESHOLD_DEFAULTS);

    // both resets at the least length, then released
    fork
      core_reset(4);
      ring_reset(4);
    join
    settle_and_check("after both resets");

    for (int round = 0; round < rounds; round++) begin
      case ($urandom % 6)
        0: begin
          random_writes(1'b1);
          settle_and_check("after a commit");
        end
        1: begin
          random_writes(1'b0);
          settle_and_check("after writes without a commit");
        end
        2: begin
          // rst_n alone, anywhere in a pull
          random_writes(1'b1);
          #($urandom % 200);
          core_reset(4 + $urandom % 4);
          settle_and_check("after rst_n alone");
        end
        3: begin
          // ring_rst_n alone: the core keeps its set until its next pull brings the defaults
          random_writes(1'b1);
          settle_and_check("before ring_rst_n");
          #($urandom % 200);
          ring_reset(4 + $urandom % 3);
          settle_and_check("after ring_rst_n alone");
        end
        4: begin
          // both resets together, or overlapping
          random_writes(1'b1);
          fork
            core_reset(4 + $urandom % 8);
            begin
              #($urandom % 20);
              ring_reset(4);
            end
          join
          settle_and_check("after both resets");
        end
        default: begin
          // swaps and commits back to back while pulls run
          repeat (20) begin
            random_writes($urandom % 2);
            swap_now();
          end
          settle_and_check("after busy ring traffic");
        end
      endcase
    end

    $display("%0d rounds, %0d pulls", rounds, pulls);
    if (pulls < rounds)
      fail("fewer pulls than rounds");
    if (errors_seen == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors_seen);
    $finish;
  end

endmodule
