source flow/hb_tile/load.tcl
open_stage 2_1_floorplan

source flow/common/scan_swap.tcl

save_stage 2_2_scan_swap
