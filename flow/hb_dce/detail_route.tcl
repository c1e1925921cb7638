source flow/hb_dce/load.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route

file mkdir $build/reports

# DETAILED ROUTE
# The router follows the global route's guides, kept in the database, on
# the layers that set_routing_layers gives. Its first round alone takes
# about a quarter of an hour at this size, and for now it is the only one.
detailed_route -droute_end_iter 1 \
    -output_drc $build/reports/detail_route_drc.rpt -verbose 1

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage 5_2_detail_route
