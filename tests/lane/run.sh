#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

build=${LANE_BUILD:-build/lane_tb}
lane_file=${LANE_FILE:-rtl/lane.sv}
transactions=${LANE_TRANSACTIONS:-100000}
bench_checks=${LANE_BENCH_CHECKS:-1}

# Every lane of the design's count, of seven and of twelve, two of six and three of five, whose
# masks mix modulations and ranks and so keep the generic decode in use (lane 3 of five holds both
# ranks), and one lane that holds every ID. A configuration is run once where the lists meet.
design_lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/iht.sv)
if [ -z "$design_lanes" ]; then
  echo "run.sh: no lane count in rtl/iht.sv" >&2
  exit 2
fi
if [ -z "${LANE_CONFIGURATIONS:-}" ]; then
  LANE_CONFIGURATIONS=$(for lane in $(seq 0 $((design_lanes - 1))); do echo "$design_lanes:$lane"; done
    for configuration in 7:0 7:1 7:2 7:3 7:4 7:5 7:6 6:0 6:5 12:0 12:1 12:2 12:3 12:4 12:5 12:6 12:7 12:8 12:9 \
      12:10 12:11 5:0 5:3 5:4 1:0; do echo "$configuration"; done)
fi
configurations=$(echo "$LANE_CONFIGURATIONS" | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' ')

# The clock gate wrapper instantiates the kit's cell, so its simulation model is found by module name.
if [ -z "${CLOCK_GATE_FILES:-}" ]; then
  cell_model=$(grep -rl --include="*.v" --include="*.sv" "^module ICGx1_ASAP7_75t_R" models tb tests \
    "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell" 2>/dev/null | head -n 1 || true)
  if [ ! -f rtl/iht_clock_gate.sv ] || [ -z "$cell_model" ]; then
    echo "run.sh: no clock gate wrapper or cell model found" >&2
    exit 2
  fi
  CLOCK_GATE_FILES="rtl/iht_clock_gate.sv $cell_model"
fi

mkdir -p "$build"
printf '%s\n' rtl/iht_pkg.sv "$lane_file" $CLOCK_GATE_FILES > "$build/lint.f"
if ! sh tools/simulate.sh --lint lane "$build/lint.f"; then
  echo "lint of $lane_file: FAIL"
  exit 2
fi
printf '%s\n' rtl/iht_pkg.sv "$lane_file" $CLOCK_GATE_FILES tb/iht_model_pkg.sv tests/lane/lane_tb.sv > "$build/files.f"

milliseconds() {
  echo $(($(date +%s%N) / 1000000))
}

# BENCH RUN OF ONE LANE
# Prints PASS, FAIL (the bench ran and reported a failure) or NONE (no result).
run_lane() {
  lanes=$1
  lane=$2
  log=$3
  shift 3
  run_status=0
  sh tools/simulate.sh --parameter LANES="$lanes" --parameter LANE="$lane" lane_tb "$build/files.f" "$@" \
    >"$log" 2>&1 || run_status=$?
  if [ $run_status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL$\|^MISMATCH" "$log"; then
    echo PASS
  elif grep -q "^BENCH FAIL$" "$log"; then
    echo FAIL
  else
    echo NONE
  fi
}

# CONFIGURATIONS
failed=0
missing=0
total_start=$(milliseconds)
for configuration in $configurations; do
  lanes=${configuration%:*}
  lane=${configuration#*:}
  seed=$((100 * lanes + lane + 1))
  log="$build/lane_${lanes}_${lane}.log"
  start=$(milliseconds)
  result=$(run_lane "$lanes" "$lane" "$log" +seed=$seed +transactions="$transactions")
  elapsed=$(($(milliseconds) - start))
  echo "=== lanes $lanes, lane $lane, seed $seed: $result in $((elapsed / 1000)).$((elapsed % 1000 / 100)) s"
  sed -n '/^HYPOTHESES/,/^BENCH/p' "$log" | grep -v "^BENCH"
  grep "^MISMATCH\|^COVERAGE\|^CHECK" "$log" | head -n 10 || true
  case $result in
    PASS) ;;
    FAIL) failed=$((failed + 1)) ;;
    *) missing=$((missing + 1)); tail -n 5 "$log" ;;
  esac
done
elapsed=$(($(milliseconds) - total_start))
echo "configurations: $failed failed, $missing without a result, $((elapsed / 1000)) s"

# CHECKS OF THE BENCH
if [ "$bench_checks" = 1 ]; then
  # One expectation is corrupted on purpose: the bench must report exactly that one.
  result=$(run_lane 12 11 "$build/inject.log" +seed=4 +transactions=20000 +inject=777)
  if [ "$result" = FAIL ] && [ "$(grep -c "^MISMATCH" "$build/inject.log")" -eq 1 ]; then
    echo "corrupted expectation: caught"
  else
    echo "corrupted expectation: not caught"
    failed=$((failed + 1))
  fi

  # A run too short for its goals must fail on coverage alone.
  result=$(run_lane 5 4 "$build/short.log" +seed=5 +transactions=300)
  if [ "$result" = FAIL ] && grep -q "^COVERAGE" "$build/short.log" && ! grep -q "^MISMATCH" "$build/short.log"; then
    echo "short run: coverage shortfall caught"
  else
    echo "short run: coverage shortfall not caught"
    failed=$((failed + 1))
  fi
fi

if [ $missing -ne 0 ]; then
  exit 2
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
