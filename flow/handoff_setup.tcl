set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF_DIR)

# HOOKS
# As in the layout stages: a setting of the layout tool's own stands in a hook under FLOW_HOOKS.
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

# TIMING LIBRARIES
# The flow's pair (SS and FF) loads as named corners, a single corner plainly. A view is written
# with one corner alone, because a session with several mixes their derates and, in the timing
# model, their delays.
proc read_libraries {corners} {
    global platform
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}[string tolower $corners]
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner [string tolower $corner]]
        }
        foreach vt {LVT RVT SLVT} {
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
            read_liberty {*}$option $platform/lib/NLDM/$macro.lib
        }
    }
}
