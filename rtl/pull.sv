// Core side of the threshold pull: request, capture of the ring's set, and the active thresholds.
module pull
  import iht_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // handshake with the ring
  output logic                   req,
  input  logic                   ack,               // ring_clk domain
  input  threshold_set_t         transfer,          // ring_clk domain, stable while ack is high
  input  logic [ERRORS_W-1:0]    error_count,
  output logic [ERRORS_W-1:0]    error_snapshot,    // read by the ring while req is high

  // to ingest and the metric loop
  input  logic                   swap_take,
  output logic                   enable,
  output logic [THRESHOLD_W-1:0] t_prune,
  output logic [THRESHOLD_W-1:0] t_stop,
  output logic [PENALTY_W-1:0]   penalty_unit
);

  // The request waits for the acknowledge to have been low for 48 cycles (44 ns). That spans the
  // ring's synchronizer and acknowledge register at 10 ns, so an acknowledge to a request that rst
  // cut short is seen, and waited out, before the next request.
  localparam int QUIET_CYCLES = 48;
  localparam int QUIET_W      = $clog2(QUIET_CYCLES + 1);

  localparam int PRODUCT_W    = NOISE_W + 11;
  localparam int PENALTY_SCALE = 1420;    // 2 ln 2 in units of 1/1024
  localparam int PENALTY_SHIFT = 6;       // to units of 1/16

  logic ack_sync;

  iht_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // HANDSHAKE
  logic [QUIET_W-1:0] quiet;
  logic               capture;

  assign capture = req & ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      req   <= 1'b0;
      quiet <= '0;
    end else begin
      if (req || ack_sync)
        quiet <= '0;
      else if (quiet != QUIET_W'(QUIET_CYCLES))
        quiet <= quiet + QUIET_W'(1);

      if (capture)
        req <= 1'b0;
      else if (!req && !ack_sync && quiet == QUIET_W'(QUIET_CYCLES))
        req <= 1'b1;
    end
  end

  // The snapshot has no reset. It moves only in the cycle that raises the request, once the
  // acknowledge has been quiet for the full count: a reset that drops the request while the ring
  // is loading would otherwise let it move under the ring's sampling edge.
  always_ff @(posedge clk) begin
    if (!req && !ack_sync && quiet == QUIET_W'(QUIET_CYCLES))
      error_snapshot <= error_count;
  end

  // CAPTURE AND COMPLETION
  // The set is captured while the acknowledge holds the transfer register still. The pull
  // completes one cycle later, once the penalty unit is computed from it.
  threshold_set_t     captured;
  logic               captured_valid;
  logic [PRODUCT_W-1:0] noise_product;

  always_ff @(posedge clk) begin
    if (capture)
      captured <= transfer;
  end

  assign noise_product = PRODUCT_W'(captured.noise) * PRODUCT_W'(PENALTY_SCALE);

  logic [THRESHOLD_W-1:0] pulled_prune;
  logic [THRESHOLD_W-1:0] pulled_stop;
  logic [PENALTY_W-1:0]   pulled_penalty;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_valid <= 1'b0;
      enable         <= 1'b0;
      pulled_prune   <= PRUNE_DEFAULT;
      pulled_stop    <= STOP_DEFAULT;
      pulled_penalty <= '0;
    end else begin
      captured_valid <= capture;
      if (captured_valid) begin
        enable         <= captured.enable;
        pulled_prune   <= captured.prune;
        pulled_stop    <= captured.stop;
        pulled_penalty <= noise_product[PRODUCT_W-1:PENALTY_SHIFT];
      end
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (rst) begin
      t_prune      <= PRUNE_DEFAULT;
      t_stop       <= STOP_DEFAULT;
      penalty_unit <= '0;
    end else if (swap_take) begin
      t_prune      <= pulled_prune;
      t_stop       <= pulled_stop;
      penalty_unit <= pulled_penalty;
    end
  end

endmodule
