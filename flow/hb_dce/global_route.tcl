source flow/hb_dce/load.tcl
source flow/hb_dce/route_over_tiles.tcl
source flow/hb_dce/clock_tree.tcl
set ::clock_tree_built 1
open_stage 4_3_hold

file mkdir $build/reports

# HOLD AT SS
# Hold is repaired at FF in a session of its own. At SS the derates act on
# a longer tree, and the phase register's input, whose clock comes through
# some 40 delay buffers, still missed by 75 ps there (top-cts-1). The few
# misses at SS are repaired here, ahead of routing.
estimate_parasitics -placement
report_worst_slack -min
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose} message]} {
    utl::warn FLW 71 "Hold repair at SS stopped: $message"
}
detailed_placement -max_displacement {500 150}
check_placement -verbose

# GLOBAL ROUTE
# Signals stay on M2 to M7, since M8 and M9 carry the grid alone. Each round
# of rip-up takes over a minute at this size. Three rounds left 1,058
# overflow on top-route-1 and ten left 561, which the detailed router could
# not settle, so the router now gets thirty. Overflow that is still left is
# reported, and the stage goes on so that its map can be read.
#
# The worst nets by slack (5%) get their layers first, on the layers of
# least resistance. Without that, the router left long nets of the load
# path on M2 and M4 in the middle channel (top-route-8). top-route-8's tree
# routed so went from -166.7 to -66.1 ps and from 95 to 14 overflow
# (gr-trial-1, at 4 threads in place of 6).
route_block $build/reports/global_route_congestion.rpt

# Repair on these routes is a trial outside the chain (gr_repair.tcl, make
# top-gr-repair). It has to run in a session of its own, because once the
# tiles' route copies have been swapped in and out, repair_design stops
# with EST-0104 (gr-repair-3).

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $build/reports/global_route_electrical.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/global_route_setup.txt
report_checks -path_delay max -group_path_count 200 -format end >> $build/reports/global_route_setup.txt
report_clock_tree $build/reports/clock_tree.txt

save_stage 5_1_global_route
