source flow/setup.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
hook repair_settings
set_propagated_clock [all_clocks]

# LAYERS
# Signals on M2 to M7, with M1 left to the cells' pins and rails, and M8 and M9 to the supply mesh.
# Clock nets above the last buffer level keep to the trunk layers.
set_routing_layers -signal M2-M7 -clock $::clock_trunk_layers
set_global_routing_layer_adjustment M2-M7 0.25

hold_clock_trunks

# GLOBAL ROUTE
# Any overflow ends the stage here, before detailed routing, with the crowded places in the report.
global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing

# CLOCK SKEW ON GLOBAL ROUTES
report_clock_latency > $results/route_clock.rpt
report_clock_skew >> $results/route_clock.rpt
hook clock_skew

# REPAIR
global_route -start_incremental
estimate_parasitics -global_routing
repair_design

# The scan enable and test mode trees are constant under case analysis, so their slews are not
# seen. They are freed for one design repair, which their own slew limit needs in every mode: r23
# left a 120 um net of the test mode tree at 92.2 ps against 90 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# DRIVE RECOVERY
# Setup repair sizes every cell together, on paths that met as well as those that failed, and
# leaves cells stronger than their paths need. On the global routes each cell with slack over the
# margin takes the smallest twin of its own flavour that keeps the margin on the paths through it
# and the slews of the net that it drives. A smaller cell fits where the larger one stood. Clock
# tree cells, clock gates and held port buffers keep their size. The scan enable and test mode
# trees are freed from case analysis meanwhile, so that their slews count: held, they were
# downsized to 239 ps at the flops' SE pins. The slews keep a fifth of their limit in hand,
# since nets that met 85.5 ps on the global routes read up to 111 ps once extracted.
unset_case_analysis [get_ports {scan_en test_mode}]
set recovery_setup_margin 30.0
set recovery_slew_limit [expr {90.0 * 0.8}]
set block [ord::get_db_block]
set candidates {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $cell -> base flavour]} continue
    if {[regexp {^(ICG|TAP|DECAP|FILL)} $cell]} continue
    set dbinst [$block findInst [get_full_name $inst]]
    if {[$dbinst isDoNotTouch] || [[$dbinst getMaster] getType] ne "CORE"} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $outputs] == 0 || [sta::is_clock [lindex $outputs 0]]} continue
    set slack [path_slack $inst max]
    if {$slack < $recovery_setup_margin} continue
    set area [get_property [lindex [get_lib_cells */$cell] 0] area]
    set twins [dict create]
    foreach twin [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
        set name [get_name $twin]
        if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name] || [get_property $twin dont_use]} continue
        set twin_area [get_property $twin area]
        if {$twin_area < $area} {
            dict set twins $name $twin_area
        }
    }
    if {[dict size $twins] == 0} continue
    set smaller [lmap pair [lsort -real -index 1 [lmap {name twin_area} $twins {list $name $twin_area}]] {lindex $pair 0}]
    lappend candidates [list $inst $cell $slack $smaller]
}
set downsized 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate inst cell slack smaller
    set kept 0
    foreach twin $smaller {
        replace_cell $inst $twin
        if {[path_slack $inst max] >= $recovery_setup_margin && [slews_meet $inst $recovery_slew_limit]} {
            set kept 1
            break
        }
    }
    if {$kept} {
        incr downsized
    } else {
        replace_cell $inst $cell
    }
}
puts "drive recovery: $downsized of [llength $candidates] cells with setup slack over $recovery_setup_margin ps take a smaller twin"
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

write_guides $results/route.guide

# ANTENNAS
# The kit's technology file has no antenna rules, so the check finds nothing; it stays in the flow
# for a kit that has them.
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# FILL
# Every row is filled, so that each n-well reaches a tap. A gap takes fill of its neighbours'
# threshold flavour, since the implants differ.
filler_placement {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL FILLER*_ASAP7_75t_L
    FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/route.odb
write_def $results/route.def

# REPORTS
# Extraction drops the router's patches, so it comes after the database is written.
if {![hook extract]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set stage route
source flow/report_stage.tcl
report_clock_latency >> $results/route_clock.rpt
report_clock_skew >> $results/route_clock.rpt
