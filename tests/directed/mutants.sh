#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

build=${DIRECTED_MUTANT_BUILD:-$root/build/directed_mutants}
rtl=${DIRECTED_RTL:-$root/rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=0.909
rm -rf "$build"
mkdir -p "$build"

# Each fault is built in Verilator without assertions and run from registers and memories of all
# ones, as the sign-off command runs its mutants, so only the ports can catch it. The filter's
# fault, which no port shows, is also run in the project's simulator, where the design's own
# assertions are on.

# Copy of the RTL with one file edited. The pattern must match the given number of lines (one
# unless stated), since the lines move as the RTL changes, and the edit must change the file.
prepare() {
  folder=$1
  file=$2
  pattern=$3
  edit=$4
  count=${5:-1}
  mkdir -p "$folder/rtl"
  cp "$rtl"/*.sv "$folder/rtl/"
  matches=$(grep -c -e "$pattern" "$rtl/$file" || true)
  if [ "$matches" -ne "$count" ]; then
    echo "pattern '$pattern' matches $matches lines of $file, not $count"
    return 1
  fi
  sed -e "/$pattern/$edit" "$rtl/$file" > "$folder/rtl/$file"
  if cmp -s "$rtl/$file" "$folder/rtl/$file"; then
    echo "the edit of $file changed nothing"
    return 1
  fi
  diff "$rtl/$file" "$folder/rtl/$file" > "$folder/edit.diff"
  return 0
}

file_list() {
  echo "$1/rtl/iht_pkg.sv"
  ls "$1"/rtl/*.sv | grep -v '/iht_pkg.sv$'
  ls "$root"/models/*.v
  echo "$cells"
  echo "$root/tb/iht_model_pkg.sv"
  echo "$root/tb/iht_stim_pkg.sv"
  if [ -f "$1/iht_directed_tb.sv" ]; then
    echo "$1/iht_directed_tb.sv"
  else
    echo "$root/tests/directed/iht_directed_tb.sv"
  fi
}

# Builds the folder's RTL and runs the given tests; prints the failing ones.
run_verilator() {
  folder=$1
  shift
  file_list "$folder" > "$folder/files.f"
  if ! verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -j 3 --timescale 1ns/1ps \
      --x-initial unique --x-assign unique --top-module iht_directed_tb --Mdir "$folder/obj" -f "$folder/files.f" \
      > "$folder/build.log" 2>&1; then
    echo "build"
    return
  fi
  for test in "$@"; do
    log="$folder/$test.log"
    "$folder/obj/Viht_directed_tb" +verilator+seed+1 +verilator+rand+reset+1 +test=$test +seed=1 \
      +period_ns=$period > "$log" 2>&1
    status=$?
    last=$(grep -v '^FIGURE \|^NOTE \|^- \|^ *$' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      printf '%s ' "$test"
    fi
  done
}

all="all_zero first_re lane_emptied backpressure_first one_rb_bank layer_b_edge"
killed=0
survived=0
broken=0

# The faults run side by side, each in a folder of its own, at most $jobs_max at a time (each build
# takes three threads). Each job counts its own outcome; the counts and the messages are gathered
# in the order of the faults once every job has ended.
jobs_max=${DIRECTED_MUTANT_JOBS:-5}
job_count=0
job() {
  job_count=$((job_count + 1))
  out="$build/jobs/$(printf '%03d' $job_count)"
  mkdir -p "$build/jobs"
  (
    killed=0
    survived=0
    broken=0
    "$@"
    echo "$killed $survived $broken" > "$out.count"
  ) > "$out.log" 2>&1 &
  while [ "$(jobs -r -p | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
}

# BASELINE
mkdir -p "$build/baseline/rtl"
cp "$rtl"/*.sv "$build/baseline/rtl/"
failing=$(run_verilator "$build/baseline" $all compacted_tie last_place_first_re)
if [ -n "$failing" ]; then
  echo "mutants.sh: the RTL as it is fails: $failing"
  exit 2
fi
echo "baseline: every run passes"

# One fault, caught at the ports by the runs named for it.
mutant() {
  name=$1
  runs=$2
  file=$3
  pattern=$4
  edit=$5
  folder="$build/$name"
  if ! reason=$(prepare "$folder" "$file" "$pattern" "$edit"); then
    echo "$name: BROKEN, $reason"
    broken=$((broken + 1))
    return
  fi
  failing=$(run_verilator "$folder" $runs)
  case $failing in
    build*)
      echo "$name: BROKEN, the copy does not build ($folder/build.log)"
      broken=$((broken + 1))
      ;;
    "")
      echo "$name: SURVIVED $runs"
      survived=$((survived + 1))
      ;;
    *)
      echo "$name: killed by $failing"
      for test in $failing; do
        grep -m 1 '^ERROR' "$folder/$test.log" | sed 's/^/    /'
      done
      killed=$((killed + 1))
      ;;
  esac
}

# FAULTS

# The row mask keeps every row through the RB, so emptied rows are read again with old slots.
job mutant sched_row_mask_stop lane_emptied sched.sv \
  "result_slot == 4'(c)) && !result_stop" 's/!result_stop/result_stop/'

# At the first RE the empty places of the last lane come up filled, and the place of "none" goes
# empty. The sign-off command drew row 1 of lane 6 at seven lanes, where "none" filled that lane
# alone. The last lane's filled rows follow the package's placement: equal runs of the 24 other IDs
# where a run of full lanes would leave a lane empty, full lanes otherwise. At six lanes the slot
# that comes up in row 4 of lane 5 holds ID 0, which lane 5 scores as ID 24 and the hub ranks as
# ID 19, the ID of that lane's place row 0. It is never written back, so only an RB in which ID 24
# leads at the first RE shows it.
design_lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "$rtl/iht.sv")
if [ -z "$design_lanes" ]; then
  echo "mutants.sh: no lane count in $rtl/iht.sv"
  exit 2
fi
rows=$(((25 + design_lanes - 1) / design_lanes))
if [ $(((design_lanes - 1) * rows)) -lt 25 ]; then
  last_rows=$((25 - (design_lanes - 1) * rows))
else
  last_rows=$((24 / design_lanes))
fi
for row in $(seq "$last_rows" $((rows - 1))); do
  job mutant store_first_re_last_lane_row$row "first_re last_place_first_re" survivor_store.sv \
    'slot_valid\[l\] <= place_filled\[l\]\[hyp_row_q\];' \
    "s/place_filled\[l\]\[hyp_row_q\];/place_filled[l][hyp_row_q] ^ (l == LANES - 1 \&\& hyp_row_q == 3'd$row);/"
done
job mutant store_first_re_none_place "all_zero first_re" survivor_store.sv \
  'slot_valid\[l\] <= place_filled\[l\]\[hyp_row_q\];' \
  "s/place_filled\[l\]\[hyp_row_q\];/place_filled[l][hyp_row_q] ^ (iht_pkg::place_id(LANES, l, int'(hyp_row_q)) == 0);/"

# Ties of a pass go to the lower lane instead of the lower ID. The placement puts the lower ID in
# the lower lane of every row at six lanes, so only a tie in a compacted row shows it.
job mutant hub_lane_order compacted_tie hub.sv 'assign lower_id = ' "s/assign lower_id = .*;/assign lower_id = 1'b1;/"

# Bit 2 of fold + ~T held at 0 before the sign is added, on the first threshold of layer b's I rail
# in the lane of ID 19 alone (lane 5 at six and seven lanes), as the sign-off command drew it. Only
# v = -(2 kg_b + 1) changes the compare.
job mutant lane5_layer_b_first_threshold layer_b_edge lane.sv \
  'margin_i_3\[k\] = {3.b000, fold_b_i_3} + {1.b0, ~thresholds_b_3\[k\]} + 27.(sign_b_i_3);' \
  "s/= \(.*~thresholds_b_3\[k\]}\) +/= ((\1) \& ~27'((HYPOTHESES[19] \&\& k == 0) ? 4 : 0)) +/"

# THE FILTER'S OPERAND VALID HELD AT 1
# No run can show this one at the ports: the extra results repeat the last fetch's slot and RE,
# which the scheduler no longer waits for, and the data of every awaited result is unchanged.
# The scheduler's assertion that every result is awaited catches it in the project's simulator.
mfilt_operand_valid() {
  name=mfilt_operand_valid
  folder="$build/$name"
  # Both its assignments, the reset and the load, are held at 1.
  if ! reason=$(prepare "$folder" mfilt.sv 'operand_valid *<= ' "s/operand_valid *<= .*;/operand_valid <= 1'b1;/" 2); then
    echo "$name: BROKEN, $reason"
    broken=$((broken + 1))
  else
    failing=$(run_verilator "$folder" $all)
    echo "$name: at the ports (Verilator, no assertions) failing runs: ${failing:-none}"
    file_list "$folder" > "$folder/simulator.f"
    echo "$root/tb/iht_bounds.sv" >> "$folder/simulator.f"
    sh tools/simulate.sh --timescale 1ns/1ps iht_directed_tb "$folder/simulator.f" +test=one_rb_bank +seed=1 \
      +period_ns=$period > "$folder/simulator.log" 2>&1
    if grep -q 'matched filter result for slot .* not expected' "$folder/simulator.log"; then
      echo "$name: killed by the scheduler's assertion in the project's simulator (one_rb_bank)"
      grep -m 1 'not expected' "$folder/simulator.log" | sed 's/^/    /'
      killed=$((killed + 1))
    else
      echo "$name: SURVIVED the scheduler's assertion in the project's simulator"
      survived=$((survived + 1))
    fi
  fi
}
job mfilt_operand_valid

# CHECKS OF THE RUNS
# Each of these faults must fail the run with the message of the check written for it, which shows
# that the check can fail. The bench faults edit a copy of the bench so that its RBs miss their case.
check_fault() {
  name=$1
  run=$2
  message=$3
  folder="$build/$name"
  failing=$(run_verilator "$folder" $run)
  if [ "$failing" = build ]; then
    echo "$name: BROKEN, the copy does not build ($folder/build.log)"
    broken=$((broken + 1))
  elif grep -q -e "$message" "$folder/$run.log"; then
    echo "$name: $run fails with: $message"
    killed=$((killed + 1))
  else
    echo "$name: SURVIVED, $run does not report '$message'"
    survived=$((survived + 1))
  fi
}

rtl_fault() {
  name=$1
  run=$2
  message=$3
  file=$4
  pattern=$5
  edit=$6
  if ! reason=$(prepare "$build/$name" "$file" "$pattern" "$edit"); then
    echo "$name: BROKEN, $reason"
    broken=$((broken + 1))
    return
  fi
  check_fault "$name" "$run" "$message"
}

# A fault at the decision port that shows only while a decision is held. Every run must fail with
# the message of the held-decision check, since every run holds some of its decisions.
held_fault() {
  name=$1
  message=$2
  file=$3
  pattern=$4
  edit=$5
  folder="$build/$name"
  if ! reason=$(prepare "$folder" "$file" "$pattern" "$edit"); then
    echo "$name: BROKEN, $reason"
    broken=$((broken + 1))
    return
  fi
  failing=$(run_verilator "$folder" $all)
  if [ "$failing" = build ]; then
    echo "$name: BROKEN, the copy does not build ($folder/build.log)"
    broken=$((broken + 1))
    return
  fi
  missed=
  for test in $all; do
    if ! grep -q -e "$message" "$folder/$test.log"; then
      missed="$missed $test"
    fi
  done
  if [ -n "$missed" ]; then
    echo "$name: SURVIVED, no '$message' in:$missed"
    survived=$((survived + 1))
  else
    echo "$name: every run fails with: $message"
    grep -m 1 -e "$message" "$folder/all_zero.log" | sed 's/^/    /'
    killed=$((killed + 1))
  fi
}

bench_fault() {
  name=$1
  run=$2
  message=$3
  pattern=$4
  edit=$5
  folder="$build/$name"
  mkdir -p "$folder/rtl"
  cp "$rtl"/*.sv "$folder/rtl/"
  sed -e "/$pattern/$edit" tests/directed/iht_directed_tb.sv > "$folder/iht_directed_tb.sv"
  if cmp -s tests/directed/iht_directed_tb.sv "$folder/iht_directed_tb.sv"; then
    echo "$name: BROKEN, the edit of the bench changed nothing"
    broken=$((broken + 1))
    return
  fi
  check_fault "$name" "$run" "$message"
}

job rtl_fault decision_not_held backpressure_first "withdrawn before it was taken" sched.sv \
  'end else if (dec_ready) begin' 's/end else if (dec_ready) begin/end else begin/'
job rtl_fault loop_waits_for_port backpressure_first "were not tested during the hold" sched.sv \
  'assign start = found && reads_free' 's/;$/ \&\& !(dec_valid \&\& !dec_ready);/'
job rtl_fault eleventh_slot backpressure_first "the eleventh RB offered in the hold started" ingest.sv \
  "(fill_count != SLOT_W'(SLOTS))" "s/ [&] (fill_count != SLOT_W'(SLOTS))//"
job rtl_fault swap_before_decisions backpressure_first "the model gives" sched.sv \
  'assign work_idle = ' 's/assign work_idle = .*;/assign work_idle = !(|active);/'

# The port's valid falls for one cycle in the second cycle of a hold, and the same word comes back.
job held_fault valid_gap_in_hold "withdrawn before it was taken" iht.sv \
  'assign dec_valid = dec_valid_q & ~rst;' \
  's/assign dec_valid = .*;/logic refused;\n  logic refused_before;\n  always_ff @(posedge clk) refused <= dec_valid_q \& ~dec_ready;\n  always_ff @(posedge clk) refused_before <= refused;\n  assign dec_valid = dec_valid_q \& ~rst \& ~(refused \& ~refused_before \& ~dec_ready);/'

# The tag field follows the output slot, which has already moved on to the next decision.
job held_fault tag_follows_slot "changed while held" sched.sv \
  'dec_data <= out_word;' \
  's/dec_data <= out_word;/dec_data <= out_word;\n    end else begin\n      dec_data[7:0] <= work_tags[8*out_slot +: 8];/'

job bench_fault no_signal_switch lane_emptied "RBs whose decision stale slots would change" \
  'rb = emptied_rb(i % 4, 2 + i \/ 4);' 's/2 + i \/ 4/RB_RES/'
job bench_fault one_rb_stops_early one_rb_bank "an RB that runs all 48 REs" \
  "start(make_set(24'hffffff, 24'hffffff, noise_register(300.0)));" "s/24'hffffff, 24'hffffff/24'hffffff, 0/"
job bench_fault layer_b_not_found layer_b_edge "layer b's I value of ID 19 at" \
  'offset < 32 && !found' 's/offset < 32/offset < -32/'
job bench_fault layer_b_on_threshold layer_b_edge "one unit more for ID 19 with the rail at" \
  'if (value == -(2\*kg + 1))' 's/-(2\*kg + 1)/-(2*kg)/'
job bench_fault layer_b_rival layer_b_edge "ID 19 best at the first RE" \
  'if (id != 19 && ' 's/id != 19/id != 20/'
job bench_fault no_short_holds all_zero "no offered decision was held" \
  "return 2 + int'((mix >> 8) % 15);" 's/return 2 + .*;/return 0;/'
job bench_fault layer_b_stop_above_lead layer_b_edge "ID 19 by lead at the first RE" \
  "start(make_set(24'hffffff, int'(lead), NOISE));" "s/int'(lead)/int'(lead) + 1/"
job bench_fault layer_b_rescored layer_b_edge "layer b rescored as the model scores ID 19" \
  "total = longint'(filter.e) + " "s/longint'(filter.e) + /longint'(filter.e) + 1 + /"
job bench_fault clean_other_id clean_qpsk "the model names ID" \
  "'{4000, 0, 0, 4000}, '{4000, 0, 4000, 0}), 1);" 's/), 1);/), 4);/'
job bench_fault compacted_tie_unpruned compacted_tie "ties a higher ID in a lower lane of its compacted row" \
  "value = make_set(0, 24'hffffff, 0);" "s/make_set(0, /make_set(24'hffffff, /"
job bench_fault last_place_no_stop last_place_first_re "decided by lead at the first RE" \
  "value = make_set(24'hffffff, 1, 0);" "s/24'hffffff, 1, 0/24'hffffff, 24'hffffff, 0/"
job bench_fault shift_two_rbs shift_mode "three RBs taken" \
  'push_rb(emptied_rb(i, RB_RES));' 's/push_rb(/if (i > 0) push_rb(/'
job bench_fault shift_seven_after shift_mode "eight decisions after the resets" \
  'push_rb(i % 2 == 0 ? emptied_rb(i % 4, RB_RES) : zero_channel_rb(700 \* i));' 's/push_rb(/if (i > 0) push_rb(/'

wait
index=1
while [ $index -le $job_count ]; do
  out="$build/jobs/$(printf '%03d' $index)"
  cat "$out.log"
  if [ -f "$out.count" ]; then
    read -r k s b < "$out.count"
    killed=$((killed + k))
    survived=$((survived + s))
    broken=$((broken + b))
  else
    echo "job $index ended without its count ($out.log)"
    broken=$((broken + 1))
  fi
  index=$((index + 1))
done

echo "mutants: $killed killed, $survived survived, $broken broken"
if [ $survived -ne 0 ] || [ $broken -ne 0 ]; then
  exit 1
fi
