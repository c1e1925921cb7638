# M6 OVER THE TILES
# The global router halves the layer just above a macro's highest obstruction
# over the whole macro, to leave room for vias down to pins inside it. The
# tile's obstruction ends at M5 and its pins all lie on its edges, so that
# rule costs half of M6 over every tile for nothing. For the initial global
# route each tile therefore takes a copy of its master without the M5
# obstruction, and a routing blockage on M5 over the tile stands in for it.
# The timer needs a Liberty cell for any master that an instance takes, so
# the copy gets one too. The tiles go back to hb_tile right after the route.
# An incremental route in a later session (eco.tcl) swaps them again, so
# that it starts from the capacities of the first run.

proc tiles_to_route_copy {} {
    global build
    set db [ord::get_db]
    set block [ord::get_db_block]
    set m5 [[$db getTech] findLayer M5]
    set master [$db findMaster hb_tile]

    set lef [open $::env(HB_TILE_LEF)]
    set text [read $lef]
    close $lef
    set text [string map {"MACRO hb_tile\n" "MACRO hb_tile_route\n" "END hb_tile\n" "END hb_tile_route\n"} $text]
    regsub -all {\n    LAYER M5 ;\n(?:     RECT [^\n]*\n)+} $text "\n" text
    set lef_copy $build/hb_tile_route.lef
    set copy [open $lef_copy w]
    puts -nonewline $copy $text
    close $copy
    read_lef $lef_copy

    set lib [open $::env(HB_TILE_LIB)]
    set text [read $lib]
    close $lib
    regsub {^library \([^)]*\)} $text "library (hb_tile_route)" text
    set text [string map {"cell (\"hb_tile\")" "cell (\"hb_tile_route\")"} $text]
    set lib_copy $build/hb_tile_route.lib
    set copy [open $lib_copy w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $lib_copy

    set route_master [$db findMaster hb_tile_route]
    foreach box [$route_master getObstructions] {
        if {[$box getTechLayer] eq $m5} {
            utl::error FLW 40 "$lef_copy still has an M5 obstruction."
        }
    }
    if {[llength [$route_master getMTerms]] != [llength [$master getMTerms]]} {
        utl::error FLW 41 "$lef_copy differs from hb_tile in its pins."
    }

    set tiles {}
    set blockages {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set tile_box [$inst getBBox]
        set flip_x [expr {[$inst getOrient] in {MY R180}}]
        set flip_y [expr {[$inst getOrient] in {MX R180}}]
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne $m5} continue
            lassign [list [$box xMin] [$box xMax]] low high
            if {$flip_x} { lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high }
            lassign [list [$box yMin] [$box yMax]] bottom top
            if {$flip_y} { lassign [list [expr {[$master getHeight] - $top}] [expr {[$master getHeight] - $bottom}]] bottom top }
            lappend blockages [odb::dbObstruction_create $block $m5 \
                [expr {[$tile_box xMin] + $low}] [expr {[$tile_box yMin] + $bottom}] \
                [expr {[$tile_box xMin] + $high}] [expr {[$tile_box yMin] + $top}]]
        }
        $inst swapMaster $route_master
        lappend tiles $inst
    }
    utl::report "[llength $tiles] tiles routed over with M5 blockages in place of their obstruction."
    return [list $master $route_master $tiles $blockages]
}

proc tiles_back {state} {
    lassign $state master route_master tiles blockages
    foreach inst $tiles {
        $inst swapMaster $master
    }
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    odb::dbLib_destroy [$route_master getLib]
}

proc global_route_over_tiles {args} {
    set state [tiles_to_route_copy]
    global_route {*}$args
    tiles_back $state
}

# Signals stay on M2 to M7, with the layer adjustments and rounds that
# global_route.tcl gives its reasons for.
#
# The center column's vertical layers fill up along both of its sides,
# beside the tiles' east and west pins, most where the middle channel's
# wires come in: on the global route without these cuts (top-route-21's
# flow, rebuilt at dadfe6f), M3 stood
# at 91 to 99% of its raw tracks at x = 385 to 395 um, y = 75 to 85 um in
# 5 um squares, with M5 at 72 to 82% and M7 at 56 to 88%, and the detailed
# router left all its violations there (runs/top_route.rst); the middle of
# the column held M7 at 0 to 10%. Capacity of M3, M5 and M7 along the west
# side, and of M3 and M7 along the east side, is cut further, so that
# vertical wires move into the middle of the column. Tried on the same
# hold stage (11 minutes, no overflow): M3 68 to 75%, M5 59 to 70% and M7
# 43 to 68% in that spot, and the next column of squares east of the cut
# (x = 400 um) up to 93%, 84% and 73%, where it held 90%, 65% and 22%. A
# cut reaching to x = 410 um had not ended its route after 21 minutes, in
# its 27th round against overflow. With these cuts (top-route-22) the
# detailed route's violations stood east of the west cut, at x = 400 to
# 410 um, and none was left after round 9.
set center_column_cuts {
    {383 62 400 98} {M3 0.3 M5 0.2 M7 0.2}
    {436 62 452 98} {M3 0.2 M7 0.2}
}
proc route_block {congestion_report} {
    global center_column_cuts
    set_global_routing_layer_adjustment M2-M5 0.15
    set_global_routing_layer_adjustment M6-M7 0.05
    foreach {region cuts} $center_column_cuts {
        foreach {layer cut} $cuts {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $cut
        }
    }
    global_route_over_tiles -verbose -allow_congestion -congestion_iterations 30 \
        -critical_nets_percentage 5 -resistance_aware \
        -congestion_report_file $congestion_report
}
