source flow/setup.tcl

read_db $results/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# ROUTING
# A signal net with two pins or more and no wire is unrouted. The router's checker then counts the
# rule violations of the wires that stand.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            lappend problems "unrouted net [$net getName]"
        }
    }
}
if {![hook wiring]} {
    set wiring_faults unchecked
    lappend problems "no wiring check in this layout tool"
}
# A checker that cannot run counts as a failure.
file delete $results/final_drc.rpt
if {[catch {hook router_check} message] || !$message} {
    if {$message eq "0"} {
        set message "no checker in this layout tool"
    }
    set router_drc unchecked
    lappend problems "the router's checker did not run: $message"
} else {
    set channel [open $results/final_drc.rpt]
    set router_drc [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}

# MACROS
# A macro must be fixed in place, R0 or MY, inside the core and on the manufacturing grid, and
# overlap no other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "placed [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[llength $faults]} {
        incr illegal_macros
        lappend problems "macro [$inst getName]: [join $faults {, }]"
    }
}

# SUPPLIES
# Every supply pin of every instance is on its net, and each supply net holds together.
set unconnected_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected_supply
            if {$unconnected_supply <= 10} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
set grid_faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $results/final_grid_$net.rpt} message]} {
        incr grid_faults
        lappend problems "supply net $net: $message"
    }
}

# REPORT
set report [format "unrouted_nets %d\nwiring_faults %d\nrouter_drc %s\nillegal_macros %d\nunconnected_supply_pins %d\nsupply_grid_faults %d" \
    $unrouted $wiring_faults $router_drc $illegal_macros $unconnected_supply $grid_faults]
puts $report
foreach problem $problems {
    puts "    $problem"
}
set channel [open $results/final_checks.rpt w]
puts $channel $report
close $channel
