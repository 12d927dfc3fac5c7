// Ring stage and threshold registers on ring_clk, with the ring side of the threshold pull.
module ring
  import iht_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_rst,

  // ring
  input  logic                ring_in_valid,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  output logic [RING_W-1:0]   ring_out_data,

  // handshake with the core
  input  logic                req,               // clk domain
  output logic                ack,
  output threshold_set_t      transfer,          // not reset, stable while ack is high
  input  logic [ERRORS_W-1:0] error_snapshot     // clk domain, stable while req is high
);

  // WORD DECODE
  logic                   word_write;
  logic [RING_ADDR_W-1:0] word_addr;
  logic [RING_DATA_W-1:0] word_data;

  assign word_write = ring_in_data[RING_W-1];
  assign word_addr  = ring_in_data[RING_W-2 -: RING_ADDR_W];
  assign word_data  = ring_in_data[RING_DATA_W-1:0];

  // REGISTERS
  threshold_set_t        shadow;
  threshold_set_t        active;
  logic [ERRORS_W-1:0]   errors;

  logic req_sync;
  logic load;

  iht_sync u_req_sync (
    .clk (ring_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign load = req_sync & ~ack;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow <= THRESHOLD_DEFAULTS;
      active <= THRESHOLD_DEFAULTS;
      errors <= '0;
      ack    <= 1'b0;
    end else begin
      if (ring_in_valid && word_write) begin
        case (word_addr)
          ADDR_PRUNE:  shadow.prune  <= word_data;
          ADDR_STOP:   shadow.stop   <= word_data;
          ADDR_NOISE:  shadow.noise  <= word_data[NOISE_W-1:0];
          ADDR_CTRL:   shadow.enable <= word_data[0];
          ADDR_COMMIT: active        <= shadow;
          default: ;
        endcase
      end

      if (load) begin
        errors <= error_snapshot;
        ack    <= 1'b1;
      end else if (!req_sync) begin
        ack    <= 1'b0;
      end
    end
  end

  // The transfer register has no reset, so a ring reset reaches the core only at its next pull.
  always_ff @(posedge ring_clk) begin
    if (load && !ring_rst)
      transfer <= active;
  end

  // FORWARDING
  logic [RING_DATA_W-1:0] read_value;
  logic                   read_hit;

  always_comb begin
    read_hit   = 1'b1;
    read_value = '0;
    case (word_addr)
      ADDR_PRUNE:  read_value = shadow.prune;
      ADDR_STOP:   read_value = shadow.stop;
      ADDR_NOISE:  read_value = RING_DATA_W'(shadow.noise);
      ADDR_CTRL:   read_value = RING_DATA_W'(shadow.enable);
      ADDR_COMMIT: read_value = '0;
      ADDR_ERRORS: read_value = RING_DATA_W'(errors);
      default:     read_hit   = 1'b0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && !word_write && read_hit)
      ring_out_data <= {ring_in_data[RING_W-1:RING_DATA_W], read_value};
    else
      ring_out_data <= ring_in_data;
  end

endmodule
