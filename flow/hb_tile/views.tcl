set build $::env(TILE_BUILD)
source $build/orfs/objects/asap7/hb_tile/base/vars.tcl
source flow/hb_tile/settings.tcl
set_thread_count $::env(THREADS)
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
# carry its latency on estimated wires, and the routed views the extracted
# wires.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$source eq "placed"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
} elseif {$source eq "cts"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    read_spef $build/6_final.spef
    report_parasitic_annotation
}

write_timing_model -library_name hb_tile_$corner -cell_name hb_tile $views/hb_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hb_tile.lef
}
