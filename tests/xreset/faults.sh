#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${XRESET_NETLIST:-$root/build/flow/final.v}}
work=${XRESET_WORK:-$root/build/tests/reset}/faults
mkdir -p "$work" && work=$(cd "$work" && pwd)
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
    echo "faults: no netlist at $netlist"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

# expect_failure NAME PATTERN LOG COMMAND...
# The command must fail with a failing summary, and PATTERN must match a line of LOG, a path in
# the case's own work folder.
expect_failure() {
    local name=$1 pattern=$2 log=$work/$1/$3
    shift 3
    XRESET_WORK="$work/$name" "$@" > "$work/$name.log" 2>&1
    local status=$?
    local verdict=ok
    if [ $status -eq 0 ]; then
        verdict="the check passed"
    elif ! grep -Eq '^(reset|random): .*FAIL' "$work/$name.log"; then
        verdict="no failing summary (exit $status)"
    elif ! grep -Eq "$pattern" "$log"; then
        verdict="no line matches '$pattern'"
    fi
    if [ "$verdict" = ok ]; then
        echo "PASS  $name: $(grep -E -m 1 "$pattern" "$log" | sed 's/^XRESET //; s/^RANDOM //')"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: $verdict (log $work/$name.log)"
        failed=$((failed + 1))
    fi
}

# The four-state check runs in its default order or with rst_n first, the random-start run once
# with rst_n first.
reset_check() {
    bash "$root/tests/xreset/run.sh" "$@"
}

early_check() {
    bash "$root/tests/xreset/run.sh" --order rst-first "$@"
}

random_check() {
    bash "$root/tests/xreset/random.sh" --order rst-first --seeds 1 "$@"
}

# mutant CHECK NAME PATTERN KIND ARGUMENT...
mutant() {
    local check=$1 name=$2 pattern=$3 log=ring-first/run.log
    shift 3
    case $check in
        random) log=random/rst-first-1.log ;;
        early) log=rst-first/run.log ;;
    esac
    mkdir -p "$work/$name"
    if ! tclsh "$root/tests/xreset/mutate.tcl" "$netlist" "$work/$name/netlist.v" "$@" \
        > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: netlist copy not made: $(tail -n 1 "$work/$name.log")"
        failed=$((failed + 1))
        return
    fi
    expect_failure "$name" "$pattern" "$log" "${check}_check" "$work/$name/netlist.v"
    rm -f "$work/$name/netlist.v"
}

# clean NAME CHECK
# The faults below mean something only against a netlist that passes.
clean() {
    local name=$1 check=$2
    XRESET_WORK="$work/$name" "${check}_check" "$netlist" > "$work/$name.log" 2>&1
    if [ $? -eq 0 ]; then
        echo "PASS  $name: $(grep -E '^(reset|random):' "$work/$name.log" | tail -n 1)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: $(grep -E '^(reset|random):' "$work/$name.log" | tail -n 1) (log $work/$name.log)"
        failed=$((failed + 1))
    fi
}

# CLEAN NETLIST
clean clean reset
clean clean_early early
clean random_clean random

# REGISTERS WITHOUT THEIR RESET
mutant reset dec_valid_hold "dec_valid is x" hold u_metric_loop.u_sched.dec_valid
mutant reset ring_out_valid_hold "ring_out_valid is x" hold u_ring.ring_out_valid
mutant reset ring_out_valid_unreset "ring_out_valid is high during reset" drive u_ring.ring_out_valid ring_in_valid

# PORTS PAST THEIR RESET GATE
mutant reset smp_ready_ungated "smp_ready is high during reset" ungate smp_ready "u_ingest.ready_q[0]"
mutant reset dec_valid_ungated "dec_valid is high during reset" ungate dec_valid u_metric_loop.u_sched.dec_valid

# MACRO ENABLE
mutant reset macro_enable_open "u_macro.u_xreset_watch: enable z" \
    open "u_re_buffer.g_bank[0].g_depth[0].g_half[0].u_sram.u_macro" ce_in

# NO RESET
expect_failure no_reset "(smp_ready|chn_ready|dec_valid|ring_out_valid) is x" ring-first/run.log \
    reset_check "$netlist" +no_reset

# PULL FROM A RANDOM START
# An acknowledge that never rises, and a transfer bit stuck at 0 where PRUNE's default has a 1
mutant random ack_low "no pull brought" drive u_ring.ack "1'b0"
mutant random transfer_stuck "pull brought [0-9a-f]+, expected" drive "u_ring.transfer[12]" "1'b0"

# DATA PATH AFTER AN EARLY CORE RELEASE
# The active T_stop holds 0 in place of the default's single 1 (bit 11), so every RB stops at its
# first RE. The pull checks read the pulled set ahead of it and pass.
mutant random stop_active_stuck "decision [0-9]+: got" drive "u_pull.t_stop[11]" "1'b0"
mutant early stop_active_stuck_early "second bank was not full" drive "u_pull.t_stop[11]" "1'b0"
mutant early decision_bit_stuck "decision [0-9]+: got" drive "u_metric_loop.u_sched.dec_data[12]" "1'b0"
mutant random decision_never "decisions missing" drive u_metric_loop.u_sched.dec_valid "1'b0"
mutant reset decision_unasked "taken without an RB" drive u_metric_loop.u_sched.dec_valid "1'b1"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
