source flow/hb_tile/load.tcl
open_stage 2_5_pins

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# HIGH-FANOUT NETS
# scan_en reaches every flop. It and any other net past the threshold get a
# buffer tree, clustered by the rough placement of the pin stage, since
# repair_design would chain buffers along them. Built before placement, the
# trees also keep these nets from dominating timing-driven placement.
source flow/common/fanout_tree.tcl
build_fanout_trees $fanout_tree_threshold [[ord::get_db] findMaster $fanout_tree_buffer] $fanout_group_size

# Buffers that timing-driven placement tries out are dropped again, since
# repair runs in the detailed placement stage.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
