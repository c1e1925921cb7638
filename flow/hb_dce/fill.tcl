source flow/hb_dce/load.tcl
set ::clock_tree_built 1
open_stage 5_2_detail_route

# FILL
# Plain fillers only, as in the tile: decap cells carry M1 shapes that the
# detailed router has not seen.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# NAMES
# Verilog and SPEF need every instance named apart from every net.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_buffer"
        incr renamed
    }
}
utl::report "$renamed instances renamed apart from their nets."

save_stage 5_3_fill
