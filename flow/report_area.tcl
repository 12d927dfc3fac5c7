# AREA AND FLAVOURS
# Utilization is cells, taps and macros over the core's L, without fill and decap. The SLVT share
# counts instances.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The database keeps the core as its bounding box, so the L is worked out from the die: the core
# is the die's outline shrunk by the margin, which for any rectilinear outline takes the margin
# times the perimeter off the area and gives back four squares of the margin.
set points [[$block getDieAreaPolygon] getPoints]
set die_area 0.0
set perimeter 0.0
for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x1 y1
    set die_area [expr {$die_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
    set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set margin [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
set core_area [expr {(abs($die_area) - $margin * $perimeter + 4.0 * $margin * $margin) / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set instances 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    incr instances
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set report [format "core_area_um2 %.0f\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\nutilization_pct %.1f\ninstances %d\nslvt %d\nslvt_pct %.1f" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    $instances $slvt [expr {100.0 * $slvt / $instances}]]
puts $report
set channel [open $results/${stage}_area.rpt w]
puts $channel $report
close $channel
