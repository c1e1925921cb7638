source flow/hb_tile/load.tcl
open_stage 2_2_scan_swap

# The halo cuts the rows around each SRAM and is the keep-out for cells.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $sram_halo \
    -halo_width_y $sram_halo

save_stage 2_3_taps
