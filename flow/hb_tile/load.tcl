set build $::env(TILE_BUILD)
# The platform's variables carry the thread count of the run that wrote
# them. The count given to this stage wins.
set threads $::env(THREADS)
source $build/orfs/objects/asap7/hb_tile/base/vars.tcl
set ::env(THREADS) $threads
source flow/hb_tile/settings.tcl
set_thread_count $threads

proc read_libraries {} {
    define_corners slow fast
    foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
    foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
}

proc open_stage {stage} {
    global build signal_layers clock_layers
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    read_libraries
    read_db $build/$stage.odb
    read_sdc constraints/hb_tile.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}
