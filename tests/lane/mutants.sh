#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

build=${LANE_MUTANT_BUILD:-build/lane_mutants}
rm -rf "$build"
mkdir -p "$build"

# BASELINE
# The lane as it is must pass every configuration. The bench's logs also give the IDs of each
# configuration, from which a fault's configurations are picked.
if ! LANE_BUILD="$build/baseline" LANE_BENCH_CHECKS=0 sh tests/lane/run.sh >"$build/baseline.log" 2>&1; then
  tail -n 20 "$build/baseline.log"
  echo "mutants.sh: the lane as it is fails its bench"
  exit 2
fi
for log in "$build"/baseline/lane_*_*.log; do
  name=${log##*/lane_}
  name=${name%.log}
  echo "$(echo "$name" | tr _ :) $(sed -n 's/^HYPOTHESES//p' "$log")"
done >"$build/masks"

# configurations whose IDs meet the given IDs, or every one for "all"
configurations_for() {
  while read -r configuration ids; do
    if [ "$1" = all ]; then
      printf '%s ' "$configuration"
      continue
    fi
    for id in $ids; do
      case " $1 " in
        *" $id "*) printf '%s ' "$configuration"; break ;;
      esac
    done
  done <"$build/masks"
}

killed=0
survived=0
broken=0

# One fault in a copy of the lane: the edit must change the file, and the copy must build and run.
mutant() {
  name=$1
  ids=$2
  edit=$3
  folder="$build/$name"
  mkdir -p "$folder"
  sed -e "$edit" rtl/lane.sv >"$folder/lane.sv"
  if cmp -s rtl/lane.sv "$folder/lane.sv"; then
    echo "$name: BROKEN, the edit changed nothing"
    broken=$((broken + 1))
    return
  fi
  diff rtl/lane.sv "$folder/lane.sv" >"$folder/edit.diff" || true
  changed=$(grep -c "^<" "$folder/edit.diff" || true)
  configurations=$(configurations_for "$ids")
  if [ -z "$configurations" ]; then
    echo "$name: BROKEN, no configuration holds IDs $ids"
    broken=$((broken + 1))
    return
  fi
  run_status=0
  LANE_FILE="$folder/lane.sv" LANE_BUILD="$folder" LANE_CONFIGURATIONS="$configurations" LANE_BENCH_CHECKS=0 \
    sh tests/lane/run.sh >"$folder/run.log" 2>&1 || run_status=$?
  case $run_status in
    0)
      echo "$name ($changed lines): SURVIVED in $configurations"
      survived=$((survived + 1))
      ;;
    1)
      failing=$(grep "^=== .*: FAIL" "$folder/run.log" | sed 's/^=== lanes \([0-9]*\), lane \([0-9]*\),.*/\1:\2/' | tr '\n' ' ')
      echo "$name ($changed lines): killed in ${failing}of $configurations"
      grep -m 1 "^MISMATCH\|^COVERAGE\|^CHECK" "$folder/run.log" | sed 's/^/    /'
      killed=$((killed + 1))
      ;;
    *)
      echo "$name: BROKEN, no bench result"
      tail -n 5 "$folder/run.log" | sed 's/^/    /'
      broken=$((broken + 1))
      ;;
  esac
}

# FAULTS
rank1_16qam="2 6 10 14"
rank1_64qam="3 7 11 15"
qam256="4 8 12 16 20 24"
qam64="3 7 11 15 19 23"
rank2="17 18 19 20 21 22 23 24"
rank2_dense="18 19 20 22 23 24"
scored="1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24"
negative_digits="2 3 4 6 7 8 10 11 12 14 15 16 19 20 23 24"
precoder_j="9 10 11 12 21 22 23 24"
precoder_imaginary="9 10 11 12 13 14 15 16 21 22 23 24"

# constants
mutant k_rank1_16qam "$rank1_16qam" 's/terms.third = x <<< 2;/terms.third = x <<< 3;/'
mutant k_rank1_64qam "$rank1_64qam" 's/terms.second = ~(x <<< 4);/terms.second = ~(x <<< 3);/'
mutant k_rank2_qpsk "17 21" 's/terms.fifth = x <<< 1;/terms.fifth = x;/'
mutant k_rank2_256qam_layer_b "20 24" 's/terms.first = quintuple <<< 3;/terms.first = quintuple <<< 2;/'
mutant penalty_64qam "$qam64" "s/(21'(penalty_unit) << 1) + 21'(penalty_unit)/21'(penalty_unit) << 1/"
mutant penalty_rank2 "$rank2" 's/penalty_0 = penalty_0 << 1;/penalty_0 = penalty_0;/'
mutant energy_base "all" "s/penalty_0}) - 22'sd1;/penalty_0}) - 22'sd2;/"

# slicer
# On a threshold both points are equally far from v, so the rank 1 score does not change with the
# slicer's choice there. Only rank 2, whose layer a point enters the cancellation, sees these two.
mutant threshold_a_equal "$rank2_dense" 's/(mag_a_i_1) > thresholds_a_1/(mag_a_i_1) >= thresholds_a_1/'
mutant threshold_a_level5 "20 24" "s/thresholds_a_1\[4\] = 23'(kg5_a_1) << 1;/thresholds_a_1[4] = (23'(kg5_a_1) << 1) - 23'd1;/"
mutant threshold_b_level7 "20 24" "s/thresholds_b_3\[6\] = 22'(kg7_b_3) << 1;/thresholds_b_3[6] = (22'(kg7_b_3) << 1) + 22'd1;/"
mutant threshold_b_carry "$rank2_dense" "s/ + 23'(sign_b_i_3);/;/"
mutant slicer_level7 "$qam256" 's/ | code\[6\];/;/'
mutant slicer_64qam_levels "$qam64" "s/allowed = 7'b0000111;/allowed = 7'b0001111;/"
mutant gain_limit_a "$scored" "s/kg_a_1 <= gain_product_a_0\[29\] ? '0 : /kg_a_1 <= /"
mutant gain_limit_b "$rank2" "s/kg_b_2 <= gain_product_b_1\[29\] ? '0 : /kg_b_2 <= /"
mutant gain_carry "$negative_digits" "s/ + word_t'(gain_terms_a_0.inverted);/;/"

# precoding and cancellation
mutant precoder_flip "$precoder_imaginary" 's/assign flip_q_0 = code_0\[0\] ^ code_0\[1\];/assign flip_q_0 = code_0[0];/'
mutant gram_select "$precoder_j" 's/raw_a_0 = gram_minus_imag;/raw_a_0 = gram_plus_imag;/'
mutant cross_select "$rank2" 's/h_1 <= swap_0 ? g01_i : g01_q;/h_1 <= swap_0 ? g01_q : g01_i;/'
mutant cancel_sign "$rank2" "s/real_i_2 = odd_terms(word_t'(k_gd_2), level_a_i_2, ~sign_a_i_2)/real_i_2 = odd_terms(word_t'(k_gd_2), level_a_i_2, sign_a_i_2)/"
mutant cancel_imaginary_sign "$rank2" 's/level_a_q_2, sign_a_q_2);/level_a_q_2, ~sign_a_q_2);/'
mutant cancel_carry "$rank2" "s/ + word_t'(real_i_2.inverted) + / + /"
# The rank 2 constants 362 and 162 are even, so K w never ends in 1023 and only 64QAM and 256QAM
# see the rounding word.
mutant cancel_rounding "19 20 23 24" "s/offset_i_2 = (word_t'(v_b_i_2) <<< 10) | word_t'(1023);/offset_i_2 = (word_t'(v_b_i_2) <<< 10) | word_t'(1022);/"
mutant sign_of_zero "$rank2" "s/sign_a_i_1 <= v_a_i_0\[18\];/sign_a_i_1 <= v_a_i_0[18] | (v_a_i_0 == 19'sd0);/"
mutant magnitude_carry_b "$rank2" "s/fold_b_i_3 + 22'(sign_b_i_3)/fold_b_i_3/"
mutant triple_carry_b "$rank2_dense" "s/24'({2{sign_b_i_3}})/24'(sign_b_i_3)/"
# The sign-off command's surviving mutant: bit 2 of the first sum of layer b's lowest compare held
# at 0. It shows only where the folded value equals the threshold of a negative v.
mutant compare_sum_bit "19 20 23 24" "s/margin_i_3\[k\] = {1'b0, fold_b_i_3} + {1'b0, ~thresholds_b_3\[k\]} + 23'(sign_b_i_3);/margin_i_3[k] = (({1'b0, fold_b_i_3} + {1'b0, ~thresholds_b_3[k]}) \& ((k == 0) ? ~23'd4 : ~23'd0)) + 23'(sign_b_i_3);/"

# score
mutant square_level5 "$qam256" 's/terms.extra = gain7 <<< 3;/terms.extra = gain5 <<< 3;/'
mutant slope_carry "$scored" "s/terms.inverted = trim_negative ? 2'd1 : 2'd2;/terms.inverted = 2'd1;/"
mutant layer_b_gain_term "$rank2" "s/+ (30'(kg_b_3) << 1);/+ 30'(kg_b_3);/"
mutant score_residue "all" 's/{1.b0, ~score_residue}/{1'"'"'b0, score_residue}/g'

# clamp and saturation
mutant clamp_high_bound "$scored" "s/25'd262143/25'd262142/"
mutant clamp_high_detect "$scored" 's/increment_sum\[37:28\]/increment_sum[37:29]/'
mutant clamp_low_bound "$scored" "s/metric_next = score_metric;/metric_next = score_metric + 24'd1;/"
mutant saturation_bound "all" "s/total_sum\[34\] ? 24'hFFFFFF/total_sum[34] ? 24'hFFFFFE/"

# pipeline
mutant metric_stage "all" 's/metric_4 <= metric_3;/metric_4 <= metric_2;/'
mutant valid_stage "all" 's/valid_4 <= valid_3;/valid_4 <= valid_2;/'
mutant gate_enable "all" 's/ | valid_5 | / | /'
mutant reset_stage "all" "/valid_3 <= 1'b0;/d"

echo "mutants: $killed killed, $survived survived, $broken broken"
if [ $survived -ne 0 ] || [ $broken -ne 0 ]; then
  exit 1
fi
