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

# STANDALONE COPY
# The driving cell loses the name of the library that it was found in, which belongs to one corner,
# so that the file reads at any corner. The derates are not written: the grade script sets them
# for the corner in force.
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set header [list \
    "# Integration constraints of iht, $mode mode, written by flow/handoff_sdc.tcl from" \
    "# constraints/$mode.sdc on the routed database. Source iht_grade.tcl after it."]
set kept {}
set models {}
foreach line $lines {
    regsub { -library \S+} $line {} line
    lappend kept $line
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        continue
    }
    lappend models $line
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
puts "handoff_sdc: $mode, [llength $kept] lines, clock ports $clock_ports"
