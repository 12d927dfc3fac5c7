set_thread_count 4
source flow/handoff_setup.tcl
set corner $::env(HANDOFF_CORNER)
set name iht_[string tolower $corner]

read_libraries $corner
read_db $::env(HANDOFF_DB)
read_spef $handoff/iht.spef
read_sdc $handoff/work/iht_func_models.sdc
source $handoff/iht_grade.tcl

# INPUTS THAT SHARE A SIGNAL
# The layout stages time the inputs of a gate that carry the same signal as switching together. The
# models take them one by one, as flat timing of the netlist does: read together, they made the
# ring inputs' hold up to 16.4 ps tighter in the model than flat (r26, integration notes).
hook model_inputs

set written $handoff/work/$name.written.lib
write_timing_model -library_name $name $written

# CLOCK-TO-OUTPUT DERATES
# The model writer derates the setup and hold checks at the inputs but leaves the clock-to-output
# arcs at their plain delays, 50 ps short of the derated time at SS. Those arcs are scaled here:
# the late ones by the largest late derate in force (cells, or the clock path at FF) and the early
# ones (the groups with an sdf_cond) by the early derate. That is a few ps pessimistic where nets or
# the data path carry a smaller late derate.
set late_scale [expr {$grade_cell_late + $grade_clock_late}]
set early_scale 0.95
proc scaled {line factor} {
    foreach quoted [regexp -all -inline {"[^"]*"} $line] {
        set numbers [lmap value [split [string trim $quoted \"] ,] {format %.2f [expr {$value * $factor}]}]
        set line [string map [list $quoted "\"[join $numbers ,]\""] $line]
    }
    return $line
}
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set output 0
set edge 0
set early 0
set table 0
set arcs 0
set patched {}
foreach line $lines {
    if {[regexp {^\s*pin\(} $line]} {
        set output 0
    } elseif {[regexp {^\s*direction : output;} $line]} {
        set output 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set edge 0
        set early 0
    } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line]} {
        set edge $output
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        set early 1
    } elseif {$edge && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set table 1
        incr arcs
    } elseif {[regexp {^\s*\}} $line]} {
        set table 0
    } elseif {$table} {
        set line [scaled $line [expr {$early ? $early_scale : $late_scale}]]
    }
    lappend patched $line
}
if {$arcs == 0} {
    error "handoff_model: no clock-to-output arc found in $written"
}
set channel [open $handoff/$name.lib w]
puts $channel "/* Timing model of iht at $corner, functional mode, with the grade: written by"
puts $channel "   flow/handoff_model.tcl, clock-to-output arcs scaled by $late_scale late and $early_scale early. */"
puts $channel [join $patched \n]
close $channel
puts "handoff_model: $corner, $arcs clock-to-output tables scaled by $late_scale late and $early_scale early"
