#!/bin/sh
# The check gate must pass a listed failure alone, and fail an unlisted failure, a listed check that
# passes, a row keyed like one of the sign-off command's, a pending row for a check that the report
# lacks, and a report without its summary.
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/checks
empty=$(mktemp)
printf 'clock:clock-layers  a key of the sign-off command, not an own check\n' > "$empty.colon"
printf 'clock-latency        not a check of the report\n' > "$empty.other"
: > "$empty"
passed=0
failed=0
expect() {
    outcome=$1
    name=$2
    shift 2
    if python3 "$root/scripts/check_gate.py" "$@" clock > /dev/null 2>&1; then
        result=pass
    else
        result=fail
    fi
    if [ "$result" = "$outcome" ]; then
        echo "check gate: $name gives $result as it must"
        passed=$((passed + 1))
    else
        echo "check gate: $name gives $result but must $outcome"
        failed=$((failed + 1))
    fi
}
expect pass listed_failure "$cases/gate_fail.rpt" "$cases/gate_pending"
expect fail unlisted_failure "$cases/gate_fail.rpt" "$empty"
expect fail listed_but_passing "$cases/gate_pass.rpt" "$cases/gate_pending"
expect fail pending_without_check "$cases/gate_pass.rpt" "$empty.other"
expect fail colon_key "$cases/gate_fail.rpt" "$empty.colon"
expect fail no_summary "$cases/gate_no_summary.rpt" "$cases/gate_pending"
rm -f "$empty" "$empty.other" "$empty.colon"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
