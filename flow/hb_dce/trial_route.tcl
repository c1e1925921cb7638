source flow/hb_dce/load.tcl
source flow/hb_dce/route_over_tiles.tcl
open_stage 3_5_detail_place

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $build/reports

# GLOBAL ROUTE
# core_clk has no tree yet, so its net of several thousand sinks is left out.
# M6 and M7 have no pins over the tiles, so they keep more of their tracks
# than the layers that reach the cells. Five rounds of rip-up are enough to
# show where the congestion lies.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route_over_tiles -allow_congestion -verbose -skip_large_fanout_nets 1000 -congestion_iterations 5 \
    -congestion_report_file $build/reports/congestion.rpt

# M6 AND M7 OVER THE TILES
# A cut through the middle of each tile counts the nets whose guides cross it:
# on M6 across a vertical cut, on M7 across a horizontal one. The counts stand
# against the tracks of the layer over the tile's height or width.
write_guides $build/reports/trial_route.guide
set guides [open $build/reports/trial_route.guide]
set boxes {}
while {[gets $guides line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net $line
    } elseif {[llength $line] == 5} {
        lassign $line x1 y1 x2 y2 layer
        if {$layer in {M6 M7}} { lappend boxes [list $net $layer $x1 $y1 $x2 $y2] }
    }
}
close $guides

set report [open $build/reports/tile_crossings.txt w]
puts $report [format "%-8s %12s %12s %12s %12s" tile M6_nets M6_tracks M7_nets M7_tracks]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set tile_box [$inst getBBox]
    set cut_x [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]
    set cut_y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
    set m6 [dict create]
    set m7 [dict create]
    foreach box $boxes {
        lassign $box net layer x1 y1 x2 y2
        if {$layer eq "M6" && $x1 <= $cut_x && $x2 >= $cut_x && $y1 >= [$tile_box yMin] && $y2 <= [$tile_box yMax]} {
            dict set m6 $net 1
        }
        if {$layer eq "M7" && $y1 <= $cut_y && $y2 >= $cut_y && $x1 >= [$tile_box xMin] && $x2 <= [$tile_box xMax]} {
            dict set m7 $net 1
        }
    }
    set m6_tracks [expr {[$tile_box getDY] / [[$tech findLayer M6] getPitch]}]
    set m7_tracks [expr {[$tile_box getDX] / [[$tech findLayer M7] getPitch]}]
    puts $report [format "%-8s %12d %12d %12d %12d" [$inst getName] [dict size $m6] $m6_tracks [dict size $m7] $m7_tracks]
}
close $report
puts [exec cat $build/reports/tile_crossings.txt]

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build/reports/trial_route_setup.txt
report_checks -path_delay max -group_path_count 50 -format end >> $build/reports/trial_route_setup.txt

save_stage 4_1_trial_route
