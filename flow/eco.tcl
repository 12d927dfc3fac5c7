source flow/setup.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
hook repair_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock $::clock_trunk_layers
hold_clock_trunks
if {![hook extract]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# VIOLATIONS
# Setup at SS and hold at either corner, on the extracted wires.
proc worst_slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}
set before [list [worst_slack ss max] [worst_slack ss min] [worst_slack ff min]]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" {*}$before]

# REPAIR
# Only the kinds of check that fail are repaired, and only the cells that the repair adds or
# resizes move; their nets alone are routed again. The fill comes out first and goes back at the
# end.
lassign $before setup hold_ss hold_ff
if {$setup < 0 || min($hold_ss, $hold_ff) < 0} {
    remove_fillers
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -repair_tns 100
    }
    if {min($hold_ss, $hold_ff) < 0} {
        repair_timing -hold -hold_margin 5
    }
    detailed_placement
    global_route -end_incremental
    write_guides $results/final.guide
    detailed_route -output_drc $results/eco_drc.rpt -verbose 1
    filler_placement {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L
        FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
} else {
    puts "eco: no setup or hold violation, the routed design stands"
    file copy -force $results/route.guide $results/final.guide
}

write_db $results/final.odb
write_def $results/final.def

# REPORTS
if {![hook extract]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set after [list [worst_slack ss max] [worst_slack ss min] [worst_slack ff min]]
puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" {*}$after]
set stage final
source flow/report_stage.tcl
