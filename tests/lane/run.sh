#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

build=${LANE_BUILD:-build/lane_tb}
transactions=${LANE_TRANSACTIONS:-200000}

# The clock gate wrapper instantiates the kit's cell, so its simulation model is found by module name.
if [ -z "${CLOCK_GATE_FILES:-}" ]; then
  cell_model=$(grep -rl --include="*.v" --include="*.sv" "^module ICGx1_ASAP7_75t_R" models tb tests \
    "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell" 2>/dev/null | head -n 1 || true)
  if [ ! -f rtl/iht_clock_gate.sv ] || [ -z "$cell_model" ]; then
    echo "run.sh: no clock gate wrapper or cell model found" >&2
    exit 1
  fi
  CLOCK_GATE_FILES="rtl/iht_clock_gate.sv $cell_model"
fi

mkdir -p "$build"
printf '%s\n' rtl/lane.sv $CLOCK_GATE_FILES > "$build/lint.f"
sh tools/simulate.sh --lint lane "$build/lint.f"
printf '%s\n' rtl/lane.sv $CLOCK_GATE_FILES tests/lane/lane_tb.sv > "$build/files.f"

# The simulator goes on after $error, so a run passes only with exit status 0.
status=0
for seed in 1 2 3; do
  run_status=0
  sh tools/simulate.sh lane_tb "$build/files.f" +seed=$seed +transactions=$transactions \
    >"$build/seed$seed.log" 2>&1 || run_status=$?
  tail -n 6 "$build/seed$seed.log"
  if [ $run_status -ne 0 ] || ! grep -q "^BENCH PASS$" "$build/seed$seed.log" ||
      grep -q "^BENCH FAIL\|^MISMATCH" "$build/seed$seed.log"; then
    echo "seed $seed: FAIL"
    status=1
  fi
done

# One expectation is corrupted on purpose: the bench must report it.
sh tools/simulate.sh lane_tb "$build/files.f" +seed=4 +transactions=20000 +inject=777 \
  >"$build/inject.log" 2>&1 || true
if grep -q "^MISMATCH" "$build/inject.log" && grep -q "^BENCH FAIL" "$build/inject.log"; then
  echo "corrupted expectation: caught"
else
  echo "corrupted expectation: not caught"
  status=1
fi

exit $status
