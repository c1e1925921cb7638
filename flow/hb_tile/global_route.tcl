source flow/hb_tile/load.tcl
set ::clock_tree_built 1
open_stage 4_1_cts
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# CLOCK ROUTING RULES
# The tree builder gives 354 clock nets a double-spacing rule, and the
# router, where it overflows, relaxes that rule one net per round of 100
# iterations. The rule is taken off here, so that the clock nets compete
# for the channel under the banks on equal terms.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# GLOBAL ROUTE
# The two bank SRAMs stand back to back as a wall 33 um wide over the top
# 42 um of the tile, so every horizontal net between the east edge and the
# datapath passes the channel under them. M4 and M5 carry no cell pins and
# keep all their tracks there. M2 and M3 keep a smaller reserve for pin
# access than the platform's 0.25. At 0.15 the route overflowed by 51 in
# two grid cells at the south edge, with M2 and M3 at 57% and 55%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.0
# Without the cut below, the global route's guides (tile-route-14's flow,
# rebuilt at dadfe6f) fill M2, M3 and M4 together at x = 125 to 170 um,
# y = 35 to 60 um in u_reorder: 77 to 102%, 55 to 93% and 53 to 90% of
# their raw tracks in 5 um squares, up to 274% over the three layers, where
# no square outside holds more than 241%, and M5 carries 6% of the wiring.
# The detailed router left its violations there on every route from
# tile-route-11 to tile-route-14. The cut makes the route take wires around
# the spot and up to M5. With it (tile-route-15) the spot holds at most 80%,
# 75% and 82%, M5 12.7%, and the detailed route left five violations, all
# at the supply grid's via stacks and none in the spot (runs/tile_route.rst);
# the squares beside it at x = 120 to 130 um, y = 60 um rose to 272%.
foreach {layer cut} {M2 0.3 M3 0.3 M4 0.2} {
    set_global_routing_region_adjustment {125 35 170 60} -layer $layer -adjustment $cut
}
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt

# REPAIR ON THE GLOBAL ROUTES
# The placement's wire estimate left register outputs at up to 249 ps of
# slew on the global routes, and setup at -125.4 ps (tile-route-8). With
# the banks at the west end the first route clears in 8 rounds, and an
# incremental route after each repair took about two minutes on the same
# database: slew repair took setup to -102.9 ps with 42 buffers, timing
# repair to -1.7 ps with 38 cells sized up and 8 buffers. Hold repair
# there left -13.7 ps (RSZ-0064).
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_slack_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/global_route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

write_guides $reports/route.guide
save_stage 5_1_global_route
