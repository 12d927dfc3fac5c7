source flow/setup.tcl

read_db $results/floorplan.odb
read_sdc constraints/func.sdc
hook repair_settings
set_routing_layers -signal M2-M7 -clock $::clock_trunk_layers

# GLOBAL PLACEMENT
# The scan enable is left unbuffered here, since its tree is built with the chains.
# Timing-driven placement keeps the netlist as synthesized. Its own repair passes buffered 14,600
# nets, most of them short nets of one to four loads that met their limits, and added 25,800 cells
# that the design and timing repairs below do not need.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density 0.65 -keep_resize_below_overflow 0

# SCAN CHAINS
# The chains are stitched by location on the first placement, and the placer then takes in the
# new nets and the port buffers.
unset_dont_touch [get_nets scan_en]
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own, the scan ports among them; the clocks get
# theirs from the tree.
buffer_ports -inputs -outputs

# Later repairs would turn some port buffers into inverters or fold them into logic, so each one
# is held with its port's net.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
    }
}
global_placement -incremental -timing_driven -routability_driven -density 0.65 \
    -keep_resize_below_overflow 0
lassign $::scan_enable_root root x y
$root setLocation $x $y

# REPAIR
# The scan enable and test mode ports are held by case analysis, so their buffer trees come from a
# hook where the layout tool can build them.
estimate_parasitics -placement
if {![hook case_port_buffers]} {
    repair_design
}

# The scan enable tree is constant under case analysis, so its slews are not seen. It is freed for
# one design repair, which its own slew limit needs in every mode.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_design

# DETAILED PLACEMENT
# Legalizing moves cells, so timing is repaired once more on the legal places and legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set stage place
source flow/report_stage.tcl

write_db $results/place.odb
write_def $results/place.def
