#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${XRESET_NETLIST:-$root/build/flow/final.v}}
work=${XRESET_WORK:-$root/build/tests/reset}/faults
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
    echo "faults: no netlist at $netlist"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

# expect_failure NAME PATTERN NETLIST [+plusarg ...]
# The check must fail, and PATTERN must match a line of the simulation's log.
expect_failure() {
    local name=$1 pattern=$2 copy=$3
    shift 3
    XRESET_WORK="$work/$name" bash "$root/tests/xreset/run.sh" "$copy" "$@" > "$work/$name.log" 2>&1
    local status=$?
    local verdict=ok
    if [ $status -eq 0 ]; then
        verdict="the check passed"
    elif ! grep -q '^reset: .*FAIL' "$work/$name.log"; then
        verdict="no failing summary (exit $status)"
    elif ! grep -Eq "$pattern" "$work/$name/run.log"; then
        verdict="no line matches '$pattern'"
    fi
    if [ "$verdict" = ok ]; then
        echo "PASS  $name: $(grep -E -m 1 "$pattern" "$work/$name/run.log" | sed 's/^XRESET //')"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: $verdict (log $work/$name.log)"
        failed=$((failed + 1))
    fi
}

# mutant NAME PATTERN KIND ARGUMENT...
mutant() {
    local name=$1 pattern=$2
    shift 2
    mkdir -p "$work/$name"
    if ! tclsh "$root/tests/xreset/mutate.tcl" "$netlist" "$work/$name/netlist.v" "$@" \
        > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: netlist copy not made: $(tail -n 1 "$work/$name.log")"
        failed=$((failed + 1))
        return
    fi
    expect_failure "$name" "$pattern" "$work/$name/netlist.v"
    rm -f "$work/$name/netlist.v"
}

# CLEAN NETLIST
# The faults below mean something only against a netlist that passes.
XRESET_WORK="$work/clean" bash "$root/tests/xreset/run.sh" "$netlist" > "$work/clean.log" 2>&1
if [ $? -eq 0 ]; then
    echo "PASS  clean: $(grep '^reset:' "$work/clean.log")"
    passed=$((passed + 1))
else
    echo "FAIL  clean: $(grep '^reset:' "$work/clean.log") (log $work/clean.log)"
    failed=$((failed + 1))
fi

# REGISTERS WITHOUT THEIR RESET
mutant dec_valid_hold "dec_valid is x" hold u_metric_loop.u_sched.dec_valid
mutant ring_out_valid_hold "ring_out_valid is x" hold u_ring.ring_out_valid
mutant ring_out_valid_unreset "ring_out_valid is high during reset" drive u_ring.ring_out_valid ring_in_valid

# PORTS PAST THEIR RESET GATE
mutant smp_ready_ungated "smp_ready is high during reset" ungate smp_ready "u_ingest.ready_q[0]"
mutant dec_valid_ungated "dec_valid is high during reset" ungate dec_valid u_metric_loop.u_sched.dec_valid

# MACRO ENABLE
mutant macro_enable_open "u_macro.u_xreset_watch: enable z" \
    open "u_re_buffer.g_bank[0].g_depth[0].g_half[0].u_sram.u_macro" ce_in

# NO RESET
expect_failure no_reset "(smp_ready|chn_ready|dec_valid|ring_out_valid) is x" "$netlist" +no_reset

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
