source flow/hb_tile/load.tcl
set ::clock_tree_built 1

# ECO ON THE ROUTED DATABASE
# A round reads the routed database, times it on extracted parasitics,
# repairs slew, capacitance, setup and hold there, legalizes only the new
# and resized cells, takes the wires off every net whose pins changed or
# moved, and routes those nets again. ECO_FROM names the stage that the
# round starts from (5_2_detail_route, or the previous round's 5_3_eco).
set eco_from 5_2_detail_route
if {[info exists ::env(ECO_FROM)]} { set eco_from $::env(ECO_FROM) }
set eco_to 5_3_eco
if {[info exists ::env(ECO_TO)]} { set eco_to $::env(ECO_TO) }
open_stage $eco_from
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# NAMES
# SPEF names a net's inner nodes NET:N, which the reader takes for a pin
# where a cell has the net's name. Such cells from older databases are
# renamed first, as in the final stage.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename "[$inst getName]_buffer" }
}

# PARASITICS
# From extract.tcl, run on the same stage in a session of its own, since
# extraction here would reorder the wires that the detailed route keeps.
foreach corner {slow fast} { read_spef -corner $corner $build/$eco_from.spef }

proc report_state {label} {
    utl::report "== $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
}
report_state "before the ECO"

# SNAPSHOT
# Master, place, orientation and the net on each pin of every cell before
# the edits: pin swapping changes the last without the others.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# EDITS
# The incremental global route works with the layer adjustments of the
# first route (global_route.tcl). With the platform's, it found overflow
# and gave thousands of untouched nets new guides that their wires no
# longer matched, and the detailed route stopped on them (tile-route-8).
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.0
global_route -start_incremental

# CLOCK PINS OVER THE SLEW LIMIT
# Sign-off holds clock pins to 60 ps at TT. These slews come from long
# leaf wires, so they differ little between corners (63.8 ps at TT and
# 68.5 ps at SS on tile-route-10-eco), and 55 ps at SS is the bound here.
# Their drivers are sized up. A buffer halfway along such a net, tried on
# tile-route-10-eco2, clocked its six registers 90 ps late once routed
# (setup -66.7 ps, hold -41.0 ps), since this round times new clock nets
# without wires.
set clock_slew_limit 55.0
proc clock_slew_misses {limit} {
    set misses [dict create]
    foreach pin [get_pins -hierarchical -filter "is_clock==1 && direction==input"] {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        dict lappend misses [get_full_name $net] $pin
    }
    return $misses
}
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
dict for {name pins} [clock_slew_misses $clock_slew_limit] {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    set position [lsearch $clock_sizes [get_property $cell ref_name]]
    if {$position >= 0 && $position < [llength $clock_sizes] - 1} {
        replace_cell $cell [lindex $clock_sizes end]
        utl::report "ECO: [get_full_name $cell] sized up to [lindex $clock_sizes end] for [llength $pins] clock pins over $clock_slew_limit ps"
    }
}

# Clock arrivals first, in one pass on the extracted tree, since the
# changed clock nets have no wires until they are routed again.
source flow/common/clock_balance.tcl
proc estimate_parasitics_again {} {}
set clock_nets [balance_clock_arrivals $clock_balance_window 1 $clock_delay_cells]

# Electrical rules first, on the routed wires.
repair_design

# Setup without taking buffers out, so that no hold buffer goes.
# The round's timing on extracted wires read 8 ps better than sign-off's
# on tile-route-10-eco (-16.35 against -24.8 ps), hence the margin.
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,buffer,vt_swap"

# HOLD CELLS ON INPUT PATHS OVER BUDGET
# Hold repair put delay cells on input bits (ld_data into the offset
# buffer) that the slow corner then cannot afford: an HB4xp67 takes 92 ps
# there. On paths that still miss setup, each such cell is swapped for the
# slowest smaller one that meets setup and keeps the fast corner's hold.
set swap_order {HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set hold_swaps 0
unset_dont_use $hold_cells
set delay_cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && [string match HB*xp67_ASAP7_75t_L [get_property $cell ref_name]]} {
            lappend delay_cells [get_full_name $cell]
        }
    }
}
foreach name [lsort -unique $delay_cells] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set keep $master
    foreach candidate [lrange $swap_order [expr {[lsearch $swap_order $master] + 1}] end] {
        replace_cell $cell $candidate
        if {[get_property $output slack_min] < 2.0} break
        set keep $candidate
        if {[get_property $output slack_max] >= 0} break
    }
    replace_cell $cell $keep
    if {$keep ne $master} { incr hold_swaps }
}
set_dont_use $hold_cells
utl::report "ECO: $hold_swaps delay cells on paths over their setup budget swapped for faster ones"

# Hold with the delay cells. The SRAM inputs need 50 ps at every corner;
# the 5 ps margin covers the difference between the tile alone and the
# flat block.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells

# LEGALIZATION
# Cells that kept their master stay where they are; only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES TO REDO
# Every signal net on a new, resized or moved cell loses its wire, so that
# the incremental global route gives it new guides and the detailed router
# routes it again.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::report "ECO: $changed_cells new, resized, moved or reconnected cells; wires taken off $destroyed of [dict size $touched] nets"

# A net whose guides the incremental global route changes loses its wires
# too, so that no wire runs outside its net's guides.
proc guide_state {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $boxes]
}
set guides_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set guides_before [$net getName] [guide_state $net]
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set reguided 0
dict for {name boxes} $guides_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[guide_state $net] eq $boxes} continue
    odb::dbWire_destroy [$net getWire]
    incr reguided
}
utl::report "ECO: wires taken off $reguided more nets whose guides changed"

# DETAILED ROUTE
# The router stops after round 20, as the first route does: tile-route-10-eco
# had 3 violations left from round 15 on, and from round 20 on the router
# works through the guides tile by tile on one thread. A trial may stop
# sooner (DRT_END_ITER).
set rounds [list -droute_end_iter 20]
if {[info exists ::env(DRT_END_ITER)]} {
    set rounds [list -droute_end_iter $::env(DRT_END_ITER)]
}
# The route can stop on a pin without an access point (DRT-1231): a net
# that lost its wires needs new access to all its pins, and the wires of
# nets that kept theirs can cover every access point of one of them (a
# scan-enable pin on tile-route-8, two on tile-route-12). The net of each
# pin that the error names loses its wires too, and the route starts again;
# after eight such starts, or when a pin fails again, the wires come off
# every signal net and the route runs on the guides, as a full detailed
# route. On tile-route-12 that full
# route was the first fallback, and it had 17,557 violations at 60% of its
# first round.
set stage_log $build/logs/5_3_eco.log
if {[info exists ::env(STAGE_LOG)]} { set stage_log $::env(STAGE_LOG) }
proc eco_detailed_route {} {
    global reports build rounds
    detailed_route \
        -output_drc $reports/eco_route_drc.rpt -output_maze $build/logs/5_3_maze.log \
        -drc_report_iter_step 5 -verbose 1 {*}$rounds
}
# The error names its pin only in the log.
proc pins_without_access {stage_log} {
    set pins {}
    if {[file exists $stage_log]} {
        set log [open $stage_log]
        foreach line [split [read $log] \n] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $log
    }
    return [lsort -unique $pins]
}
set cleared_pins {}
set starts 0
while {[catch eco_detailed_route message]} {
    incr starts
    set new_pins {}
    foreach pin [pins_without_access $stage_log] {
        if {[lsearch -exact $cleared_pins $pin] < 0} { lappend new_pins $pin }
    }
    if {![llength [pins_without_access $stage_log]]} { utl::error FLW 42 "ECO detailed route: $message" }
    if {$starts > 8 || ![llength $new_pins]} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        utl::warn FLW 44 "ECO detailed route: pins without access point after $starts starts;\
            wires taken off all $cleared signal nets, routing again on the guides"
        eco_detailed_route
        break
    }
    foreach pin $new_pins {
        lappend cleared_pins $pin
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { utl::error FLW 45 "ECO detailed route: no instance for $pin." }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 46 "ECO detailed route: no net on $pin." }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        utl::warn FLW 47 "ECO detailed route: no access point on $pin; wires taken off [$net getName]"
    }
}
if {![design_is_routed -verbose]} {
    utl::error FLW 41 "Unrouted nets remain after the ECO's detailed route."
}

# The extracted timing after the round is reported by the final stage.
save_stage $eco_to
