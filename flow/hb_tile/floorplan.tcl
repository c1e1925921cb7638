source flow/hb_tile/load.tcl
open_stage 1_synth

set block [ord::get_db_block]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend srams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFF* [$master getName]]} { incr flops }
    }
}
utl::report "Synthesized: [llength [$block getInsts]] instances, $flops flops,\
    [format %.1f $cell_area] um2 of cells, [format %.1f $macro_area] um2 of macros"

# OUTLINE
# The width comes from the area at the target utilization with the height
# fixed. Both sides are 0.024 um over a multiple of the 0.048 um M4 and M5
# pitch, so that a mirrored tile keeps its pins on the top's tracks, and the
# height is a whole number of row pairs, so that rails keep their polarity.
set core_height [expr {$tile_height - 2 * $core_margin_y}]
set rows [expr {round($core_height / 0.27)}]
set width_guess [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {$rows * (2 + $width_guess / $tap_distance) * [ord::dbu_to_microns [$tap getWidth]] * 0.27}]
set needed_area [expr {($cell_area + $tap_area + $macro_area) / $target_utilization}]
if {$tile_width eq ""} {
    set tile_width [expr {0.024 + 0.048 * ceil(($needed_area / $core_height - 0.024) / 0.048)}]
}
set tile_width [format %.3f $tile_width]

foreach {side length} [list width $tile_width height $tile_height] {
    set pitches [expr {($length - 0.024) / 0.048}]
    if {abs($pitches - round($pitches)) > 1e-6} {
        utl::error FLW 1 "Tile $side $length um is not 0.024 um over a multiple of 0.048 um."
    }
}
set row_pairs [expr {$tile_height / 0.54}]
if {abs($row_pairs - round($row_pairs)) > 1e-6} {
    utl::error FLW 2 "Tile height $tile_height um is not a multiple of 0.54 um."
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $tile_width $tile_height] \
    -core_area [list 0 $core_margin_y $tile_width [expr {$tile_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_area [expr {$tile_width * $core_height}]
utl::report "Die $tile_width x $tile_height um, core $tile_width x [format %.2f $core_height] um,\
    start utilization [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]%"

# SRAMS
# The offset SRAM is the one inside the offset front end, the banks are the
# two inside the bank side.
set offset_sram [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *offset*]
set bank_srams [lsort [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] *bank*]]
if {[llength $srams] != 3 || [llength $offset_sram] != 1 || [llength $bank_srams] != 2} {
    utl::error FLW 3 "Expected one offset SRAM and two bank SRAMs, found: [lmap inst $srams {$inst getName}]"
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# The SRAMs stand 0.024 um below the north edge. Their M4 pins sit on the
# 0.048 um grid of the macro origin, which the half-pitch height rule would
# otherwise put half a track off. They reach over the core's top row margin,
# which place_macro refuses, so they are placed through odb.
set sram_y [expr {0.048 * floor(($tile_height - $sram_height) / 0.048)}]

proc place_sram {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Offset SRAM at the west end, pins facing east into the offset front end.
place_sram $offset_sram 0 $sram_y MY

# Banks back to back. With bank_placement "east" they stand set back from
# the east edge, bank 0 facing west into the datapath and bank 1 east into
# the port registers. There they cut the horizontal tracks between the two
# halves of the logic by more than half: on tile-route-4 every one of the
# detailed router's 24,000 remaining violations lay in the 34.7 um channel
# under them, which carried about 1,000 M2 and 800 M4 wires across.
# With "west" they stand beside the offset SRAM at the outer end, behind a
# channel for both pin edges (bank 0 faces west into it, bank 1 east into
# the logic), and only the logic under the three SRAMs is cut off.
set x_step 0.432
if {$bank_placement eq "west"} {
    set bank1_x [expr {$x_step * ceil((2 * $sram_width + $bank_pin_channel) / $x_step)}]
} else {
    set bank1_x [expr {$x_step * floor(($tile_width - $sram_east_setback - $sram_width) / $x_step)}]
}
set bank0_x [expr {$bank1_x - $sram_width}]
place_sram [lindex $bank_srams 0] $bank0_x $sram_y R0
place_sram [lindex $bank_srams 1] $bank1_x $sram_y MY

# PIN EDGE ROOM
# Global placement keeps a strip beside each SRAM pin edge free, so that
# hold repair later finds room for about five buffers on every input.
set strip_bottom [ord::microns_to_dbu $sram_y]
set strip_top [ord::microns_to_dbu $tile_height]
set halo [ord::microns_to_dbu $sram_halo]
set strip [ord::microns_to_dbu $pin_edge_strip]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] + $halo}]
        set x2 [expr {$x1 + $strip}]
    } else {
        set x2 [expr {[$box xMin] - $halo}]
        set x1 [expr {$x2 - $strip}]
    }
    set blockage [odb::dbBlockage_create $block $x1 $strip_bottom $x2 $strip_top]
    $blockage setSoft
}

save_stage 2_1_floorplan
