// Reset synchronizer whose assertion and release both take two edges of clk.
module iht_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst
);

  logic meta;                // 1 once out of reset
  logic held;

  // The flops hold the active-low level, so a register file that powers up at 0 starts in reset.
  always_ff @(posedge clk) begin
    meta <= rst_n_raw;
    held <= meta;
  end

  // Scan test drives the logic from the pin, with the synchronizer bypassed
  assign rst = test_mode ? ~rst_n_raw : ~held;

endmodule
