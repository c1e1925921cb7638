source flow/hb_dce/load.tcl
open_stage 2_4_pdn

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc tracks {layer axis low high} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set found {}
    foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        if {$position >= $low && $position <= $high} { lappend found $position }
    }
    return [lsort -integer -unique $found]
}

# Places each port on the free track nearest its target, at least spacing
# tracks from its neighbour, in the order of the targets.
proc place_on_tracks {ports targets layer track_list spacing edge} {
    global die
    set width [[$::tech findLayer $layer] getWidth]
    set order [lsort -integer -indices $targets]
    set next 0
    foreach index $order {
        set target [lindex $targets $index]
        set slot $next
        while {$slot < [llength $track_list] - 1 && [lindex $track_list $slot] < $target} { incr slot }
        if {$slot >= [llength $track_list]} {
            utl::error FLW 20 "No track left on $layer for [lindex $ports $index]."
        }
        set position [ord::dbu_to_microns [lindex $track_list $slot]]
        switch $edge {
            north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
            south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
        }
        set size [expr {$edge eq "west" ? [list 0.2 [ord::dbu_to_microns $width]] : [list [ord::dbu_to_microns $width] 0.2]}]
        place_pin -pin_name [lindex $ports $index] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        set next [expr {$slot + $spacing}]
    }
}

proc evenly {count low high} {
    set targets {}
    for {set i 0} {$i < $count} {incr i} {
        lappend targets [expr {int($low + ($high - $low) * ($i + 0.5) / $count)}]
    }
    return $targets
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hb_tile"} { lappend tiles $inst }
}

# SAMPLE PORTS, NORTH EDGE
# Each smp_ port stands above the tile pin that it connects to, so its wire
# runs straight up on M7 over the north-row tile.
set ports {}
set targets {}
foreach bterm [$block getBTerms] {
    if {![string match smp_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "hb_tile"} continue
        set pin_box [$iterm getBBox]
        lappend ports [$bterm getName]
        lappend targets [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
}
if {[llength $ports] != 528} {
    utl::error FLW 21 "Found [llength $ports] sample ports wired to tiles, expected 528."
}
place_on_tracks $ports $targets M7 [tracks M7 x [$die xMin] [$die xMax]] 2 north

# LOAD PORT, SOUTH EDGE
# The load port sits under the center column, between the inner tiles.
set west_inner [lindex [lsort -integer [lmap inst $tiles { [$inst getBBox] xMax }]] 3]
set east_inner [lindex [lsort -integer [lmap inst $tiles { [$inst getBBox] xMin }]] 4]
set ports [lmap bterm [get_ports {ld_valid ld_ready ld_addr* ld_data*}] { get_name $bterm }]
set low [expr {$west_inner + [ord::microns_to_dbu 2.0]}]
set high [expr {$east_inner - [ord::microns_to_dbu 2.0]}]
place_on_tracks $ports [evenly [llength $ports] $low $high] M7 [tracks M7 x $low $high] 1 south

# WEST EDGE
# AXI, clock, phase, resets, interrupt and scan enter in the middle channel
# on M4 and M6, the layers that the channel's wiring uses. core_clk takes the
# middle M6 track with four free tracks on each side for its trunk.
set channel_low [expr {[lindex [lsort -integer [lmap inst $tiles { [$inst getBBox] yMax }]] 0] + [ord::microns_to_dbu 1.0]}]
set channel_high [expr {[lindex [lsort -integer [lmap inst $tiles { [$inst getBBox] yMin }]] end] - [ord::microns_to_dbu 1.0]}]
set m6_tracks [tracks M6 y $channel_low $channel_high]
set clock_track [expr {[llength $m6_tracks] / 2}]
place_on_tracks core_clk [lindex $m6_tracks $clock_track] M6 $m6_tracks 1 west

set m6_free [concat [lrange $m6_tracks 0 [expr {$clock_track - 5}]] [lrange $m6_tracks [expr {$clock_track + 5}] end]]
set ports [lmap port [get_ports {s_axi_* irq axi_phase core_rst_n axi_rst_n scan_en scan_in* scan_out*}] { get_name $port }]
set half [expr {[llength $ports] / 2}]
place_on_tracks [lrange $ports 0 [expr {$half - 1}]] [evenly $half $channel_low $channel_high] \
    M4 [tracks M4 y $channel_low $channel_high] 2 west
place_on_tracks [lrange $ports $half end] [evenly [expr {[llength $ports] - $half}] $channel_low $channel_high] \
    M6 $m6_free 1 west

# CHECK
set unplaced [lmap bterm [$block getBTerms] {
    expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    utl::error FLW 22 "Ports without a place: $unplaced"
}

save_stage 3_1_pins
