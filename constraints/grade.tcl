# CORNERS
# Each cell library of the kit carries its corner in its name (SS, TT or FF). A library without a
# corner is a typical-only view, which only the SRAM macros have.
set grade_corners {}
set grade_typical_only {}
foreach grade_library [get_libs *] {
    set grade_name [get_name $grade_library]
    if {[regexp {_(SS|TT|FF)_} $grade_name -> grade_corner]} {
        lappend grade_corners $grade_corner
    } else {
        lappend grade_typical_only {*}[get_lib_cells $grade_name/*]
    }
}
if {![llength $grade_corners]} {
    error "grade: the session holds no SS, TT or FF library of the kit"
}

# DERATES
# Every corner gets 5% on-chip variation on cells and nets, and 10% on the typical-only macros.
# SS adds 5% late on every cell arc for end of life, macros included. FF adds 3% late on clock
# paths, which is where the capture clock of a hold check is timed. A session that loads several
# corners takes the sum of their additions, which only tightens each one.
set grade_cell_late 1.05
set grade_clock_late 0.0
if {"SS" in $grade_corners} {
    set grade_cell_late [expr {$grade_cell_late + 0.05}]
}
if {"FF" in $grade_corners} {
    set grade_clock_late 0.03
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -data -cell_delay $grade_cell_late
set_timing_derate -late -data -net_delay 1.05
set_timing_derate -late -clock -cell_delay [expr {$grade_cell_late + $grade_clock_late}]
set_timing_derate -late -clock -net_delay [expr {1.05 + $grade_clock_late}]
if {[llength $grade_typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $grade_typical_only
    set_timing_derate -late -cell_delay [expr {$grade_cell_late + 0.05}] $grade_typical_only
}

# TRANSITION
# The kit's own limit is the lowest default_max_transition in the headers of its Liberty files
# (320 ps in ASAP7). Compressed files are read where the interpreter has zlib.
set grade_kit_ps 1e9
if {[info exists ::env(PLATFORM_DIR)]} {
    set grade_kit_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
    set grade_kit_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set grade_kit_dir ""
}
foreach grade_library [get_libs *] {
    set grade_head ""
    set grade_path $grade_kit_dir/lib/NLDM/[get_name $grade_library].lib
    if {[file readable $grade_path]} {
        set grade_channel [open $grade_path]
        set grade_head [read $grade_channel 8000]
        close $grade_channel
    } elseif {[file readable $grade_path.gz] && [llength [info commands zlib]]} {
        set grade_channel [open $grade_path.gz rb]
        zlib push gunzip $grade_channel
        set grade_head [read $grade_channel 8000]
        close $grade_channel
    }
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $grade_head -> grade_value]} {
        if {[regexp {time_unit\s*:\s*"1ns"} $grade_head]} {
            set grade_value [expr {$grade_value * 1000.0}]
        }
        set grade_kit_ps [expr {min($grade_kit_ps, $grade_value)}]
    }
}
# The flow's stages read the clock-path limit, in ps, from ::clock_path_slew_ps.
set ::clock_path_slew_ps [expr {min(60.0, $grade_kit_ps)}]
set_max_transition [expr {min(90.0, $grade_kit_ps)}] [current_design]
set_max_transition -clock_path $::clock_path_slew_ps [all_clocks]

# CLOCK LAYERS
# A setting for the router rather than a constraint: clock nets above the last buffer level, which
# reach no register, are routed on M5 to M7. The flow's stages apply it from this variable.
set ::clock_trunk_layers M5-M7
