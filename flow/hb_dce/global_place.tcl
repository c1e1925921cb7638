source flow/hb_dce/load.tcl
open_stage 3_1_pins

# AXI CLOCK
# axi_clk is defined on the divider gate's output, and electrical repair
# would otherwise copy the gate for the far AXI registers, whose copy
# carries core_clk. The net stays untouched until the tree stage frees it.
set_dont_touch [get_nets -of_objects [get_pins u_clock_div2/u_gate/u_icg/GCLK]]

# PORT BUFFERS
# The north ports stand over the tiles, where there are no rows. Their
# buffers are added before placement, which moves them to the rows nearest
# the tile pins.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# CENTER COLUMN REGION
# Two loops read registers that also feed the tiles: each crossbar's
# arbiters pop its eight input queues in the cycle that they grant, and run
# control sums the eight tiles' pixel counts through one multiplexer. Left
# free, the placer pulls those registers toward their tiles and the loops
# cross the strip twice, so both units are fenced into the center column
# for global placement. The core reset synchronizer joins them, because it
# reaches every tile in one cycle and the end tiles are half the strip away
# from the center but all of it from the west edge. The fence reaches 55 um
# either side of the middle channel, which keeps each loop inside a box of
# about 70 by 110 um. At 45 um the column's cells, with the tree's hold
# buffers, covered mostly 55 to 70% of its area and up to 80% after the
# repair on the global routes, and the router's violations gathered where
# it was densest (top-route-17). At 55 um they cover mostly 40 to
# 60%, up to 76%, for 13.7 ps of setup on the global routes (top-route-19).
#
# The load path stays out of the fence. It takes the head on its own
# registers, and its side and spare entries (about 2,000 cells) left 119
# overflow in the center column's M5 and M7 when they were fenced
# (top-route-11). Free, they spread along the middle channel toward the
# tiles that they feed.
set block [ord::get_db_block]
set tile_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
set west_edge [lindex [lsort -integer [lmap box $tile_boxes { $box xMax }]] 3]
set east_edge [lindex [lsort -integer [lmap box $tile_boxes { $box xMin }]] 4]
set south_top [lindex [lsort -integer [lmap box $tile_boxes { $box yMax }]] 0]
set north_bottom [lindex [lsort -integer [lmap box $tile_boxes { $box yMin }]] end]
set middle [expr {($south_top + $north_bottom) / 2}]
set halo [ord::microns_to_dbu 1.08]
set reach [ord::microns_to_dbu 55.0]

set region [odb::dbRegion_create $block center_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$west_edge + $halo}] [expr {$middle - $reach}] \
    [expr {$east_edge - $halo}] [expr {$middle + $reach}]
set group [odb::dbGroup_create $region center_column]
foreach inst [$block getInsts] {
    if {[regexp {^(u_xbar\d|u_run_control|u_core_reset_sync)/} [$inst getName]]} {
        $group addInst $inst
    }
}
utl::report "[llength [$group getInsts]] cells fenced into the center column."

# AXI REGION
# The register block's configuration and command registers feed the run
# control in the center column, and left free the placer split the block
# in two, with the read-data decoder in the center. Each AXI read then
# crossed the strip twice between s_axi_araddr and the read-data registers
# (-214 ps on top-route-6's global routes). The register block, the AXI
# reset synchronizer and the clock divider are fenced into the west end of
# the middle channel, beside their pins. The paths to the center start and
# end on registers and have a core period.
set axi_reach [ord::microns_to_dbu 120.0]
set axi_region [odb::dbRegion_create $block axi_registers]
$axi_region setRegionType INCLUSIVE
odb::dbBox_create $axi_region [[$block getDieArea] xMin] $south_top \
    [expr {[[$block getDieArea] xMin] + $axi_reach}] $north_bottom
set axi_group [odb::dbGroup_create $axi_region axi_registers]
foreach inst [$block getInsts] {
    if {[regexp {^(u_regs|u_axi_reset_sync|u_clock_div2)/} [$inst getName]]} {
        $axi_group addInst $inst
    }
}
utl::report "[llength [$axi_group getInsts]] cells fenced into the west end of the middle channel."

# GLOBAL PLACEMENT
# A target density of 0.6 leaves room in the fence for the buffers that
# timing-driven placement adds. A step coefficient of 1.0, below the 1.05
# default, keeps the fenced placement from diverging (GPL-0307).
global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven -max_phi_coef 1.0

estimate_parasitics -placement
report_design_area

save_stage 3_2_global_place
