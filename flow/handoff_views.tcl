set_thread_count 4
source flow/handoff_setup.tcl

read_libraries {SS FF}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $handoff/iht_func.sdc
source $handoff/iht_grade.tcl

# PARASITICS
# The flow's extraction rules, which serve every corner of the kit.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/iht.spef
read_spef -corner ss $handoff/iht.spef
read_spef -corner ff $handoff/iht.spef

# TIMING ON THE VIEWS
proc worst_slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}
puts [format "handoff_views: setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF" \
    [worst_slack ss max] [worst_slack ss min] [worst_slack ff min]]

# NETLIST WITH PHYSICAL CELLS
write_verilog -include_pwr_gnd $handoff/iht_physical.v
