source flow/hb_tile/load.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# DETAILED ROUTE
# The router stops after round 20, its 21st, since rounds count from 0.
# The final stage takes the route as it stands then. From round 20 on the router works through the guides tile by tile
# on one thread: in tile-route-11 rounds 20 to 22 took 15 to 19 minutes
# each and took the violations only from 98 to 80, and round 23 had done
# a tenth of its work after 55 minutes. Left to its default of 64, the make
# signoff run at 3a047dd had 12 violations after round 27 and 11 from
# round 32 to round 43, where it was stopped after five and a half hours.
# A trial may stop sooner (DRT_END_ITER), with the violations left in the
# report.
set rounds [list -droute_end_iter 20]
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
