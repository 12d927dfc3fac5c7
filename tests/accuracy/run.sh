#!/bin/sh
# Runs the accuracy test on the reference model; exits non-zero unless it prints ACCURACY PASS.
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${ACCURACY_WORK:-$root/build/accuracy}
mkdir -p "$work"
printf '%s\n' "$root/tb/iht_model_pkg.sv" "$root/tb/iht_stim_pkg.sv" "$root/tests/accuracy/accuracy_tb.sv" \
    > "$work/files.f"

# The simulator goes on after $error, so its exit status counts as well as the verdict line.
sh "$root/tools/simulate.sh" accuracy_tb "$work/files.f" +seed=1 > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] && grep -q '^ACCURACY PASS' "$work/run.log"
