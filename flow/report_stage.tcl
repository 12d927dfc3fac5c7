# TIMING
# Setup at SS and hold at both corners, in ps, as "key value" lines for the make targets. The stage
# sets its parasitics first.
proc corner_slack {corner side} {
    set scene [sta::find_scene $corner]
    list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}
lassign [corner_slack ss max] setup_wns setup_tns
lassign [corner_slack ss min] hold_ss_wns hold_ss_tns
lassign [corner_slack ff min] hold_ff_wns hold_ff_tns
set timing [format "setup_ss_wns_ps %.1f\nsetup_ss_tns_ps %.1f\nhold_ss_wns_ps %.1f\nhold_ss_tns_ps %.1f\nhold_ff_wns_ps %.1f\nhold_ff_tns_ps %.1f" \
    $setup_wns $setup_tns $hold_ss_wns $hold_ss_tns $hold_ff_wns $hold_ff_tns]
puts $timing
set channel [open $results/${stage}_slack.rpt w]
puts $channel $timing
close $channel

report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $results/${stage}_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $results/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_electrical.rpt

source flow/report_area.tcl
