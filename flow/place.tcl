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

# WIDE NETS
# The design repair buffers a net for slew from its far loads back to its driver. On the decoded
# selects of up to 128 operand muxes, whose loads stand in one column, that gave chains of up to 37
# buffers in series (1.5 ns), and a fanout limit left them as they were. Each net of more than 32
# loads is therefore cut into groups of at most 16 near loads, as for the scan enable, and each
# group gets a buffer at its centre; the repair then sizes these trees.
set wide_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName]
        } else {
            lappend loads [[$iterm getMTerm] getName]
        }
    }
    # Tie cells are sized and spread by the repair itself, and clock nets by the tree.
    if {[llength $loads] <= 32 || [llength $drivers] != 1 || [string match TIE* $drivers] ||
        "CLK" in $loads} continue
    lappend wide_nets $net
}
set index 0
foreach net $wide_nets {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend points [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
    }
    foreach group [groups_of $points 16] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $wide_master "wide_net_buffer_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block "wide_net_$index"]
        foreach point $group {
            [lindex $point 0] connect $group_net
        }
        [$buffer findITerm Y] connect $group_net
        [$buffer findITerm A] connect $net
        incr index
    }
}
puts "wide nets: [llength $wide_nets] nets of more than 32 loads cut into $index groups"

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

# Sizing alone took the first placement of the exact rank 2 estimates from -297 ps at 4,490 ends
# to -16 ps at 58, and the buffering step that followed added 18,583 buffers for them, most on
# paths that met, which put utilization out of its band. The first repair therefore only sizes and
# rebuilds, and the repair on the legal places below buffers what is left.
repair_timing -setup -repair_tns 100 -skip_buffering
repair_design

# DETAILED PLACEMENT
# Legalizing moves cells, so timing is repaired once more on the legal places and legalized again.
# The design repair goes first, so that the buffers it adds for slew are timed by the last repair.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set stage place
source flow/report_stage.tcl

write_db $results/place.odb
write_def $results/place.def
