#!/bin/sh
# Usage: scripts/flow_gate.sh REPORT...
# The routed design's own checks: each report holds "key value" lines, and every value must be 0.
# A missing or empty report, or a line that is not two words, fails as a nonzero value does.
status=0
for report in "$@"; do
    if [ ! -s "$report" ]; then
        echo "flow gate: $report is missing or empty"
        status=1
    fi
done
[ $# -gt 0 ] || { echo "flow gate: no report given"; exit 1; }
awk 'NF != 2 { print "flow gate: unreadable line in " FILENAME ": " $0; failed = 1; next }
    $2 != "0" { print "flow gate: " $1 " is " $2 " in " FILENAME; failed = 1 }
    END { exit failed }' "$@" 2>/dev/null || status=1
[ $status -eq 0 ] && echo "flow gate: $# reports, every count 0"
exit $status
