source flow/hb_dce/load.tcl
set ::clock_tree_built 1
open_stage 5_1_gr_repair

file mkdir $build/reports

# DETAILED ROUTE
# The router follows the global route's guides, kept in the database, on
# the layers that set_routing_layers gives. Its first round alone takes
# about an hour at this size. The router stops after ten rounds, since
# on top-route-6 each later round took ten minutes and removed a tenth of
# the markers. A trial may stop sooner (DRT_END_ITER), with the markers
# left in the report.
set rounds 10
if {[info exists ::env(DRT_END_ITER)]} {
    set rounds $::env(DRT_END_ITER)
}
# The violations are written after every round, so that a run stopped
# midway still shows where they are.
detailed_route -droute_end_iter $rounds \
    -output_drc $build/reports/detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1

# The stage is saved ahead of the extraction for the reports, because
# extraction encodes every net's wires again, chained through their vias.
# The routed tile's DEF shrank from 76 MB to 44 MB so, and the detailed
# router read such wires as some two million violations (tile-route-8).
# top-route-6 was saved after extraction, and its GDS has 29,389 V1
# enclosure markers that the tile's does not.
save_stage 5_2_detail_route

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min
