#!/bin/sh
# Usage: tests/power/faults.sh SIGNOFF_DIR NETLIST
# The power split must pass on the intact inputs and fail on each damaged copy with its own message.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
signoff=$(cd "${1:?the sign-off run folder}" && pwd)
netlist=$(cd "$(dirname "${2:?the routed netlist}")" && pwd)/$(basename "$2")
python=${PYTHON:-python3}
work=$(mktemp -d "${TMPDIR:-/tmp}/power_faults.XXXXXX")
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# CASE FOLDERS
# Each case links the intact inputs and replaces the one it damages.
make_case() {
    case=$work/$1
    mkdir -p "$case/power" "$case/activity"
    ln -s "$signoff/report.json" "$case/report.json"
    ln -s "$signoff/power/instances.tsv" "$case/power/instances.tsv"
    ln -s "$signoff/activity/activity.tcl" "$case/activity/activity.tcl"
    ln -s "$netlist" "$case/final.v"
    cp "$root/signoff/iht.limits.toml" "$case/limits.toml"
}

run_case() {
    "$python" "$root/scripts/power_split.py" --signoff "$case" --netlist "$case/final.v" \
        --limits "$case/limits.toml" --out "$case/out" > "$case/log" 2>&1
    status=$?
}

# expect NAME PATTERN
expect() {
    if [ "$status" -ne 0 ] && grep -q "$2" "$case/log"; then
        echo "fault $1: fails as it must: $(grep -m1 "$2" "$case/log")"
        passed=$((passed + 1))
    else
        echo "fault $1: NOT DETECTED (exit $status): $(tail -n 1 "$case/log")"
        failed=$((failed + 1))
    fi
}

# replace CASE FILE SED-SCRIPT: a damaged copy of one input
replace() {
    target=$case/$1
    source=$(readlink "$target")
    rm "$target"
    sed "$2" "$source" > "$target"
}

# INTACT
make_case intact
run_case
if [ "$status" -eq 0 ] && grep -q "^1\. POWER BY GROUP" "$case/out/split.rpt"; then
    echo "intact: passes as it must: $(tail -n 1 "$case/log")"
    passed=$((passed + 1))
else
    echo "intact: FAILS (exit $status): $(tail -n 1 "$case/log")"
    failed=$((failed + 1))
fi

# REPORT
make_case figure_removed
replace report.json '/^  "clock_power_mw": [0-9]/d'
run_case
expect figure_removed "has no figure clock_power_mw"

make_case group_off
replace report.json 's/^  "sequential_power_mw": \([0-9]\)/  "sequential_power_mw": 1\1/'
run_case
expect group_off "does not add up.*sequential_power_mw"

make_case macro_power_off
sed -i 's/^macro_mw.fakeram_256x64 = 4.0/macro_mw.fakeram_256x64 = 3.0/' "$case/limits.toml"
run_case
expect macro_power_off "does not add up.*macro_power_mw"

# INSTANCE POWER
make_case instances_garbled
replace power/instances.tsv '/^u_ingest\.beat_count\[0\]/s/\t[^\t]*$/\t1.2e-6x/'
run_case
expect instances_garbled "instances.tsv line [0-9]*: \"1.2e-6x\" is not a number"

make_case instances_short_line
replace power/instances.tsv '/^u_mfilt\.u_pipe_gate/s/\t[^\t]*$//'
run_case
expect instances_short_line "instances.tsv line [0-9]*: cannot parse"

make_case instances_row_removed
replace power/instances.tsv '/^u_metric_loop\.u_line_gate\.u_cell\t/d'
run_case
expect instances_row_removed "have no power row"

# ACTIVITY
make_case activity_missing
rm "$case/activity/activity.tcl"
run_case
expect activity_missing "activity.tcl is missing"

make_case activity_garbled
replace activity/activity.tcl '1000s/{\([^ ]*\) /{\1,/'
run_case
expect activity_garbled "activity.tcl line 1000: cannot parse"

make_case activity_cut_short
replace activity/activity.tcl '/^foreach {objects setter}/,$d'
run_case
expect activity_cut_short "activity.tcl ends without its annotation loop"

make_case activity_pin_removed
replace activity/activity.tcl '/u_mfilt\.u_pipe_gate\.u_cell\.GCLK)/d'
run_case
expect activity_pin_removed "no figure for the pin u_mfilt.u_pipe_gate.u_cell.GCLK"

# NETLIST
make_case netlist_missing
rm "$case/final.v"
run_case
expect netlist_missing "final.v is missing"

echo "power split faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
