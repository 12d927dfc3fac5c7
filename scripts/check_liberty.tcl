# SETTINGS
# HANDOFF_DIR holds the views; optional CORNERS. Each port's worst setup and hold slack through the
# model may exceed the flat netlist's, timed with the same parasitics, grade and port conditions,
# by at most the optimistic bound, and fall short of it by at most the pessimistic bound. The
# reasons for both are in the integration notes (Timing models).
set optimistic_ps 3.5
set pessimistic_ps 15.0
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS TT FF"}]
foreach variable {HANDOFF_DIR FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        puts "check_liberty: $variable is not set"
        exit 2
    }
}
set handoff $::env(HANDOFF_DIR)
set netlist $handoff/iht.v
set constraints $handoff/work/iht_func_models.sdc

# PORT CONDITIONS
# Both sides take the clocks, case analysis, drivers and loads of the models' constraints, and an
# input or output delay of 0 on every budgeted port against its own clock, so that a slack is the
# period less the port's own setup, hold or clock-to-output time.
proc constrain {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set clock_of [dict create]
    foreach line $lines {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load) } $line]} {
            uplevel #0 $line
        } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
                $line -> direction clock port]} {
            dict set clock_of $port [list $direction $clock]
        }
    }
    dict for {port entry} $clock_of {
        lassign $entry direction clock
        set_${direction}_delay 0 -clock $clock [get_ports $port]
    }
    return [dict keys $clock_of]
}

# ONE SIDE AT ONE CORNER
# Runs in a session of its own and prints a line for each port.
if {[info exists ::env(LIBERTY_SIDE)]} {
    set corner $::env(LIBERTY_CORNER)
    set model $handoff/iht_[string tolower $corner].lib
    source flow/handoff_setup.tcl
    if {$::env(LIBERTY_SIDE) eq "flat"} {
        read_libraries $corner
        read_verilog $netlist
        link_design iht
        read_spef $handoff/iht.spef
    } else {
        # The model stands in a wrapper with the netlist's ports, which also proves that the two agree.
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
        read_liberty $model
        set channel [open $netlist]
        set ports {}
        set declarations {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
                lappend ports $port
                lappend declarations "$direction $range$port;"
            } elseif {[llength $ports] > 0} {
                break
            }
        }
        close $channel
        set wrapper [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
            check_liberty_[pid].v]
        set channel [open $wrapper w]
        puts $channel "module iht_wrapper ([join $ports {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "iht u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
        puts $channel endmodule
        close $channel
        read_verilog $wrapper
        file delete $wrapper
        link_design iht_wrapper
    }
    set budgeted [constrain $constraints]
    if {$::env(LIBERTY_SIDE) eq "flat"} {
        source $handoff/iht_grade.tcl
    }
    report_checks -path_delay max -format end > /dev/null
    foreach port $budgeted {
        set object [get_ports $port]
        puts [list PORT $port [get_property $object slack_max] [get_property $object slack_min]]
    }
    exit 0
}

# COMPARISON
set problems {}
set rows {}
set compared 0
foreach corner $corners {
    set found [dict create]
    foreach side {flat model} {
        set ::env(LIBERTY_SIDE) $side
        set ::env(LIBERTY_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -threads 4 -no_init -exit [info script] 2>@1} log]} {
            set reasons [lsearch -all -inline -regexp [split $log \n] {Error|error|abnormally|killed}]
            lappend problems "$corner $side: the session failed: [join [lrange $reasons end-2 end] {; }]"
            continue
        }
        foreach line [split $log \n] {
            if {[lindex $line 0] eq "PORT"} {
                dict set found $side [lindex $line 1] [lrange $line 2 3]
            }
        }
        if {![dict exists $found $side]} {
            lappend problems "$corner $side: no port was timed"
        }
    }
    if {[dict size $found] < 2} {
        continue
    }
    set flat [dict get $found flat]
    set model [dict get $found model]
    set high {0 0}
    set low {0 0}
    set high_port {"" ""}
    set low_port {"" ""}
    dict for {port slacks} $flat {
        if {![dict exists $model $port]} {
            lappend problems "$corner: $port has no timing in the model"
            continue
        }
        foreach index {0 1} check {setup hold} {
            set expected [lindex $slacks $index]
            set got [lindex [dict get $model $port] $index]
            if {![string is double -strict $expected] || ![string is double -strict $got]} {
                if {$expected ne $got} {
                    lappend problems "$corner $check: $port is $got in the model and $expected flat"
                }
                continue
            }
            incr compared
            set difference [expr {$got - $expected}]
            if {$difference > [lindex $high $index]} {
                lset high $index $difference
                lset high_port $index $port
            }
            if {$difference < [lindex $low $index]} {
                lset low $index $difference
                lset low_port $index $port
            }
            if {$difference > $optimistic_ps || -$difference > $pessimistic_ps} {
                lappend problems [format "%s %s: %s is %.1f ps in the model and %.1f ps flat" \
                    $corner $check $port $got $expected]
            }
        }
    }
    foreach index {0 1} check {setup hold} {
        lappend rows [format "    %-3s %-5s %4d ports  model %+6.2f ps at most (%s), %+6.2f ps at least (%s)" \
            $corner $check [dict size $flat] [lindex $high $index] [lindex $high_port $index] \
            [lindex $low $index] [lindex $low_port $index]]
    }
}
if {$compared == 0} {
    lappend problems "no port slack was compared"
}

set summary "timing models at [join $corners /] against the flat netlist, at most $optimistic_ps ps optimistic and $pessimistic_ps ps pessimistic, $compared slacks compared"
if {[llength $problems]} {
    puts "check_liberty: FAIL $summary"
    foreach problem [lrange $problems 0 19] {
        puts "    $problem"
    }
    if {[llength $problems] > 20} {
        puts "    ... [expr {[llength $problems] - 20}] more"
    }
} else {
    puts "check_liberty: PASS $summary"
}
puts [join $rows \n]
exit [expr {[llength $problems] > 0}]
