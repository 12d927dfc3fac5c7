#!/bin/sh
# The slack gate must fail on an unlisted negative slack and on an unreadable report.
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/checks
empty=$(mktemp)
passed=0
failed=0
for report in slack_negative.rpt slack_unreadable.rpt; do
    if python3 "$root/scripts/slack_gate.py" "$cases/$report" "$empty" > /dev/null 2>&1; then
        echo "slack gate: $report passed but must fail"
        failed=$((failed + 1))
    else
        echo "slack gate: $report fails as it must"
        passed=$((passed + 1))
    fi
done
rm -f "$empty"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
