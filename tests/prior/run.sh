#!/bin/sh
# Runs the prior test on the reference model; exits non-zero unless it prints PRIOR PASS.
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PRIOR_WORK:-$root/build/prior}
mkdir -p "$work"
printf '%s\n' "$root/tb/iht_model_pkg.sv" "$root/tb/iht_stim_pkg.sv" "$root/tests/prior/prior_tb.sv" \
    > "$work/files.f"

# The simulator goes on after $error, so its exit status counts as well as the verdict line.
sh "$root/tools/simulate.sh" prior_tb "$work/files.f" +seed=1 > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] && grep -q '^PRIOR PASS' "$work/run.log"
