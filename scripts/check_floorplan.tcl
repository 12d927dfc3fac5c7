# TARGETS
set utilization_target 63.0
set utilization_band 3.0
set aspect_target 1.5
set notch_width_fraction 0.40
set notch_height_fraction 0.50
set shape_tolerance 0.01
set macro_channel_um 5.0
set top_signal_level 7
set edge_tolerance_um 0.5
set chain_count 9
set ring_chain 8
set allowed_orientations {R0 MY}

# Port name patterns and the edge that each group must use
set pin_sides {
    smp_*       west
    chn_*       west
    clk         west
    rst_n       west
    test_mode   west
    scan_*      west
    dec_*       south
    ring_*      north_of_west_arm
}

# DESIGN
# DEF_FILE is a placed or routed layout. Optional: HALO_UM for macros that carry
# no halo, ALLOW_UNSTITCHED=1 before the scan chains are stitched.
if {![info exists ::env(DEF_FILE)]} {
    puts "check_floorplan: DEF_FILE is not set"
    exit 2
}
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set lef_files [list \
    $platform_lef/asap7_tech_1x_201209.lef \
    $platform_lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_lef/fakeram_256x64.lef \
    $platform_lef/fakeram7_64x256.lef \
    $platform_lef/fakeregfile_64x64.lef]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# REPORTING
set failed_checks 0
set passed_checks 0

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc fmt {value} {
    return [format %.2f $value]
}

proc box_text {box} {
    return "([fmt [um [lindex $box 0]]], [fmt [um [lindex $box 1]]]) to ([fmt [um [lindex $box 2]]], [fmt [um [lindex $box 3]]])"
}

# Prints the verdict line and at most ten of the offending items.
proc verdict {check problems summary} {
    global failed_checks passed_checks
    if {[llength $problems] == 0} {
        puts [format "%-12s PASS  %s" $check $summary]
        incr passed_checks
        return
    }
    puts [format "%-12s FAIL  %s" $check $summary]
    foreach problem [lrange $problems 0 9] {
        puts "    $problem"
    }
    if {[llength $problems] > 10} {
        puts "    ... [expr {[llength $problems] - 10}] more"
    }
    incr failed_checks
}

# GEOMETRY
proc rect_of {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc area {rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {double($x1 - $x0) * double($y1 - $y0)}]
}

# CELL CLASSES
proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc is_sequential {master_name} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master_name]
}

proc is_scan_flop {master_name} {
    return [regexp {^SDFH} $master_name]
}

# A single-input, single-output cell (buffer or inverter) that tracing passes through.
set single_input_cache [dict create]
proc single_input_pin {inst} {
    global single_input_cache
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $single_input_cache $name]} {
        set inputs {}
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT { lappend inputs [$mterm getName] }
                OUTPUT { incr outputs }
            }
        }
        set pin ""
        if {[llength $inputs] == 1 && $outputs == 1 && ![is_sequential $name] && ![$master isBlock]} {
            set pin [lindex $inputs 0]
        }
        dict set single_input_cache $name $pin
    }
    return [dict get $single_input_cache $name]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Driver of a net: {port NAME}, {iterm ITERM} or {none}
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    return none
}

# Follows an input pin back through buffers, inverters and clock gates.
# Returns {port NAME}, {iterm ITERM} for the first other driver, or {none}.
proc trace_back {iterm} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "iterm"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        set pass [single_input_pin $inst]
        if {$pass eq "" && [string match ICG* [[$inst getMaster] getName]]} {
            set pass CLK
        }
        if {$pass eq ""} {
            return $driver
        }
        set iterm [$inst findITerm $pass]
    }
    return none
}

proc clock_root {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return "no CLK pin"
    }
    set root [trace_back $clock_pin]
    if {[lindex $root 0] eq "port"} {
        return [lindex $root 1]
    }
    if {[lindex $root 0] eq "iterm"} {
        return "[[[lindex $root 1] getInst] getName] ([[[[lindex $root 1] getInst] getMaster] getName])"
    }
    return unconnected
}

# OUTLINE
set die [rect_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set rows [$block getRows]
set outline_problems {}
set points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon_points size]} {incr i} {
    set point [$polygon_points get $i]
    set key "[$point x] [$point y]"
    if {$key ni $points} {
        lappend points $key
    }
}

# The notch corner comes from the outline when it is a polygon, else from the rows.
set notch_source ""
if {[llength $points] == 6} {
    set notch_source "outline polygon"
    set inner {}
    foreach point $points {
        lassign $point x y
        if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} {
            lappend inner $point
        }
    }
    set expected_l {}
    if {[llength $inner] == 1} {
        lassign [lindex $inner 0] notch_x notch_y
        set expected_l [list "$die_x0 $die_y0" "$die_x1 $die_y0" "$die_x1 $notch_y" \
            "$notch_x $notch_y" "$notch_x $die_y1" "$die_x0 $die_y1"]
    }
    if {[llength $inner] != 1 || [lsort $expected_l] ne [lsort $points]} {
        lappend outline_problems "outline polygon is not a box less its north-east corner: $points"
    }
} elseif {[llength $points] == 4} {
    set notch_source "rows (rectangular outline)"
    set east_rows_top $die_y0
    foreach row $rows {
        set box [rect_of [$row getBBox]]
        if {[lindex $box 2] > $die_x0 + 0.8 * $die_width} {
            set east_rows_top [expr {max($east_rows_top, [lindex $box 3])}]
        }
    }
    set west_rows_right $die_x0
    foreach row $rows {
        set box [rect_of [$row getBBox]]
        if {[lindex $box 1] >= $east_rows_top} {
            set west_rows_right [expr {max($west_rows_right, [lindex $box 2])}]
        }
    }
} else {
    lappend outline_problems "outline has [llength $points] corners, an L has 6"
}

if {[llength $rows] == 0} {
    puts "check_floorplan: the DEF has no rows, so the core is unknown"
    exit 2
}
set core [rect_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set margin_x [expr {$core_x0 - $die_x0}]
set margin_y [expr {$core_y0 - $die_y0}]
if {$notch_source eq "rows (rectangular outline)"} {
    set notch_x [expr {$west_rows_right + $margin_x}]
    set notch_y [expr {$east_rows_top + $margin_y}]
}
if {![info exists notch_x]} {
    set notch_x $die_x1
    set notch_y $die_y1
}

set aspect [expr {double($die_width) / $die_height}]
set notch_width [expr {double($die_x1 - $notch_x) / $die_width}]
set notch_height [expr {double($die_y1 - $notch_y) / $die_height}]
if {abs($aspect / $aspect_target - 1.0) > $shape_tolerance} {
    lappend outline_problems "box is [fmt [um $die_width]] x [fmt [um $die_height]] um, aspect [format %.3f $aspect], not 3:2"
}
if {abs($notch_width - $notch_width_fraction) > $shape_tolerance} {
    lappend outline_problems "notch is [format %.1f [expr {100 * $notch_width}]]% of the width, not 40%"
}
if {abs($notch_height - $notch_height_fraction) > $shape_tolerance} {
    lappend outline_problems "notch is [format %.1f [expr {100 * $notch_height}]]% of the height, not 50%"
}
verdict outline $outline_problems \
    "box [fmt [um $die_width]] x [fmt [um $die_height]] um (aspect [format %.3f $aspect]), notch [format %.1f [expr {100 * $notch_width}]]% of the width and [format %.1f [expr {100 * $notch_height}]]% of the height, from the $notch_source (rule: 3:2, 40%, 50%, each within 1%)"

set notch [list $notch_x $notch_y $die_x1 $die_y1]
set core_notch [list [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] $core_x1 $core_y1]

# NOTCH
set notch_problems {}
foreach row $rows {
    set box [rect_of [$row getBBox]]
    if {[overlaps $box $notch]} {
        lappend notch_problems "row [$row getName] at [box_text $box]"
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [rect_of [$inst getBBox]] $notch]} {
        lappend notch_problems "instance [$inst getName] ([[$inst getMaster] getName]) at [box_text [rect_of [$inst getBBox]]]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[touches [rect_of $box] $notch]} {
                lappend notch_problems "pin [$bterm getName] at [box_text [rect_of $box]]"
            }
        }
    }
}
verdict notch $notch_problems \
    "[llength $notch_problems] rows, cells or pins in the notch [box_text $notch]"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set inst_area [area [rect_of [$inst getBBox]]]
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + $inst_area}]
    } else {
        set cell_area [expr {$cell_area + $inst_area}]
    }
}
set core_area [expr {[area $core] - [area $core_notch]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_problems {}
if {abs($utilization - $utilization_target) > $utilization_band} {
    lappend utilization_problems "[format %.1f $utilization]% is more than $utilization_band points from $utilization_target%"
}
set dbu2 [expr {double($dbu) * $dbu}]
verdict utilization $utilization_problems \
    "[format %.1f $utilization]% of the L-shaped core ([format %.1f [expr {$core_area / $dbu2}]] um2): cells [format %.1f [expr {$cell_area / $dbu2}]] um2 with taps, without fill and decap, macros [format %.1f [expr {$macro_area / $dbu2}]] um2 (target $utilization_target% within $utilization_band points at placement)"

# PIN SIDES
proc pin_edge {box} {
    global die_x0 die_y0 die_x1 die_y1 notch_x notch_y edge_tolerance_um dbu
    set tolerance [expr {$edge_tolerance_um * $dbu}]
    lassign $box x0 y0 x1 y1
    set candidates [list \
        west [expr {$x0 - $die_x0}] \
        south [expr {$y0 - $die_y0}] \
        east [expr {$die_x1 - $x1}] \
        [expr {$x1 <= $notch_x ? "north_of_west_arm" : "north_of_notch"}] [expr {$die_y1 - $y1}] \
        notch_west [expr {$x0 >= $notch_x - $tolerance && $y1 >= $notch_y ? abs($x0 - $notch_x) : 1e12}] \
        notch_south [expr {$x1 >= $notch_x && $y0 >= $notch_y - $tolerance ? abs($y0 - $notch_y) : 1e12}]]
    set best none
    set best_distance 1e12
    foreach {edge distance} $candidates {
        if {$distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    if {$best_distance > $tolerance} {
        return inside
    }
    return $best
}

set pin_problems {}
set side_counts [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [rect_of $box]
        }
    }
    if {[llength $boxes] == 0} {
        lappend pin_problems "$name has no placed pin"
        continue
    }
    foreach box $boxes {
        set edge [pin_edge $box]
        dict incr side_counts $edge
        if {$expected eq ""} {
            lappend pin_problems "$name on the $edge edge has no side assigned"
        } elseif {$edge ne $expected} {
            lappend pin_problems "$name at [box_text $box] is on the $edge edge, not $expected"
        }
    }
}
set side_text {}
dict for {edge count} $side_counts {
    lappend side_text "$edge $count"
}
verdict pins $pin_problems "pins by edge: [join $side_text {, }]"

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
        lappend macros $inst
    }
}

# Edges of a placed macro that carry signal pins, each pin taken at its nearest edge
proc pin_edges {inst} {
    global dbu edge_tolerance_um
    set tolerance [expr {$edge_tolerance_um * $dbu}]
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [rect_of [$iterm getBBox]] px0 py0 px1 py1
        set nearest ""
        set nearest_distance $tolerance
        foreach {edge distance} [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
                south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]] {
            if {$distance <= $nearest_distance} {
                set nearest $edge
                set nearest_distance $distance
            }
        }
        if {$nearest ne "" && $nearest ni $edges} {
            lappend edges $nearest
        }
    }
    return $edges
}

proc channel_strip {box edge width} {
    lassign $box x0 y0 x1 y1
    switch $edge {
        west { return [list [expr {$x0 - $width}] $y0 $x0 $y1] }
        east { return [list $x1 $y0 [expr {$x1 + $width}] $y1] }
        south { return [list $x0 [expr {$y0 - $width}] $x1 $y0] }
        north { return [list $x0 $y1 $x1 [expr {$y1 + $width}]] }
    }
}

set macro_problems {}
set channel_width [expr {round($macro_channel_um * $dbu)}]
set narrowest 1e12
foreach inst $macros {
    set name [$inst getName]
    set box [rect_of [$inst getBBox]]
    set orientation [$inst getOrient]
    if {$orientation ni $allowed_orientations} {
        lappend macro_problems "$name is placed $orientation"
    }
    if {![contains $core $box] || [overlaps $box $core_notch]} {
        lappend macro_problems "$name at [box_text $box] is not inside the L-shaped core"
    }
    set edges [pin_edges $inst]
    if {[llength $edges] == 0} {
        lappend macro_problems "$name has no signal pin on an edge"
    }
    foreach edge $edges {
        set strip [channel_strip $box $edge $channel_width]
        if {![contains $core $strip] || [overlaps $strip $core_notch]} {
            lappend macro_problems "$name has less than $macro_channel_um um of core at its $edge pin edge"
        }
        foreach other $macros {
            if {$other ne $inst && [overlaps $strip [rect_of [$other getBBox]]]} {
                lappend macro_problems "[$other getName] lies within $macro_channel_um um of the $edge pin edge of $name"
            }
        }
        # Free width in front of the pins, for the report
        lassign $box x0 y0 x1 y1
        set free [switch $edge {
            west { expr {$x0 - $core_x0} }
            east { expr {$core_x1 - $x1} }
            south { expr {$y0 - $core_y0} }
            north { expr {$core_y1 - $y1} }
        }]
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            lassign [rect_of [$other getBBox]] ox0 oy0 ox1 oy1
            if {$edge in {west east} && $oy0 < $y1 && $y0 < $oy1} {
                if {$edge eq "west" && $ox1 <= $x0} { set free [expr {min($free, $x0 - $ox1)}] }
                if {$edge eq "east" && $ox0 >= $x1} { set free [expr {min($free, $ox0 - $x1)}] }
            }
            if {$edge in {south north} && $ox0 < $x1 && $x0 < $ox1} {
                if {$edge eq "south" && $oy1 <= $y0} { set free [expr {min($free, $y0 - $oy1)}] }
                if {$edge eq "north" && $oy0 >= $y1} { set free [expr {min($free, $oy0 - $y1)}] }
            }
        }
        set narrowest [expr {min($narrowest, $free)}]
    }
}
if {[llength $macros] == 0} {
    lappend macro_problems "the design has no macro"
}
verdict macros $macro_problems \
    "[llength $macros] macros, R0 or MY, inside the core, narrowest channel at a pin edge [fmt [um $narrowest]] um (rule: $macro_channel_um um)"

# KEEP-OUTS
set keepouts {}
set keepout_problems {}
foreach inst $macros {
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lassign [rect_of $halo] left bottom right top
    } elseif {[info exists ::env(HALO_UM)]} {
        set left [expr {round($::env(HALO_UM) * $dbu)}]
        lassign [list $left $left $left] bottom right top
    } else {
        lappend keepout_problems "[$inst getName] has no halo and HALO_UM is not set"
        continue
    }
    lappend keepouts [list [$inst getName] [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] \
        [expr {$x1 + $right}] [expr {$y1 + $top}]]]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [list "the placement blockage at [box_text [rect_of [$blockage getBBox]]]" [rect_of [$blockage getBBox]]]
    }
}
set cells_in_keepouts 0
foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_fill $inst] || ![$inst isPlaced]} {
        continue
    }
    set box [rect_of [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box [lindex $keepout 1]]} {
            lappend keepout_problems "[$inst getName] ([[$inst getMaster] getName]) in the keep-out of [lindex $keepout 0]"
            incr cells_in_keepouts
            break
        }
    }
}
verdict keepouts $keepout_problems \
    "$cells_in_keepouts standard cells in [llength $keepouts] keep-outs (macro halos and hard placement blockages; fill and decap not counted)"

# ROUTING LAYERS
proc routing_level {layer} {
    if {$layer eq "NULL"} {
        return 0
    }
    return [$layer getRoutingLevel]
}

set layer_problems {}
set top_wire_level 0
set top_pin_level 0
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    set net_top 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set level [routing_level [[$decoder getTechVia] getTopLayer]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set level [routing_level [[$decoder getVia] getTopLayer]]
        } else {
            set level [routing_level [$decoder getLayer]]
        }
        set net_top [expr {max($net_top, $level)}]
    }
    if {$net_top > $top_signal_level} {
        lappend layer_problems "net [$net getName] is routed up to M$net_top"
    }
    set top_wire_level [expr {max($top_wire_level, $net_top)}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [routing_level [$box getTechLayer]]
            set top_pin_level [expr {max($top_pin_level, $level)}]
            if {$level > $top_signal_level} {
                lappend layer_problems "pin [$bterm getName] is on M$level"
            }
        }
    }
}
if {$routed_nets == 0} {
    set wire_text "no signal net is routed yet, so wires are not judged"
} else {
    set wire_text "$routed_nets routed signal nets reach M$top_wire_level"
}
verdict layers $layer_problems \
    "signal pins reach M$top_pin_level, $wire_text (rule: M$top_signal_level at most)"

# SCAN FLOPS
set flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_sequential $master_name]} {
        lappend flops $inst
        if {[is_scan_flop $master_name]} {
            lappend scan_flops $inst
        }
    }
}

# A non-scan flop passes only as a reset synchronizer: its D comes from
# rst_n or ring_rst_n (first stage) or from a first stage (second stage).
proc data_source {inst} {
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL"} {
        return none
    }
    return [trace_back $data_pin]
}

set scan_problems {}
set first_stages {}
set synchronizers {}
foreach inst $flops {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        continue
    }
    set source [data_source $inst]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_n ring_rst_n}} {
        lappend first_stages $inst
    }
}
foreach inst $flops {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        continue
    }
    set source [data_source $inst]
    if {$inst in $first_stages} {
        lappend synchronizers "[$inst getName] ([lindex $source 1], first stage)"
        continue
    }
    if {[lindex $source 0] eq "iterm" && [[lindex $source 1] getInst] in $first_stages} {
        lappend synchronizers "[$inst getName] ([[[lindex $source 1] getInst] getName], second stage)"
        continue
    }
    lappend scan_problems "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop nor a reset synchronizer stage"
}
if {[llength $synchronizers] > 4} {
    lappend scan_problems "[llength $synchronizers] reset synchronizer flops, two resets need 4"
}
verdict scan $scan_problems \
    "[llength $scan_flops] of [llength $flops] flops are scan flops, [llength $synchronizers] reset synchronizer flops left out"
foreach line $synchronizers {
    puts "    left out: $line"
}

# SCAN CHAINS
# Next chain element from a net, through buffers and inverters:
# a list of {flop INST} and {port NAME} items.
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {[single_input_pin $inst] eq $pin} {
                set next [output_iterm $inst]
                if {$next ne "NULL"} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $found
}

set chain_problems {}
set chained [dict create]
set chain_lengths {}
set empty_chains {}
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_problems "port scan_in\[$index\] is missing"
        lappend chain_lengths 0
        continue
    }
    set expected_clock [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
    set length 0
    set net [$scan_in getNet]
    set ended ""
    while {1} {
        set next [chain_successors $net]
        if {[llength $next] == 0} {
            if {$length > 0} {
                lappend chain_problems "chain $index stops after $length flops without reaching a scan output"
            }
            break
        }
        if {[llength $next] > 1} {
            lappend chain_problems "chain $index forks after $length flops"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set ended $item
            if {$item ne "scan_out\[$index\]"} {
                lappend chain_problems "chain $index ends at $item"
            }
            break
        }
        if {[dict exists $chained $item]} {
            lappend chain_problems "chain $index reaches [$item getName] a second time"
            break
        }
        dict set chained $item $index
        incr length
        set root [clock_root $item]
        if {$root ne $expected_clock} {
            lappend chain_problems "chain $index holds [$item getName], clocked from $root, not $expected_clock"
        }
        set enable_root [trace_back [$item findITerm SE]]
        if {$enable_root ne "port scan_en"} {
            lappend chain_problems "scan enable of [$item getName] does not come from scan_en"
        }
        set net [[output_iterm $item] getNet]
    }
    if {$length > 0} {
        set stitched 1
    } else {
        lappend empty_chains $index
    }
    lappend chain_lengths $length
}
if {$stitched} {
    foreach index $empty_chains {
        lappend chain_problems "chain $index holds no flop"
    }
}
if {$stitched} {
    foreach inst $scan_flops {
        if {![dict exists $chained $inst]} {
            lappend chain_problems "[$inst getName] is in no chain"
        }
    }
}
if {!$stitched && [info exists ::env(ALLOW_UNSTITCHED)] && $::env(ALLOW_UNSTITCHED)} {
    puts [format "%-12s N/A   %s" chains "no scan input reaches a scan flop yet, so the chains are not judged (ALLOW_UNSTITCHED)"]
} else {
    if {!$stitched} {
        set chain_problems [linsert $chain_problems 0 "no scan input reaches a scan flop: the chains are not stitched"]
    }
    verdict chains $chain_problems \
        "chain lengths [join $chain_lengths /], [dict size $chained] of [llength $scan_flops] scan flops chained, chain $ring_chain on ring_clk and the rest on clk"
}

# SUMMARY
puts "check_floorplan: $passed_checks passed, $failed_checks failed ([file tail $::env(DEF_FILE)])"
exit [expr {$failed_checks > 0}]
