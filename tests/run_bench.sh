#!/bin/sh
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_WORK:-$root/build/tests/bench}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=0.909

# RUNS
# A run marked random_start starts the block from random values instead of unknowns. The full_scale
# run is left out of design.json, because the sign-off bench takes twelve runs at most.
runs='+test=workload +seed=1
+test=random +seed=2
+test=swap_midrb +seed=308
+test=mixed_passes +seed=4
+test=ring_commit +seed=5
+test=reset_pull +seed=6
+test=reset_traffic +seed=7
+test=reset_min +seed=8 random_start
+test=reset_sweep +seed=9
+test=framing +seed=10
+test=enable +seed=11
+test=backpressure +seed=12
+test=full_scale +seed=13 +expect_clamps'

# FILE LIST
mkdir -p "$work"
{
  echo "$root/rtl/iht_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v '/iht_pkg.sv$'
  ls "$root"/models/*.v
  echo "$cells"
  echo "$root/tb/iht_model_pkg.sv"
  echo "$root/tb/iht_stim_pkg.sv"
  echo "$root/tb/iht_bounds.sv"
  echo "$root/tb/iht_tb.sv"
} > "$work/files.f"

# BUILD
# Each run compiles on its own, so one elaboration up front stands in for the build.
if ! sh "$root/tools/simulate.sh" --lint --timescale 1ns/1ps iht_tb "$work/files.f" > "$work/build.log" 2>&1; then
  grep -m 5 'error' "$work/build.log"
  echo "build failed, see $work/build.log"
  exit 1
fi

# RUN
# Test names given as arguments select those runs alone.
rm -f "$work/tally"
echo "$runs" | while IFS= read -r args; do
  start=
  case $args in
    *' random_start') start="--random-start iht"; args=${args% random_start} ;;
  esac
  name=$(echo "$args" | sed 's/+//g; s/ *$//; s/ /,/g')
  test=$(echo "$args" | sed 's/.*+test=\([^ ]*\).*/\1/')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $test "; then
    continue
  fi
  log="$work/run.$name.log"
  begin=$(date +%s%N)
  (cd "$root" && sh tools/simulate.sh --timescale 1ns/1ps $start iht_tb "$work/files.f" $args \
      +period_ns=$period) > "$log" 2>&1
  status=$?
  seconds=$(echo "$begin $(date +%s%N)" | awk '{ printf "%.1f", ($2 - $1) / 1e9 }')
  last=$(grep -v '^FIGURE \|^ *$' "$log" | tail -n 1)
  figure=$(grep '^FIGURE cycles_per_rb' "$log" | sed 's/^FIGURE //')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$name: pass (${seconds} s) $figure"
    echo pass >> "$work/tally"
  else
    echo "$name: FAIL (${seconds} s, exit $status) $(grep -m 1 'ERROR\|error:' "$log")"
    echo fail >> "$work/tally"
  fi
done
passed=$(grep -c pass "$work/tally" 2>/dev/null)
failed=$(grep -c fail "$work/tally" 2>/dev/null)
rm -f "$work/tally"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
