set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set stage $::env(POWER_STAGE)
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$results/$stage.odb"}]
set activity $::env(POWER_ACTIVITY)
set report [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "$results/${stage}_power.rpt"}]

# TYPICAL LIBRARIES
# The cells first, since the first library sets the units, and the macros' typical views last.
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
read_sdc constraints/func.sdc

# PARASITICS
# Placed stages have estimated wires and an ideal clock, whose pins then switch with no slew.
# Routed stages are extracted, or read from a SPEF where one is given.
source $platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} elseif {$stage in {place cts}} {
    estimate_parasitics -placement
} elseif {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/extract.tcl
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# ACTIVITY
# Pins of cells that the flow added after synthesis (scan pins, buffers, ties) are not in the
# trace, and take the activity propagated from their drivers.
read_saif -scope activity_bench/bench/dut $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "power: no annotation count in '$annotation'"
}
set pins [expr {$annotated + $unannotated}]
if {$annotated == 0 || $annotated < 0.5 * $pins} {
    error "power: $annotated of $pins pins annotated from $activity"
}

# POWER
# Groups in the order of the tool's figures, each with internal, switching, leakage and total.
set figures [sta::design_power [sta::cmd_scene]]
set lines {}
foreach group {total sequential combinational clock macro pad} {
    lassign [lrange $figures 0 3] internal switching leakage sum
    set figures [lrange $figures 4 end]
    set power($group) [list $internal $switching $leakage $sum]
}
foreach {key index} {power_mw 3 internal_power_mw 0 switching_power_mw 1 leakage_power_mw 2} {
    lappend lines [format "%s %.3f" $key [expr {1e3 * [lindex $power(total) $index]}]]
}
foreach group {clock sequential combinational macro} {
    lappend lines [format "%s_power_mw %.3f" $group [expr {1e3 * [lindex $power($group) 3]}]]
}
foreach {key index} {standard_cell_power_mw 3 standard_cell_internal_power_mw 0 standard_cell_switching_power_mw 1 \
        standard_cell_leakage_power_mw 2} {
    set value [expr {1e3 * ([lindex $power(total) $index] - [lindex $power(macro) $index])}]
    lappend lines [format "%s %.3f" $key $value]
}
lappend lines "pins_annotated $annotated" "pins_unannotated $unannotated"
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
