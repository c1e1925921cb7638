set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(HB_BUILD)

# Synthesis maps to LVT only. SLVT is there for repair to swap in on critical
# paths, and detail placement reports its share of the cells.
set flavours {LVT SLVT}

# A session reads one corner, SS or FF. With both loaded, axi_clk would get
# the slow latency up to its gate at the fast corner too.
proc read_libraries {{corner SS}} {
    global platform flavours
    source $platform/liberty_suppressions.tcl
    foreach flavour $flavours {
        foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                           OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                           SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty [expr {$corner eq "FF" ? $::env(HB_TILE_FAST_LIB) : $::env(HB_TILE_LIB)}]
}

proc read_technology {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $::env(HB_TILE_LEF)
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops any grid
    # analysis (PSM-0021). These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # The platform estimates clock wires at 51 ohm/um, where the tree's
    # layers have about 19.
    set_wire_rc -clock -layer M5
    # It estimates signal wires at 32 ohm/um and 0.173 fF/um. Weighted by
    # each layer's share of top-route-12's global route (M6 and M7, the
    # only layers over a tile, carry 55% of it), the top's wires have
    # 20.3 ohm/um and 0.170 fF/um. At 32 ohm/um repair split every wire
    # from an outer tile to the center column over the inner tile, and
    # 3,554 of its 4,061 long-wire buffers stood over a tile; at 20.3 it
    # placed 1,571, 1,191 of them over a tile (3_4_resize of top-route-12).
    set_wire_rc -signal -resistance 0.0203 -capacitance 0.170
}

# Once the tree is built (::clock_tree_built), the SDC counts the port
# budgets from the registers' mean clock arrival, so it is read again then.
proc read_constraints {} {
    read_sdc constraints/hb_dce.sdc
    # The flow leaves scan_en free, so that repair buffers its tree and sees
    # the shift paths. Sign-off holds it in each mode.
    unset_case_analysis [get_ports scan_en]
    # The kit's 320 ps transition limit is applied to the tiles' pins too,
    # whose views give none, so that repair buffers the wires into the tiles.
    set_max_transition 320 [current_design]
}

proc open_stage {stage {corner SS}} {
    global build
    read_libraries $corner
    read_db $build/$stage.odb
    read_constraints
    set_parasitics
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}

set_thread_count $::env(THREADS)
