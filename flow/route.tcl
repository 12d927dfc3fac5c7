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
