#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${SCAN_NETLIST:-$root/build/flow/final.v}}
work=${SCAN_WORK:-$root/build/tests/scan}
mkdir -p "$work" && work=$(cd "$work" && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ ! -f "$netlist" ]; then
  echo "scan: fail, no netlist at $netlist"
  exit 1
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
stitch_log=${SCAN_STITCH_LOG-$(dirname "$netlist")/place.log}
[ -f "$stitch_log" ] || stitch_log=
mkdir -p "$work/models"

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

# The testbench comes first, so that its time unit also holds for the netlist
{
  echo "$root/tests/scan/scan_tb.sv"
  echo "$netlist"
  printf '%s\n' $models "$root"/models/*.v
} > "$work/files.f"

# CHAINS
# Prints the failing chains of a log, as "chain 3" or "chains 3, 5".
chain_list() {
  local numbers
  numbers=$(sed -n 's/^chain \([0-9]*\): FAIL.*/\1/p' "$1" | paste -sd, - | sed 's/,/, /g')
  case $numbers in
    "") ;;
    *,*) echo "chains $numbers" ;;
    *) echo "chain $numbers" ;;
  esac
}

SCAN_STITCH_LOG=$stitch_log tclsh "$root/tests/scan/chains.tcl" "$netlist" "$work" $models "$root"/models/*.v \
  > "$work/chains.log" 2>&1
trace=$?
cat "$work/chains.log"
chains=$(sed -n 's/^+chains=\([0-9]*\).*/\1/p' "$work/plusargs" 2>/dev/null)
flops=$(sed -n 's/^scan flops: \([0-9]*\) in the netlist.*/\1/p' "$work/chains.log")
if [ $trace -ne 0 ]; then
  failed=$(chain_list "$work/chains.log")
  if [ -n "$failed" ]; then
    echo "scan: fail in $failed (structure), not simulated"
  else
    echo "scan: fail, $(grep -m 1 'FAIL' "$work/chains.log" | sed 's/: FAIL/:/') (structure), not simulated"
  fi
  exit 1
fi

# SHIFT
(cd "$work" && "$root/tools/simulate.sh" scan_tb "$work/files.f" $(cat "$work/plusargs")) > "$work/sim.log" 2>&1
status=$?
grep '^chain [0-9]*: ' "$work/sim.log"
failed=$(chain_list "$work/sim.log")
if [ $status -eq 0 ] && [ -z "$failed" ] && grep -q '^SCAN PASS$' "$work/sim.log"; then
  echo "scan: $chains chains, $flops flops, pass"
  exit 0
elif [ -n "$failed" ]; then
  echo "scan: fail in $failed (shift)"
else
  echo "scan: fail, the simulation ended with status $status (see $work/sim.log)"
fi
exit 1
