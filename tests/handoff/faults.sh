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
# damage_lef NAME PYTHON-EXPRESSION: the expression turns the text of the good abstract into the bad.
# It may use the die's width W and height H and the notch corner NX, NY, read from the abstract.
damage_lef() {
    "$python" -c "
import re, sys
text = open(sys.argv[1]).read()
W, H = (float(value) for value in re.search(r'SIZE ([0-9.]+) BY ([0-9.]+)', text).groups())
points = [float(value) for value in re.search(r'LAYER M3 ;\s*POLYGON ([^;]*);', text).group(1).split()]
NX = [x for x in points[0::2] if 0 < x < W][0]
NY = [y for y in points[1::2] if 0 < y < H][0]
def g(value):
    return '%g' % value
open(sys.argv[2], 'w').write($2)" "$handoff/iht.lef" "$work/$1.lef"
    "$python" scripts/check_lef.py "$work/$1.lef" "$build/final.def" > "$work/$1.log" 2>&1
    status=$?
}

damage_lef lef_pin_in_notch \
    're.sub(r"(PIN clk\n(?:.*\n)*?\s*RECT )[^;]*;", r"\g<1>" + g(NX - 0.084) + " " + g(H - 24) + " " + g(NX) + " " + g(H - 23.976) + " ;", text, count=1)'
expect lef_pin_in_notch "$work/lef_pin_in_notch.log" "pin clk lies on the notch edge"

damage_lef lef_pin_layer \
    're.sub(r"(PIN dec_data\[0\]\n(?:.*\n)*?\s*LAYER )M5", r"\g<1>M6", text, count=1)'
expect lef_pin_layer "$work/lef_pin_layer.log" "pin dec_data\[0\] is on M6"

damage_lef lef_pin_missing 're.sub(r"  PIN smp_valid\n(?:.*\n)*?  END smp_valid\n", "", text)'
expect lef_pin_missing "$work/lef_pin_missing.log" "pin smp_valid of the DEF is missing"

damage_lef lef_notch_blocked \
    're.sub(r"(LAYER M3 ;\n\s*POLYGON )[^;]*;", r"\g<1>0 0 0 " + g(H) + " " + g(W) + " " + g(H) + " " + g(W) + " 0 ;", text)'
expect lef_notch_blocked "$work/lef_notch_blocked.log" "M3 obstruction .* is not the L outline"

damage_lef lef_supply_m8 \
    're.sub(r"(PIN VDD\n(?:.*\n)*?    PORT\n)", r"\g<1>      LAYER M8 ;\n        RECT 2.16 6.064 291.87 7.664 ;\n", text, count=1)'
expect lef_supply_m8 "$work/lef_supply_m8.log" "supply pin VDD has shapes on M8"

damage_lef lef_size 're.sub(r"SIZE ([0-9.]+) BY [0-9.]+", r"SIZE \g<1> BY " + g(H + 6), text, count=1)'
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

# damage SOURCE TARGET PATTERN REPLACEMENT: copies the file with every match of the regular
# expression replaced, and stops if there is none
damage() {
    "$python" -c 'import re, sys
text = open(sys.argv[1]).read()
damaged, count = re.subn(sys.argv[3], sys.argv[4], text, flags=re.M)
if count == 0:
    sys.exit("nothing to damage in " + sys.argv[1])
open(sys.argv[2], "w").write(damaged)' "$@"
}

# SDC
# The good netlist and SPEF with a damaged constraint file, against the flow's timing of the
# database that they were written from.
# sdc_check NAME MODE PATTERN REPLACEMENT
sdc_check() {
    mkdir -p "$work/$1"
    for view in iht.v iht.spef iht_grade.tcl; do
        ln -sf "$(realpath "$handoff/$view")" "$work/$1/$view"
    done
    damage "$handoff/iht_$2.sdc" "$work/$1/iht_$2.sdc" "$3" "$4"
    HANDOFF_DIR=$work/$1 MODE=$2 FLOW_TIMING=$handoff/work PATHS_REPORT=$work/$1/paths.rpt \
        sta -threads 4 -no_init -exit scripts/check_views_sdc.tcl > "$work/$1.log" 2>&1
    status=$?
}

sdc_check sdc_uncertainty func '^set_clock_uncertainty -setup 27\.0* clk$' 'set_clock_uncertainty -setup 35 clk'
expect sdc_uncertainty "$work/sdc_uncertainty.log" "setup_ss: .* is .* on the views"

sdc_check sdc_period func '^create_clock -name clk -period 909\.0* ' 'create_clock -name clk -period 900 '
expect sdc_period "$work/sdc_period.log" "setup_ss: .* is .* on the views"

# Optimistic on every path of the clock, by less than the bound of one path.
sdc_check sdc_optimistic func '^set_clock_uncertainty -setup 27\.0* clk$' 'set_clock_uncertainty -setup 20 clk'
expect sdc_optimistic "$work/sdc_optimistic.log" "setup_ss: the median difference"

sdc_check sdc_shift_hold shift '^set_clock_uncertainty -hold 8\.0* clk$' 'set_clock_uncertainty -hold 12 clk'
expect sdc_shift_hold "$work/sdc_shift_hold.log" "hold_ss: .* is .* on the views"

# The scan enable held at the port, which leaves the registers behind the clock gates without a clock.
sdc_check sdc_shift_enable shift '^set_case_analysis 1 \[list \[get_pins \{[^\n]*/SE\}\][^;]*?/SE\}\]\]$' \
    'set_case_analysis 1 [get_ports {scan_en}]'
expect sdc_shift_enable "$work/sdc_shift_enable.log" "the views have no path to"

# The flow's side with a figure or a report line damaged. These fail before the views are read.
# flow_check NAME REPORT PATTERN REPLACEMENT
flow_check() {
    mkdir -p "$work/$1"
    cp "$handoff"/work/flow_func_*.rpt "$work/$1/"
    damage "$handoff/work/flow_func_$2.rpt" "$work/$1/flow_func_$2.rpt" "$3" "$4"
    HANDOFF_DIR=$handoff MODE=func FLOW_TIMING=$work/$1 PATHS_REPORT=$work/$1/paths.rpt \
        sta -threads 4 -no_init -exit scripts/check_views_sdc.tcl > "$work/$1.log" 2>&1
    status=$?
}

flow_check sdc_flow_figure slack '^hold_ff_wns_ps .*\n' ''
expect sdc_flow_figure "$work/sdc_flow_figure.log" "lacks hold_ff_wns_ps"

flow_check sdc_flow_line setup_ss '^(Path Type: max)$' '\1\nPath Weight: 2'
expect sdc_flow_line "$work/sdc_flow_line.log" "unparsed line 'Path Weight: 2'"

# The joint reading's figure is held to the flow's final slack report.
mkdir -p "$work/sdc_flow_joint"
cp "$handoff"/work/flow_func_*.rpt "$work/sdc_flow_joint/"
damage "$handoff/work/flow_func_joint_slack.rpt" "$work/sdc_flow_joint/flow_func_joint_slack.rpt" \
    '^setup_ss_wns_ps .*$' 'setup_ss_wns_ps 99.000'
HANDOFF_DIR=$handoff MODE=func FLOW_TIMING=$work/sdc_flow_joint PATHS_REPORT=$work/sdc_flow_joint/paths.rpt \
    FLOW_SLACK=$build/final_slack.rpt sta -threads 4 -no_init -exit scripts/check_views_sdc.tcl \
    > "$work/sdc_flow_joint.log" 2>&1
status=$?
expect sdc_flow_joint "$work/sdc_flow_joint.log" "ps in the flow's hand-off timing in the joint"

# NETLIST WITH PHYSICAL CELLS
# A damaged copy of the netlist against the routed DEF.
platform=${PLATFORM:-$FLOW_HOME/platforms/asap7}
# physical_check NAME PATTERN REPLACEMENT
physical_check() {
    damage "$handoff/iht_physical.v" "$work/$1.v" "$2" "$3"
    "$python" scripts/check_physical.py "$work/$1.v" "$build/final.def" \
        "$platform"/lef/asap7sc7p5t_28_L_1x_220121a.lef "$platform"/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        "$platform"/lef/asap7sc7p5t_28_SL_1x_220121a.lef "$platform"/lef/fakeram_256x64.lef \
        "$platform"/lef/fakeram7_64x256.lef "$platform"/lef/fakeregfile_64x64.lef > "$work/$1.log" 2>&1
    status=$?
}

physical_check physical_tap '^ TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_2_Left_[0-9]+ \(\.VDD\(VDD\),\n    \.VSS\(VSS\)\);\n' ''
expect physical_tap "$work/physical_tap.log" "TAPCELL_ASAP7_75t_R: .* in the netlist, .* in the DEF"

physical_check physical_supply '^( fakeram_256x64 (?:.*\n)*?    )\.VSS\(VSS\)' '\1.VSS(VDD)'
expect physical_supply "$work/physical_supply.log" "/VSS is on VDD in the netlist"

physical_check physical_statement '^(endmodule)' ' tran (VDD, VSS);\n\1'
expect physical_statement "$work/physical_statement.log" "netlist statement not understood: tran (VDD, VSS)"

# CLOCK NET TABLE
# A damaged copy of the table, or of the clock check's report, against the other.
# clock_nets_check NAME VIEW PATTERN REPLACEMENT
clock_nets_check() {
    cp "$handoff/iht_clock_nets.tsv" "$work/$1.tsv"
    cp "$handoff/iht_clock_layers.rpt" "$work/$1.rpt"
    damage "$handoff/$2" "$work/$1.${2##*.}" "$3" "$4"
    "$python" scripts/check_clock_nets.py "$work/$1.tsv" "$work/$1.rpt" > "$work/$1.log" 2>&1
    status=$?
}

clock_nets_check clock_nets_length iht_clock_nets.tsv '^(clknet_0_clk(\t[0-9.]+){4}\t)[0-9.]+' '\g<1>112.94'
expect clock_nets_length "$work/clock_nets_length.log" "M6: .* um in the table"

clock_nets_check clock_nets_row iht_clock_nets.tsv '^clknet_0_ring_clk\t.*\n' ''
expect clock_nets_row "$work/clock_nets_row.log" "the table has [0-9]* nets, the report [0-9]*"

clock_nets_check clock_nets_section iht_clock_layers.rpt '^    M\d+ .* um\n' ''
expect clock_nets_section "$work/clock_nets_section.log" "no per-layer line"

# RING INPUTS' HOLD TERMS
# The flat timing's log at SS with the hold time of u_ring.ring_out_data[17], on which the split of
# ring_in_data[17] is taken, read as 9999 ps on every path to it: the terms no longer add up to the
# slacks' difference.
damage "$handoff/work/hold_flat_ss.log" "$work/hold_terms_flat.log" \
    '(Endpoint: u_ring\.ring_out_data\[17\]\S*\n(?:.*\n)*?\s*)(\d+)(\.\d+)(\s+\d+\.\d+\s+library hold time)' \
    '\g<1>9999\g<3>\g<4>'
"$python" scripts/ring_hold_terms.py "$work/hold_terms_flat.log" "$handoff/work/hold_layout_ss.log" \
    > "$work/hold_terms.log" 2>&1
status=$?
expect hold_terms "$work/hold_terms.log" "the terms add up to"

echo "handoff faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
