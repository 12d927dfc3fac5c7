#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
# Every order (rst-first, ring-first, together) runs with seeds 1 to 8 unless --order or --seeds
# says otherwise. The seed draws the block's start state and the bench's timing.
orders="rst-first ring-first together"
seeds=8
while [ $# -gt 1 ]; do
    case $1 in
        --order) orders=$2 ;;
        --seeds) seeds=$2 ;;
        *) break ;;
    esac
    shift 2
done
for order in $orders; do
    case $order in
        rst-first|ring-first|together) ;;
        *) echo "random: unknown order $order, FAIL"; exit 1 ;;
    esac
done
netlist=${1:-${XRESET_NETLIST:-$root/build/flow/final.v}}
work=${XRESET_WORK:-$root/build/tests/reset}/random
mkdir -p "$work" && work=$(cd "$work" && pwd)
kit_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if [ ! -f "$netlist" ]; then
    echo "random: no netlist at $netlist, FAIL"
    exit 1
fi
if ! ls "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v > /dev/null 2>&1; then
    echo "random: no cell models in $kit_models, FAIL"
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
    echo "$root/tests/xreset/random_tb.sv"
    echo "$netlist"
    ls "$work"/cells/*.v
    ls "$root"/models/*.v
} > "$work/files.f"

# RUNS
# The block starts from random register and memory contents, and the bench runs in four states.
start=$SECONDS
passed=0
failed=0
# Only the runs that release rst_n first send RBs, because stream traffic doubles the length of a
# two-state run. The four-state runs compare decisions in every order.
for order in $orders; do
    rbs=0
    if [ "$order" = rst-first ]; then
        rbs=4
    fi
    for seed in $(seq 1 "$seeds"); do
        log=$work/$order-$seed.log
        (cd "$work" && sh "$root/tools/simulate.sh" --random-start iht --random-seed "$seed" \
            random_tb files.f +order=$order +seed=$seed +rbs=$rbs) > "$log" 2>&1
        status=$?
        grep '^RANDOM [0-9.]* ns: [a-z]' "$log" | grep -v 'set arrived' | head -n 3
        summary=$(grep '^random:' "$log")
        if [ -z "$summary" ]; then
            tail -n 5 "$log"
            summary="random: seed $seed, order $order, no summary from the simulation, FAIL"
        fi
        echo "$summary"
        if [ $status -eq 0 ] && [ "${summary%, pass}" != "$summary" ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
done
echo "random: $passed passed, $failed failed, $((SECONDS - start)) s, logs in $work"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
