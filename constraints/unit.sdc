# CLOCK
# A unit synthesized alone for its cell count: the block's clock and grade, inputs from a register,
# outputs into one.
foreach {clock period} {clk 909 ring_clk 10000} {
    if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period $period [get_ports $clock]
    }
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
if {[llength [get_ports -quiet scan_en]]} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/grade.tcl

# PORTS
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk ring_clk}} {
        lappend data_inputs $port
    }
}
set reference [lindex [all_clocks] 0]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 5 [all_outputs]
set_input_delay 60 -clock $reference $data_inputs
set_output_delay 0 -clock $reference [all_outputs]
