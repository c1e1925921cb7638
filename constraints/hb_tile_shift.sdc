# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds scan_en high, so every scan flop takes SI and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 0.52 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# SCAN CHAIN
# The chain runs between tiles through the top, so the outside gets half the
# shift period.
set_input_delay {*}$core -max 5000 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 5000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {ld_valid ld_offset ld_bank ld_lane* ld_waddr* ld_data* xreq_credit* xrsp_* bank_req_* smp_ready cfg_* rst_n}]
set_input_delay {*}$core -max 700 $functional_inputs
set_input_delay {*}$core -min 0 [get_ports smp_ready]

# The top drives these inputs from its own registers in shift as in func, on
# the same tree, so they change no earlier than the functional SDC's 20 ps
# after the mean. smp_ready comes from the block's edge and keeps 0 ps.
set register_inputs [get_ports {ld_valid ld_offset ld_bank ld_lane* ld_waddr* ld_data* xreq_credit* xrsp_* bank_req_* cfg_* rst_n}]
set_input_delay {*}$core -min 20 $register_inputs

set functional_outputs [get_ports {ld_ready xreq_valid* xreq_addr* bank_rdata* smp_valid smp_data* sts_*}]
set_output_delay {*}$core -max 700 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs
