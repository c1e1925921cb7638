source flow/hb_tile/load.tcl
set ::clock_tree_built 1

# EXTRACTION FOR THE ECO ROUND
# Writes $build/<stage>.spef from the routed stage that the ECO round starts
# from, in a session of its own: extraction orders the database's wires
# again, and a detailed route on wires so reordered found some two million
# violations in its first round, against some fifty on the wires as saved.
set stage $::env(EXTRACT_STAGE)
open_stage $stage
set block [ord::get_db_block]

# NAMES
# As in eco.tcl, whose read_spef must find the same instance names: SPEF
# names a net's inner nodes NET:N, which the reader takes for a pin where a
# cell has the net's name.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} { $inst rename "[$inst getName]_buffer" }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$stage.spef
