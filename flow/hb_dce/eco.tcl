source flow/hb_dce/load.tcl
source flow/hb_dce/route_over_tiles.tcl
set ::clock_tree_built 1

# ECO ON THE ROUTED DATABASE
# One round at SS on extracted wires: slew and capacitance, then setup,
# then hold at SS. New and resized cells alone are legalized, the nets on
# them lose their wires and are routed again. Hold at FF stays with the
# FF session before routing (hold.tcl).
open_stage 5_2_detail_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# NAMES
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename "[$inst getName]_buffer" }
}

# PARASITICS
# From extract.tcl, run on the same stage in a session of its own.
read_spef $build/5_2_detail_route.spef

proc report_state {label} {
    utl::report "== $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
}
report_state "before the ECO"

# INCREMENTAL GLOBAL ROUTE
# It must start from the capacities of the first route, with the tiles'
# route copies and the same layer adjustments (global_route.tcl). With the
# tiles' own masters half of M6 over them is gone, and the route has to
# move thousands of nets that are already wired. The snapshot below is
# taken with the route copies in place, so that the tiles count as
# unchanged.
set over_tiles [tiles_to_route_copy]
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
global_route -start_incremental

# SNAPSHOT
# Master, place, orientation and the net on each pin of every cell.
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
# The long nets of the middle channel detour over the tile rows once
# routed, which placement-based repair cannot see (top-route-10: 531 pins
# over the slew limit, west_data[14] with 313 um of wire for 150 um).
repair_design -slew_margin 10 -cap_margin 10

# Setup without taking buffers out, so that no hold buffer goes.
repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,buffer"

repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# LEGALIZATION
# Cells that kept their master stay where they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement {500 150}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# WIRES TO REDO
# A new, resized or moved cell loses the wires of all its nets. A cell that
# stayed as it was but has a pin on a buffer's net now loses only the wires
# of that pin's old and new nets.
set touched [dict create]
set changed_cells 0
proc touch {name} {
    global block touched
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} return
    dict set touched $name $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed_cells
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} {
        foreach old [lindex [dict get $before $name] 3] new [lindex $now 3] {
            if {$old eq $new} continue
            foreach net_name [list $old $new] {
                if {$net_name ne "-"} { touch $net_name }
            }
        }
        continue
    }
    foreach net_name [lindex $now 3] {
        if {$net_name ne "-"} { touch $net_name }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::report "ECO: $changed_cells new, resized or moved cells; wires taken off $destroyed of [dict size $touched] nets"

# A net whose guides the incremental route changes loses its wires too.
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
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
tiles_back $over_tiles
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
set rounds 10
if {[info exists ::env(DRT_END_ITER)]} {
    set rounds $::env(DRT_END_ITER)
}
detailed_route -droute_end_iter $rounds \
    -output_drc $reports/eco_route_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
    utl::error FLW 72 "Unrouted nets remain after the ECO's detailed route."
}

# The extracted timing after the round is reported by the final stage.
save_stage 5_3_eco
