set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)

# HOOKS
# A step that the layout tool takes with commands or options of its own stands in a hook under
# FLOW_HOOKS. Without hooks the plain command at the call runs instead, or the step is left out.
proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return 0
    }
    set script $::env(FLOW_HOOKS)/$name.tcl
    if {![file exists $script]} {
        error "hook $name: $script is missing"
    }
    uplevel 1 [list source $script]
    return 1
}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# TIMING LIBRARIES
# SS for setup and FF for hold, each in all three flavours, the macros last: the first library sets
# the units (ps and fF). The macros have a typical view only, which serves both corners. With both
# corners loaded the grade adds up the derates of each, which only tightens either.
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# CELLS FOR REPAIR
# As in synthesis, but scan flops may be resized once they are in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# WIRES AND LAYERS
source $platform/setRC.tcl

# CLOCK TRUNKS
# A clock net that also reaches a clock gate counts as a leaf for the router, which then gives it
# the signal layers. Every net that feeds a clock buffer, directly or behind clock gates, is held to
# the trunk layers by name.
proc feeds_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            return 1
        }
        if {[string match ICG* $master] && [feeds_buffer [[$inst findITerm GCLK] getNet]]} {
            return 1
        }
    }
    return 0
}
proc hold_clock_trunks {} {
    set block [ord::get_db_block]
    global trunk_nets
    set trunk_nets {}
    set pending [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {![feeds_buffer $net]} continue
        lappend trunk_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    puts "clock trunks: [llength $trunk_nets] nets held to $::clock_trunk_layers"
    uplevel 1 {hook trunk_layers}
}

# POWER RECOVERY
# The worst slack of the paths through a cell, and whether the net that it drives and the nets one
# stage further keep under a slew limit, since a slower edge passes on to the next stage. Both as
# the session's parasitics give them.
proc path_slack {inst side} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $inst] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slews_meet {inst limit {levels 2}} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $limit} {
                return 0
            }
            if {$levels > 1 && [get_property $load direction] eq "input"
                    && ![slews_meet [get_cells -of_objects $load] $limit [expr {$levels - 1}]]} {
                return 0
            }
        }
    }
    return 1
}

# TRUNK NETS OFF THEIR LAYERS
# Guide boxes and wire segments of the trunk nets that lie below the trunk layers farther than two
# microns from every pin of their net, as {net {guide ...} {wire ...}}.
proc near_pins {net box reach} {
    lassign $box x0 y0 x1 y1
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach pin $pins {
        set dx [expr {max(0, max([$pin xMin] - $x1, $x0 - [$pin xMax]))}]
        set dy [expr {max(0, max([$pin yMin] - $y1, $y0 - [$pin yMax]))}]
        if {$dx <= $reach && $dy <= $reach} {
            return 1
        }
    }
    return 0
}
proc trunks_off_layers {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set lowest [[$tech findLayer [lindex [split $::clock_trunk_layers -] 0]] getRoutingLevel]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    set found {}
    foreach name $::trunk_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set guides 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] >= $lowest} continue
            set box [$guide getBox]
            if {![near_pins $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]} {
                incr guides
            }
        }
        set wires 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                set point [$path cget -point]
                set x0 [$point getX]
                set y0 [$point getY]
                while {[$paths getNextShape $step]} {
                    set shape [$step cget -shape]
                    set point [$step cget -point]
                    set x1 [$point getX]
                    set y1 [$point getY]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        set level [[$via getBottomLayer] getRoutingLevel]
                    } else {
                        set level [[$shape getTechLayer] getRoutingLevel]
                    }
                    set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                    if {$level > 0 && $level < $lowest && ![near_pins $net $box $reach]} {
                        incr wires
                    }
                    set x0 $x1
                    set y0 $y1
                }
            }
        }
        if {$guides + $wires > 0} {
            lappend found [list $net $guides $wires]
        }
    }
    return $found
}

# Guide boxes of a net below the trunk layers and away from its pins move up to the lowest trunk
# layer, in the database and in the guide file.
proc lift_trunk_guides {nets guide_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set trunk_layer [$tech findLayer [lindex [split $::clock_trunk_layers -] 0]]
    set lowest [$trunk_layer getRoutingLevel]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set scale [$block getDbUnitsPerMicron]
    set lifted [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] >= $lowest} continue
            set box [$guide getBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[near_pins $net $corners $reach]} continue
            odb::dbGuide_create $net $trunk_layer $trunk_layer [odb::Rect {*}$corners] false
            odb::dbGuide_destroy $guide
            dict lappend lifted [$net getName] [join $corners " "]
        }
    }

    # guide file: the same boxes, in database units, on the trunk layer
    set channel [open $guide_file r]
    set lines [split [read $channel] \n]
    close $channel
    set net ""
    set out {}
    foreach line $lines {
        if {$net ne "" && [dict exists $lifted $net] && [llength $line] == 5} {
            lassign $line x0 y0 x1 y1 layer
            if {[lsearch -exact [dict get $lifted $net] "$x0 $y0 $x1 $y1"] >= 0} {
                set line "$x0 $y0 $x1 $y1 [$trunk_layer getName]"
            }
        }
        if {[llength $line] == 1 && $line ni {( )}} {
            set net $line
        }
        lappend out $line
    }
    set channel [open $guide_file w]
    puts -nonewline $channel [join $out \n]
    close $channel
    return [dict size $lifted]
}
