# SETTINGS
set top_clock_level 7
set bottom_clock_level 5
# Optional: ACCESS_UM, CORNERS, CLOCK_PORTS, SKIPPED_PORTS (ports without a
# functional budget), SPEF_FILE, ALLOW_UNROUTED=1 (before routing)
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

proc is_gate {master_name} {
    return [regexp {^(AND|NAND|OR|NOR)2} $master_name]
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

# Registers whose D is reached from an input port, or whose output reaches an
# output port, through buffers and inverters and at most one two-input
# AND-type gate (AND, NAND, OR or NOR, the same gate under inverted inputs).
proc registers_from {net gates found_name} {
    upvar $found_name found
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_sequential $master_name]} {
            if {$pin eq "D"} {
                dict set found [$inst getName] $inst
            }
        } elseif {[single_input_pin $inst] eq $pin} {
            registers_from [output_net $inst] $gates found
        } elseif {[is_gate $master_name] && $gates == 0} {
            registers_from [output_net $inst] 1 found
        }
    }
}

proc registers_to {net gates found_name} {
    upvar $found_name found
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_sequential $master_name]} {
            dict set found [$inst getName] $inst
        } elseif {[set pin [single_input_pin $inst]] ne ""} {
            registers_to [[$inst findITerm $pin] getNet] $gates found
        } elseif {[is_gate $master_name] && $gates == 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    registers_to [$input getNet] 1 found
                }
            }
        }
    }
}

proc port_registers {} {
    global block clock_ports skipped_ports
    set found [dict create]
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
            registers_from [$bterm getNet] 0 found
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            registers_to [$bterm getNet] 0 found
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

# Clock port that a register's clock pin is reached from, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set pin [single_input_pin $driver]
        if {$pin eq "" && [is_clock_gate [[$driver getMaster] getName]]} {
            set pin CLK
        }
        if {$pin eq ""} {
            return none
        }
        set iterm [$driver findITerm $pin]
    }
    return none
}

# ARRIVALS AT ONE CORNER
# Runs in a session of its own for each corner, so that no view of one
# corner leaks into another, and prints FIGURE lines for the caller.
if {$corner ne ""} {
    set ::clock_tree_built 1
    foreach sdc $::env(SDC_FILE) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF_FILE)]} {
        read_spef $::env(SPEF_FILE)
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }

    # Pin properties crash on a timing graph that no report has built yet.
    report_clock_latency > /dev/null

    set groups [dict create]
    foreach inst [port_registers] {
        set clock [clock_root [$inst findITerm CLK]]
        dict lappend groups "$clock registers" "[$inst getName]/CLK"
    }
    foreach pin_name [sram_clock_pins] {
        lassign [split $pin_name /] inst_name pin
        set clock [clock_root [[$block findInst $inst_name] findITerm $pin]]
        dict lappend groups "$clock srams" $pin_name
    }
    dict for {group pins} $groups {
        set arrivals {}
        foreach pin_name $pins {
            lappend arrivals [get_property [get_pins $pin_name] arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        set sum 0.0
        foreach arrival $arrivals {
            set sum [expr {$sum + $arrival}]
        }
        puts "FIGURE $corner $group [llength $arrivals] [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]"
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
# Every net from a clock port through buffers, inverters and clock gates.
# A net that drives one of those cells lies above the last buffer level.
set trunk_nets {}
set leaf_nets 0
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
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {[single_input_pin $inst] eq $pin || ([is_clock_gate $master_name] && $pin eq "CLK")} {
            set drives_tree 1
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        }
    }
    if {$drives_tree} {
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

# Wire of a net as {segment LEVEL x0 y0 x1 y1} and {via BOTTOM TOP x y} items
proc wire_items {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set level 0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set level [routing_level [$decoder getLayer]]
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] > 0} {
                lassign $previous x0 y0
                lassign $point x1 y1
                if {$x0 != $x1 || $y0 != $y1} {
                    lappend items [list segment $level [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                }
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[llength $previous] > 0} {
                lappend items [list via [routing_level [$via getBottomLayer]] [routing_level [$via getTopLayer]] {*}$previous]
            }
            set level [routing_level [$decoder getLayer]]
        } elseif {$opcode == $odb::dbWireDecoder_RECT && [llength $previous] > 0} {
            lassign [$decoder getRect] dx0 dy0 dx1 dy1
            lassign $previous x y
            lappend items [list segment [routing_level [$decoder getLayer]] \
                [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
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

# A shape below the clock layers is pin access when it lies within the
# access distance of one pin of the net.
proc at_pin {x0 y0 x1 y1 boxes} {
    global access_um dbu
    set reach [expr {$access_um * $dbu}]
    foreach box $boxes {
        if {[distance $x0 $y0 $box] <= $reach && [distance $x1 $y1 $box] <= $reach} {
            return 1
        }
    }
    return 0
}

# CLOCK LAYERS
set layer_problems {}
set routed 0
set unrouted {}
set clock_length 0
set access_length 0
foreach net $trunk_nets {
    set items [wire_items $net]
    if {[llength $items] == 0} {
        lappend unrouted [$net getName]
        continue
    }
    incr routed
    set boxes [pin_boxes $net]
    foreach item $items {
        if {[lindex $item 0] eq "segment"} {
            lassign $item - level x0 y0 x1 y1
            set length [expr {($x1 - $x0) + ($y1 - $y0)}]
            if {$level > $top_clock_level} {
                lappend layer_problems "[$net getName] has [format %.2f [um $length]] um on M$level"
            } elseif {$level >= $bottom_clock_level} {
                set clock_length [expr {$clock_length + $length}]
            } elseif {[at_pin $x0 $y0 $x1 $y1 $boxes]} {
                set access_length [expr {$access_length + $length}]
            } else {
                lappend layer_problems "[$net getName] has [format %.2f [um $length]] um on M$level away from its pins, at ([format %.2f [um $x0]], [format %.2f [um $y0]])"
            }
        } else {
            lassign $item - bottom top x y
            if {$top > $top_clock_level} {
                lappend layer_problems "[$net getName] has a via up to M$top at ([format %.2f [um $x]], [format %.2f [um $y]])"
            } elseif {$bottom < $bottom_clock_level && ![at_pin $x $y $x $y $boxes]} {
                lappend layer_problems "[$net getName] has a via down to M$bottom away from its pins, at ([format %.2f [um $x]], [format %.2f [um $y]])"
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
    verdict clock-layers $layer_problems \
        "$routed of [llength $trunk_nets] clock nets above the last buffer level routed, [format %.1f [um $clock_length]] um on M$bottom_clock_level to M$top_clock_level, [format %.1f [um $access_length]] um below within $access_um um of their pins ($leaf_nets leaf nets not judged)"
}

# INSERTION AND SKEW
# Parasitics for the corner sessions: given, extracted from the routed
# wires once, or estimated from placement.
set spef_note "parasitics estimated from placement"
set scratch ""
if {[info exists ::env(SPEF_FILE)]} {
    set spef_note "parasitics from [file tail $::env(SPEF_FILE)]"
} elseif {$routed > 0} {
    set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_clock_[pid].spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $scratch
    set ::env(SPEF_FILE) $scratch
    set spef_note "parasitics extracted from the routed wires"
}

set register_count [llength [port_registers]]
set figure_problems {}
if {$register_count == 0} {
    lappend figure_problems "no register is found at a port"
}
set figures {}
foreach corner_name $corners {
    set ::env(CLOCK_CORNER) $corner_name
    if {[catch {exec [info nameofexecutable] -threads [ord::thread_count] -exit -no_init [info script] 2>@1} log]} {
        set reasons [lsearch -all -inline -regexp [split $log \n] {Error|ERROR|killed|abnormally}]
        lappend figure_problems "the $corner_name session failed: [join [lrange $reasons end-2 end] {; }]"
        continue
    }
    foreach line [split $log \n] {
        if {[lindex $line 0] eq "FIGURE"} {
            lappend figures [lrange $line 1 end]
        }
    }
}
unset ::env(CLOCK_CORNER)
if {$scratch ne ""} {
    file delete $scratch
}
verdict clock-figures $figure_problems \
    "late rise arrival at $register_count port registers (through buffers, inverters and one AND-type gate, from ports but $skipped_ports) and [llength [sram_clock_pins]] SRAM clock pins, corners [join $corners /], $spef_note (figures, not judged)"
foreach figure $figures {
    lassign $figure corner_name clock kind count minimum mean maximum
    puts [format "    %-3s %-9s %-10s %5d pins, insertion %7.1f / %7.1f / %7.1f ps (min/mean/max), skew %6.1f ps" \
        $corner_name $clock $kind $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

puts "check_clock: $passed_checks passed, $failed_checks failed ([file tail $::env(DEF_FILE)])"
exit [expr {$failed_checks > 0}]
