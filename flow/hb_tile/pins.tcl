source flow/hb_tile/load.tcl
open_stage 2_4_power_grid

# A rough placement without pins gives the pin placer its wire lengths.
global_placement -skip_io -density $place_density

# FROZEN PINS
# Once the pin plan exists, every signal pin stands where it says, whatever
# the placement, and the top is routed against those pins. The plan was
# written by freeze_pins.tcl from a run whose pins were placed by the rules
# in the else branch; a port that the plan lacks stops the stage.
set block [ord::get_db_block]
if {$pin_plan ne ""} {
    source $pin_plan
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} continue
        if {[llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
    }
    if {[llength $missing] > 0} {
        utl::error FLW 61 "[llength $missing] ports have no pin in $pin_plan: [lrange $missing 0 9]"
    }
    utl::report "Pins: [llength [$block getBTerms]] ports placed from $pin_plan"
} else {
    # EDGES
    # The east edge faces the center column, the south edge the middle channel.
    # Pins stand on the M4 and M5 tracks, which start at 0.012 um on a 0.048 um
    # pitch at both levels, so every mirrored copy lands on the top's tracks.
    set_io_pin_constraint -region right:* -pin_names [get_ports $east_pins]
    set_io_pin_constraint -region bottom:* -pin_names [get_ports $south_pins]
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $pin_corner_avoidance -min_distance 1 -min_distance_in_tracks

    # LOAD BUS
    # Left to the pin placer, the 271 load-bus pins took nearly every M5 track
    # between x = 2 and 27 um, next to the offset front end's registers, and the
    # detailed router could not turn their wires onto M4 there (tile-route-7).
    # They now stand on every load_pin_step-th M5 track from load_pin_from
    # eastward, clear of the M5 straps, in the order of their names.
    set m5 [[[ord::get_db] getTech] findLayer M5]
    set clearance [ord::microns_to_dbu $load_pin_strap_clearance]
    set keepouts {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5} continue
                lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
    set track_pitch [ord::microns_to_dbu 0.048]
    set x [ord::microns_to_dbu [expr {0.012 + 0.048 * ceil(($load_pin_from - 0.012) / 0.048)}]]
    set die_width [[$block getDieArea] xMax]
    set load_pins [lsort -dictionary [lmap port [get_ports ld_*] { get_name $port }]]
    set placed 0
    set free 0
    while {$placed < [llength $load_pins] && $x < $die_width - [ord::microns_to_dbu $pin_corner_avoidance]} {
        set blocked 0
        foreach keepout $keepouts {
            if {$x >= [lindex $keepout 0] && $x <= [lindex $keepout 1]} { set blocked 1; break }
        }
        if {!$blocked} {
            if {$free % $load_pin_step == 0} {
                place_pin -pin_name [lindex $load_pins $placed] -layer M5 \
                    -location [list [ord::dbu_to_microns $x] 0.042] -pin_size {0.024 0.084}
                incr placed
            }
            incr free
        }
        incr x $track_pitch
    }
    if {$placed < [llength $load_pins]} {
        utl::error FLW 50 "Only $placed of [llength $load_pins] load-bus pins found a free M5 track."
    }
    utl::report "Load bus: $placed pins from x = $load_pin_from um to [ord::dbu_to_microns [expr {$x - $track_pitch}]] um"
}

save_stage 2_5_pins
