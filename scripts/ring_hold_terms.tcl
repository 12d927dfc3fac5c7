# SETTINGS
# HANDOFF_DIR holds the views, HOLD_CORNER the corner and HOLD_TIMER the timer that runs this
# session: "sta" times the flat netlist as the timing model check does, "flow" times the final
# database (HANDOFF_DB) as the model writer reads it. With HOLD_HOOK set, the flow session first
# takes that hook's settings, as the model writer does. Each ring input's worst hold path is printed
# in full between PORT and END lines.
foreach variable {HANDOFF_DIR HOLD_CORNER HOLD_TIMER FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        puts "ring_hold_terms: $variable is not set"
        exit 2
    }
}
set corner $::env(HOLD_CORNER)
source flow/handoff_setup.tcl
read_libraries $corner
if {$::env(HOLD_TIMER) eq "sta"} {
    read_verilog $handoff/iht.v
    link_design iht
} else {
    read_db $::env(HANDOFF_DB)
    if {[info exists ::env(HOLD_HOOK)] && ![hook $::env(HOLD_HOOK)]} {
        puts "ring_hold_terms: hook $::env(HOLD_HOOK) asked for without FLOW_HOOKS"
        exit 2
    }
}
read_spef $handoff/iht.spef

# PORT CONDITIONS
# As in the timing model check: the models' constraints, with a port delay of 0 on every input of the
# ring clock.
set ring_inputs {}
set channel [open $handoff/work/iht_func_models.sdc]
foreach line [split [read $channel] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load) } $line]} {
        uplevel #0 $line
    } elseif {[regexp {^set_input_delay .*-clock \[get_clocks \{ring_clk\}\].*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        if {$port ni $ring_inputs} {
            lappend ring_inputs $port
        }
    }
}
close $channel
if {[llength $ring_inputs] == 0} {
    puts "ring_hold_terms: no input on the ring clock in the models' constraints"
    exit 2
}
foreach port $ring_inputs {
    set_input_delay 0 -clock ring_clk [get_ports $port]
}
source $handoff/iht_grade.tcl

# PATHS
foreach port [lsort -dictionary $ring_inputs] {
    puts "PORT $port"
    report_checks -path_delay min -from [get_ports $port] -group_path_count 100 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format full_clock_expanded -digits 3
    puts "END $port"
}
exit 0
