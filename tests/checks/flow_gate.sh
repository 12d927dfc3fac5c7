#!/bin/sh
# The flow gate must pass a report whose counts are all 0, and fail on a nonzero count (the func
# mode's report of run r61's routed layout, 18 clock pins over the clock-path slew limit), on a line
# that lacks its value, on an empty report and on a missing one.
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/checks
empty=$(mktemp)
passed=0
failed=0
if sh "$root/scripts/flow_gate.sh" "$cases/electrical_clean.rpt" > /dev/null 2>&1; then
    echo "flow gate: electrical_clean.rpt passes as it must"
    passed=$((passed + 1))
else
    echo "flow gate: electrical_clean.rpt failed but must pass"
    failed=$((failed + 1))
fi
for report in "$cases/electrical_r61_func.rpt" "$cases/electrical_unreadable.rpt" "$empty" "$cases/no_such_report.rpt"; do
    if sh "$root/scripts/flow_gate.sh" "$cases/electrical_clean.rpt" "$report" > /dev/null 2>&1; then
        echo "flow gate: $(basename "$report") passed but must fail"
        failed=$((failed + 1))
    else
        echo "flow gate: $(basename "$report") fails as it must"
        passed=$((passed + 1))
    fi
done
rm -f "$empty"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
