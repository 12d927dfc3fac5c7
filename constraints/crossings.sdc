# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Data cross only in the threshold pull: into the request and
# acknowledge synchronizers, and into the transfer register and the error snapshot, which are
# captured while the handshake holds them still. Each crossing is bounded to one core period, so a
# word settles well before the two-flop acknowledge lets it be captured, and has no hold check.
# The endpoints are found by tracing from the small ring domain: ring registers that reach core
# registers, and core registers that reach ring registers.
set crossing_bound 909
set ring_registers [all_registers -clock ring_clk]

set core_data_pins {}
foreach pin [all_registers -clock clk -data_pins] {
    dict set core_data_pins [get_full_name $pin] 1
}
set into_core {}
foreach pin [get_fanout -from [all_registers -clock ring_clk -output_pins] -endpoints_only] {
    if {[dict exists $core_data_pins [get_full_name $pin]]} {
        lappend into_core $pin
    }
}

set core_cells {}
foreach cell [all_registers -clock clk] {
    dict set core_cells [get_full_name $cell] 1
}
set from_core {}
foreach pin [get_fanin -to [all_registers -clock ring_clk -data_pins] -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [dict exists $core_cells [get_full_name $cell]]} {
        lappend from_core $cell
    }
}
if {![llength $into_core] || ![llength $from_core]} {
    error "crossings: found no path between clk and ring_clk registers"
}

# ring_clk to clk: the request synchronizer's first stage, the transfer register
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_registers -to $into_core
set_false_path -hold -from $ring_registers -to $into_core

# clk to ring_clk: the acknowledge synchronizer's first stage, the error snapshot
set_max_delay $crossing_bound -ignore_clock_latency -from $from_core -to $ring_registers
set_false_path -hold -from $from_core -to $ring_registers
