#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${INFRA_WORK:-$root/build/tests/infra}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The elaboration of each bench stands in for a build.
build() {
  bench=$1
  shift
  mkdir -p "$work/$bench"
  printf '%s\n' "$root/rtl/iht_pkg.sv" "$root/tb/iht_model_pkg.sv" "$@" "$root/tests/infra/$bench.sv" \
    > "$work/$bench/files.f"
  sh "$root/tools/simulate.sh" --lint "$bench" "$work/$bench/files.f" > "$work/$bench/build.log" 2>&1 ||
    { echo "$bench: build failed, see $work/$bench/build.log"; return 1; }
}

status=0

# A parameter of the bench for the runs that follow, as NAME=VALUE
parameter=

# The simulator goes on after $error, so a run passes only with exit status 0.
check() {
  bench=$1
  shift
  name=$(echo "$bench $parameter $*" | tr -d '+' | tr -s ' ' | tr ' ' ',')
  run_status=0
  sh "$root/tools/simulate.sh" ${parameter:+--parameter $parameter} "$bench" "$work/$bench/files.f" "$@" \
    > "$work/$bench/$name.log" 2>&1 ||
    run_status=$?
  last=$(grep -E 'BENCH (PASS|FAIL)' "$work/$bench/$name.log" | tail -n 1)
  if [ $run_status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/$bench/$name.log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL ($work/$bench/$name.log)"
    status=1
  fi
}

# A copy of the RTL with one edit must fail its bench on the named check. An edit that no longer
# applies fails the case, so that it cannot pass by running the original.
mutant() {
  bench=$1
  label=$2
  file=$3
  edit=$4
  message=$5
  shift 5
  name=$(echo "$bench $parameter $label" | tr -s ' ' | tr ' ' ',')
  copy=$work/$bench/$label.sv
  sed "$edit" "$root/$file" > "$copy"
  if cmp -s "$copy" "$root/$file"; then
    echo "$name: FAIL (edit not applied)"
    status=1
    return
  fi
  sed "s|^$root/$file\$|$copy|" "$work/$bench/files.f" > "$work/$bench/$label.f"
  sh "$root/tools/simulate.sh" ${parameter:+--parameter $parameter} "$bench" "$work/$bench/$label.f" "$@" \
    > "$work/$bench/$name.log" 2>&1 || true
  if grep -q "BENCH FAIL: $message" "$work/$bench/$name.log"; then
    echo "$name: pass (the mutant fails)"
  else
    echo "$name: FAIL (the mutant survives, $work/$bench/$name.log)"
    status=1
  fi
}

if build ingest_tb "$root/rtl/ingest.sv"; then
  check ingest_tb +seed=1
  check ingest_tb +seed=2 +error_pct=30 +gap_pct=50
  check ingest_tb +seed=3 +error_pct=0 +gap_pct=0 +busy_max=3000
  check ingest_tb +seed=4 +error_pct=20 +off_pct=5 +busy_max=1000
  check ingest_tb +seed=5 +error_pct=60 +gap_pct=5 +busy_max=0
  check ingest_tb +seed=6 +saturate=1 +gap_pct=0
  check ingest_tb +seed=7 +error_pct=30 +gap_pct=50 +flicker=1
  check ingest_tb +seed=8 +error_pct=80 +gap_pct=30 +busy_max=2000
  check ingest_tb +seed=9 +error_pct=20 +busy_max=100 +drain_max=400
  mutant ingest_tb work_done_ignored rtl/ingest.sv "s/ & ~(work_done & (fill_count != '0))//" "RB started" +seed=1
else
  status=1
fi

if build mfilt_tb "$cells" "$root/models/fakeram_256x64.v" "$root/models/fakeram7_64x256.v" \
  "$root/rtl/iht_clock_gate.sv" "$root/rtl/iht_sram_256x64.sv" "$root/rtl/iht_sram_64x256.sv" \
  "$root/rtl/re_buffer.sv" "$root/rtl/channel_buffer.sv" "$root/rtl/mfilt.sv"; then
  check mfilt_tb +seed=1
  check mfilt_tb +seed=2 +fetch_pct=40
  check mfilt_tb +seed=3 +extreme=1
  mutant mfilt_tb ready_early rtl/mfilt.sv "s/fetch_ready = !request_valid && /fetch_ready = /" "fetch taken" +seed=1
  mutant mfilt_tb ready_late rtl/mfilt.sv "s/fetch_ready = !request_valid \&\& !(load_valid \&\& !load_step\[1\]);/fetch_ready = !request_valid \&\& !load_valid;/" "fetch refused" +seed=1
  mutant mfilt_tb narrow_sum rtl/mfilt.sv "s/localparam int SUM_W    = Z_W; /localparam int SUM_W    = Z_W - 1; /" "slot" +seed=3 +extreme=1
  mutant mfilt_tb cut_wide rtl/mfilt.sv "s/shift = 5'(b - 15);/shift = 5'(b - 16);/" "cut" +seed=1
  # A run too short to reach every cut must fail on that alone
  short=$work/mfilt_tb/short.log
  sh "$root/tools/simulate.sh" mfilt_tb "$work/mfilt_tb/files.f" +seed=7 +fetches=40 > "$short" 2>&1 || true
  if grep -q "BENCH FAIL: coverage" "$short" &&
    [ "$(grep -c "BENCH FAIL: [a-z]" "$short")" -eq "$(grep -c "BENCH FAIL: coverage" "$short")" ]; then
    echo "mfilt_tb,short: pass (coverage shortfall caught)"
  else
    echo "mfilt_tb,short: FAIL (coverage shortfall not caught, $short)"
    status=1
  fi

  # The Gram terms on products of their own, as the block builds them from 13 lanes up
  parameter=GRAM_ARRAY=1
  check mfilt_tb +seed=4
  check mfilt_tb +seed=5 +fetch_pct=40
  check mfilt_tb +seed=6 +extreme=1
  mutant mfilt_tb gram_steps rtl/mfilt.sv "s/(request_gram \&\& !GRAM_ARRAY)/request_gram/" "fetch refused" +seed=4
  mutant mfilt_tb gram_half rtl/mfilt.sv "s/load_step\[0\] ? h1_i\[a + PAIRS\] : h1_i\[a\]/h1_i[a]/" "Gram" +seed=4
  mutant mfilt_tb gram_conjugate rtl/mfilt.sv "s/gram_imag_first + gram_imag_step/gram_imag_first - gram_imag_step/" "Gram" +seed=4
  mutant mfilt_tb cut_without_g00 rtl/mfilt.sv "s/record_shift(mf_g00 | gram_power_total)/record_shift(gram_power_total)/" "cut" +seed=4
  parameter=
else
  status=1
fi

if build pull_tb "$root/rtl/iht_sync.sv" "$root/rtl/iht_reset_sync.sv" "$root/rtl/pull.sv" "$root/rtl/ring.sv"; then
  check pull_tb +seed=1
  check pull_tb +seed=2
  check pull_tb +seed=3 +rounds=120
else
  status=1
fi

# The scheduler at the design's own lane count
design_lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "$root/rtl/iht.sv")
if [ -z "$design_lanes" ]; then
  echo "no lane count in $root/rtl/iht.sv"
  exit 1
fi
parameter=LANES=$design_lanes
if build sched_tb "$root/rtl/sched.sv"; then
  check sched_tb +seed=1
  check sched_tb +seed=2 +fetch_pct=40 +extra_max=6 +ready_pct=50
  check sched_tb +seed=3 +stop_pct=20 +banks=20
  mutant sched_tb cross_sign rtl/sched.sv "s/(cut_cr \* lower_z\[2\] - cut_ci \* lower_z\[3\])/(cut_cr * lower_z[2] + cut_ci * lower_z[3])/" "estimates" +seed=1
  mutant sched_tb conj_sign rtl/sched.sv "s/(cut_cr \* upper_z\[0\] + cut_ci \* upper_z\[1\])/(cut_cr * upper_z[0] - cut_ci * upper_z[1])/" "estimates" +seed=1
  mutant sched_tb product_dropped rtl/sched.sv "s/port_upper\[0\] <= gain_b \* upper_z\[0\] - (cut_cr \* upper_z\[2\] - cut_ci \* upper_z\[3\]);/port_upper[0] <= gain_b * upper_z[0] - cut_cr * upper_z[2];/" "estimates" +seed=1
  mutant sched_tb det_cross rtl/sched.sv "s/cut_cr \* cut_cr + cut_ci \* cut_ci/cut_cr * cut_cr - cut_ci * cut_ci/" "det" +seed=1
  mutant sched_tb halves_misaligned rtl/sched.sv "s/(38'(port_upper\[k\]) <<< 10)/(38'(port_upper[k]) <<< 9)/" "estimates" +seed=1
  mutant sched_tb lower_half_signed rtl/sched.sv "s/lower_z\[k\] = \$signed({1'b0, cut\[k\]\[9:0\]});/lower_z[k] = \$signed(cut[k][9:0]);/" "estimates" +seed=1
  mutant sched_tb z_wide rtl/sched.sv "s/beyond\[0\] = outside\[34:19\];/beyond[0] = outside[34:20];/" "estimates" +seed=1
  mutant sched_tb z_cut_late rtl/sched.sv "s/shifted = value >>> shift;/shifted = value >>> (shift + 5'd1);/" "estimates" +seed=1
  mutant sched_tb g00_cut_late rtl/sched.sv "s/16'(mf_g00 >> mf_cut)/16'(mf_g00 >> (mf_cut + 5'd1))/" "det" +seed=1
  mutant sched_tb cut_not_kept rtl/sched.sv "s/assign cut_shift = mf_gram_valid ? mf_cut : slot_cut;/assign cut_shift = mf_cut;/" "estimates" +seed=1
  mutant sched_tb gram_not_kept rtl/sched.sv "s/cut_gram_q <= mf_gram_valid ? record_gram : slot_gram;/cut_gram_q <= record_gram;/" "det" +seed=1
  mutant sched_tb rank_one_at_zero rtl/sched.sv "s/assign rank_one = det_full < .*;/assign rank_one = det_full <= 0;/" "estimates" +seed=1
  mutant sched_tb rank_one_inverted rtl/sched.sv "s/assign rank_one = det_full < /assign rank_one = det_full >= /" "det" +seed=1
  mutant sched_tb rank_one_det rtl/sched.sv "s/assign det_pick = rank_one ? 32'(trace) : 32'(det_full);/assign det_pick = 32'(det_full);/" "det" +seed=1
  mutant sched_tb second_short rtl/sched.sv "s/port_shift = 5'(b - 13);/port_shift = 5'(b - 12);/" "det" +seed=1
  mutant sched_tb second_long rtl/sched.sv "s/port_shift = 5'(b - 13);/port_shift = 5'(b - 14);/" "estimates" +seed=1
  mutant sched_tb z_unsaturated rtl/sched.sv "s/if (shift < 5'd16 \&\& beyond\[4\]\[shift\[3:0\]\])/if (1'b0)/" "estimates" +seed=1
  mutant sched_tb u_unsaturated rtl/sched.sv "s/if (value\[37:19\] != {19{value\[37\]}})/if (1'b0)/" "estimates" +seed=1
  mutant sched_tb zs_unsaturated rtl/sched.sv "s/if (quotient\[18\] != quotient\[17\])/if (1'b0)/" "bundle" +seed=1
  mutant sched_tb g00s_bits rtl/sched.sv "s/mf_g00\[33:16\]/mf_g00[32:15]/" "bundle" +seed=1
  # A run too short for the coverage goals must fail on them alone
  short=$work/sched_tb/short.log
  sh "$root/tools/simulate.sh" --parameter $parameter sched_tb "$work/sched_tb/files.f" +seed=5 +banks=1 \
    +stop_pct=100 > "$short" 2>&1 || true
  if grep -q "BENCH FAIL: coverage" "$short" && [ "$(grep -c "BENCH FAIL: [a-z]" "$short")" -eq 1 ]; then
    echo "sched_tb,short: pass (coverage shortfall caught)"
  else
    echo "sched_tb,short: FAIL (coverage shortfall not caught, $short)"
    status=1
  fi
  # The bench's own derivation must catch a model that strays from the arithmetic with the RTL
  mutant sched_tb model_second_shift tb/iht_model_pkg.sv "s/while ((d >> shift) >= 16384)/while ((d >> shift) >= 8192)/" "derivation" +seed=1
  mutant sched_tb penalty_cut rtl/sched.sv "s/lane_penalty <= penalty_unit;/lane_penalty <= 21'(penalty_unit[16:0]);/" "bundle" +seed=1
  mutant sched_tb group_slot rtl/sched.sv "s/        if (pick == 4'(c)) begin/        if (turn == 4'(c)) begin/" "estimates" +seed=1
else
  status=1
fi
parameter=

exit $status
