source flow/hb_dce/load.tcl
set ::clock_tree_built 1
open_stage 4_2_cts FF

file mkdir $build/reports

# HOLD REPAIR AT FF
# This session reads the fast corner alone, so axi_clk gets the fast
# latency up to its gate. Setup is repaired at SS again after global routing.
estimate_parasitics -placement
report_worst_slack -min

# The placed tile's views give a clock pin of about 1 pF, so the tiles'
# pins and the registers are balanced some 850 ps deep at SS, with little
# common path. The derates on that depth leave holds that may take more
# buffers than the budget. Repair then stops short, and the reports below
# show what is left.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose} message]} {
    utl::warn FLW 70 "Hold repair stopped: $message"
}
detailed_placement -max_displacement {500 150}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/hold_ff.txt
report_checks -path_delay min -group_path_count 200 -format end >> $build/reports/hold_ff.txt

save_stage 4_3_hold
