// Scan shift through every chain of the netlist, from an unknown state.
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 9;

  // SHIFT CLOCKS
  // Both clocks run at the 100 MHz shift rate. ring_clk leads clk by a quarter period, because the
  // clocks are asynchronous and no chain may rely on their edges lining up.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   clk_rises = 0;
  int   ring_rises = 0;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  always @(posedge clk) clk_rises++;
  always @(posedge ring_clk) ring_rises++;

  // DESIGN
  // Shift mode holds both resets inactive and lets the functional inputs float unknown, so that a
  // chain which depends on them fails.
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  iht dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_valid      (1'bx),
    .smp_ready      (),
    .smp_first      (1'bx),
    .smp_tag        ('x),
    .smp_data       ('x),
    .chn_valid      (1'bx),
    .chn_ready      (),
    .chn_first      (1'bx),
    .chn_tag        ('x),
    .chn_data       ('x),
    .dec_valid      (),
    .dec_ready      (1'bx),
    .dec_data       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'bx),
    .ring_in_data   ('x),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_ring [CHAINS];
  int window = 256;   // bits compared on every chain

  initial begin
    int chains;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "the netlist's chain count must be given as +chains=%0d", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("ring%0d=%%d", chain), on_ring[chain]))
        $fatal(1, "chain %0d: no +length, +invert or +ring", chain);
    end
    void'($value$plusargs("window=%d", window));
  end

  // Each chain gets its own pseudo-random pattern. At the falling edge after rising edge E of its
  // clock, the output must show the bit that went in before rising edge E - length + 1, and nothing
  // known before that.
  int   compared [CHAINS];
  int   wrong [CHAINS];
  int   first_wrong [CHAINS];
  logic first_seen [CHAINS];
  int   early [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    bit          sent [$];

    function automatic bit next_bit();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state[0];
    endfunction

    task automatic shift(int edges);
      int index;

      index = edges - length[chain];
      if (index < 0) begin
        if (!$isunknown(scan_out[chain]) && early[chain] < 0)
          early[chain] = edges;
      end else if (index < window) begin
        compared[chain]++;
        if (scan_out[chain] !== (sent[index] ^ invert[chain])) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) begin
            first_wrong[chain] = edges;
            first_seen[chain] = scan_out[chain];
          end
        end
      end
      sent.push_back(next_bit());
      scan_in[chain] = sent[edges];
    endtask

    initial begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      early[chain] = -1;
      sent.push_back(next_bit());
      scan_in[chain] = sent[0];
    end

    always @(negedge clk) if (!on_ring[chain]) shift(clk_rises);
    always @(negedge ring_clk) if (on_ring[chain]) shift(ring_rises);
  end

  // RESULT
  initial begin
    int shifts;
    int failures;

    #1;
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      shifts = (length[chain] > shifts) ? length[chain] : shifts;
    repeat (shifts + window) @(negedge clk);
    #5;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (early[chain] >= 0) begin
        $display("chain %0d: FAIL known output after %0d shifts, before the chain's %0d flops",
                 chain, early[chain], length[chain]);
        failures++;
      end else if (compared[chain] != window || wrong[chain] != 0) begin
        $display("chain %0d: FAIL %0d of %0d bits wrong, the first after %0d shifts (%b)",
                 chain, wrong[chain], compared[chain], first_wrong[chain], first_seen[chain]);
        failures++;
      end else begin
        $display("chain %0d: pass, %0d bits after %0d shifts", chain, compared[chain], length[chain]);
      end
    end
    if (failures != 0)
      $error("%0d of %0d chains failed", failures, CHAINS);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
