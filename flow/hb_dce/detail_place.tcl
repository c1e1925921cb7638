source flow/hb_dce/load.tcl
open_stage 3_4_resize

# LEGALIZATION
# A buffer over the middle of a tile is 34 um, or 126 rows, from the nearest
# row, so the legalizer may move cells 150 rows.
detailed_placement -max_displacement {500 150}
improve_placement -max_displacement {5 1}

# REPAIR AFTER LEGALIZATION
# Transitions and timing are repaired again on the legal placement. New
# buffers over a tile go back towards their drivers (off_tiles.tcl) and
# are legalized in turn.
source flow/hb_dce/off_tiles.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 250
repair_timing -setup -setup_margin 10 -repair_tns 100
move_cells_off_tiles
detailed_placement -max_displacement {500 150}
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
file mkdir $build/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/placed_setup.txt
report_checks -path_delay max -group_path_count 200 -format end >> $build/reports/placed_setup.txt

set cells [get_cells -filter "is_hierarchical == 0"]
set slvt [llength [lsearch -all [lmap cell $cells { get_property $cell ref_name }] *_SL]]
utl::report "SLVT cells: $slvt of [llength $cells] ([format %.1f [expr {100.0 * $slvt / [llength $cells]}]]%)."

save_stage 3_5_detail_place
