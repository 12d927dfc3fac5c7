set results [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# LIBRARIES
# Standard cells at SS in all three flavours, the macros last: the first library sets the units
# (ps and fF) for the constraints.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $kit/fakeram_256x64.lib
read_liberty $kit/fakeram7_64x256.lib
read_liberty $kit/fakeregfile_64x64.lib

# CELLS
# The smallest drive variants crowd ASAP7's pins, as in the platform's own list. Scan flops are
# swapped in after the floorplan, so every flop must have a scan twin: DFFHQx4, DFFLQx4 and the
# set/reset flop have none. Clock gates are only instantiated, never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# SLVT
# The leakiest flavour is priced up so that it goes only to late paths (at most 28% of instances).
set_layout_estimate -figures {leak_price 0.3}

# REGISTERS
# Registers keep their names and stored polarity for the equivalence and register checks, and
# constant or equal ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A unit synthesized alone names its top, its constraints and its parameters in the environment.
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "iht"}]
set constraints [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# CLOCK GATES
# A gate whose enable synthesis finds constant would be removed: keep every instantiated one.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $results/stages

file mkdir $results
write_netlist $results/iht.v
report_results > $results/results.rpt
report_cell_usage -flat > $results/cells.rpt
report_checks -path_count 20 > $results/paths.rpt

# SLVT SHARE
set cells [get_cells *]
set slvt [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] *_SL]]
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "SLVT share: %d of %d instances, %.1f%%" $slvt [llength $cells] $share]
set channel [open $results/vt.rpt w]
puts $channel [format "instances %d\nslvt %d\nslvt_pct %.2f" [llength $cells] $slvt $share]
close $channel
