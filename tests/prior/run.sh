#!/bin/sh
# Builds and runs the prior test on the reference model; exits non-zero unless it prints PRIOR PASS.
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PRIOR_WORK:-$root/build/prior}
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module prior_tb -Mdir "$work/obj" \
    -o prior "$root/tb/iht_model_pkg.sv" "$root/tb/iht_stim_pkg.sv" "$root/tests/prior/prior_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
"$work/obj/prior" +seed=1 | tee "$work/run.log" | grep -v '^-'
grep -q '^PRIOR PASS' "$work/run.log"
