source flow/hb_dce/load.tcl
open_stage 2_2_scan_swap

# TAPS AND ROW CUTS
# A 1.08 um halo keeps cells off the tile edges and their M4 pins while
# leaving 28 rows in the middle channel for its repeaters.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 \
    -halo_width_y 1.08

save_stage 2_3_taps
