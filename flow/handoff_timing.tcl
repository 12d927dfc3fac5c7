source flow/setup.tcl
set_thread_count 4
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# DESIGN, CONSTRAINTS AND PARASITICS
# The final database timed as the flow's last stage times it: both corners, the tree built, clocks
# propagated and the flow's own extraction. The constraint checks hold the views to these paths.
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {![hook extract]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# WORST SLACK
# Timed before the reports, so that the tool's messages of the first update stay out of them. The
# flow closes its timing with the layout tool's joint reading of a gate's inputs that carry one
# signal, and these figures must be the flow's own. The views' timer takes such inputs one by one,
# so the paths that the views are held to, and their worst slacks, are timed that way after.
proc worst_slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}
set joint [list [worst_slack ss max] [worst_slack ss min] [worst_slack ff min]]
hook model_inputs
set worst [list [worst_slack ss max] [worst_slack ss min] [worst_slack ff min]]

# WORST PATHS
# A hundred paths from every path group, one to an endpoint, sorted by slack: the first hundred are
# the hundred worst endpoints of the check.
file mkdir $handoff/work
set prefix $handoff/work/flow_$mode
set options {-group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded
    -fields input_pin -digits 3}
report_checks -path_delay max -scenes ss {*}$options > ${prefix}_setup_ss.rpt
report_checks -path_delay min -scenes ss {*}$options > ${prefix}_hold_ss.rpt
report_checks -path_delay min -scenes ff {*}$options > ${prefix}_hold_ff.rpt

# The slack files are written last, so that they stand for a complete run.
set channel [open ${prefix}_joint_slack.rpt w]
puts $channel [format "setup_ss_wns_ps %.3f\nhold_ss_wns_ps %.3f\nhold_ff_wns_ps %.3f" {*}$joint]
close $channel
set channel [open ${prefix}_slack.rpt w]
puts $channel [format "setup_ss_wns_ps %.3f\nhold_ss_wns_ps %.3f\nhold_ff_wns_ps %.3f" {*}$worst]
close $channel
puts [format "handoff_timing: %s, joint reading setup %.3f ps at SS, hold %.3f ps at SS and %.3f ps at FF" \
    $mode {*}$joint]
puts [format "handoff_timing: %s, inputs one by one setup %.3f ps at SS, hold %.3f ps at SS and %.3f ps at FF" \
    $mode {*}$worst]
