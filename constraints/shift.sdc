# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every chain shifts, and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/grade.tcl

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port at 100 MHz, with 4.5 ns on each side against the clock
# of the port's domain: chain 8 and the ring ports are on ring_clk, the rest on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk domain
set core_ports {smp_* chn_* dec_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7]}
set core_inputs [get_ports -filter "direction == input" $core_ports]
set core_outputs [get_ports -filter "direction == output" $core_ports]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring_clk domain
set ring_ports {ring_in_* ring_out_* scan_in[8] scan_out[8]}
set ring_inputs [get_ports -filter "direction == input" $ring_ports]
set ring_outputs [get_ports -filter "direction == output" $ring_ports]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# test_mode hands rst_n and ring_rst_n straight to the registers. The tester holds them inactive
# while the chains shift, so they are bounded within the tester's 4.5 ns and have no hold check.
set_max_delay 4500 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# rst_n also gates smp_ready, chn_ready and dec_valid combinationally in test_mode. The tester
# changes rst_n at a shift edge and the neighbour samples the port 4.5 ns before the next one, so
# the path has 10 ns less the port's 4.5 ns output budget.
set_max_delay 5500 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_ports {smp_ready chn_ready dec_valid}]

source constraints/crossings.sdc
