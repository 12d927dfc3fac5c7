#!/bin/sh
# Each fault goes into a copy of the hub, and the loop bench must fail on it at every lane count.
set -u
cd "$(dirname "$0")/../.."

build=${LOOP_MUTANT_BUILD:-build/loop_mutants}
# The design's own lane count, and seven and twelve
design_lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "rtl/iht.sv")
if [ -z "$design_lanes" ]; then
  echo "no lane count in rtl/iht.sv"
  exit 1
fi
lanes=${*:-$(printf '%s\n' "$design_lanes" 7 12 | awk '!seen[$0]++' | tr '\n' ' ')}
rm -rf "$build"
mkdir -p "$build"

killed=0
survived=0
broken=0

mutant() {
  name=$1
  shift
  folder="$build/$name"
  mkdir -p "$folder"
  sed "$@" rtl/hub.sv >"$folder/hub.sv"
  if cmp -s rtl/hub.sv "$folder/hub.sv"; then
    echo "$name: BROKEN, the edit changed nothing"
    broken=$((broken + 1))
    return
  fi
  diff rtl/hub.sv "$folder/hub.sv" >"$folder/edit.diff"
  for count in $lanes; do
    HUB_SOURCE="$PWD/$folder/hub.sv" LOOP_WORK="$PWD/$folder/bench" sh tests/loop/run.sh "$count" \
      >"$folder/lanes$count.log" 2>&1
    status=$?
    if grep -q "build failed" "$folder/lanes$count.log"; then
      echo "$name lanes $count: BROKEN, the copy does not build"
      broken=$((broken + 1))
    elif [ $status -eq 0 ]; then
      echo "$name lanes $count: SURVIVED"
      survived=$((survived + 1))
    else
      echo "$name lanes $count: killed by $(grep -c ': FAIL' "$folder/lanes$count.log") runs"
      killed=$((killed + 1))
    fi
  done
}

# FAULTS
# Survivors packed from the top row down, which reverses their order within a lane
mutant reversed_order \
  -e 's/      below\[0\] = 3.d0;/      below[ROWS-1] = 3'"'"'d0;/' \
  -e 's/      for (int r = 1; r < ROWS; r++) begin/      for (int r = ROWS - 2; r >= 0; r--) begin/' \
  -e 's/below\[r\] = below\[r-1\] + 3.(g11_keep\[r-1\]\[l\]);/below[r] = below[r+1] + 3'"'"'(g11_keep[r+1][l]);/' \
  -e 's/        for (int r = j; r < USED; r++) begin/        for (int r = 0; r < USED; r++) begin/'

# Survivors left at their own rows
mutant in_place -e 's/g11_keep\[r\]\[l\] && (below\[r\] == 3.(j))/g11_keep[r][l] \&\& (r == j)/'

# The written ID taken from the table at the row written, not from the slot
mutant table_write_id -e 's/id_at(lane_ids\[l\], back_place\[j\]\[l\])/id_at(lane_ids[l], PLACE_W'"'"'(j))/'

# The compare's IDs taken from the table at the row read, not from the slots
mutant table_compare_id -e 's/pass_ids\[l\] = id_at(lane_ids\[l\], lane_place\[l\]);/pass_ids[l] = id_at(lane_ids[l], PLACE_W'"'"'(tag_data[TAG_DELAY][12:10]));/'

# Equal metrics in one pass broken by lane order
mutant lane_order_ties -e 's/assign lower_id = pass_ids\[i\] < pass_ids\[j\];/assign lower_id = 1'"'"'b1;/'

# Equal metrics across passes broken by pass order
mutant pass_order_ties -e 's/({a\[23:0\], a\[28:24\]} < {b\[23:0\], b\[28:24\]})/(a[23:0] < b[23:0])/'

echo "$killed killed, $survived survived, $broken broken"
[ "$survived" -eq 0 ] && [ "$broken" -eq 0 ]
