# FLOORPLAN
set tile_height 76.68
set tile_width 186.072                  ;# frozen with the pins; empty: sized from the synthesized area
set target_utilization 0.54
set core_margin_y 0.27
set sram_master fakeram_256x64
set sram_halo 2.0
set bank_placement west                 ;# west: beside the offset SRAM; east: set back from the east edge
set bank_pin_channel 18.0               ;# west: channel between the offset SRAM's and bank 0's pin edges
set sram_east_setback 30.0              ;# east: bank 1's distance from the east edge
set pin_edge_strip 3.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 0.3
set sram_strap_width 0.504
set sram_strap_spacing 0.096
set sram_strap_pitch 2.88
set supply_pin_rows 6
set supply_pin_length 0.576

# PINS
set pin_plan flow/hb_tile/pin_plan.tcl  ;# frozen pins (freeze_pins.tcl); empty: placed by the rules below
set east_pins {xreq_* xrsp_* bank_* cfg_* sts_* core_clk rst_n scan_*}
set south_pins {ld_* smp_*}
set pin_corner_avoidance 2.0
set load_pin_from 20.0                  ;# first M5 track of the load bus on the south edge (um)
set load_pin_step 3                     ;# load-bus pins on every third free M5 track
set load_pin_strap_clearance 0.1        ;# free M5 tracks keep this clear of the straps (um)

# SCAN
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out

# ROUTING LAYERS
set signal_layers M2-M5
set clock_layers M4-M5

# PLACEMENT
set place_density 0.62
set fanout_tree_threshold 200
set fanout_tree_buffer BUFx12f_ASAP7_75t_L
set fanout_group_size 24
set setup_slack_margin 0.0
# Setup margin at the clock tree stage, for the timing lost between the
# placement's wire estimate and the routes (in ps, as the SDC).
set cts_setup_slack_margin 25.0
set repair_slew_margin 20
set repair_cap_margin 20

# CLOCK BALANCE
# Window around the mean register clock arrival at SS (ps) that the tree
# stage aims at, inside the limit of 5% of the period (46.9 ps), and delay
# cells with their rough added delay at SS.
set clock_balance_window 30.0
set clock_delay_cells {{BUFx4_ASAP7_75t_L 25.0} {BUFx2_ASAP7_75t_L 35.0}}

# HOLD
# The platform bars every cell below x1 drive, the delay cells too. They
# give hold repair three to four times the delay of a buffer per cell.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
