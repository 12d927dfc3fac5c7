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

# THRESHOLD VOLTAGE RECOVERY
# The repairs before routing size every cell together while the paths still fail, and leave many
# LVT and SLVT cells on paths that have slack to spare. On the extracted wires each such cell
# goes to RVT, or from SLVT to LVT, where the paths through it keep the setup margin below and the
# slews of the net it drives keep under their limit. The flavours share their outline and pins,
# so the routes stand. Clock tree cells, clock gates and held port buffers keep their flavour, and
# a register keeps its own where its hold slack falls under the hold margin. As on the global
# routes, the scan enable and test mode trees are freed from case analysis meanwhile.
unset_case_analysis [get_ports {scan_en test_mode}]
set recovery_setup_margin 25.0
set recovery_hold_margin 5.0
set recovery_slew_limit [expr {90.0 * 0.95}]
set block [ord::get_db_block]
set candidates {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $cell -> base flavour] || [string match ICG* $cell]} continue
    set dbinst [$block findInst [get_full_name $inst]]
    if {[$dbinst isDoNotTouch] || [[$dbinst getMaster] getType] ne "CORE"} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $outputs] == 0 || [sta::is_clock [lindex $outputs 0]]} continue
    set slack [path_slack $inst max]
    if {$slack < $recovery_setup_margin} continue
    lappend candidates [list $inst $cell $base $flavour $slack [regexp {^(SDF|DFF)} $cell]]
}
set swapped [dict create]
foreach candidate [lsort -real -decreasing -index 4 $candidates] {
    lassign $candidate inst cell base flavour slack register
    set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
    foreach target $targets {
        replace_cell $inst ${base}_ASAP7_75t_$target
        if {[path_slack $inst max] >= $recovery_setup_margin && [slews_meet $inst $recovery_slew_limit]
                && (!$register || [path_slack $inst min] >= $recovery_hold_margin)} {
            dict incr swapped "$flavour to $target"
            break
        }
        replace_cell $inst $cell
    }
}
set recovered [join [lmap {change count} $swapped {format "%d %s" $count $change}] ", "]
puts "eco: [llength $candidates] LVT and SLVT cells with setup slack over $recovery_setup_margin ps, recovered $recovered"
set_case_analysis 0 [get_ports {scan_en test_mode}]
set before [list [worst_slack ss max] [worst_slack ss min] [worst_slack ff min]]
puts [format "eco: after recovery, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" {*}$before]

# REPAIR
# Only the kinds of check that fail are repaired, and only the cells that the repair adds or
# resizes move; their nets alone are routed again. The fill comes out first and goes back at the
# end. Fill also comes anew after a recovery alone, to take the new flavours of its neighbours.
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
    if {[dict size $swapped] > 0} {
        remove_fillers
        filler_placement {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L
            FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
        global_connect
        check_placement -verbose
    }
}

# TRUNK LAYERS
# Rerouting around the congestion that the route stage's repairs leave can take a trunk net below
# its layers near crowded gates: r31 left two nets with a few microns on M4 away from their pins,
# and routing such a net again with its layers held gave the same route. Its guides there move up
# to the lowest trunk layer and the net is routed again on them.
set off [trunks_off_layers]
puts "eco: [llength $off] trunk nets below $::clock_trunk_layers away from their pins\
    ([join [lmap item $off {format "%s: %d guides, %d wire shapes" [[lindex $item 0] getName] {*}[lrange $item 1 2]}] ", "])"
if {[llength $off] > 0} {
    set nets [lmap item $off {lindex $item 0}]
    set lifted [lift_trunk_guides $nets $results/final.guide]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $results/eco_trunk_drc.rpt -verbose 1
    set off [trunks_off_layers]
    puts "eco: [llength $nets] trunk nets routed again on lifted guides ($lifted with guides lifted),\
        [llength $off] still below $::clock_trunk_layers"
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
