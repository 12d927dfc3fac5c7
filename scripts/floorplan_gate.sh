#!/bin/bash
# usage: scripts/floorplan_gate.sh DEF REPORT
# The floorplan rules on a placed or routed layout. A failing rule passes the gate only while
# signoff/pending lists it, and a listed rule that passes fails it.
set -u
def=$1
report=$2
mkdir -p "$(dirname "$report")"
env DEF_FILE="$def" TMPDIR="$(dirname "$report")" openroad -exit -no_init scripts/check_floorplan.tcl \
    > "$report" 2>&1
grep -E '^check_floorplan:' "$report"
python3 scripts/check_gate.py "$report" signoff/pending utilization
