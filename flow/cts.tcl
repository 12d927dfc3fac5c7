source flow/setup.tcl

read_db $results/place.odb
read_sdc constraints/func.sdc
hook repair_settings
set_routing_layers -signal M2-M7 -clock $::clock_trunk_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers,
# so their clock pins are taken off the clock nets here and hung on the register tree afterwards.
estimate_parasitics -placement
set macro_clocks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} continue
        dict lappend macro_clocks $inst [list $iterm [$iterm getNet]]
    }
}
dict for {inst pins} $macro_clocks {
    foreach pin $pins {
        [lindex $pin 0] disconnect
    }
}

# CLOCK TREE
# The root is the clock pin on the west edge. The tree is built with the wire RC of the trunk
# layers rather than the platform's clock estimate, from SLVT buffers: the shorter insertion delay
# leaves less to on-chip variation, which costs far more setup slack than the few cells add to the
# SLVT share.
set_wire_rc -clock -layer M5
if {![hook clock_tree]} {
    clock_tree_synthesis \
        -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
        -root_buf BUFx16f_ASAP7_75t_SL
}

# Each macro clock pin gets a buffer of its own at the level of the leaf buffers: it hangs on the
# net that feeds the leaf buffer nearest to the macro. A clock pin of a macro loads as much as some
# forty register clock pins. A buffer that drives clock gates alone sits two levels higher than a
# leaf, and r11 clocked two register files 125 ps early from one, so a leaf must drive registers.
# The buffer stands beside that leaf rather than at the macro pin, so that the trunk net ends among
# the registers and only the buffer's own output, a leaf net, runs to the macro. At the pin, in the
# channels between macro rows under the macros' M5 straps, r16 routed a trunk net partly on M4.
proc leaf_buffers {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set inner 0
            set registers 0
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} continue
                set master [[[$load getInst] getMaster] getName]
                if {[string match BUF* $master]} {
                    set inner 1
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    set registers 1
                }
            }
            if {$inner} {
                lappend pending $output
            } elseif {$registers} {
                lappend found $inst
            }
        }
    }
    return $found
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaves [dict create]
set hung 0
set raised 0
set farthest 0
dict for {inst pins} $macro_clocks {
    foreach pin $pins {
        lassign $pin iterm root
        if {![dict exists $leaves $root]} {
            dict set leaves $root [lmap leaf [leaf_buffers $root] {list $leaf {*}[lrange [[$leaf findITerm Y] getAvgXY] 1 2]}]
        }
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set feed ""
        set nearest 1e30
        foreach leaf [dict get $leaves $root] {
            lassign $leaf buffer leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $nearest} {
                set feed [[$buffer findITerm A] getNet]
                set site [$buffer getLocation]
                set nearest $distance
            }
        }
        if {$feed eq ""} {
            error "clock tree: no leaf buffer on the clock net of [$inst getName]"
        }
        set farthest [expr {max($farthest, $nearest)}]
        set name "[$inst getName]_[[$iterm getMTerm] getName]"
        set buffer [odb::dbInst_create $block $macro_buffer ${name}_buffer]
        # A leaf more than 20 um from the pin leaves the buffer a long leaf net, which the estimate
        # before routing reads late, so the buffer goes halfway to the pin. Beyond 40 um that net
        # and the feed's branch to the buffer still took a macro 46.8 ps past the mean at FF (r55,
        # 52 um, limit 45.5 ps), so the buffer hangs one level higher, on the net that feeds the
        # leaf's driver, which is one buffer delay (about 25 ps) earlier.
        if {$nearest > 20 * [$block getDbUnitsPerMicron]} {
            lassign $site site_x site_y
            set site [list [expr {($site_x + round($x)) / 2}] [expr {($site_y + round($y)) / 2}]]
        }
        if {$nearest > 40 * [$block getDbUnitsPerMicron]} {
            set driver [$feed getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set feed [[[$driver getInst] findITerm A] getNet]
                incr raised
            }
        }
        $buffer setLocation {*}$site
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        incr hung
    }
}
puts "macro clocks: $hung pins of [dict size $macro_clocks] macros hung on the register tree, each buffer beside its leaf, at most [format %.1f [expr {$farthest / 1000.0}]] um from the pin, $raised a level higher"

# CLOCK GATES ON TRUNK NETS
# The router takes a clock net that reaches a clock gate for a leaf net and gives it the signal
# layers, even where buffers hang on it too and its layers are set by name: r14 routed 13.5 um of
# clknet_leaf_7_clk on M4, and its global route gave that net no guide above M4. Every gate on a
# net that also feeds a buffer or another gate gets a buffer of its own, so that such a net feeds
# buffers alone: r20's clknet_leaf_0_clk fed three gates and no buffer, and got guides on M3 and M4
# although its wires kept to the trunk layers. The step below moves the new buffer beside its gate.
set gate_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set shared_gates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set gates {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            incr buffers
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $iterm
        }
    }
    if {$buffers > 0 || [llength $gates] > 1} {
        lappend shared_gates {*}$gates
    }
}
foreach iterm $shared_gates {
    set gate [$iterm getInst]
    set feed [$iterm getNet]
    set name "[$gate getName]_clock"
    set buffer [odb::dbInst_create $block $gate_buffer ${name}_buffer]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
}
puts "clock gates: [llength $shared_gates] gates on nets that also feed buffers given a buffer of their own"

# The tree builder moves clock gates towards their registers, and a buffer that feeds one gate
# alone can be left 15 um away. The router takes such a two-pin net onto M3 and M4 whatever
# layers it is given (r12), so the buffer moves beside its gate, and the net keeps to pin access.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    $driver setLocation {*}[$inst getLocation]
    incr moved
}
puts "clock gates: $moved buffers that feed one gate alone moved beside it"
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the SDC finds once the
# tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# CLOCK SLEW
# The macro and gate buffers hung above load tree nets that the tree builder sized without them. A
# tree net whose slew on the estimated wires is above nine tenths of the clock-path limit gets the
# next larger cell of the tree as its driver, until it is within that or the driver is the largest;
# the tenth left is for the routed wires.
estimate_parasitics -placement
set tree_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set slew_target [expr {0.9 * $::clock_path_slew_ps}]
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set resized {}
foreach net [get_nets clknet_*] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set before [net_slew $net]
    while {[net_slew $net] > $slew_target} {
        set index [lsearch -exact $tree_cells [get_property $cell ref_name]]
        if {$index < 0 || $index == [llength $tree_cells] - 1} break
        replace_cell $cell [lindex $tree_cells [expr {$index + 1}]]
    }
    if {[net_slew $net] != $before} {
        lappend resized [format "%s %.1f to %.1f ps (%s)" [get_name $net] $before [net_slew $net] \
            [get_property $cell ref_name]]
    }
}
puts "clock slew: [llength $resized] tree drivers made larger for [format %.1f $slew_target] ps[expr {[llength $resized] ? ": [join $resized {, }]" : ""}]"

# REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set stage cts
source flow/report_stage.tcl
report_clock_latency > $results/cts_clock.rpt
report_clock_skew >> $results/cts_clock.rpt

write_db $results/cts.odb
write_def $results/cts.def
