#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${START_WORK:-$root/build/tests/start}
rtl=${START_RTL:-$root/rtl}
seeds=${START_SEEDS:-16}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# FILE LISTS
# The sign-off bench's models and packages, with this bench as the top.
file_list() {
  echo "$1/iht_pkg.sv"
  ls "$1"/*.sv | grep -v '/iht_pkg.sv$'
  ls "$root"/models/*.v
  echo "$cells"
  echo "$root/tb/iht_model_pkg.sv"
  echo "$root/tb/iht_stim_pkg.sv"
  echo "$root/tests/start/start_tb.sv"
}

if [ ! -f "$rtl/iht.sv" ] || [ ! -f "$cells" ]; then
  echo "start: no RTL in $rtl or no cell models at $cells: FAIL"
  exit 1
fi
file_list "$rtl" > "$work/files.f"
if ! sh "$root/tools/simulate.sh" --lint --timescale 1ns/1ps start_tb "$work/files.f" > "$work/build.log" 2>&1; then
  grep -m 5 'error' "$work/build.log"
  echo "start: build failed, see $work/build.log: FAIL"
  exit 1
fi

# One run of the bench. Prints the run's messages as "before" or "after" the release of rst_n, and
# "incomplete" when the bench did not reach its end or the run failed without a message.
simulate() {
  list=$1
  log=$2
  shift 2
  (cd "$root" && sh tools/simulate.sh --timescale 1ns/1ps "$@" start_tb "$list") > "$log" 2>&1
  status=$?
  awk -v status=$status '
    /^START RESET RELEASED/ { released = 1 }
    /^START END/ { ended = 1 }
    /^(ERROR|FATAL)/ || /[Aa]ssertion.*fail/ {
      text = $0
      getline
      sub(/^ */, "", $0)
      print (released ? "after" : "before") ": " text " (" $0 ")"
      count++
    }
    END { if (!ended || status > 1 || (status == 1 && count == 0)) print "incomplete: exit " status }
  ' "$log"
}

# CLEAN RUNS
# The unknown start first, then one random start of every register and memory for each seed.
runs=0
clean=0
released=0
low=0
rm -f "$work/failures"
for start in x $(seq 1 "$seeds"); do
  if [ "$start" = x ]; then
    name=x_start
    options=
  else
    name=random_$start
    options="--random-start iht --random-seed $start"
  fi
  log="$work/$name.log"
  messages=$(simulate "$work/files.f" "$log" $options)
  runs=$((runs + 1))
  sync=$(grep -m 1 '^START SYNC RESET' "$log" | sed 's/^START SYNC RESET //')
  case $sync in
    "1 then 0") released=$((released + 1)) ;;
    "0 then 0") low=$((low + 1)) ;;
  esac
  if [ -z "$messages" ]; then
    clean=$((clean + 1))
    echo "$name: pass (reset $sync)"
  else
    before=$(echo "$messages" | grep -c '^before\|^incomplete')
    after=$(echo "$messages" | grep -c '^after')
    echo "$name: FAIL (reset $sync), $before messages before the release of rst_n, $after after it"
    echo "$messages" | head -n 3 | sed 's/^/    /'
    echo "$name" >> "$work/failures"
  fi
done

# The seeds must reach both hazards of the first edge: a synchronized reset that is high at time
# zero and released by that edge, and one that is low before and after it.
if [ "$released" -eq 0 ] || [ "$low" -eq 0 ]; then
  echo "start: of $seeds random starts, $released released the reset at the first edge and $low" \
    "held it low there, so the seeds miss a hazard"
  echo "coverage" >> "$work/failures"
fi

# FAULTS
# Each fault is a sed edit of a copy of the RTL. The pattern must match the given number of lines,
# and one design assertion must catch the fault after the release of rst_n, from the unknown start
# and from random start 1, with no message before the release.
caught=
fault() {
  name=$1
  file=$2
  pattern=$3
  count=$4
  edit=$5
  message=$6
  folder="$work/$name"
  mkdir -p "$folder/rtl"
  cp "$rtl"/*.sv "$folder/rtl/"
  matches=$(grep -c -e "$pattern" "$rtl/$file" || true)
  if [ "$matches" -ne "$count" ]; then
    echo "$name: FAIL, pattern '$pattern' matches $matches lines of $file, not $count"
    echo "$name" >> "$work/failures"
    return
  fi
  sed -e "$edit" "$rtl/$file" > "$folder/rtl/$file"
  if cmp -s "$rtl/$file" "$folder/rtl/$file"; then
    echo "$name: FAIL, the edit of $file changed nothing"
    echo "$name" >> "$work/failures"
    return
  fi
  diff "$rtl/$file" "$folder/rtl/$file" > "$folder/edit.diff"
  file_list "$folder/rtl" > "$folder/files.f"
  missed=0
  for start in x 1; do
    if [ "$start" = x ]; then
      options=
    else
      options="--random-start iht --random-seed $start"
    fi
    log="$folder/start_$start.log"
    messages=$(simulate "$folder/files.f" "$log" $options)
    runs=$((runs + 1))
    if echo "$messages" | grep -q '^before\|^incomplete'; then
      echo "$name, start $start: FAIL, messages before the release of rst_n"
      echo "$messages" | grep -m 3 '^before\|^incomplete' | sed 's/^/    /'
      missed=1
    elif echo "$messages" | grep '^after' | grep -q -e "$message"; then
      echo "$name, start $start: caught, $(echo "$messages" | grep '^after' | grep -m 1 -e "$message")"
    else
      echo "$name, start $start: FAIL, no message '$message' after the release of rst_n"
      if [ -n "$messages" ]; then
        echo "$messages" | head -n 3 | sed 's/^/    /'
      fi
      missed=1
    fi
  done
  if [ "$missed" -eq 0 ]; then
    caught="$caught, $name by $file:$(echo "$messages" | grep '^after' | grep -m 1 -e "$message" | sed 's/^after: ERROR: [^:]*:\([0-9]*\):.*/\1/')"
  else
    echo "$name" >> "$work/failures"
  fi
}

# A context whose loop timer leaves reset at 3 turns ready three cycles later, with no read. Only
# the first of the two lines is the reset; the second is the swap.
fault sched_loop_timer_reset sched.sv "loop_timer\[c\] <= 5'd0;" 2 \
  "0,/loop_timer\[c\] <= 5'd0;/s//loop_timer[c] <= 5'd3;/" \
  "sched.sv:[0-9]*: context [0-9]* released 31 cycles after its last read"

# The filter takes a read in every cycle, also while the last fetch still loads its operands.
fault mfilt_request_always mfilt.sv "request_valid <= fetch_take;" 1 \
  "s/request_valid <= fetch_take;/request_valid <= 1'b1;/" \
  "mfilt.sv:[0-9]*: matched filter read while a fetch still loads its operands"

# SUMMARY
if [ -s "$work/failures" ]; then
  failed=$(sort -u "$work/failures" | tr '\n' ' ' | sed 's/ $//')
  echo "start: $runs runs, $clean of $((seeds + 1)) clean starts without a message; failed: $failed: FAIL"
  exit 1
fi
echo "start: $runs runs, no assertion before reset (of $seeds random starts, $released released the reset" \
  "at the first edge and $low held it low there); faults caught after reset${caught#,}: PASS"
