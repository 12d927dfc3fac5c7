source flow/setup.tcl

read_db $results/floorplan.odb
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock $::clock_trunk_layers

# PORT BUFFERS
# Every port that switches gets a buffer of its own; the clocks get theirs from the tree.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.65

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_design

# DETAILED PLACEMENT
# Legalizing moves cells, so timing is repaired once more on the legal places and legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results/place_slack.rpt
report_tns -digits 1 >> $results/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.rpt

set stage place
source flow/report_area.tcl

write_db $results/place.odb
write_def $results/place.def
