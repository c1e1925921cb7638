source flow/hb_tile/load.tcl
open_stage 2_4_power_grid

# A rough placement without pins gives the pin placer its wire lengths.
global_placement -skip_io -density $place_density

# EDGES
# The east edge faces the center column, the south edge the middle channel.
# Pins stand on the M4 and M5 tracks, which start at 0.012 um on a 0.048 um
# pitch at both levels, so every mirrored copy lands on the top's tracks.
set_io_pin_constraint -region right:* -pin_names [get_ports $east_pins]
set_io_pin_constraint -region bottom:* -pin_names [get_ports $south_pins]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $pin_corner_avoidance -min_distance 1 -min_distance_in_tracks

save_stage 2_5_pins
