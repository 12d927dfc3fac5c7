#!/bin/sh
# Usage: tests/handoff/faults.sh HANDOFF_DIR BUILD_DIR
# Each check of the hand-off views must fail on a damaged copy of its view.
set -u
handoff=$1
build=$2
python=${PYTHON_EXE:-python3}
work=$handoff/faults
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# expect NAME LOG PATTERN: the check's exit status is in $status
expect() {
    if [ "$status" -ne 0 ] && grep -q "$3" "$2"; then
        echo "fault $1: fails as it must: $(grep -m1 "$3" "$2" | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "fault $1: NOT DETECTED (exit $status), see $2"
        failed=$((failed + 1))
    fi
}

# LEF
# damage_lef NAME PYTHON-EXPRESSION: the expression turns the text of the good abstract into the bad
damage_lef() {
    "$python" -c "import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], 'w').write($2)" \
        "$handoff/iht.lef" "$work/$1.lef"
    "$python" scripts/check_lef.py "$work/$1.lef" "$build/final.def" > "$work/$1.log" 2>&1
    status=$?
}

damage_lef lef_pin_in_notch \
    're.sub(r"(PIN clk\n(?:.*\n)*?\s*RECT )[^;]*;", r"\g<1>176.334 150.0 176.418 150.024 ;", text, count=1)'
expect lef_pin_in_notch "$work/lef_pin_in_notch.log" "pin clk lies on the notch edge"

damage_lef lef_pin_layer \
    're.sub(r"(PIN dec_data\[0\]\n(?:.*\n)*?\s*LAYER )M5", r"\g<1>M6", text, count=1)'
expect lef_pin_layer "$work/lef_pin_layer.log" "pin dec_data\[0\] is on M6"

damage_lef lef_pin_missing 're.sub(r"  PIN smp_valid\n(?:.*\n)*?  END smp_valid\n", "", text)'
expect lef_pin_missing "$work/lef_pin_missing.log" "pin smp_valid of the DEF is missing"

damage_lef lef_notch_blocked \
    're.sub(r"(LAYER M3 ;\n\s*POLYGON )[^;]*;", r"\g<1>0 0 0 196.02 294.03 196.02 294.03 0 ;", text)'
expect lef_notch_blocked "$work/lef_notch_blocked.log" "M3 obstruction .* is not the L outline"

damage_lef lef_supply_m8 \
    're.sub(r"(PIN VDD\n(?:.*\n)*?    PORT\n)", r"\g<1>      LAYER M8 ;\n        RECT 2.16 6.064 291.87 7.664 ;\n", text, count=1)'
expect lef_supply_m8 "$work/lef_supply_m8.log" "supply pin VDD has shapes on M8"

damage_lef lef_size 'text.replace("SIZE 294.03 BY 196.02", "SIZE 294.03 BY 200")'
expect lef_size "$work/lef_size.log" "size .* is not the die"

# LIBERTY
# A folder with the good views and one damaged model, timed at SS alone.
liberty_folder() {
    mkdir -p "$work/$1/work"
    for view in iht.v iht.spef iht_grade.tcl work/iht_func_models.sdc; do
        ln -sf "$(realpath "$handoff/$view")" "$work/$1/$view"
    done
}
liberty_check() {
    HANDOFF_DIR=$work/$1 CORNERS=SS TMPDIR=$work sta -threads 4 -no_init -exit scripts/check_liberty.tcl \
        > "$work/$1.log" 2>&1
    status=$?
}

liberty_folder liberty_setup
"$python" -c "
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin(\"smp_valid\")')
group = text.index('timing_type : setup_rising', start)
end = text.index('timing()', group)
shift = lambda number: '%.2f' % (float(number.group()) - 20.0)
quoted = lambda values: re.sub(r'-?[0-9.]+', shift, values.group())
open(sys.argv[2], 'w').write(text[:group] + re.sub(r'\"[^\"]*\"', quoted, text[group:end]) + text[end:])
" "$handoff/iht_ss.lib" "$work/liberty_setup/iht_ss.lib"
liberty_check liberty_setup
expect liberty_setup "$work/liberty_setup.log" "SS setup: smp_valid is"

liberty_folder liberty_port
"$python" -c "
import sys
text = open(sys.argv[1]).read()
start = text.index('    pin(\"dec_valid\")')
end = text.index('\n    pin(', start + 1)
open(sys.argv[2], 'w').write(text[:start] + text[end + 1:])
" "$handoff/iht_ss.lib" "$work/liberty_port/iht_ss.lib"
liberty_check liberty_port
expect liberty_port "$work/liberty_port.log" "check_liberty: FAIL"

# SDC
# The good netlist and SPEF with a damaged constraint file.
sdc_check() {
    mkdir -p "$work/$1"
    for view in iht.v iht.spef iht_grade.tcl; do
        ln -sf "$(realpath "$handoff/$view")" "$work/$1/$view"
    done
    sed "$2" "$handoff/iht_func.sdc" > "$work/$1/iht_func.sdc"
    HANDOFF_DIR=$work/$1 FLOW_SLACK=$build/final_slack.rpt sta -threads 4 -no_init -exit \
        scripts/check_views_sdc.tcl > "$work/$1.log" 2>&1
    status=$?
}

sdc_check sdc_uncertainty 's/^set_clock_uncertainty -setup 27\.0* clk$/set_clock_uncertainty -setup 35 clk/'
expect sdc_uncertainty "$work/sdc_uncertainty.log" "setup_ss is .* on the views"

sdc_check sdc_period 's/^create_clock -name clk -period 909\.0* /create_clock -name clk -period 900 /'
expect sdc_period "$work/sdc_period.log" "setup_ss is .* on the views"

echo "handoff faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
