#!/bin/bash
# usage: tests/trace/gated_copies.sh
# Copies of the working tree's RTL through the RTL equivalence and the port trace. The decision
# register moved behind a new clock gate must prove equal to release 2.0 and trace equal on every
# run. The same move with the wrong enable, and a decision one cycle late, must each fail the proof.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TRACE_WORK:-$root/build/tests/trace}/gated
mkdir -p "$work" && work=$(cd "$work" && pwd)

passed=0
failed=0

# copy NAME EDIT
# EDIT names a change of rtl/sched.sv in the copy's folder NAME/rtl.
copy() {
  local name=$1 edit=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/rtl"
  python3 - "$work/$name/rtl/sched.sv" "$edit" <<'EOF'
import sys
path, edit = sys.argv[1:]
text = open(path).read()
plain = """  always_ff @(posedge clk) begin
    if (out_move) begin
      dec_data <= out_word;
    end
  end
"""
gated = """  logic dec_clk;

  iht_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (ENABLE),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_data <= out_word;
  end
"""
late = [("  logic [CONTEXTS-1:0] dec_full;\n",
         "  logic [CONTEXTS-1:0] dec_full;\n  logic [CONTEXTS-1:0] dec_full_late;\n"
         "  always_ff @(posedge clk) dec_full_late <= dec_full;\n"),
        (" && dec_full[c] && !fetch_busy", " && dec_full[c] && dec_full_late[c] && !fetch_busy")]
if edit == "gated":
    changes = [(plain, gated.replace("ENABLE", "out_move"))]
elif edit == "wrong_enable":
    changes = [(plain, gated.replace("ENABLE", "out_ready"))]
else:
    changes = late
for old, new in changes:
    if text.count(old) != 1:
        sys.exit("sched.sv: the text to change is not found once")
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
}

# prove NAME EXPECTED
# EXPECTED is equal, for the checker's exit 0, or apart, for exit 1 (not equivalent) or 2 (no
# answer). The damaged copies part only once a whole RB has passed after the reset, deeper than the
# checker's search for a trace, so they end without an answer; any other exit is a failure.
prove() {
  local name=$1 expected=$2
  make -s -C "$root" -f Makefile rtl-equivalence RTL_EQ_RTL="$work/$name/rtl" \
    RTL_EQ_BUILD="$work/$name/equivalence" > "$work/$name/equivalence.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -m 1 'Verdict' "$work/$name/equivalence/run.log" 2>/dev/null | sed 's/.*Verdict: //' \
    | cut -c 1-100)
  local found=apart
  [ $status -eq 0 ] && found=equal
  [ $status -gt 2 ] && found=error
  if [ "$found" = "$expected" ]; then
    echo "PASS  $name equivalence: $found, exit $status, ${verdict:-no verdict}"
    passed=$((passed + 1))
  else
    echo "FAIL  $name equivalence: $found, expected $expected, exit $status, ${verdict:-no verdict}" \
      "(log $work/$name/equivalence.log)"
    failed=$((failed + 1))
  fi
}

# GATED DECISION REGISTER
if copy gated gated; then
  prove gated equal
  if TRACE_RTL=$work/gated/rtl TRACE_WORK=$work/gated/trace bash "$root/tests/trace/run.sh" \
      > "$work/gated/trace.log" 2>&1; then
    echo "PASS  gated trace: $(grep 'runs equal' "$work/gated/trace.log");" \
      "$(grep 'clock gates,' "$work/gated/trace.log")"
    passed=$((passed + 1))
  else
    echo "FAIL  gated trace: $(grep -m 1 'MISS\|NEVER\|trace:' "$work/gated/trace.log")"
    failed=$((failed + 1))
  fi
else
  echo "FAIL  gated: copy not made"
  failed=$((failed + 1))
fi

# WRONG ENABLE
# The gate opens whenever a decision is ready, so a held decision's data is overwritten.
if copy wrong_enable wrong_enable; then
  prove wrong_enable apart
else
  echo "FAIL  wrong_enable: copy not made"
  failed=$((failed + 1))
fi

# DECISION ONE CYCLE LATE
if copy late_decision late_decision; then
  prove late_decision apart
else
  echo "FAIL  late_decision: copy not made"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
