# SETTINGS
set bottom_clock_level 5
set top_clock_level 7
# Optional: ACCESS_UM, CORNERS, CLOCK_PORTS, SKIPPED_PORTS (ports without a
# functional budget), SPEF_FILE, ALLOW_UNROUTED=1 (before routing),
# NET_LENGTHS_FILE (each trunk net's length on each layer, for the hand-off),
# GUIDE_FILE (the global route's guides, judged like the wires)
set access_um [expr {[info exists ::env(ACCESS_UM)] ? $::env(ACCESS_UM) : 2.0}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS TT FF"}]
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk ring_clk"}]
set skipped_ports [expr {[info exists ::env(SKIPPED_PORTS)] ? $::env(SKIPPED_PORTS) : "scan_* test_mode rst_n ring_rst_n"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]

# DEF_FILE after the clock tree, SDC_FILE (one or more, read in order)
foreach variable {DEF_FILE SDC_FILE} {
    if {![info exists ::env($variable)]} {
        puts "check_clock: $variable is not set"
        exit 2
    }
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram7_64x256.lef \
    $platform/lef/fakeregfile_64x64.lef]
foreach lef $lef_files {
    read_lef $lef
}

# Standard cells of every threshold flavour, one file per family, and the
# macros' typical-only views at every corner.
if {$corner ne ""} {
    set families [dict create]
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_2*.lib*]] {
        regexp {asap7sc7p5t_([A-Z]+_[A-Z]+)_} [file tail $file] -> family
        if {![dict exists $families $family]} {
            dict set families $family $file
        }
    }
    dict for {family file} $families {
        read_liberty $file
    }
    foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# STRUCTURE
proc is_sequential {master_name} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master_name]
}

proc is_clock_gate {master_name} {
    return [string match ICG* $master_name]
}

# Input pin of a buffer or inverter, empty for any other cell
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_combinational {master} {
    set name [$master getName]
    return [expr {![$master isBlock] && ![is_sequential $name] && ![is_clock_gate $name]}]
}

# Registers whose D is reached from an input port, or whose output reaches an
# output port, through combinational cells only
proc registers_from {net found_name} {
    upvar $found_name found
    upvar #0 traced_forward traced
    if {$net eq "NULL" || [dict exists $traced $net]} {
        return
    }
    dict set traced $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_sequential [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                dict set found [$inst getName] $inst
            }
        } elseif {[is_combinational $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    registers_from [$output getNet] found
                }
            }
        }
    }
}

proc registers_to {net found_name} {
    upvar $found_name found
    upvar #0 traced_backward traced
    if {$net eq "NULL" || [dict exists $traced $net]} {
        return
    }
    dict set traced $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_sequential [$master getName]]} {
            dict set found [$inst getName] $inst
        } elseif {[is_combinational $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    registers_to [$input getNet] found
                }
            }
        }
    }
}

proc port_registers {} {
    global block clock_ports skipped_ports traced_forward traced_backward
    set found [dict create]
    set traced_forward [dict create]
    set traced_backward [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        set skip 0
        foreach pattern $skipped_ports {
            if {[string match $pattern [$bterm getName]]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            registers_from [$bterm getNet] found
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            registers_to [$bterm getNet] found
        }
    }
    return [dict values $found]
}

proc sram_clock_pins {} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[regexp -nocase {clk} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# ARRIVALS AT ONE CORNER
# Runs in a session of its own for each corner, so that no view of one
# corner leaks into another, and prints its figures for the caller.
if {$corner ne ""} {
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILE) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF_FILE)]} {
        read_spef $::env(SPEF_FILE)
    } else {
        # Clock wires are estimated at the RC of M5, which the tree was built
        # with. The platform's clock estimate is more resistive than the trunk
        # layers and shows skew that the routed tree does not have.
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }

    # Pin properties crash on a timing graph that no report has built yet.
    report_clock_latency > /dev/null

    proc print_group {clock kind arrivals} {
        global corner
        if {[dict size $arrivals] == 0} {
            puts "GROUP $corner $clock $kind 0"
            return
        }
        set sorted [lsort -real -stride 2 -index 1 $arrivals]
        set sum 0.0
        dict for {pin arrival} $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        puts [list GROUP $corner $clock $kind [dict size $arrivals] [lindex $sorted 1] \
            [expr {$sum / [dict size $arrivals]}] [lindex $sorted end] [lindex $sorted 0] [lindex $sorted end-1]]
    }

    set at_ports [dict create]
    foreach inst [port_registers] {
        dict set at_ports $inst 1
    }
    set srams {}
    foreach name [sram_clock_pins] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            lappend srams $pin
        } else {
            puts "MISSING $corner the timer does not find $name"
        }
    }
    set clocked_srams 0
    foreach port $clock_ports {
        set clock ""
        foreach candidate [all_clocks] {
            foreach source [get_property $candidate sources] {
                if {[get_full_name $source] eq $port} {
                    set clock $candidate
                }
            }
        }
        if {$clock eq ""} {
            puts "MISSING $corner no clock is defined on port $port"
            continue
        }
        set clock_name [get_name $clock]

        # register clock pins, macros apart
        set registers [dict create]
        set ports [dict create]
        foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set name [get_full_name $pin]
            set arrival [get_property $pin arrival_max_rise]
            dict set registers $name $arrival
            if {[dict exists $at_ports $inst]} {
                dict set ports $name $arrival
            }
        }

        set sram_arrivals [dict create]
        foreach pin $srams {
            if {$clock_name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
                dict set sram_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
                incr clocked_srams
            }
        }

        puts [list PERIOD $corner $clock_name $port [get_property $clock period]]
        print_group $clock_name registers $registers
        print_group $clock_name ports $ports
        print_group $clock_name srams $sram_arrivals
    }
    if {$clocked_srams < [llength $srams]} {
        puts "MISSING $corner [expr {[llength $srams] - $clocked_srams}] of [llength $srams] SRAM clock pins have no clock from [join $clock_ports {, }]"
    }
    exit 0
}

# REPORTING
set failed_checks 0
set passed_checks 0

proc verdict {check problems summary} {
    global failed_checks passed_checks
    if {[llength $problems] == 0} {
        puts [format "%-14s PASS  %s" $check $summary]
        incr passed_checks
        return
    }
    puts [format "%-14s FAIL  %s" $check $summary]
    foreach problem [lrange $problems 0 9] {
        puts "    $problem"
    }
    if {[llength $problems] > 10} {
        puts "    ... [expr {[llength $problems] - 10}] more"
    }
    incr failed_checks
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# CLOCK NETS
# Every net from a clock port through buffers, inverters and clock gates. A
# net lies above the last buffer level when a buffer or inverter follows it,
# directly or behind clock gates.
set drives_buffer [dict create]
set gated_nets [dict create]
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
set visited {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $visited} {
        continue
    }
    lappend visited $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set next [output_net $inst]
        if {[single_input_pin $inst] eq $pin} {
            dict set drives_buffer $net 1
        } elseif {[is_clock_gate [[$inst getMaster] getName]] && $pin eq "CLK"} {
            dict lappend gated_nets $net $next
        } else {
            continue
        }
        if {$next ne "NULL"} {
            lappend pending $next
        }
    }
}

set above_cache [dict create]
proc above_last_buffer {net} {
    global drives_buffer gated_nets above_cache
    if {[dict exists $above_cache $net]} {
        return [dict get $above_cache $net]
    }
    dict set above_cache $net 0
    set above [dict exists $drives_buffer $net]
    if {[dict exists $gated_nets $net]} {
        foreach next [dict get $gated_nets $net] {
            if {$next ne "NULL" && [above_last_buffer $next]} {
                set above 1
            }
        }
    }
    dict set above_cache $net $above
    return $above
}

set trunk_nets {}
set leaf_nets 0
foreach net $visited {
    if {[above_last_buffer $net]} {
        lappend trunk_nets $net
    } else {
        incr leaf_nets
    }
}

# WIRES
proc routing_level {layer} {
    if {$layer eq "NULL"} {
        return 0
    }
    return [$layer getRoutingLevel]
}

# Wire of a net as {segment LEVEL x0 y0 x1 y1}, {via BOTTOM TOP x y} and
# {patch LEVEL x y} items. The path iterator skips the router's small
# rectangles (RECT in the DEF), so a path without shapes stands for the
# rectangle at its start point.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_items {net} {
    global path_iterator wire_path path_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set items {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        set start [$wire_path cget -point]
        set x0 [$start getX]
        set y0 [$start getY]
        set shapes 0
        while {[$path_iterator getNextShape $path_shape]} {
            incr shapes
            set shape [$path_shape cget -shape]
            set end [$path_shape cget -point]
            set x1 [$end getX]
            set y1 [$end getY]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend items [list via [routing_level [$via getBottomLayer]] [routing_level [$via getTopLayer]] $x1 $y1]
            } elseif {$x0 != $x1 || $y0 != $y1} {
                lappend items [list segment [routing_level [$shape getTechLayer]] [expr {min($x0, $x1)}] \
                    [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            set x0 $x1
            set y0 $y1
        }
        if {$shapes == 0} {
            lappend items [list patch [routing_level [$wire_path cget -layer]] $x0 $y0]
        }
    }
    return $items
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    return [expr {hypot($dx, $dy)}]
}

# A shape below the clock layers is pin access when every point of it lies
# within the access distance of a pin of the net.
proc near_pins {x0 y0 x1 y1 boxes} {
    global access_um dbu
    set reach [expr {$access_um * $dbu}]
    set steps [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) * 4.0 / $reach)))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set near 0
        foreach box $boxes {
            if {[distance $x $y $box] <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            return 0
        }
    }
    return 1
}

proc place {x y} {
    return "([format %.2f [um $x]], [format %.2f [um $y]])"
}

# CLOCK LAYERS
set layer_problems {}
set net_length [dict create]
set routed 0
set unrouted {}
set layer_nets [dict create]
set layer_length [dict create]
set access_length 0
foreach net $trunk_nets {
    set name [$net getName]
    set items [wire_items $net]
    if {[llength $items] == 0} {
        lappend unrouted $name
        continue
    }
    incr routed
    set boxes [pin_boxes $net]
    foreach item $items {
        switch [lindex $item 0] {
            segment {
                lassign $item - level x0 y0 x1 y1
                set length [expr {($x1 - $x0) + ($y1 - $y0)}]
                dict set layer_nets $level $name 1
                dict incr layer_length $level $length
                dict incr net_length [list $name $level] $length
                if {$level > $top_clock_level} {
                    lappend layer_problems "$name has [format %.2f [um $length]] um on M$level at [place $x0 $y0]"
                } elseif {$level < $bottom_clock_level} {
                    if {[near_pins $x0 $y0 $x1 $y1 $boxes]} {
                        incr access_length $length
                    } else {
                        lappend layer_problems "$name has [format %.2f [um $length]] um on M$level away from its pins, at [place $x0 $y0]"
                    }
                }
            }
            patch {
                lassign $item - level x y
                if {$level > $top_clock_level || ($level < $bottom_clock_level && ![near_pins $x $y $x $y $boxes])} {
                    lappend layer_problems "$name has a patch on M$level at [place $x $y]"
                }
            }
            via {
                lassign $item - bottom top x y
                if {$top > $top_clock_level} {
                    lappend layer_problems "$name has a via up to M$top at [place $x $y]"
                } elseif {$bottom < $bottom_clock_level && ![near_pins $x $y $x $y $boxes]} {
                    lappend layer_problems "$name has a via down to M$bottom away from its pins, at [place $x $y]"
                }
            }
        }
    }
}
set allow_unrouted [expr {[info exists ::env(ALLOW_UNROUTED)] && $::env(ALLOW_UNROUTED)}]
if {[llength $trunk_nets] == 0} {
    verdict clock-layers {"no clock net drives a buffer or gate, so the tree is missing"} \
        "no clock net found from [join $clock_ports {, }]"
} elseif {$routed == 0 && $allow_unrouted} {
    puts [format "%-14s N/A   %s" clock-layers "[llength $trunk_nets] clock nets above the last buffer level are not routed yet (ALLOW_UNROUTED)"]
} else {
    foreach name $unrouted {
        lappend layer_problems "$name is not routed"
    }
    set trunk_length 0
    dict for {level length} $layer_length {
        if {$level >= $bottom_clock_level && $level <= $top_clock_level} {
            incr trunk_length $length
        }
    }
    verdict clock-layers $layer_problems \
        "$routed of [llength $trunk_nets] clock nets above the last buffer level routed, [format %.1f [um $trunk_length]] um on M$bottom_clock_level to M$top_clock_level, [format %.1f [um $access_length]] um below within $access_um um of their pins ($leaf_nets leaf nets not judged)"
    foreach level [lsort -integer [dict keys $layer_length]] {
        puts [format "    M%-2d %5d nets %10.1f um" $level [dict size [dict get $layer_nets $level]] [um [dict get $layer_length $level]]]
    }
}

# GLOBAL ROUTE GUIDES
# The detailed router may leave its guides where the trunk layers are full, so
# the guides are judged as well: a trunk net's guides lie on the clock layers,
# except for boxes within the access distance of the net's pins.
if {[info exists ::env(GUIDE_FILE)]} {
    set trunk_boxes [dict create]
    foreach net $trunk_nets {
        dict set trunk_boxes [$net getName] [pin_boxes $net]
    }
    set guide_problems {}
    set guided [dict create]
    set access_guides 0
    set trunk_guides 0
    if {[catch {open $::env(GUIDE_FILE)} channel]} {
        lappend guide_problems "the guide file cannot be read: $channel"
    } else {
        set net ""
        set inside 0
        set number 0
        while {[gets $channel line] >= 0} {
            incr number
            set line [string trim $line]
            if {$line eq ""} {
                continue
            }
            if {!$inside} {
                if {$line eq "("} {
                    if {$net eq ""} {
                        lappend guide_problems "line $number of the guide file opens a net without a name"
                    }
                    set inside 1
                } elseif {$net ne ""} {
                    lappend guide_problems "line $number of the guide file: '$line' follows net $net"
                } else {
                    set net $line
                }
                continue
            }
            if {$line eq ")"} {
                set net ""
                set inside 0
                continue
            }
            if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) M(\d+)$} $line -> x0 y0 x1 y1 level]} {
                lappend guide_problems "line $number of the guide file is not a guide: '$line'"
                continue
            }
            if {![dict exists $trunk_boxes $net]} {
                continue
            }
            dict set guided $net 1
            if {$level >= $bottom_clock_level && $level <= $top_clock_level} {
                incr trunk_guides
                continue
            }
            set boxes [dict get $trunk_boxes $net]
            if {$level < $bottom_clock_level && [near_pins $x0 $y0 $x1 $y1 $boxes] \
                    && [near_pins $x0 $y1 $x1 $y0 $boxes]} {
                incr access_guides
                continue
            }
            set size [format "%.2f x %.2f um" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
            lappend guide_problems "$net has a guide of $size on M$level away from its pins, at [place $x0 $y0]"
        }
        close $channel
        if {$inside} {
            lappend guide_problems "the guide file ends inside net $net"
        }
    }
    foreach net $trunk_nets {
        if {![dict exists $guided [$net getName]]} {
            lappend guide_problems "[$net getName] has no guides"
        }
    }
    verdict clock-guides $guide_problems \
        "[dict size $guided] of [llength $trunk_nets] clock nets above the last buffer level guided, $trunk_guides guides on M$bottom_clock_level to M$top_clock_level, $access_guides below within $access_um um of their pins ([file tail $::env(GUIDE_FILE)])"
}

# NET LENGTHS
if {[info exists ::env(NET_LENGTHS_FILE)]} {
    set levels [lsort -integer -unique [lmap key [dict keys $net_length] {lindex $key 1}]]
    set channel [open $::env(NET_LENGTHS_FILE) w]
    puts $channel [join [concat net [lmap level $levels {format M%d_um $level}]] \t]
    foreach net $trunk_nets {
        set name [$net getName]
        set row [list $name]
        foreach level $levels {
            set key [list $name $level]
            lappend row [format %.2f [um [expr {[dict exists $net_length $key] ? [dict get $net_length $key] : 0}]]]
        }
        puts $channel [join $row \t]
    }
    close $channel
}

# INSERTION AND SKEW
# Parasitics for the corner sessions: given, extracted from the routed
# wires once, or estimated from placement.
set spef_note "parasitics estimated from placement, clock wires at the RC of M5"
set scratch ""
set figure_problems {}
if {[info exists ::env(SPEF_FILE)]} {
    set spef_note "parasitics from [file tail $::env(SPEF_FILE)]"
} elseif {$routed > 0} {
    set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_clock_[pid].spef]
    define_process_corner -ext_model_index 0 X
    if {[catch {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $scratch
    } message]} {
        lappend figure_problems "extraction failed: $message"
    }
    set ::env(SPEF_FILE) $scratch
    set spef_note "parasitics extracted from the routed wires"
}

set register_count [llength [port_registers]]
if {$register_count == 0} {
    lappend figure_problems "no register is found at a port"
}
set sram_count [llength [sram_clock_pins]]
if {$sram_count == 0} {
    lappend figure_problems "no SRAM clock pin is found"
}
if {[llength $corners] == 0} {
    lappend figure_problems "no corner is given"
}
set periods [dict create]
set groups {}
foreach corner_name $corners {
    set ::env(CLOCK_CORNER) $corner_name
    if {[catch {exec [info nameofexecutable] -threads [ord::thread_count] -exit -no_init [info script] 2>@1} log]} {
        set reasons [lsearch -all -inline -regexp [split $log \n] {Error|ERROR|killed|abnormally}]
        lappend figure_problems "the $corner_name session failed: [join [lrange $reasons end-2 end] {; }]"
        continue
    }
    set seen {}
    foreach line [split $log \n] {
        if {[regexp {^PERIOD } $line]} {
            lassign $line - - clock port period
            dict set periods $clock $period
            lappend seen $port
        } elseif {[regexp {^GROUP } $line]} {
            lappend groups [lrange $line 1 end]
        } elseif {[regexp {^MISSING \S+ (.*)} $line -> text]} {
            lappend figure_problems "$corner_name: $text"
        }
    }
    foreach port $clock_ports {
        if {$port ni $seen} {
            lappend figure_problems "$corner_name: no arrivals for the clock on $port"
        }
    }
}
unset ::env(CLOCK_CORNER)
if {$scratch ne ""} {
    file delete $scratch
}

# Port registers and SRAM clock pins must lie within 5% of the period, and at
# least 30 ps, of their clock's mean arrival at the registers. The port budgets
# count from that mean, and sign-off holds port registers to the same bound.
set bounds [dict create]
dict for {clock period} $periods {
    dict set bounds $clock [expr {max(0.05 * $period, 30.0)}]
}
set references [dict create]
foreach group $groups {
    lassign $group corner_name clock kind count minimum mean
    if {$kind eq "registers" && $count > 0} {
        dict set references "$corner_name $clock" $mean
    }
}
set rows {}
foreach group $groups {
    lassign $group corner_name clock kind count minimum mean maximum early late
    set label [dict get {registers "all registers" ports "port registers" srams "SRAM clock pins"} $kind]
    if {$count == 0} {
        if {$kind ne "srams"} {
            lappend figure_problems "$corner_name: no $label on $clock"
        }
        continue
    }
    if {![dict exists $references "$corner_name $clock"]} {
        lappend figure_problems "$corner_name: $clock reaches no register"
        continue
    }
    set reference [dict get $references "$corner_name $clock"]
    set offset [expr {max($maximum - $reference, $reference - $minimum)}]
    set farthest [expr {$maximum - $reference >= $reference - $minimum ? $late : $early}]
    set row [format "    %-3s %-9s %-16s %6d  %7.1f %7.1f %7.1f  %6.1f" \
        $corner_name $clock $label $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
    if {$kind ne "registers"} {
        set bound [dict get $bounds $clock]
        append row [format "  %6.1f of %5.1f" $offset $bound]
        if {$offset > $bound} {
            lappend figure_problems [format "%s %s %s: %s is %.1f ps from the mean %.1f ps, over %.1f ps" \
                $corner_name $clock $label $farthest $offset $reference $bound]
        }
    }
    lappend rows $row
}
set bound_text [join [lmap {clock bound} $bounds {format "%.1f ps on %s" $bound $clock}] ", "]
verdict clock-skew $figure_problems \
    "$register_count port registers (through combinational cells from every port but $skipped_ports) and $sram_count SRAM clock pins within $bound_text of the mean register arrival, corners [join $corners /], $spef_note"
if {[llength $rows] > 0} {
    puts "    corner clock   pins              count  insertion min/mean/max ps  spread  from mean"
    puts [join $rows \n]
}

puts "check_clock: $passed_checks passed, $failed_checks failed ([file tail $::env(DEF_FILE)])"
exit [expr {$failed_checks > 0}]
