source flow/hb_tile/load.tcl

# LIBRARIES
# The typical corner is loaded too, since the clock slew limit applies
# there.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast typical
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner typical $file }

# The final stage starts from the stage that FINISH_FROM names: make's
# default is the detailed route with its supply via stacks trimmed
# (5_3_via_trim); without FINISH_FROM, the ECO round (5_3_eco).
set finish_from 5_3_eco
if {[info exists ::env(FINISH_FROM)]} { set finish_from $::env(FINISH_FROM) }
utl::report "Final stage from $finish_from"
read_db $build/$finish_from.odb
set ::clock_tree_built 1
read_sdc constraints/hb_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# FILL
# Plain fillers only, in both threshold flavours of the rows: decap cells
# carry M1 shapes that the router has not seen.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

# NAMES
# Verilog and SPEF need every instance named apart from every net. The
# flow's own buffers are, and any clash left from an older database is
# renamed here.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_buffer"
        incr renamed
    }
}
utl::report "$renamed instances renamed apart from their nets."

# A cell or net that the flow cloned is named from the original's full path,
# such as the clock gate clone_1_u_bank_side/bank\[0\].u_gate/u_icg that the
# tree stage made on tile-route-12, and
# the SPEF reader takes the slash for a hierarchy divider and misses the
# name. Those slashes become underscores.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regexp {^clone} $name] && [string first / $name] >= 0} {
        $object rename [string map {/ _} $name]
        incr renamed
    }
}
utl::report "$renamed cloned cells and nets renamed without slashes."

# FINAL DATABASE
# The DEF goes to the results folder of the platform flow, whose KLayout
# technology file finds its LEFs relative to that folder.
write_db $build/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {slow fast typical} {
    read_spef -corner $corner $build/6_final.spef
}

# REPORTS
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach corner {slow fast typical} {
    report_clock_latency -scenes $corner -digits 1 > $reports/final_latency_$corner.rpt
}
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1

# CLOCK SLEW
# The limit of 60 ps holds at the typical corner. It is set here for this
# report alone.
set_max_transition -clock_path 60 [all_clocks]
report_check_types -max_slew -scenes typical -violators > $reports/final_clock_slew.rpt
