source flow/hb_dce/load.tcl
open_stage 2_1_floorplan

# SWAP TO SCAN FLOPS
set scan_enable scan_en
source flow/common/scan_swap.tcl

save_stage 2_2_scan_swap
