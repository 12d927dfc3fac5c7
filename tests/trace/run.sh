#!/bin/bash
# usage: tests/trace/run.sh [TEST ...]
# Test names given as arguments select those runs alone, in every bench that has them.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TRACE_WORK:-$root/build/tests/trace}
reference=${TRACE_REFERENCE:-49a8b3e}
rtl=${TRACE_RTL:-$root/rtl}
jobs=${TRACE_JOBS:-3}
limit=${TRACE_TIMEOUT:-600}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
begin=$(date +%s)

fail() {
  echo "trace: $*"
  echo "TRACE FAIL"
  exit 1
}

mkdir -p "$work" && work=$(cd "$work" && pwd)
rm -rf "$work/reference" "$work/working"
mkdir -p "$work/reference" "$work/working"

# REFERENCE RTL
git -C "$root" archive "$reference" rtl models tb/iht_bounds.sv | tar -x -C "$work/reference" \
  || fail "cannot take rtl and models of $reference from git"
[ -d "$rtl" ] || fail "no RTL at $rtl"

# The reference is built at the working tree's lane count, so that both sides schedule alike.
lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "$rtl/iht.sv")
[ -n "$lanes" ] || fail "no lane count in $rtl/iht.sv"
sed -i "s/^\( *parameter int LANES *= *\)[0-9]*/\1$lanes/" "$work/reference/rtl/iht.sv"
grep -q "^ *parameter int LANES *= *$lanes\b" "$work/reference/rtl/iht.sv" \
  || fail "the reference's lane count was not set to $lanes"

# RUN LISTS
# The locked bench's runs come from design.json, the others from their own scripts, so that each
# list stands in one place. The Verilator plusarg of the locked reset_min run has no effect in the
# project simulator, which runs it from unknowns.
python3 - "$root/design.json" > "$work/locked.runs" <<'EOF' || fail "design.json has no bench runs"
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
for args in bench["plusargs"]:
    print(args)
EOF
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  "$root/design.json") || fail "design.json has no clock period"

list_runs() {
  sed -n "/^runs='/,/'\$/p" "$1" | sed "s/^runs='//; s/'\$//"
}
list_runs "$root/tests/run_bench.sh" > "$work/project.runs"
list_runs "$root/tests/directed/run.sh" > "$work/directed.runs"
for bench in locked project directed; do
  [ -s "$work/$bench.runs" ] || fail "no runs found for the $bench bench"
done

# FILE LISTS
# Both sides run the working tree's benches. The bounds bind into the RTL, so each side takes its
# own copy of them.
file_list() {
  local side_rtl=$1 models=$2 bounds=$3 bench=$4
  echo "$side_rtl/iht_pkg.sv"
  ls "$side_rtl"/*.sv | grep -v '/iht_pkg.sv$'
  ls "$models"/*.v
  echo "$cells"
  echo "$root/tb/iht_model_pkg.sv"
  echo "$root/tb/iht_stim_pkg.sv"
  case $bench in
    locked) echo "$root/tb/iht_tb.sv" ;;
    project) echo "$bounds"; echo "$root/tb/iht_tb.sv" ;;
    directed) echo "$root/tests/directed/iht_directed_tb.sv"; echo "$bounds" ;;
  esac
  echo "$root/tests/trace/iht_port_trace.sv"
}
for bench in locked project directed; do
  file_list "$work/reference/rtl" "$work/reference/models" "$work/reference/tb/iht_bounds.sv" $bench \
    > "$work/reference/$bench.f"
  file_list "$rtl" "$root/models" "$root/tb/iht_bounds.sv" $bench > "$work/working/$bench.f"
done

# JOBS
# One line a simulation: side, bench, run name, start, plusargs.
for bench in locked project directed; do
  while IFS= read -r args; do
    start=x
    case $args in
      *' random_start') start=random; args=${args% random_start} ;;
    esac
    name=$(echo "$args" | sed 's/+//g; s/ *$//; s/ /,/g')
    test=$(echo "$args" | sed 's/.*+test=\([^ ]*\).*/\1/')
    if [ $# -gt 0 ] && ! echo " $* " | grep -q " $test "; then
      continue
    fi
    for side in reference working; do
      echo "$side $bench $name $start $args"
    done
  done < "$work/$bench.runs"
done > "$work/jobs"
[ -s "$work/jobs" ] || fail "no run matches $*"

# A run passes its bench on exit status 0, BENCH PASS as its last line of the bench and no BENCH FAIL.
run_one() {
  local side=$1 bench=$2 name=$3 start=$4
  shift 4
  local top=iht_tb options=
  [ "$bench" = directed ] && top=iht_directed_tb
  [ "$start" = random ] && options="--random-start iht"
  local base=$work/$side/$bench/$name
  mkdir -p "$work/$side/$bench"
  rm -f "$base.trace" "$base.gates"
  (cd "$root" && timeout "$limit" sh tools/simulate.sh --timescale 1ns/1ps $options $top "$work/$side/$bench.f" "$@" \
      +period_ns=$period +trace_file=$base.trace +gate_file=$base.gates) > "$base.log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^FIGURE \|^NOTE \|^- \|^ *$' "$base.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$base.log"; then
    echo pass > "$base.status"
  else
    echo "FAIL (exit $status) $(grep -m 1 'ERROR\|error' "$base.log")" > "$base.status"
  fi
}
export -f run_one
export work root period limit

# RUN
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$work/jobs"
simulated=$(date +%s)

# COMPARE
# The two clock domains are compared apart, because the order of their lines at a shared instant
# is the simulator's choice.
misses=0
equal=0
while read -r bench name; do
  ref=$work/reference/$bench/$name
  new=$work/working/$bench/$name
  problem=
  for base in "$ref" "$new"; do
    side=$(basename "$(dirname "$(dirname "$base")")")
    if [ "$(cat "$base.status" 2>/dev/null)" != pass ]; then
      problem="$problem; $side run $(cat "$base.status" 2>/dev/null || echo 'left no status')"
    fi
    for domain in clk ring; do
      grep "^$domain " "$base.trace" > "$base.$domain" 2>/dev/null
      [ -s "$base.$domain" ] || problem="$problem; $side trace has no $domain lines"
    done
  done
  if [ -z "$problem" ]; then
    for domain in clk ring; do
      if ! cmp -s "$ref.$domain" "$new.$domain"; then
        # At the end of the shorter trace cmp names its last line, and the next one differs.
        line=$(cmp "$ref.$domain" "$new.$domain" 2>&1 \
          | sed -n 's/.*EOF on .* line \([0-9]*\).*/\1 + 1/p; s/.*differ: .* line \([0-9]*\).*/\1/p')
        line=$((line))
        [ "$line" -gt 0 ] || line=1
        problem="$problem; $domain traces differ at line $line
    reference: $(sed -n "${line}p" "$ref.$domain" | cut -c 1-400)
    working:   $(sed -n "${line}p" "$new.$domain" | cut -c 1-400)"
      fi
    done
  fi
  if [ -z "$problem" ]; then
    lines=$(cat "$new.clk" "$new.ring" | wc -l)
    decisions=$(grep -c '^clk [0-9]*[a-z ]* dec |' "$new.clk")
    echo "$bench $name: equal ($lines lines, $decisions decisions)"
    equal=$((equal + 1))
  else
    echo "$bench $name: MISS${problem#;}"
    misses=$((misses + 1))
  fi
done < <(awk '$1 == "working" { print $2, $3 }' "$work/jobs")

# GATE ENABLES
# Every clock gate of the working tree's RTL must have seen its enable low and high in some run.
runs=$(grep -c '^working ' "$work/jobs")
gate_files=$(ls "$work"/working/*/*.gates 2>/dev/null | wc -l)
echo
if [ "$gate_files" -ne "$runs" ]; then
  echo "gate enables: $gate_files gate records for $runs runs"
  misses=$((misses + 1))
fi
cat "$work"/working/*/*.gates 2>/dev/null \
  | sed 's/^[^.]*\.dut\.//; s/\.u_gate_watch / /' \
  | awk '{ low[$1] = low[$1] || $2; high[$1] = high[$1] || $3 }
         END { for (gate in low) print gate, low[gate], high[gate] }' \
  | sort > "$work/gates.rpt"
if [ ! -s "$work/gates.rpt" ]; then
  echo "gate enables: no clock gate reported"
  misses=$((misses + 1))
else
  awk 'BEGIN { printf "%-60s %-8s %-8s\n", "clock gate", "low", "high" }
       { printf "%-60s %-8s %-8s\n", $1, $2 ? "seen" : "NEVER", $3 ? "seen" : "NEVER" }' "$work/gates.rpt"
  unseen=$(awk '!$2 || !$3' "$work/gates.rpt" | wc -l)
  echo "$(wc -l < "$work/gates.rpt") clock gates, $unseen without both enable values"
  [ "$unseen" -eq 0 ] || misses=$((misses + 1))
fi

# SUMMARY
finished=$(date +%s)
echo
echo "$equal runs equal, $misses misses; $((simulated - begin)) s of simulation ($jobs at once), $((finished - begin)) s in all"
if [ "$misses" -ne 0 ]; then
  echo "TRACE FAIL"
  exit 1
fi
echo "TRACE PASS"
