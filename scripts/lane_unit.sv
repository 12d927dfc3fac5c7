// One lane of a lane count, built for the IDs that the placement gives it, for its cell count.
module lane_unit #(
  parameter int LANES = 12,
  parameter int LANE  = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [4:0]         in_id,
  input  logic [23:0]        in_metric,
  input  logic signed [17:0] zs0_i,
  input  logic signed [17:0] zs0_q,
  input  logic signed [17:0] zs1_i,
  input  logic signed [17:0] zs1_q,
  input  logic [17:0]        e,
  input  logic [17:0]        g00,
  input  logic [17:0]        g11,
  input  logic signed [17:0] g01_i,
  input  logic signed [17:0] g01_q,
  input  logic signed [20:0] gram_plus_real,
  input  logic signed [20:0] gram_minus_real,
  input  logic signed [20:0] gram_plus_imag,
  input  logic signed [20:0] gram_minus_imag,
  input  logic signed [19:0] zf0_i,
  input  logic signed [19:0] zf0_q,
  input  logic signed [19:0] zf1_i,
  input  logic signed [19:0] zf1_q,
  input  logic [17:0]        zf_det,
  input  logic [20:0]        penalty_unit,
  output logic               out_valid,
  output logic [23:0]        out_metric
);

  lane #(
    .HYPOTHESES (iht_pkg::lane_hyps(LANES, LANE))
  ) u_lane (
    .*
  );

endmodule
