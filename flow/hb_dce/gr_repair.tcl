source flow/hb_dce/load.tcl
source flow/hb_dce/route_over_tiles.tcl
source flow/hb_dce/clock_tree.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route

file mkdir $build/reports

# REPAIR ON THE GLOBAL ROUTES
# Placement estimates every wire at the global route's mean layer mix
# (load.tcl), which is optimistic for nets on M2 and M3 alone, such as the
# scan enable's tree in the center column: top-route-13's first route had
# 982 slew violations, 797 of them on crossbar pins. They are repaired on
# these routes, and the block is then routed again in full, because the
# incremental route stops with GRT-0183 on this design (gr-repair-3). On
# top-route-13 that left 79 violations and no overflow, in seven minutes.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,buffer"
# Hold at SS again: the phase register's input, repaired on placement
# estimates ahead of the first route (global_route.tcl), missed by 30.7 ps
# on top-route-20's routes, and a repair here mended it (gr-repair-5).
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 1 -verbose} message]} {
    utl::warn FLW 72 "Hold repair at SS on the global routes stopped: $message"
}
source flow/hb_dce/off_tiles.tcl
move_cells_off_tiles
detailed_placement -max_displacement {500 150}
check_placement -verbose

# SECOND ROUTE
route_block $build/reports/gr_repair_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $build/reports/gr_repair_electrical.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/gr_repair_setup.txt
report_checks -path_delay max -group_path_count 200 -format end >> $build/reports/gr_repair_setup.txt
report_clock_tree $build/reports/gr_repair_clock_tree.txt

save_stage 5_1_gr_repair
