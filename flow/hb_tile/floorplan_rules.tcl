# FLOW SETTINGS
set flow_settings flow/hb_tile/settings.tcl

# OUTLINE
set outline_pitch 0.048
set outline_offset 0.024
set height_multiple 0.54
set utilization {50 70}                 ;# percent: cells, taps and macros over the core
set target_utilization 0.54

# PINS
# Interface prefix, edge and layer.
set pin_sides {
    {xreq_* xrsp_* bank_* cfg_* sts_* core_clk rst_n scan_*} east M4
    {ld_* smp_*}                                           south M5
}

# MACROS
set macro_orientations {R0 MY}
set macro_halo 2.0                      ;# no cell closer to a macro
set macro_gap 14.0                      ;# between macros, unless they abut or the gap is blocked
set macro_flush_edge north
set macro_flush_tolerance 0.048
set macro_edge_clearance {east 20.0}    ;# no macro this close to the edge
set macro_outer_end {west *offset*}     ;# the outermost macro on that side
set pin_edge_buffers 5                  ;# hold buffers per macro input beside its pin edge
set pin_edge_buffer_cell BUFx2_ASAP7_75t_L
set pin_edge_depth 8.0                  ;# depth of the strip beside the pin edge

# SCAN
set scan_enable scan_en
set scan_chains {{scan_in scan_out}}

# LAYERS
set max_signal_layer M5
set supply_pin_layers {M5}
