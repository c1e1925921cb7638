source flow/hb_dce/load.tcl

# DESIGN
read_technology
read_libraries
read_verilog $build/1_synth.v
link_design hb_dce
read_sdc constraints/hb_dce.sdc
set_parasitics

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tile_master [[ord::get_db] findMaster hb_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# OUTLINE
# Tiles stand on multiples of 0.432 um in x (M5 pitch and site width) and
# 4.32 um in y (M4 pitch and a row pair), so that a mirrored copy keeps its
# pins on the top's tracks and its rails on the top's rows.
set x_step [ord::microns_to_dbu 0.432]
set y_step [ord::microns_to_dbu 4.32]
set plain_channel_max [ord::microns_to_dbu 10.0]
# The center column is 72 um wide, where 60 um would do for its cells: the
# crossbars' pins on the inner tiles' edges and the cells of the fence left
# 27,339 router violations after the first round at 72 um against some
# 33,000 at 60 um, and setup on the global routes gained 12.5 ps
# (top-route-16 and top-route-17).
set center_column_min [ord::microns_to_dbu 72.0]
set middle_channel_max [ord::microns_to_dbu 10.0]

set slot_x(0) 0
set slot_x(1) [expr {($tile_width + $plain_channel_max) / $x_step * $x_step}]
set slot_x(2) [expr {($slot_x(1) + $tile_width + $center_column_min + $x_step - 1) / $x_step * $x_step}]
set slot_x(3) [expr {$slot_x(2) + $slot_x(1)}]
set north_y [expr {($tile_height + $middle_channel_max) / $y_step * $y_step}]
set die_width [expr {($slot_x(3) + $tile_width + $x_step - 1) / $x_step * $x_step}]
set die_height [expr {$north_y + $tile_height}]

set die_box [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
initialize_floorplan -die_area $die_box -core_area $die_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The rows along the north and south edges go, because their outer rails
# would lie half outside the die and pdngen drops the vias on them.
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == 0 || [$row_box yMax] == $die_height} {
        odb::dbRow_destroy $row
    }
}

utl::report "Tile [ord::dbu_to_microns $tile_width] x [ord::dbu_to_microns $tile_height] um"
utl::report "Plain channels [ord::dbu_to_microns [expr {$slot_x(1) - $tile_width}]] um,\
    center column [ord::dbu_to_microns [expr {$slot_x(2) - $slot_x(1) - $tile_width}]] um,\
    middle channel [ord::dbu_to_microns [expr {$north_y - $tile_height}]] um"
utl::report "Die [lindex $die_box 2] x [lindex $die_box 3] um"

# TILES
# Tiles 0 to 3 form the north row and 4 to 7 the south row. Each faces the
# center column with its east edge and the middle channel with its south edge.
array set slot {0 0 1 1 2 2 3 3 4 0 5 1 6 2 7 3}
array set orientation {0 R0 1 R0 2 MY 3 MY 4 MX 5 MX 6 R180 7 R180}

set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    set y [expr {$index < 4 ? $north_y : 0}]
    place_macro -macro_name [$inst getName] \
        -location [list [ord::dbu_to_microns $slot_x($slot($index))] [ord::dbu_to_microns $y]] \
        -orientation $orientation($index)
    $inst setPlacementStatus FIRM
    lappend tiles $inst
}
if {[llength $tiles] != 8} {
    utl::error FLW 1 "Found [llength $tiles] tiles, expected 8."
}

# TRACK AND ROW CHECK
set m4_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
set m5_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
set core_bottom [[$block getCoreArea] yMin]
set row_pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set off_track 0
foreach inst $tiles {
    set box [$inst getBBox]
    if {([$box yMin] - $core_bottom) % $row_pair != 0} {
        utl::warn FLW 2 "[$inst getName] is off the row-pair grid."
        incr off_track
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set pin_box [$iterm getBBox]
        set center_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set center_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        switch [$layer getName] {
            M4 { set on_track [expr {[lsearch -sorted -integer $m4_tracks $center_y] >= 0}] }
            M5 { set on_track [expr {[lsearch -sorted -integer $m5_tracks $center_x] >= 0}] }
            default { set on_track 0 }
        }
        if {!$on_track} {
            utl::warn FLW 3 "[$inst getName]/[$mterm getName] is off the [$layer getName] tracks."
            incr off_track
        }
    }
}
if {$off_track} {
    utl::error FLW 4 "$off_track tile pins or edges are off the top's tracks and rows."
}
utl::report "Every tile pin lies on the top's M4 or M5 tracks."

# NETLIST CLEAN-UP
remove_buffers
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_1_floorplan
