# CLOCK DOMAINS
# A flop's domain is the port that its clock pin is reached from, through buffers, inverters and
# clock gates. The chains run before the tree is built, so no other cell stands on a clock net.
proc driver_of {net} {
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

# Follows a pin back through buffers and inverters (and clock gates, for clock pins) to the first
# other driver: {port NAME}, {iterm ITERM} or {none}.
proc source_of {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "iterm"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return $driver
        }
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [source_of [$inst findITerm CLK]]
    if {[lindex $root 0] ne "port" || [lindex $root 1] ni {clk ring_clk}} {
        error "scan stitch: [$inst getName] is clocked from $root, not from clk or ring_clk"
    }
    dict set domain $inst [lindex $root 1]
    lappend flops $inst
}

# SYNCHRONIZERS
# A first stage takes its D from a flop of the other domain. Its second stage follows it straight
# away in the chain, so that the first stage drives no other flop and never ends a chain.
set second_stage [dict create]
foreach inst $flops {
    set data [source_of [$inst findITerm D]]
    if {[lindex $data 0] ne "iterm"} continue
    set launch [[lindex $data 1] getInst]
    if {![dict exists $domain $launch] || [dict get $domain $launch] eq [dict get $domain $inst]} continue
    set loads {}
    foreach other $flops {
        if {$other eq $inst} continue
        set from [source_of [$other findITerm D]]
        if {[lindex $from 0] eq "iterm" && [[lindex $from 1] getInst] eq $inst} {
            lappend loads $other
        }
    }
    if {[llength $loads] != 1} {
        error "scan stitch: synchronizer first stage [$inst getName] feeds [llength $loads] flops, not one"
    }
    dict set second_stage $inst [lindex $loads 0]
}

# ORDER BY LOCATION
# A chain runs east through the lower half of its stripe and back west through the upper half.
# Each half is cut into columns that the chain walks alternately up and down, about two flop
# spacings wide.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts eastward} {
    if {[llength $insts] == 0} {
        return {}
    }
    set points [lmap inst $insts {list $inst {*}[centre $inst]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min + 1.0) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0))}]
    set column_width [expr {max(1.0, 2.0 * sqrt($area / [llength $insts]))}]
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set column [expr {int(($x - $x_min) / $column_width)}]
        if {!$eastward} {
            set column [expr {-$column}]
        }
        set height [expr {($column % 2) ? -$y : $y}]
        lappend keyed [list $column $height $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc u_turn {insts} {
    set by_height [lmap item [lsort -real -index 1 [lmap inst $insts {list $inst [lindex [centre $inst] 1]}]] {lindex $item 0}]
    set half [expr {[llength $by_height] / 2}]
    concat [serpentine [lrange $by_height 0 [expr {$half - 1}]] 1] \
        [serpentine [lrange $by_height $half end] 0]
}

# Every flop of a first stage's second stage is taken out of the order and put back after it.
proc with_synchronizers {order} {
    global second_stage
    set seconds [dict values $second_stage]
    set result {}
    foreach inst $order {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $second_stage $inst]} {
            lappend result [dict get $second_stage $inst]
        }
    }
    return $result
}

# CHAINS
# Chains 0 to 7 share the clk flops in eight stripes of equal count, the lowest stripe going to the
# chain whose scan input is lowest on the west edge. Chain 8 takes the ring_clk flops.
set core_flops {}
set ring_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend ring_flops $inst
    }
}
set core_chains 8
set ring_chain 8
set core_flops [lmap item [lsort -real -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 1]}]] {lindex $item 0}]
set port_heights {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend port_heights [list $chain [[$pin getBBox] yMin]]
}
set chains [dict create]
set start 0
set stripe 0
foreach item [lsort -integer -index 1 $port_heights] {
    set chain [lindex $item 0]
    set count [expr {[llength $core_flops] / $core_chains + ($stripe < [llength $core_flops] % $core_chains)}]
    set members [lrange $core_flops $start [expr {$start + $count - 1}]]
    dict set chains $chain [with_synchronizers [u_turn $members]]
    incr start $count
    incr stripe
}
dict set chains $ring_chain [with_synchronizers [u_turn $ring_flops]]

# STITCHING
# Each flop's SI takes the previous flop's QN, so the chains invert on every flop (the scan flops
# have no Q). The buffers and tie cells that held the scan outputs low are removed.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set removed 0
dict for {chain members} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set held [$scan_out getNet]
    $scan_out disconnect
    while {$held ne "NULL" && [llength [$held getITerms]] == 1 && [llength [$held getBTerms]] == 0} {
        set driver [[lindex [$held getITerms] 0] getInst]
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $held
        incr removed
        set held $next
    }
    $scan_out connect $net
}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}

# SCAN ENABLE TREE
# The scan enable reaches every scan flop and clock gate, so it gets a balanced buffer tree: the
# loads are cut in halves across their longer span until a group is small enough for one buffer,
# which stands at the group's centre, and the buffers are grouped the same way up to a single
# buffer at the port.
proc groups_of {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [groups_of [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [groups_of [lrange $sorted $half end] $limit]
}

# The port's own driver is weak, so the root buffer stands at the port and drives the long net to
# the next level itself. At the centre of its loads, the port net broke the slew limit (r12).
proc port_centre {port} {
    set box [$port getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set points {}
foreach iterm [$enable_net getITerms] {
    lappend points [list $iterm {*}[centre [$iterm getInst]]]
}
# A BUFx4 leaf drove its 24 loads at 95 ps against the 90 ps limit, and design repair then added
# 550 buffers to the tree. A BUFx8 at every level meets the limit with no repair.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set limit 24
set level 0
set buffers 0
while {[llength $points] > 1} {
    set next {}
    set index 0
    set groups [groups_of $points $limit]
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
        if {[llength $groups] == 1} {
            lassign [port_centre $enable_port] x y
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        foreach point $group {
            [lindex $point 0] connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        if {[llength $groups] == 1} {
            set ::scan_enable_root [list $buffer $x $y]
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
    }
    set points $next
    set limit 8
    incr level
}
puts "scan enable: $buffers buffers in $level levels"

set lengths {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    lappend lengths [llength [dict get $chains $chain]]
}
puts "scan stitch: [llength $flops] flops in chains of [join $lengths /], [dict size $second_stage] synchronizers kept in pairs, $removed tie and buffer cells removed"
