#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${DIRECTED_WORK:-$root/build/tests/directed}
rtl=${DIRECTED_RTL:-$root/rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=0.909
design_lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "$rtl/iht.sv")
if [ -z "$design_lanes" ]; then
  echo "no lane count in $rtl/iht.sv"
  exit 1
fi

# The sign-off command runs the bench with its own default count, and the bench may not look inside
# the design, so that default must be the design's.
bench_lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "$root/tests/directed/iht_directed_tb.sv")
if [ "$bench_lanes" != "$design_lanes" ]; then
  echo "the bench counts ${bench_lanes:-no} lanes by default and the design $design_lanes"
  exit 1
fi

# RUNS
# The same list stands in signoff/iht.toml as the extra bench's plusargs. The runs of the second
# list take the block at 16 lanes, the top of the accepted range, and the sign-off command does
# not run them.
runs='+test=all_zero +seed=1
+test=first_re +seed=2
+test=lane_emptied +seed=3
+test=backpressure_first +seed=4
+test=one_rb_bank +seed=5
+test=layer_b_edge +seed=6
+test=clean_qpsk +seed=7
+test=clean_rank2 +seed=8
+test=rank2_weak_port +seed=14
+test=rank2_zero_column +seed=15
+test=rank2_faint_port +seed=18
+test=compacted_tie +seed=16
+test=last_place_first_re +seed=17
+test=shift_mode +seed=9
+test=shift_mode +seed=12 +shift_at=130'
runs_16='+test=sixteen_lanes +seed=10
+test=shift_mode +seed=11
+test=shift_mode +seed=13 +shift_at=130'

# FILE LISTS
# The project's runs bind the metric bounds into the RTL; the sign-off bench cannot.
mkdir -p "$work"
{
  echo "$rtl/iht_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/iht_pkg.sv$'
  ls "$root"/models/*.v
  echo "$cells"
  echo "$root/tb/iht_model_pkg.sv"
  echo "$root/tb/iht_stim_pkg.sv"
  echo "$root/tests/directed/iht_directed_tb.sv"
} > "$work/signoff.f"
{
  cat "$work/signoff.f"
  echo "$root/tb/iht_bounds.sv"
} > "$work/files.f"

# Other lane counts are given to the top through the bench's parameter, which a macro switches on.
echo '`define DIRECTED_LANES_OVERRIDE' > "$work/override.svh"
for list in signoff files; do
  { echo "$work/override.svh"; cat "$work/$list.f"; } > "$work/$list.override.f"
done

# A run passes on exit status 0 with BENCH PASS as its last line of the bench and no BENCH FAIL.
judge() {
  log=$1
  status=$2
  last=$(grep -v '^FIGURE \|^NOTE \|^- \|^ *$' "$log" | tail -n 1)
  [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}

rm -f "$work/failures"

# PROJECT SIMULATOR
# Runs a list at one lane count; each run compiles on its own, so the lint stands in for the build.
simulate() {
  lanes=$1
  list=$2
  files=$work/files.f
  [ "$lanes" -eq "$design_lanes" ] || files=$work/files.override.f
  if ! sh "$root/tools/simulate.sh" --lint --timescale 1ns/1ps --parameter LANES=$lanes iht_directed_tb \
      "$files" > "$work/build.$lanes.log" 2>&1; then
    grep -m 5 'error' "$work/build.$lanes.log"
    echo "build failed, see $work/build.$lanes.log"
    exit 1
  fi
  echo "$list" | while IFS= read -r args; do
    name=$(echo "$args" | sed 's/+//g; s/ /,/g')
    [ "$lanes" -eq "$design_lanes" ] || name="$name,lanes=$lanes"
    log="$work/run.$name.log"
    begin=$(date +%s%N)
    (cd "$root" && sh tools/simulate.sh --timescale 1ns/1ps --parameter LANES=$lanes iht_directed_tb \
        "$files" $args +period_ns=$period) > "$log" 2>&1
    status=$?
    seconds=$(echo "$begin $(date +%s%N)" | awk '{ printf "%.1f", ($2 - $1) / 1e9 }')
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    if judge "$log" $status; then
      echo "$name: pass (${seconds} s) $figures"
    else
      echo "$name: FAIL (${seconds} s, exit $status) $(grep -m 1 'ERROR\|error' "$log")"
      echo fail >> "$work/failures"
    fi
  done
}

# VERILATOR
# The sign-off command runs the bench in Verilator, without the bounds, and its mutants from
# registers and memories of all ones. The bench is built there too, with its assertions on, and
# each run starts from all ones.
verilate() {
  lanes=$1
  list=$2
  files=$work/signoff.f
  [ "$lanes" -eq "$design_lanes" ] || files=$work/signoff.override.f
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 3 \
      --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module iht_directed_tb -GLANES=$lanes \
      --Mdir "$work/verilator.$lanes" -f "$files" > "$work/verilator.$lanes.log" 2>&1; then
    grep -m 5 '%Error' "$work/verilator.$lanes.log"
    echo "Verilator build failed, see $work/verilator.$lanes.log"
    exit 1
  fi
  echo "$list" | while IFS= read -r args; do
    name=$(echo "$args" | sed 's/+//g; s/ /,/g')
    [ "$lanes" -eq "$design_lanes" ] || name="$name,lanes=$lanes"
    log="$work/verilator.$name.log"
    begin=$(date +%s%N)
    (cd "$root" && "$work/verilator.$lanes/Viht_directed_tb" +verilator+seed+1 +verilator+rand+reset+1 $args \
        +period_ns=$period) > "$log" 2>&1
    status=$?
    seconds=$(echo "$begin $(date +%s%N)" | awk '{ printf "%.2f", ($2 - $1) / 1e9 }')
    if judge "$log" $status; then
      echo "verilator $name: pass (${seconds} s)"
    else
      echo "verilator $name: FAIL (${seconds} s, exit $status) $(grep -m 1 'ERROR\|%Error' "$log")"
      echo fail >> "$work/failures"
    fi
  done
}

simulate "$design_lanes" "$runs"
simulate 16 "$runs_16"
verilate "$design_lanes" "$runs"
verilate 16 "$runs_16"

if [ -s "$work/failures" ]; then
  failed=$(wc -l < "$work/failures")
  rm -f "$work/failures"
  echo "$failed runs failed"
  exit 1
fi
echo "every run passed"
