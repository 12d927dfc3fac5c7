#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECKS_BUILD:-$root/build/checks}
cases=$work/cases
logs=$work/logs
mkdir -p "$cases" "$logs"
tclsh "$root/tests/cases/checks/make_cases.tcl" "$cases" || exit 2

passed=0
failed=0

# expect NAME EXIT PATTERN ENV... -- SCRIPT
# EXIT is 0 or fail; PATTERN must match a line of the log.
expect() {
    local name=$1 outcome=$2 pattern=$3
    shift 3
    local settings=()
    while [ "$1" != "--" ]; do
        settings+=("$1")
        shift
    done
    local script=$2
    env "${settings[@]}" openroad -threads 2 -exit -no_init "$root/scripts/$script" >"$logs/$name.log" 2>&1
    local status=$?
    local verdict=ok
    if [ "$outcome" = 0 ] && [ $status -ne 0 ]; then
        verdict="exit $status, expected 0"
    elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
        verdict="exit 0, expected a failure"
    elif ! grep -Eq "$pattern" "$logs/$name.log"; then
        verdict="no line matches '$pattern'"
    fi
    if [ "$verdict" = ok ]; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: $verdict (log $logs/$name.log)"
        failed=$((failed + 1))
    fi
}

# FLOORPLAN AND SCAN
floorplan() {
    local name=$1 outcome=$2 pattern=$3
    shift 3
    local label=floorplan_$name
    [ $# -gt 0 ] && label=${label}_with_${1%%=*}
    expect "$label" "$outcome" "$pattern" DEF_FILE="$cases/$name.def" "$@" -- check_floorplan.tcl
}
floorplan good 0 "9 passed, 0 failed"
floorplan good_rectangular 0 "^outline +PASS .*from the rows"
floorplan utilization_low fail "^utilization +FAIL"
floorplan outline_notch_narrow fail "^outline +FAIL"
floorplan notch_cell fail "^notch +FAIL"
floorplan notch_row fail "^notch +FAIL"
floorplan notch_pin fail "^pins +FAIL"
floorplan pin_side fail "^pins +FAIL"
floorplan macro_mx fail "^macros +FAIL"
floorplan macro_channel fail "^macros +FAIL"
floorplan macro_notch fail "^macros +FAIL"
floorplan halo_cell fail "^keepouts +FAIL"
floorplan no_halo fail "^keepouts +FAIL"
floorplan no_halo 0 "^keepouts +PASS" HALO_UM=1.0
floorplan wire_m8 fail "^layers +FAIL"
floorplan pin_m8 fail "^layers +FAIL"
floorplan flop_not_scan fail "^scan +FAIL"
floorplan chain_broken fail "^chains +FAIL"
floorplan chain_clock fail "^chains +FAIL"
floorplan unstitched fail "^chains +FAIL"
floorplan unstitched 0 "^chains +N/A" ALLOW_UNSTITCHED=1

# THRESHOLD FLAVOURS
expect vt_at_limit 0 "^vt +PASS +SLVT 28.0%" NETLIST_FILE="$root/tests/cases/checks/vt_at_limit.v" -- check_vt.tcl
expect vt_over_limit fail "^vt +FAIL +SLVT 40.0%" NETLIST_FILE="$root/tests/cases/checks/vt_over_limit.v" -- check_vt.tcl
expect vt_layout 0 "^vt +PASS" DEF_FILE="$cases/good.def" -- check_vt.tcl

# CLOCK TREE
clock() {
    local name=$1 outcome=$2 pattern=$3
    shift 3
    local label=clock_$name
    [ $# -gt 0 ] && label=${label}_with_${1%%=*}
    case ${1:-} in GUIDE_FILE=*) label=clock_guides_$(basename "${1#GUIDE_FILE=}" .guide) ;; esac
    expect "$label" "$outcome" "$pattern" DEF_FILE="$cases/$name.def" \
        SDC_FILE="$root/tests/cases/checks/clock.sdc" "$@" -- check_clock.tcl
}
clock good 0 "2 passed, 0 failed"
clock clock_patch 0 "2 passed, 0 failed"
clock clock_trunk_m3 fail "^clock-layers +FAIL"
clock clock_patch_m3 fail "^ +clk has a patch on M3"
clock wire_m8 fail "^clock-layers +FAIL"
clock unrouted fail "^clock-layers +FAIL"
# The cases' tree is one buffer driving every sink across the die, which misses the skew bound
# once placement estimates its wire, so only the layer verdict is asserted here.
clock unrouted fail "^clock-layers +N/A" ALLOW_UNROUTED=1
clock clock_port_early fail "^ +SS clk port registers: chain_0/CLK is"
clock clock_sram_early fail "^ +SS clk SRAM clock pins: ram7_a/clk is"
clock good fail "^ +SS: no clock is defined on port ring_clk" \
    SDC_FILE="$root/tests/cases/checks/clock_core_only.sdc"
clock good 0 "^clock-guides +PASS +1 of 1 clock nets" GUIDE_FILE="$cases/good.guide"
clock good fail "^ +clk has a guide of 50.00 x 0.57 um on M4 away from its pins" GUIDE_FILE="$cases/guide_m4.guide"
clock good fail "^ +clk has a guide of 50.00 x 0.57 um on M8" GUIDE_FILE="$cases/guide_m8.guide"
clock good fail "^ +line [0-9]+ of the guide file is not a guide" GUIDE_FILE="$cases/guide_unparsed.guide"
clock good fail "^ +clk has no guides" GUIDE_FILE="$cases/guide_missing.guide"
clock good fail "^ +the guide file cannot be read" GUIDE_FILE="$cases/no_such.guide"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
