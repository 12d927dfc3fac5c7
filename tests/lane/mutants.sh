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
rank1_qpsk="1 5 9 13"
rank1="1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16"
rank1_dense="2 3 4 6 7 8 10 11 12 14 15 16"
qpsk="1 5 9 13 17 21"
qam256="4 8 12 16 20 24"
qam64="3 7 11 15 19 23"
rank2="17 18 19 20 21 22 23 24"
rank2_dense="18 19 20 22 23 24"
rank2_j="21 22 23 24"
scored="1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24"
dense="2 3 4 6 7 8 10 11 12 14 15 16 18 19 20 22 23 24"
negative_digits="2 3 4 6 7 8 10 11 12 14 15 16 19 20 23 24"
precoder_j="9 10 11 12 21 22 23 24"
precoder_imaginary="9 10 11 12 13 14 15 16 21 22 23 24"

# constants
mutant k_rank1_16qam "$rank1_16qam" 's/terms.third = x <<< 2;/terms.third = x <<< 3;/'
mutant k_rank1_64qam "$rank1_64qam" 's/terms.second = ~(x <<< 4);/terms.second = ~(x <<< 3);/'
mutant k_rank2_qpsk "17 21" 's/terms.fifth = x <<< 1;/terms.fifth = x;/'
mutant k_rank2_256qam_layer_b "20 24" 's/terms.first = quintuple <<< 3;/terms.first = quintuple <<< 2;/'
mutant penalty_64qam "$qam64" "s/penalty_trim_0 = 24'(penalty_unit);/penalty_trim_0 = 24'(penalty_unit) << 1;/"
mutant penalty_rank2 "$rank2" 's/penalty_lead_0 = penalty_lead_0 << 1;/penalty_lead_0 = penalty_lead_0;/'
mutant penalty_rank2_trim "19 23" 's/penalty_trim_0 = penalty_trim_0 << 1;/penalty_trim_0 = penalty_trim_0;/'
mutant penalty_width "$qpsk" "s/2'd0: penalty_lead_0 = 24'(penalty_unit);/2'd0: penalty_lead_0 = 24'(penalty_unit[19:0]);/"
# One sixteenth of e is 1024 before the final shift, so only the low bits of the sum tell.
mutant energy_base "all" "s/base_1 <= {3'b000, e, 4'b0000}/base_1 <= {3'b000, e, 4'b0001}/"

# scaled gains and the zero-forcing estimate
mutant gain_limit_a "$scored" "s/kg_a_1 <= gain_product_a_0\[29\] ? '0 : /kg_a_1 <= /"
mutant gain_limit_b "$rank2" "s/kg_b_2 <= gain_product_b_1\[29\] ? '0 : /kg_b_2 <= /"
mutant gain_carry "$negative_digits" "s/ + word_t'(gain_terms_a_0.inverted);/;/"
mutant gain_top_bit "$rank1_qpsk" "s/gain_product_a_0\[28:6\];/{1'b0, gain_product_a_0[27:6]};/"
mutant det_gain_shift "$rank2_dense" 's/kz_1 <= det_product_0\[25:9\];/kz_1 <= det_product_0[26:10];/'
mutant det_gain_width "18 22" "s/kz_1 <= det_product_0\[25:9\];/kz_1 <= {1'b0, det_product_0[24:9]};/"
mutant estimate_cross "$rank2_j" "s/assign estimate_cross_i_0 = swap_0 ? 21'(zf1_q) : 21'(zf1_i);/assign estimate_cross_i_0 = 21'(zf1_i);/"
mutant estimate_sign "$rank2_j" 's/assign estimate_q_0 = flip_q_0 ? zf0_q - estimate_cross_q_0 : zf0_q + estimate_cross_q_0;/assign estimate_q_0 = zf0_q + estimate_cross_q_0;/'
mutant estimate_width "$rank2" "s/estimate_i_1 <= estimate_i_0;/estimate_i_1 <= 21'(\$signed(estimate_i_0[19:0]));/"

# slicer
mutant slice_gain "$rank2_dense" "s/assign slice_gain_1 = kind\[1\].rank2 ? 23'(kz_1) : kg_a_1;/assign slice_gain_1 = kg_a_1;/"
mutant slice_sign "$rank2" 's/assign sign_a_i_1 = kind\[1\].rank2 ? estimate_i_1\[20\] : v_a_i_1\[18\];/assign sign_a_i_1 = v_a_i_1[18];/'
mutant sign_of_zero "$rank2" 's/assign sign_a_i_1 = kind\[1\].rank2 ? estimate_i_1\[20\] :/assign sign_a_i_1 = kind[1].rank2 ? estimate_i_1[20] | (estimate_i_1 == 0) :/'
mutant rank1_threshold_scale "$rank1_dense" 's/thresholds_a_1\[k\] >> 4;/thresholds_a_1[k] >> 3;/'
# For rank 1 the compare is |v| > floor(2k kg / 16), so a tie in whole units of v is seen where 2k kg
# is no multiple of 16, and the score then tells the two points apart.
mutant threshold_a_equal "$dense" "s/+ {1'b0, ~limits_a_1\[k\]} + 28'(sign_a_i_1);/+ {1'b0, ~limits_a_1[k]} + 28'(sign_a_i_1) + 28'd1;/"
# On a threshold both points are equally far from the observation, so layer b and rank 1 do not
# change with the slicer's choice there. Only rank 2's layer a, whose point enters the
# cancellation and is scored on v, sees these two.
mutant threshold_a_level5 "20 24" "s/thresholds_a_1\[4\] = 27'(slice_gain5_1) << 1;/thresholds_a_1[4] = (27'(slice_gain5_1) << 1) - 27'd1;/"
mutant threshold_b_level7 "20 24" "s/thresholds_b_3\[6\] = 26'(kg7_b_3) << 1;/thresholds_b_3[6] = (26'(kg7_b_3) << 1) + 26'd1;/"
mutant threshold_a_carry "$dense" "s/ + 28'(sign_a_i_1);/;/"
mutant threshold_b_carry "$rank2_dense" "s/ + 27'(sign_b_i_3);/;/"
mutant slicer_level7 "$qam256" 's/ | code\[6\];/;/'
mutant slicer_64qam_levels "$qam64" "s/allowed = 7'b0000111;/allowed = 7'b0001111;/"

# precoding and cancellation
mutant precoder_flip "$precoder_imaginary" 's/assign flip_q_0 = code_0\[0\] ^ code_0\[1\];/assign flip_q_0 = code_0[0];/'
mutant gram_select "$precoder_j" 's/raw_a_0 = gram_minus_imag;/raw_a_0 = gram_plus_imag;/'
mutant cross_select "$rank2" 's/h_1 <= swap_0 ? g01_i : g01_q;/h_1 <= swap_0 ? g01_q : g01_i;/'
mutant cancel_sign "$rank2" "s/real_i_2 = odd_terms(word_t'(k_gd_2), level_a_i_2, ~sign_a_i_2)/real_i_2 = odd_terms(word_t'(k_gd_2), level_a_i_2, sign_a_i_2)/"
mutant cancel_imaginary_sign "$rank2" "s/imag_i_2 = odd_terms(word_t'(k_h_2) <<< 1, level_a_q_2, sign_a_q_2);/imag_i_2 = odd_terms(word_t'(k_h_2) <<< 1, level_a_q_2, ~sign_a_q_2);/"
mutant cancel_carry "$rank2" "s/ + word_t'(real_i_2.inverted) + / + /"
# The rank 2 constants 362 and 162 are even, so K w never ends in 63 and only 64QAM and 256QAM
# see the rounding word.
mutant cancel_rounding "19 20 23 24" "s/offset_i_2 = (word_t'(v_b_i_2) <<< 10) | word_t'(63);/offset_i_2 = (word_t'(v_b_i_2) <<< 10) | word_t'(62);/"
mutant cancel_width "$rank2" "s/v_b_i_3 <= cancel_i_sum\[30:6\];/v_b_i_3 <= 25'(\$signed(cancel_i_sum[29:6]));/"
mutant magnitude_carry_b "$rank2" "s/fold_b_i_3 + 24'(sign_b_i_3)/fold_b_i_3/"
mutant triple_carry_b "$rank2_dense" "s/25'({2{sign_b_i_3}})/25'(sign_b_i_3)/"
# The sign-off command's mutant of release 2.0: bit 2 of the first sum of layer b's lowest compare
# held at 0. It shows only where the folded value equals the threshold of a negative v.
mutant compare_sum_bit "19 20 23 24" "s/margin_i_3\[k\] = {3'b000, fold_b_i_3} + {1'b0, ~thresholds_b_3\[k\]} + 27'(sign_b_i_3);/margin_i_3[k] = (({3'b000, fold_b_i_3} + {1'b0, ~thresholds_b_3[k]}) \& ((k == 0) ? ~27'd4 : ~27'd0)) + 27'(sign_b_i_3);/"

# distance terms and score
mutant square_level5 "$qam256" 's/terms.extra = gain7 <<< 3;/terms.extra = gain5 <<< 3;/'
mutant slope_carry "$scored" "s/terms.inverted = trim_negative ? 2'd1 : 2'd2;/terms.inverted = 2'd1;/"
mutant slope_scale "$scored" "s/odd_pair_terms(word_t'(y_a_q_2) <<< 5, word_t'(y3_a_q_2) <<< 5/odd_pair_terms(word_t'(y_a_q_2) <<< 4, word_t'(y3_a_q_2) <<< 4/"
mutant triple_a "$dense" "s/y3_a_i_2 <= 21'(flipped_a_i_1) + (21'(flipped_a_i_1) <<< 1)/y3_a_i_2 <= 21'(flipped_a_i_1) + (21'(flipped_a_i_1) <<< 2)/"
mutant triple_carry_a "$dense" "s/(21'(flipped_a_q_1) <<< 1) + 21'({2{sign_a_q_1}});/(21'(flipped_a_q_1) <<< 1) + 21'(sign_a_q_1);/"
mutant flip_carry "$scored" "s/y_a_i_2 <= 20'(flipped_a_i_1) + 20'(sign_a_i_1);/y_a_i_2 <= 20'(flipped_a_i_1);/"
mutant flip_extension "$rank2" "s/y_a_q_2 <= 20'(flipped_a_q_1) + 20'(sign_a_q_1);/y_a_q_2 <= 20'({1'b0, flipped_a_q_1}) + 20'(sign_a_q_1);/"
mutant layer_b_gain_term "$rank2" "s/+ (30'(kg_b_3) << 1);/+ 30'(kg_b_3);/"
mutant distance_width "20 24" "s/distance_5 <= distance_sum\[29:0\];/distance_5 <= 30'(\$signed(distance_sum[28:0]));/"
mutant distance_a_width "$qam256" "s/distance_a_3 <= distance_a_sum\[DISTANCE_A_W-1:0\];/distance_a_3 <= DISTANCE_A_W'(\$signed(distance_a_sum[DISTANCE_A_W-2:0]));/"
# The sum is floored, so rounding it instead shows wherever its low 14 bits reach a half.
mutant score_rounding "$scored" "s/assign offset = word_t'(score_base) <<< 10;/assign offset = (word_t'(score_base) <<< 10) + word_t'(8192);/"

# clamp and saturation
mutant sign_bit_256qam "20 24" 's/(HYPOTHESES\[20\] || HYPOTHESES\[24\]) ? 36 :/(HYPOTHESES[20] || HYPOTHESES[24]) ? 35 :/'
mutant sign_bit_rank2 "18 19 22 23" 's/(HAS_RANK2 ? 35 : 34)/(HAS_RANK2 ? 34 : 34)/'
mutant sign_bit_rank1 "$rank1" 's/(HAS_RANK2 ? 35 : 34)/(HAS_RANK2 ? 35 : 33)/'
mutant clamp_high_bound "$scored" "s/25'd262143/25'd262142/"
mutant clamp_high_detect "$scored" 's/increment_sum\[SIGN_BIT-1:32\]/increment_sum[SIGN_BIT-1:33]/'
mutant clamp_low_bound "$scored" "s/metric_next = score_metric;/metric_next = score_metric + 24'd1;/"
mutant saturation_bound "all" "s/total_sum\[38\] ? 24'hFFFFFF/total_sum[38] ? 24'hFFFFFE/"

# pipeline
mutant metric_stage "all" 's/metric_4 <= metric_3;/metric_4 <= metric_2;/'
mutant valid_stage "all" 's/valid_4 <= valid_3;/valid_4 <= valid_2;/'
mutant gate_enable "all" 's/ | valid_5 | / | /'
mutant reset_stage "all" "/valid_3 <= 1'b0;/d"

echo "mutants: $killed killed, $survived survived, $broken broken"
if [ $survived -ne 0 ] || [ $broken -ne 0 ]; then
  exit 1
fi
