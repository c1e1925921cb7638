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
# The flow's final stage extracts with the same rules, and its slack has
# equalled the sign-off run's on this tile.
define_process_corner -ext_model_index 0 X
proc extract {} {
    global build
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $build/eco.spef
    foreach corner {slow fast} { read_spef -corner $corner $build/eco.spef }
}
extract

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
# Master, place and orientation of every cell before the edits.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
global_route -start_incremental

# Clock arrivals first, in one pass on the extracted tree, since the
# changed clock nets have no wires until they are routed again.
source flow/common/clock_balance.tcl
proc estimate_parasitics_again {} {}
set clock_nets [balance_clock_arrivals $clock_balance_window 1 $clock_delay_cells]

# Electrical rules first, on the routed wires.
repair_design

# Setup without taking buffers out, so that no hold buffer goes.
repair_timing -setup -setup_margin $setup_slack_margin -sequence "sizeup,swap,buffer,vt_swap"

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
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
utl::report "ECO: $changed_cells new, resized or moved cells; wires taken off $destroyed of [dict size $touched] nets"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
# A trial may stop after a few rounds (DRT_END_ITER), as the first route.
set rounds {}
if {[info exists ::env(DRT_END_ITER)]} {
    set rounds [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route \
    -output_drc $reports/eco_route_drc.rpt -output_maze $build/logs/5_3_maze.log \
    -drc_report_iter_step 5 -verbose 1 {*}$rounds
if {![design_is_routed -verbose]} {
    utl::error FLW 41 "Unrouted nets remain after the ECO's detailed route."
}

# REPORTS
extract
report_state "after the ECO"
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

save_stage 5_3_eco
