set_thread_count 4
source flow/handoff_setup.tcl
set mode $::env(HANDOFF_MODE)

# DESIGN AND CONSTRAINTS
# Read as the flow's last stage reads them: both corners, the tree built, clocks propagated. The
# port budgets then count from the register that the sign-off helper picks at the mean clock
# arrival, and the written file names that register's clock pin.
read_libraries {SS FF}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $handoff/work
set written $handoff/work/iht_$mode.written.sdc
write_sdc -digits 6 $written

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# SCAN ENABLE IN SHIFT MODE
# OpenSTA takes a clock gate whose test enable is held at 1 for a constant clock, and leaves every
# register behind the gate without one. The shift-mode file therefore holds scan_en at 1 on the scan
# flops' SE pins, which the port's case analysis reaches, and leaves the gates' test enable free:
# the gates pass the clock in shift mode either way.
set enable_pins {}
set gate_pins 0
if {$mode eq "shift"} {
    foreach pin [get_pins */SE] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr gate_pins
            continue
        }
        if {[sta::pin_sim_logic_value $pin] ne "1"} {
            error "handoff_sdc: [get_full_name $pin] is not held at 1 by the scan enable"
        }
        lappend enable_pins "\[get_pins {[get_full_name $pin]}\]"
    }
    if {[llength $enable_pins] == 0 || $gate_pins == 0} {
        error "handoff_sdc: [llength $enable_pins] scan flop and $gate_pins clock gate SE pins found"
    }
}
set port_case "set_case_analysis 1 \[get_ports {scan_en}\]"

# STANDALONE COPY
# The driving cell loses the name of the library that it was found in, which belongs to one corner,
# so that the file reads at any corner. The derates are left out: the session holds the SS and FF
# derates added together, and the grade script sets them for the corner in force.
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set header [list \
    "# Integration constraints of iht, $mode mode, written by flow/handoff_sdc.tcl from" \
    "# constraints/$mode.sdc on the routed database. Source iht_grade.tcl after it."]
set kept {}
set models {}
set replaced 0
set derates 0
foreach line $lines {
    regsub { -library \S+} $line {} line
    if {[string match "set_timing_derate *" $line]} {
        incr derates
        continue
    }
    if {$mode eq "shift" && $line eq $port_case} {
        lappend kept "set_case_analysis 1 \[list [join $enable_pins "\\\n    "]\]"
        incr replaced
        continue
    }
    lappend kept $line
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        continue
    }
    lappend models $line
}
if {$mode eq "shift" && $replaced != 1} {
    error "handoff_sdc: the written file holds the scan enable's case analysis $replaced times"
}
set channel [open $handoff/iht_$mode.sdc w]
puts $channel [join [concat $header $kept] \n]
close $channel

# MODEL CONSTRAINTS
# The timing models are written without a driving cell on the clock ports, which the writer would
# otherwise count into every arc.
if {$mode eq "func"} {
    set channel [open $handoff/work/iht_func_models.sdc w]
    puts $channel [join $models \n]
    close $channel
}
puts "handoff_sdc: $mode, [llength $kept] lines, $derates derates left out, clock ports $clock_ports[expr {$mode eq "shift" ? ", scan enable on [llength $enable_pins] SE pins, $gate_pins clock gates left free" : ""}]"
