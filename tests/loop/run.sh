#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LOOP_WORK:-$root/build/tests/loop}

# The design's own lane count, and seven and twelve
design_lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "$root/rtl/iht.sv")
if [ -z "$design_lanes" ]; then
  echo "no lane count in $root/rtl/iht.sv"
  exit 1
fi
lanes=${*:-$(printf '%s\n' "$design_lanes" 7 12 | awk '!seen[$0]++' | tr '\n' ' ')}

sources="
  $root/rtl/iht_pkg.sv
  $root/tb/iht_model_pkg.sv
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $root/models/fakeregfile_64x64.v
  $root/rtl/iht_clock_gate.sv
  $root/rtl/iht_regfile_64x64.sv
  ${LANE_SOURCE:-$root/rtl/lane.sv}
  $root/rtl/sched.sv
  ${HUB_SOURCE:-$root/rtl/hub.sv}
  $root/rtl/survivor_store.sv
  $root/rtl/metric_loop.sv
  $root/tests/loop/loop_tb.sv"

# The elaboration at each lane count stands in for a build. The simulator goes on after $error, so a
# run passes only with exit status 0.
status=0
for count in $lanes; do
  build=$work/lanes$count
  mkdir -p "$build"
  printf '%s\n' $sources > "$build/files.f"
  sh "$root/tools/simulate.sh" --lint --timescale 1ps/1ps --parameter LANES="$count" loop_tb "$build/files.f" \
    > "$build/build.log" 2>&1 ||
    { echo "lanes $count: build failed, see $build/build.log"; status=1; continue; }
  for run in \
    "+test=full +banks=3" \
    "+test=full +banks=3 +mf_latency=10 +seed=8" \
    "+test=prune +banks=4 +seed=2" \
    "+test=lead +banks=4 +seed=3" \
    "+test=ties +banks=4 +seed=9" \
    "+test=place_ties +banks=4 +seed=14" \
    "+test=mixed +banks=12 +seed=4 +ready_pct=30" \
    "+test=mixed +banks=12 +seed=5 +mf_latency=1" \
    "+test=mixed +banks=12 +seed=6 +mf_latency=10 +ready_pct=60"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    run_status=0
    sh "$root/tools/simulate.sh" --timescale 1ps/1ps --parameter LANES="$count" loop_tb "$build/files.f" $run \
      > "$build/$name.log" 2>&1 || run_status=$?
    last=$(grep -E 'BENCH (PASS|FAIL)' "$build/$name.log" | tail -n 1)
    figure=$(grep FIGURE "$build/$name.log" || true)
    if [ $run_status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/$name.log"; then
      echo "lanes $count $name: pass $figure"
    else
      echo "lanes $count $name: FAIL ($build/$name.log)"
      status=1
    fi
  done
done
exit $status
