#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# --order sets how the resets leave a joint reset: rst-first, ring-first or together. The netlist
# comes from the next argument, XRESET_NETLIST or the flow's build folder, and the other arguments
# go to the simulation as plusargs.
order=ring-first
if [ $# -gt 1 ] && [ "$1" = --order ]; then
    order=$2
    shift 2
fi
case $order in
    rst-first|ring-first|together) ;;
    *) echo "reset: unknown order $order, FAIL"; exit 1 ;;
esac
netlist=${XRESET_NETLIST:-$root/build/flow/final.v}
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
    netlist=$1
    shift
fi
work=${XRESET_WORK:-$root/build/tests/reset}/$order
mkdir -p "$work" && work=$(cd "$work" && pwd)
kit_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if [ ! -f "$netlist" ]; then
    echo "reset: no netlist at $netlist, FAIL"
    exit 1
fi
if ! ls "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1; then
    echo "reset: no cell models in $kit_models, FAIL"
    exit 1
fi
netlist=$(readlink -f "$netlist")
mkdir -p "$work/cells"

# CELL MODELS
# The kit's models cover the RVT cells alone, so the LVT and SLVT names are made from them.
for file in "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v; do
    name=$(basename "$file")
    cp "$file" "$work/cells/$name"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$work/cells/${name/_RVT_/_LVT_}"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" > "$work/cells/${name/_RVT_/_SLVT_}"
done

# FILE LIST
{
    echo "$root/tb/iht_model_pkg.sv"
    echo "$root/tb/iht_stim_pkg.sv"
    echo "$root/tests/xreset/xreset_tb.sv"
    echo "$netlist"
    ls "$work"/cells/*.v
    ls "$root"/models/*.v
} > "$work/files.f"

# RUN
start=$SECONDS
(cd "$work" && sh "$root/tools/simulate.sh" xreset_tb files.f +order=$order "$@") > "$work/run.log" 2>&1
status=$?
grep '^XRESET' "$work/run.log"
summary=$(grep '^reset:' "$work/run.log")
if [ -z "$summary" ]; then
    tail -n 20 "$work/run.log"
    summary="reset: no summary from the simulation, FAIL"
fi
echo "$summary (order $order)"
echo "$((SECONDS - start)) s, log $work/run.log"
[ $status -eq 0 ] && [ "${summary%, pass}" != "$summary" ]
