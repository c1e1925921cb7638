source flow/hb_dce/load.tcl
source flow/hb_dce/clock_tree.tcl
set ::clock_tree_built 1
open_stage 5_3_fill

file mkdir $build/reports

# NETLIST AND LAYOUT
set physical_only {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL DECAPx1_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
write_verilog -remove_cells $physical_only $build/6_final.v
write_def $build/6_final.def
save_stage 6_final

# PARASITICS
# Extraction orders the database's wires again, so the database and the
# DEF are written first, as in the tile's final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/final_setup.txt
report_checks -path_delay max -group_path_count 200 -format end >> $build/reports/final_setup.txt
report_clock_tree $build/reports/clock_tree.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/final_electrical.txt
