# FLOW SETTINGS
# The top's flow has no settings file. Its layers and placement density are
# read from the options of these commands.
set flow_commands {
    flow/hb_dce/load.tcl         set_routing_layers -signal  signal_layers
    flow/hb_dce/load.tcl         set_routing_layers -clock   clock_layers
    flow/hb_dce/global_place.tcl global_placement   -density place_density
}

# OUTLINE
set outline_ratio {5.0 10}              ;# length over height, tolerance in percent
set height_multiple 0.54
set row_utilization 60                  ;# percent: cells over the rows, the flow's placement density

# PINS
# Interface prefix, edge and layers.
set pin_tracks grid
set pin_sides {
    smp_*                                                        north M7
    ld_*                                                         south M7
    {s_axi_* irq axi_phase core_rst_n axi_rst_n scan_*}          west  {M4 M6}
    core_clk                                                     west  M6
}

# TILES
set macro_master hb_tile
set macro_orientations {R0 MY MX R180}
set macro_orientation_by_name {
    u_tile0 R0  u_tile1 R0  u_tile2 MY    u_tile3 MY
    u_tile4 MX  u_tile5 MX  u_tile6 R180  u_tile7 R180
}
set macro_grid {0.432 4.32}             ;# tile corners, from the die's corner
set macro_halo 1.08                     ;# no cell closer to a tile

# CHANNELS
# Rows north to south, tiles west to east.
set macro_rows {
    {u_tile0 u_tile1 u_tile2 u_tile3}
    {u_tile4 u_tile5 u_tile6 u_tile7}
}
set row_channels {plain {0 10.0} center {60.0 inf} plain {0 10.0}}
set column_channel {middle {0 10.0}}

# SCAN
set scan_enable scan_en
set scan_chains {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {scan_in[3] scan_out[3]}
    {scan_in[4] scan_out[4]}
    {scan_in[5] scan_out[5]}
    {scan_in[6] scan_out[6]}
    {scan_in[7] scan_out[7]}
}

# LAYERS
set max_signal_layer M7
set supply_pin_layers {M9}
