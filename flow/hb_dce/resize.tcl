source flow/hb_dce/load.tcl
open_stage 3_3_scan_stitch

# CENTER COLUMN REGION
# The region has placed the crossbars, run control and the core reset
# synchronizer in global placement.
# It goes now, so that repair can put buffers where the wires need them and
# the legalizer does not keep taps and repair buffers out of the column.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

source flow/hb_dce/off_tiles.tcl
# Timing-driven placement's buffers too stand over the tiles.
move_cells_off_tiles
estimate_parasitics -placement

# ELECTRICAL REPAIR
# An output port has no transition limit, so a wire of several hundred um to
# the west edge would stay unbuffered. A 250 um limit on wire length buffers
# those wires too.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 250
move_cells_off_tiles
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
move_cells_off_tiles
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns

save_stage 3_4_resize
