# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: no scan shift, and the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/grade.tcl

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# sample and channel streams
set stream_inputs [get_ports -filter "direction == input" {smp_* chn_*}]
set stream_outputs [get_ports -filter "direction == output" {smp_* chn_*}]
set_input_delay {*}$core -max 365 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 365 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# decisions
set decision_inputs [get_ports -filter "direction == input" dec_*]
set decision_outputs [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$core -max 455 $decision_inputs
set_input_delay {*}$core -min 0 $decision_inputs
set_output_delay {*}$core -max 455 $decision_outputs
set_output_delay {*}$core -min 0 $decision_outputs

# threshold ring
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan chains
# The chains are stitched in the layout, so their ports carry flop data in this mode too. Chains 0
# to 7 keep the streams' budget on the west edge, and chain 8 the ring's.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 365 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 365 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_n and ring_rst_n are asynchronous. Each is bounded to one core period from its port to the
# first stage of its two-flop synchronizer, with no hold check there. Their paths through the
# synchronizers' test bypass carry nothing while test_mode is low, and only shift mode times them.
set reset_first_stages [get_cells {u_rst_sync.meta* u_ring_rst_sync.meta*}]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_first_stages

source constraints/crossings.sdc
