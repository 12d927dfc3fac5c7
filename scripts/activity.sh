#!/bin/sh
# usage: scripts/activity.sh NETLIST WORK SAIF
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
  echo "usage: scripts/activity.sh NETLIST WORK SAIF" >&2
  exit 2
fi
netlist=$1
work=$2
saif=$3
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
period=0.909
workload="+test=workload +seed=1 +period_ns=$period"

if [ ! -f "$netlist" ]; then
  echo "activity: FAIL, no netlist at $netlist"
  exit 1
fi
mkdir -p "$work/models"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
work=$(cd "$work" && pwd)
rm -f "$saif" "$work"/run.*.log

# CELL MODELS
# The kit's models hold the RVT cells alone, so every other flavour in the netlist gets a copy with
# its module names renamed.
models=$(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v)
for flavour in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  [ "$flavour" = R ] && continue
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    copy=$work/models/$(basename "$model" | sed "s/_RVT_/_${flavour}VT_/")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    models="$models $copy"
  done
done

# FILE LIST
{
  echo "$root/tb/iht_model_pkg.sv"
  echo "$root/tb/iht_stim_pkg.sv"
  echo "$root/tb/iht_tb.sv"
  echo "$root/scripts/activity_window.sv"
  echo "$netlist"
  printf -- '-v %s\n' $models "$root"/models/*.v
} > "$work/files.f"

# BUILD
begin=$(date +%s)
if ! sh "$root/tools/verilate.sh" build "$work" activity_bench "$work/files.f" > "$work/build.log" 2>&1; then
  grep -m 5 -i 'error' "$work/build.log"
  echo "activity: FAIL, the build failed (see $work/build.log)"
  exit 1
fi
echo "activity: built in $(( $(date +%s) - begin )) s"

# WINDOW
# The whole workload first, which must pass and gives the steady window from its decision times.
(cd "$root" && sh tools/verilate.sh run "$work" $workload) > "$work/run.bench.log" 2>&1
status=$?
from=$(sed -n 's/^FIGURE steady_start_ns //p' "$work/run.bench.log")
to=$(sed -n 's/^FIGURE steady_end_ns //p' "$work/run.bench.log")
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$work/run.bench.log"; then
  echo "activity: FAIL, the workload on the netlist did not pass (exit $status, see $work/run.bench.log)"
  grep -m 3 '^ERROR\|BENCH FAIL' "$work/run.bench.log"
  exit 1
fi
if [ -z "$from" ] || [ -z "$to" ]; then
  echo "activity: FAIL, the workload printed no steady window"
  exit 1
fi
grep '^FIGURE\|^SUMMARY' "$work/run.bench.log"

# TRACE
# The same run again, traced from the window's start and ended at its end.
(cd "$root" && sh tools/verilate.sh run "$work" $workload +activity_from_ns=$from +activity_to_ns=$to \
  +activity_file="$work/window.saif") > "$work/run.trace.log" 2>&1
status=$?
grep '^ACTIVITY' "$work/run.trace.log"
if [ $status -ne 0 ] || [ ! -s "$work/window.saif" ]; then
  echo "activity: FAIL, the traced run ended with status $status and wrote no trace"
  exit 1
fi

# The window holds decisions 10 to 50 of the workload, the bounds as the bench rounds them.
first=$(sed -n 's/^ACTIVITY START .* \([0-9]*\) decisions$/\1/p' "$work/run.trace.log")
last=$(sed -n 's/^ACTIVITY END .* \([0-9]*\) decisions$/\1/p' "$work/run.trace.log")
if [ "$first" != 10 ] && [ "$first" != 11 ] || [ "$last" != 51 ]; then
  echo "activity: FAIL, the traced run opened its window at decision ${first:-none} and closed it at" \
    "${last:-none}, not at 10 and 51 as the whole run did"
  exit 1
fi
"${PYTHON:-python3}" "$root/scripts/saif_window.py" --from-ns "$from" --to-ns "$to" --period-ns "$period" \
  --clock activity_bench/bench/dut/clk "$work/window.saif" "$saif.new" || exit 1
mv "$saif.new" "$saif"
echo "activity: $saif, $from to $to ns"
