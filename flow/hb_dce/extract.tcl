source flow/hb_dce/load.tcl
set ::clock_tree_built 1

# EXTRACTION FOR THE ECO ROUND
# Writes the routed stage's SPEF in a session of its own, since extraction
# orders the database's wires again and the detailed route of the ECO must
# see them as saved (see detail_route.tcl).
open_stage 5_2_detail_route
set block [ord::get_db_block]

# NAMES
# As in eco.tcl, whose read_spef must find the same names.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename "[$inst getName]_buffer" }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_detail_route.spef
