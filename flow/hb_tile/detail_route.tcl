source flow/hb_tile/load.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# DETAILED ROUTE
# A trial route may stop after a few rounds (DRT_END_ITER), with the
# violations left in the report, to reach GDS and sign-off early.
set rounds {}
if {[info exists ::env(DRT_END_ITER)]} {
    set rounds [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route \
    -output_drc $reports/detail_route_drc.rpt -output_maze $build/logs/5_2_maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$rounds

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this can only pass.
check_antennas -report_file $reports/antenna.rpt

if {![design_is_routed -verbose]} {
    utl::error FLW 40 "Unrouted nets remain after detailed routing."
}

report_design_area

save_stage 5_2_detail_route
