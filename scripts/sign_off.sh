#!/usr/bin/env bash
# Usage: scripts/sign_off.sh BUILD [signoff run options, such as --record]
set -uo pipefail
cd "$(dirname "$0")/.."

build=${1:?the build folder}
shift
jobs=${SIGNOFF_JOBS:-10}
own=$build/own
mkdir -p "$own"
export QT_QPA_PLATFORM=offscreen
start=$SECONDS

# LAYOUT
# The whole design is made from the committed files, synthesis to GDS and the routed netlists.
# Stages whose inputs have not changed are kept, so an empty build folder is a rebuild from scratch.
echo "sign-off: building $build"
if ! make BUILD="$build" flow-ci gds netlist > "$own/flow.log" 2>&1; then
    tail -n 30 "$own/flow.log"
    printf '%-20s FAIL  the flow stopped, see %s\n' flow "$own/flow.log"
    exit 1
fi
echo "sign-off: layout built in $((SECONDS - start)) s"

# SIGN-OFF COMMAND
# The whole run goes on in the background while the project's own checks run beside it.
whole=$build/signoff/whole
rm -rf "$whole"
mkdir -p "$whole"
signoff run signoff/iht.toml -D build="$build" -j "$jobs" --out "$whole" "$@" > "$own/signoff.log" 2>&1 &
signoff_pid=$!

# OWN CHECKS
# Each runs in a folder of its own and gives one line: its name, PASS or FAIL, and its summary lines
# (or the log's last line).
lines=()
failures=0
own_check() {
    local name=$1 pattern=$2
    shift 2
    local folder=$own/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    local begin=$SECONDS
    local status=0
    "$@" > "$folder/log" 2>&1 || status=$?
    local summary
    if [ "$pattern" = last ]; then
        summary=$(grep . "$folder/log" | tail -n 1 | cut -c 1-200)
    else
        summary=$(grep -E "$pattern" "$folder/log" | sed -E 's/^[a-z-]+ +(PASS|FAIL) +//' | paste -sd ';' - | sed 's/;/; /g')
    fi
    local verdict=PASS
    if [ $status -ne 0 ] || [ -z "$summary" ]; then
        verdict=FAIL
        failures=$((failures + 1))
        summary=${summary:-"exit $status and no summary line, see $folder/log"}
    fi
    lines+=("$(printf '%-20s %s  %s (%d s)' "$name" "$verdict" "$summary" $((SECONDS - begin)))")
    echo "${lines[-1]}"
}

own_check electrical '^electrical |^flow gate: ' \
    bash -c 'grep -h "^electrical " "$0"/electrical_func.log "$0"/electrical_shift.log &&
        sh scripts/flow_gate.sh "$0"/final_electrical_func.rpt "$0"/final_electrical_shift.rpt' "$build"
own_check slack '^slack gate: ' \
    python3 scripts/slack_gate.py "$build/final_slack.rpt" signoff/pending
own_check floorplan-placed '^check_floorplan:|^check gate: .*(pending|remove|no such)' \
    bash scripts/floorplan_gate.sh "$build/place.def" "$own/floorplan-placed/floorplan.rpt"
own_check floorplan-routed '^check_floorplan:|^check gate: .*(pending|remove|no such)' \
    bash scripts/floorplan_gate.sh "$build/final.def" "$own/floorplan-routed/floorplan.rpt"
own_check vt '^vt ' \
    env DEF_FILE="$build/final.def" openroad -exit -no_init scripts/check_vt.tcl
own_check clock '^clock:|^check gate: .*(remove|not pending|no such)' \
    bash -c 'rm -f "$0"/cts_clock_check.rpt "$0"/final_clock.rpt; make BUILD="$0" -k clock; status=$?
        gate=$(for report in cts_clock_check final_clock; do
            python3 scripts/check_gate.py "$0/$report.rpt" signoff/pending clock || echo "gate failed"
        done)
        echo "$gate"
        case $gate in *"gate failed"*) status=1 ;; esac
        case $gate in *"fails, pending"*) listed=", failures listed in signoff/pending" ;; esac
        echo "clock: $(grep -h "^check_clock:" "$0"/final_clock.rpt)${listed:-}"
        exit $status' "$build"
own_check equivalence last \
    make --no-print-directory BUILD="$build" equivalence
own_check scan-shift '^scan:' \
    env SCAN_WORK="$own/scan-shift" bash tests/scan/run.sh "$build/final.v"
for order in rst-first ring-first together; do
    own_check "reset-$order" '^reset:' \
        env XRESET_WORK="$own/reset-$order" bash tests/xreset/run.sh --order "$order" "$build/final.v"
done
own_check reset-random '^random: [0-9]' \
    env XRESET_WORK="$own/reset-random" bash tests/xreset/random.sh "$build/final.v"
own_check trace '^[0-9]+ runs equal' \
    env TRACE_WORK="$own/trace" bash tests/trace/run.sh

# VERDICT
wait $signoff_pid
signoff_status=$?
verdict=$(tail -n 1 "$own/signoff.log")
if [ $signoff_status -ne 0 ] || [ "${verdict#SIGNOFF PASS}" = "$verdict" ]; then
    failures=$((failures + 1))
    grep -E '^(FAIL|ERROR) ' "$own/signoff.log"
fi
# The power split reads the whole run's power check, so it comes after it.
own_check power-split '^sign-off power' \
    bash -c 'make --no-print-directory POWER_SIGNOFF="$1" POWER_NETLIST="$2/final.v" POWER_OUT="$3" power-split \
        && grep -m 1 "^sign-off power" "$3/split.rpt"' - "$whole" "$build" "$own/power-split"

echo
echo "sign-off: $build after $((SECONDS - start)) s"
printf '%-20s %s\n' signoff "${verdict:-no verdict, see $own/signoff.log}"
printf '%s\n' "${lines[@]}"
if [ $failures -ne 0 ]; then
    echo "sign-off: $failures failed"
    exit 1
fi
echo "sign-off: every check passed"
