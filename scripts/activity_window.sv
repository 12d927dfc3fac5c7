// The block's bench under a top that traces its steady window.
module activity_bench;

  iht_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // The trace writer counts toggles and high time from $dumpvars on but ignores $dumpoff, so the
  // run ends at the window's end. The window's last decision is taken at that instant, and the run
  // ends one step later to count it.
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_file=%s", file)) begin
      $dumpfile(file);
      #(from_ns * 1.0ns);
      $display("ACTIVITY START %0.3f ns %0d decisions", $realtime / 1.0ns, bench.decision_time.size());
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1.0ns + 1ps);
      $display("ACTIVITY END %0.3f ns %0d decisions", $realtime / 1.0ns, bench.decision_time.size());
      $finish;
    end
  end

endmodule
