detailed_route -check_only -output_drc $results/final_drc.rpt -verbose 0
