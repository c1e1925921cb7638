set build $::env(TILE_BUILD)
# The platform's variables carry the thread count of the run that wrote
# them. The count given to this stage wins.
set threads $::env(THREADS)
source $build/orfs/objects/asap7/hb_tile/base/vars.tcl
set ::env(THREADS) $threads
source flow/hb_tile/settings.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)

# One corner a session. With several loaded, every view gets the slow
# clock-to-output, which hides hold misses at the top.
array set lib_files [list \
    slow $::env(SLOW_LIB_FILES) \
    fast $::env(FAST_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $lib_files($corner) {
    read_liberty $file
}

# The views are written without port drivers, since write_timing_model
# would add the clock port's driver to every arc.
if {$source eq "placed"} {
    set views $build/views
    read_db $build/3_3_detail_place.odb
} elseif {$source eq "cts"} {
    set views $build/views_cts
    read_db $build/4_1_cts.odb
    set ::clock_tree_built 1
} elseif {$source eq "global_route"} {
    set views $build/views_global_route
    read_db $build/5_1_global_route.odb
    set ::clock_tree_built 1
} elseif {$source eq "routed"} {
    set views $build/views_routed
    read_db $build/5_2_detail_route.odb
    set ::clock_tree_built 1
} else {
    set views $build/handoff
    read_db $build/6_final.odb
    set ::clock_tree_built 1
}
file mkdir $views
set sdc [open constraints/hb_tile.sdc]
set view_sdc [open $views/hb_tile_views.sdc w]
foreach line [split [read $sdc] \n] {
    if {![string match set_driving_cell* $line]} { puts $view_sdc $line }
}
close $sdc
close $view_sdc
read_sdc $views/hb_tile_views.sdc

# PARASITICS
# Before the tree, the views' clock paths and clock pin load are those of
# the unbuffered clock and clock-gate nets, so the top can place against
# them but must not balance its tree to them. The views after the tree
# carry its latency on estimated wires, and those of the global route its
# latency on the routed guides, which comes close to the routed tile's. The
# views of the detailed route,
# before the ECO round and fill, carry its extracted wires, so that the top
# can start with the routed tile's latency; the hand-off views carry those
# of the final database.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$source eq "placed"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
} elseif {$source eq "cts"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} elseif {$source eq "global_route"} {
    set_propagated_clock [all_clocks]
    if {![grt::have_routes]} {
        utl::error FLW 41 "5_1_global_route.odb holds no global routes."
    }
    estimate_parasitics -global_routing
} elseif {$source eq "routed"} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    set_propagated_clock [all_clocks]
    read_spef $build/6_final.spef
    report_parasitic_annotation
}

write_timing_model -library_name hb_tile_$corner -cell_name hb_tile $views/hb_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hb_tile.lef
}
