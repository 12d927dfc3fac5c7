# ELECTRICAL CHECK OF THE ROUTED DESIGN
# One mode a run (CHECK_MODE func or shift): that mode's SDC on the extracted wires, at SS and FF,
# and every pin's slew, load and fanout against the SDC's and the libraries' limits, the SDC's
# clock-path limit on the pins of the clock network included. It writes
# final_electrical_<mode>.rpt as "key value" lines, which flow-ci fails on unless each is 0, the
# pins over a limit in final_electrical_<mode>_pins.rpt, and the clock network's worst slew.
source flow/setup.tcl

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
if {$mode ni {func shift}} {
    error "check_electrical: CHECK_MODE is '$mode', not func or shift"
}
set report $results/final_electrical_$mode.rpt
file delete $report $results/final_electrical_${mode}_pins.rpt

read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {![info exists ::clock_path_slew_ps]} {
    error "check_electrical: constraints/$mode.sdc set no clock-path slew limit (::clock_path_slew_ps)"
}
if {![llength [all_clocks]]} {
    error "check_electrical: constraints/$mode.sdc created no clock"
}
set_propagated_clock [all_clocks]
if {![hook extract]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# COUNTS
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2 \
    > $results/final_electrical_${mode}_pins.rpt

# CLOCK NETWORK
# The worst slew on any pin that a clock reaches as a clock (tree cells, clock gates, register and
# macro clock pins), and the number of such pins above the clock-path limit, counted here apart from
# the timer's own count.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
        lappend clock_pins $pin
    }
}
if {![llength $clock_pins]} {
    error "check_electrical: no pin of the clock network found"
}
set worst 0.0
set worst_pin ""
set clock_over 0
foreach pin $clock_pins {
    set value [get_property $pin slew_max]
    if {$value > $::clock_path_slew_ps} {
        incr clock_over
    }
    if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
    }
}

set lines [format "${mode}_slew_violations %d\n${mode}_capacitance_violations %d\n${mode}_fanout_violations %d\n${mode}_clock_pins_over_clock_limit %d" \
    $slew $capacitance $fanout $clock_over]
puts $lines
puts [format "electrical %s: %d pins over a slew limit, %d over a load limit, %d over a fanout limit; clock network worst %.2f ps of %.1f at %s (%d pins)" \
    $mode $slew $capacitance $fanout $worst $::clock_path_slew_ps $worst_pin [llength $clock_pins]]
set channel [open $report w]
puts $channel $lines
close $channel
