source flow/hb_tile/load.tcl
open_stage 3_2_scan_stitch

set block [ord::get_db_block]
estimate_parasitics -placement

# An unconstrained endpoint or an unclocked register stops the flow.
if {![check_setup -verbose]} {
    utl::error FLW 30 "check_setup found logic that the constraints do not cover."
}

# HIGH-FANOUT NETS
# The trees are built again from the placed loads, since placement spreads
# the buffers of the first ones.
source flow/common/fanout_tree.tcl
remove_fanout_trees
build_fanout_trees $fanout_tree_threshold [[ord::get_db] findMaster $fanout_tree_buffer] $fanout_group_size
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_slack_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

# LEGALIZATION
detailed_placement

# Legalization moves cells by up to a few um, so repair runs once more on
# the legal positions.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_slack_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[string match SDF* [$master getName]]} { incr flops }
}
utl::report "Placed: $cells cells, $flops scan flops, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% ($slvt)"

save_stage 3_3_detail_place
