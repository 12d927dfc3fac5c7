#!/bin/bash
# usage: tests/trace/faults.sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TRACE_WORK:-$root/build/tests/trace}/faults
mkdir -p "$work" && work=$(cd "$work" && pwd)

passed=0
failed=0

# fault NAME PATTERN FILE SED_SCRIPT [TEST ...]
# A copy of the working tree's RTL with FILE changed by SED_SCRIPT goes through the comparison of
# the named runs, or of every run. The comparison must fail, and PATTERN must match a line of it.
fault() {
  local name=$1 pattern=$2 file=$3 script=$4
  shift 4
  rm -rf "$work/$name" "$work/$name.log"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/rtl"
  sed -i "$script" "$work/$name/rtl/$file"
  if cmp -s "$root/rtl/$file" "$work/$name/rtl/$file"; then
    echo "FAIL  $name: the change did not apply to $file"
    failed=$((failed + 1))
    return
  fi
  TRACE_RTL=$work/$name/rtl TRACE_WORK=$work/$name bash "$root/tests/trace/run.sh" "$@" \
    > "$work/$name.log" 2>&1
  local status=$?
  local verdict=ok
  if [ $status -eq 0 ]; then
    verdict="the comparison passed"
  elif ! grep -q '^TRACE FAIL' "$work/$name.log"; then
    verdict="no failing summary (exit $status)"
  elif ! grep -Eq "$pattern" "$work/$name.log"; then
    verdict="no line matches '$pattern'"
  fi
  if [ "$verdict" = ok ]; then
    echo "PASS  $name:"
    grep -E -m 1 -A 2 "$pattern" "$work/$name.log" | sed 's/^/      /'
    passed=$((passed + 1))
  else
    echo "FAIL  $name: $verdict (log $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# DECISION ONE CYCLE LATE
# A stopped context offers its decision one edge after it is stored instead of at the next edge,
# so every decision reaches the port a cycle late with a legal handshake.
fault late_decision 'clk traces differ' sched.sv \
  's/^  logic \[CONTEXTS-1:0\] dec_full;$/&\n  logic [CONTEXTS-1:0] dec_full_late;\n  always_ff @(posedge clk) dec_full_late <= dec_full;/
   s/ \&\& dec_full\[c\] \&\& !fetch_busy/ \&\& dec_full[c] \&\& dec_full_late[c] \&\& !fetch_busy/' \
  workload one_rb_bank

# DECISION DATA WHILE IDLE
# The decision register also loads while dec_valid is low. The bench reads dec_data only with
# dec_valid high, but the port changes in cycles where the frozen RTL holds it.
fault idle_data 'clk traces differ' sched.sv \
  's/^    if (out_move) begin$/    if (out_move || !dec_valid) begin/' \
  workload

# DECISION BIT STUCK
# Bit 8 of dec_data, the lowest decision bit, stuck at 0: the bench's own check must fail the
# working side's run, and the comparison with it.
fault stuck_decision_bit 'working run FAIL' sched.sv \
  's/^      dec_data <= out_word;$/      dec_data <= out_word \& ~32'"'"'h100;/' \
  workload

# CLOCK GATE ALWAYS ON
# The matched filter's gate keeps its clock running, which the traces cannot see, so every run
# must stay equal and the gate's enable must be reported never low.
fault gate_always_on '^u_mfilt\.u_pipe_gate +NEVER +seen' mfilt.sv \
  's/^    \.enable      (load_valid | operand_valid | part_valid | rst),$/    .enable      (1'"'"'b1),/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
