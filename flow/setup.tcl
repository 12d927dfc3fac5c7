set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)

# HOOKS
# A step that the layout tool takes with commands or options of its own stands in a hook under
# FLOW_HOOKS. Without hooks the plain command at the call runs instead, or the step is left out.
proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return 0
    }
    set script $::env(FLOW_HOOKS)/$name.tcl
    if {![file exists $script]} {
        error "hook $name: $script is missing"
    }
    uplevel 1 [list source $script]
    return 1
}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# TIMING LIBRARIES
# SS for setup and FF for hold, each in all three flavours, the macros last: the first library sets
# the units (ps and fF). The macros have a typical view only, which serves both corners. With both
# corners loaded the grade adds up the derates of each, which only tightens either.
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# CELLS FOR REPAIR
# As in synthesis, but scan flops may be resized once they are in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# WIRES AND LAYERS
source $platform/setRC.tcl

# CLOCK TRUNKS
# A clock net that also reaches a clock gate counts as a leaf for the router, which then gives it
# the signal layers. Every net that feeds a clock buffer, directly or behind clock gates, is held to
# the trunk layers by name.
proc feeds_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            return 1
        }
        if {[string match ICG* $master] && [feeds_buffer [[$inst findITerm GCLK] getNet]]} {
            return 1
        }
    }
    return 0
}
proc hold_clock_trunks {} {
    set block [ord::get_db_block]
    global trunk_nets
    set trunk_nets {}
    set pending [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {![feeds_buffer $net]} continue
        lappend trunk_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    puts "clock trunks: [llength $trunk_nets] nets held to $::clock_trunk_layers"
    uplevel 1 {hook trunk_layers}
}
