source flow/hb_dce/load.tcl
source flow/hb_dce/clock_tree.tcl
set stage $::env(HB_STAGE)
set corner $::env(HB_CORNER)
if {![string match 3_* $stage] && ![string match 4_1_* $stage]} {
    set ::clock_tree_built 1
}
open_stage $stage $corner

# PARASITICS
# Placement estimates before global routing, the global routes' guides
# after it, and extraction once the wires are drawn.
if {[string match 3_* $stage] || [string match 4_* $stage]} {
    estimate_parasitics -placement
} elseif {$stage in {5_1_global_route 5_1_gr_repair}} {
    estimate_parasitics -global_routing
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# REPORTS
file mkdir $build/reports
set report $build/reports/timing_${stage}_$corner.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 100 -format end >> $report
if {[info exists ::clock_tree_built]} {
    report_clock_tree $report
}
