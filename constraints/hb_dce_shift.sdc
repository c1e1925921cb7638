# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan_en opens the divider's clock gate, so axi_clk follows every core_clk
# pulse in shift and is defined on the gate's output at the core rate.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_clock_div2/u_gate/u_icg/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram_256x64 has only a typical view, so it gets 10% where it is timed
# from this level, which is when the tiles are read flat.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
    set_timing_derate -cell_delay -early 0.90 $sram
    set_timing_derate -cell_delay -late 1.10 $sram
}

# MODE
# Shift mode holds scan_en high: every scan mux selects SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# SCAN CHAINS
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set core_inputs [get_ports {axi_phase ld_valid ld_addr* ld_data* smp_ready*}]
set core_outputs [get_ports {ld_ready smp_valid* smp_data*}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# core_rst_n and axi_rst_n are asynchronous and each reaches only the first
# stage of its two-flop synchronizer. One core period bounds that wire, and an
# asynchronous input has no hold relation to check.
set_max_delay 937 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
