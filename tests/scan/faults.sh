#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${SCAN_NETLIST:-$root/build/flow/final.v}}
work=${SCAN_WORK:-$root/build/tests/scan}/faults
mkdir -p "$work" && work=$(cd "$work" && pwd)
mkdir -p "$work"

passed=0
failed=0

# expect NAME EXIT PATTERN NETLIST
# EXIT is 0 or fail; PATTERN must match the last line of the run.
expect() {
  local name=$1 outcome=$2 pattern=$3 copy=$4
  SCAN_WORK=$work/$name "$root/tests/scan/run.sh" "$copy" > "$work/$name.log" 2>&1
  local status=$?
  local last
  last=$(tail -n 1 "$work/$name.log")
  local verdict=ok
  if [ "$outcome" = 0 ] && [ $status -ne 0 ]; then
    verdict="exit $status, expected 0"
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    verdict="exit 0, expected a failure"
  elif ! echo "$last" | grep -Eq "$pattern"; then
    verdict="'$last' does not match '$pattern'"
  fi
  if [ "$verdict" = ok ]; then
    echo "PASS  $name: $last"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: $verdict (log $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Prints the net on PIN of instance INST.
pin_net() {
  INST=$1 PIN=$2 awk '
    $2 == ENVIRON["INST"] { inside = 1 }
    inside && match($0, "\\." ENVIRON["PIN"] "\\([^)]*\\)") {
      print substr($0, RSTART + length(ENVIRON["PIN"]) + 2, RLENGTH - length(ENVIRON["PIN"]) - 3)
      exit
    }
    inside && /;/ { exit }' "$netlist"
}

# Copies the netlist to NAME with PIN of instance INST on NET.
rewire() {
  local name=$1
  INST=$2 PIN=$3 NET=$4 awk '
    $2 == ENVIRON["INST"] { inside = 1 }
    inside && sub("\\." ENVIRON["PIN"] "\\([^)]*\\)", "." ENVIRON["PIN"] "(" ENVIRON["NET"] ")") { done = 1 }
    inside && /;/ { inside = 0 }
    { print }
    END { exit !done }' "$netlist" > "$work/$name.v" ||
    { echo "FAIL  $name: $3 of $2 not found in the netlist"; exit 1; }
}

# flop CHAIN POSITION prints that flop's instance name in the good run's order.
flop() {
  awk -v chain="$1" -v position="$2" '$1 == chain && $2 == position { $1 = ""; $2 = ""; sub(/^  /, ""); print }' \
    "$work/good/chains.txt"
}

# GOOD NETLIST
expect good 0 "^scan: [0-9]+ chains, [0-9]+ flops, pass$" "$netlist"
if [ ! -s "$work/good/chains.txt" ]; then
  echo "$passed passed, $((failed + 1)) failed: the good netlist gave no chain order"
  exit 1
fi

# BROKEN CHAINS
# A scan input left open, and one moved to its predecessor's scan input so that one flop drops out
middle=$(($(awk '$1 == 3' "$work/good/chains.txt" | wc -l) / 2))
rewire si_open "$(flop 3 $middle)" SI scan_fault_open
expect si_open fail "^scan: fail in chain 3 \(structure\)" "$work/si_open.v"

rewire si_moved "$(flop 3 $middle)" SI "$(pin_net "$(flop 3 $((middle - 1)))" SI)"
expect si_moved fail "^scan: fail in chain 3 \(structure\)" "$work/si_moved.v"

# A stitch report whose chain 0 is one flop longer than the netlist's
lengths=$(sed -n 's/^scan flops: .* in chains of \([0-9/]*\)$/\1/p' "$work/good.log")
echo "scan stitch: 0 flops in chains of $(echo "$lengths" | awk -F/ '{ $1 = $1 + 1; print }' OFS=/)" \
  > "$work/stitch_longer_place.log"
SCAN_STITCH_LOG=$work/stitch_longer_place.log expect stitch_longer fail "^scan: fail, stitch report: the flow stitched" \
  "$netlist"

# A flop of chain 8 clocked from clk
rewire ring_on_clk "$(flop 8 100)" CLK "$(pin_net "$(flop 0 100)" CLK)"
expect ring_on_clk fail "^scan: fail in chain 8 \(structure\)" "$work/ring_on_clk.v"

# SHIFT FAULTS
# The chains trace as before, and only the shift can find these.
rewire scan_enable_low "$(flop 5 $middle)" SE "1'b0"
expect scan_enable_low fail "^scan: fail in chain 5 \(shift\)$" "$work/scan_enable_low.v"

gate=$(awk '/^ ICG/ { print $2; exit }' "$netlist")
rewire gate_test_low "$gate" SE "1'b0"
expect gate_test_low fail "^scan: fail in chains? [0-9, ]+ \(shift\)$" "$work/gate_test_low.v"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
