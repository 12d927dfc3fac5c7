#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_WORK:-$root/build/benchT}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=0.909

# RUNS
runs='+test=workload +seed=1
+test=random +seed=2
+test=swap_midrb +seed=308
+test=mixed_passes +seed=4
+test=ring_commit +seed=5
+test=reset_pull +seed=6
+test=reset_traffic +seed=7
+test=reset_min +seed=8 +verilator+rand+reset+2
+test=reset_sweep +seed=9
+test=framing +seed=10
+test=enable +seed=11
+test=backpressure +seed=12'

# BUILD
mkdir -p "$work"
rtl="$root/rtl/iht_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/iht_pkg.sv$')"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module iht_tb -Mdir "$work/obj" -o bench \
    $rtl "$root"/models/*.v "$cells" \
    "$root/tb/iht_model_pkg.sv" "$root/tb/iht_stim_pkg.sv" "$root/tb/iht_tb.sv" \
    > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi

# RUN
# Test names given as arguments select those runs alone.
rm -f "$work/tally"
echo "$runs" | while IFS= read -r args; do
  name=$(echo "$args" | sed 's/+verilator+[^ ]*//; s/+//g; s/ *$//; s/ /,/g')
  test=$(echo "$args" | sed 's/.*+test=\([^ ]*\).*/\1/')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $test "; then
    continue
  fi
  log="$work/run.$name.log"
  (cd "$root" && "$work/obj/bench" +verilator+seed+1 $args +period_ns=$period > "$log" 2>&1)
  last=$(grep -v '^- \|^FIGURE \|^ *$' "$log" | tail -n 1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  figure=$(grep '^FIGURE cycles_per_rb' "$log" | sed 's/^FIGURE //')
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "$name: pass (${seconds} s) $figure"
    echo pass >> "$work/tally"
  else
    echo "$name: FAIL (${seconds} s) $(grep -m 1 'ERROR\|%Error' "$log")"
    echo fail >> "$work/tally"
  fi
done
passed=$(grep -c pass "$work/tally" 2>/dev/null)
failed=$(grep -c fail "$work/tally" 2>/dev/null)
rm -f "$work/tally"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
