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
global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt

# Slew and capacitance are repaired at the tree stage only. Repair buffers
# added here needed a second route: incremental, it had not ended after
# 15 minutes, and in full it ended with 155 overflow where the first had
# none, since this tile's first route needs about 30 rounds against
# overflow. Timing and the electrical rules left open here are repaired on
# the routed database.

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
