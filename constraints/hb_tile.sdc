# CLOCK
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Every data port meets a register beside its pin, so the tile keeps
# 937 - 28 - 700 = 209 ps for a port buffer, about 60 um of wire and the
# flop's setup or clock-to-output (about 150 ps at SS). The top gets 700 ps
# for its own register and a hop of up to 350 um to the center column
# (about 160 ps of buffered wire), whichever way the tile is mirrored.
set outside 700

# Inputs that the top drives from its own registers change at least 20 ps
# after the tile's mean clock arrival at FF, since the top's tree is
# balanced to that arrival and a register's clock-to-output is longer.
# Without that credit, the 5% derates on about 300 ps of tree at FF need a
# hold buffer on every input bit.
set outside_min 20

# LOAD PORT
set load_inputs [get_ports {ld_valid ld_offset ld_bank ld_lane* ld_waddr* ld_data*}]
set_input_delay {*}$core -max $outside $load_inputs
set_input_delay {*}$core -min $outside_min $load_inputs
set_output_delay {*}$core -max $outside [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# CROSSBAR REQUESTS AND RESPONSES
set crossbar_inputs [get_ports {xreq_credit* xrsp_valid* xrsp_data*}]
set crossbar_outputs [get_ports {xreq_valid* xreq_addr*}]
set_input_delay {*}$core -max $outside $crossbar_inputs
set_input_delay {*}$core -min $outside_min $crossbar_inputs
set_output_delay {*}$core -max $outside $crossbar_outputs
set_output_delay {*}$core -min 0 $crossbar_outputs

# BANK SIDE
set_input_delay {*}$core -max $outside [get_ports {bank_req_valid* bank_req_addr*}]
set_input_delay {*}$core -min $outside_min [get_ports {bank_req_valid* bank_req_addr*}]
set_output_delay {*}$core -max $outside [get_ports bank_rdata*]
set_output_delay {*}$core -min 0 [get_ports bank_rdata*]

# SAMPLE OUTPUT
# smp_ready comes straight from the block's north edge, which stands over
# the tile, so the top needs less than the 700 ps of a hop to the center
# column. The rest goes to the output register's clock-gate enable, whose
# gate is clocked ahead of the mean.
set_input_delay {*}$core -max 500 [get_ports smp_ready]
set_input_delay {*}$core -min 0 [get_ports smp_ready]
set_output_delay {*}$core -max $outside [get_ports {smp_valid smp_data*}]
set_output_delay {*}$core -min 0 [get_ports {smp_valid smp_data*}]

# CONFIGURATION, STATUS AND RESET
set_input_delay {*}$core -max $outside [get_ports {cfg_* rst_n}]
set_input_delay {*}$core -min $outside_min [get_ports {cfg_* rst_n}]
set_output_delay {*}$core -max $outside [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# SCAN
# scan_en stays free in this mode, so that placement and hold repair see the
# shift paths. It changes only between shift and capture, both at the shift
# clock, so its tree across the whole tile, about 8,000 scan and clock-gate
# enables, is given 600 ps of the cycle instead of the port share.
set_input_delay {*}$core -max [expr {937 - 28 - 600}] [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# scan_in is read only in shift, where it has half of the 10 ns period. In
# this mode it keeps a port budget of 500 ps, which leaves the room for the
# delay that its hold at FF needs (-15.2 ps on tile-route-10-eco).
set_input_delay {*}$core -max 500 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
