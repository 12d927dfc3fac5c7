// Start-up bench: the block idles from an unknown or random start through its first reset.
`timescale 1ns/1ps

module start_tb;

  // CLOCKS
  localparam realtime CLK_PERIOD  = 0.909;
  localparam realtime RING_PERIOD = 10.0;
  localparam int      HOLD_CYCLES = 40;     // rst_n low, four ring cycles and more
  localparam int      RUN_CYCLES  = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // DEVICE
  // Both resets are low from time zero, and the streams stay idle.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  wire          smp_ready;
  logic         smp_first = 1'b0;
  logic [7:0]   smp_tag = '0;
  logic [127:0] smp_data = '0;
  logic         chn_valid = 1'b0;
  wire          chn_ready;
  logic         chn_first = 1'b0;
  logic [7:0]   chn_tag = '0;
  logic [127:0] chn_data = '0;
  wire          dec_valid;
  logic         dec_ready = 1'b1;
  wire  [31:0]  dec_data;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  iht dut (.*);

  // START STATE
  // A random start can leave the synchronized reset low after the first edge, either released by
  // that edge or low from time zero. Checks at that edge see a start state that no reset has
  // cleared, so the script counts the runs that reach each case.
  initial begin
    logic at_start;
    #(CLK_PERIOD / 4.0);
    at_start = dut.rst;
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    $display("START SYNC RESET %b then %b", at_start, dut.rst);
  end

  // SEQUENCE
  // The markers let the script place every message before or after the reset.
  initial begin
    $display("START BEGIN");
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("START RESET HELD %0d cycles at %0t", HOLD_CYCLES, $realtime);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("START RESET RELEASED at %0t", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("START END at %0t", $realtime);
    $finish;
  end

endmodule
