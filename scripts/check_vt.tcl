set slvt_limit_pct 28.0

# DESIGN
# NETLIST_FILE (with TOP, default iht) or DEF_FILE
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set lef_files [list \
    $platform_lef/asap7_tech_1x_201209.lef \
    $platform_lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_lef/fakeram_256x64.lef \
    $platform_lef/fakeram7_64x256.lef \
    $platform_lef/fakeregfile_64x64.lef]
foreach lef $lef_files {
    read_lef $lef
}
if {[info exists ::env(NETLIST_FILE)]} {
    set source $::env(NETLIST_FILE)
    read_verilog $source
    link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "iht"}]
} elseif {[info exists ::env(DEF_FILE)]} {
    set source $::env(DEF_FILE)
    read_def $source
} else {
    puts "check_vt: set NETLIST_FILE or DEF_FILE"
    exit 2
}

# COUNT
# Fill, decap and tap cells are physical only and are left out of both counts.
set counts [dict create SL 0 L 0 R 0 macro 0 other 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
        continue
    }
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
if {$total == 0} {
    puts "vt           FAIL  [file tail $source] holds no instance"
    exit 1
}

# VERDICT
set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [format "SLVT %.1f%% of %d instances (SLVT %d, LVT %d, RVT %d, macros %d, other %d; %d fill, decap and tap cells not counted; limit %.0f%%)" \
    $share $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] \
    [dict get $counts macro] [dict get $counts other] $physical $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
    puts "vt           FAIL  $summary"
    exit 1
}
puts "vt           PASS  $summary"
exit 0
