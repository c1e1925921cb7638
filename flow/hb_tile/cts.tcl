source flow/hb_tile/load.tcl
open_stage 3_3_detail_place

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of their registers, which costs hold buffers on every
# SRAM input. Their clock pins leave the net here and join the register
# tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
}

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and M5, which have about 20.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaf clusters of up to 20 registers within 25 um: at 40 um, on
# tile-route-4, some leaves ran long wires at up to 233 ps of slew once
# routed, and a clock gate's input wire alone took 83 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
    -balance_levels -repair_clock_nets

# SCAN CHAIN BY CLOCK LEAF
# The chain was stitched before the tree existed. Linked again leaf by
# leaf, it leaves hold repair far fewer links between skewed leaves.
source flow/common/scan_stitch.tcl
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
relink_scan_chain $scan_in $scan_out $flops

# REGISTER LEAVES
# Walk the tree from the clock port through its buffers, not through the
# clock gates, and keep the buffers that clock registers.
set leaf_buffers {}
set pending [list [$block findNet core_clk]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers && [$net getName] ne "core_clk"} {
        lappend leaf_buffers [[$net getFirstOutput] getInst]
    }
}
utl::report "Register leaves of the ungated tree: [llength $leaf_buffers]"

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# same net as the nearest register leaf. On the leaf itself, the 25 fF pin
# and its wire would slow that leaf's registers past the clock slew limit.
foreach {iterm old_net} $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }
    set sram [$iterm getInst]
    set name [string map {/ _ \\ {} [ _ ] _ . _} [$sram getName]]_clock
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set box [$sram getBBox]
    set step [ord::microns_to_dbu [expr {$sram_halo + 0.5}]]
    set x [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? $pin_x + $step : $pin_x - $step}]
    $buffer setLocation $x [expr {$pin_y - $step}]
    $buffer setPlacementStatus PLACED
    utl::report "[$sram getName]/clk on $name, fed beside [$nearest getName]"
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/hb_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ENABLE OF THE CLOCK GATES
# A clock gate is clocked about 170 ps ahead of its registers, so scan_en
# through the register tree reaches its SE pin too late. The gates get a
# branch of their own from the port buffer.
source flow/common/fanout_tree.tcl
set port_load [lindex [[[$block findBTerm $scan_enable] getNet] getITerms] 0]
set port_buffer_net [[[$port_load getInst] findITerm Y] getNet]
set gate_enable_net [odb::dbNet_create $block ${scan_enable}_gates]
set gate_enable_root [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_tree_buffer] ${scan_enable}_gates_root]
[$gate_enable_root findITerm A] connect $port_buffer_net
[$gate_enable_root findITerm Y] connect $gate_enable_net

set x 0
set y 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set old_branch [$enable getNet]
    $enable disconnect
    $enable connect $gate_enable_net
    set loads 0
    foreach iterm [$old_branch getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads} {
        odb::dbInst_destroy [[$old_branch getFirstOutput] getInst]
        odb::dbNet_destroy $old_branch
    }
    lassign [$enable getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr gates
}
$gate_enable_root setLocation [expr {$x / $gates}] [expr {$y / $gates}]
$gate_enable_root setPlacementStatus PLACED
build_fanout_tree $gate_enable_net [[ord::get_db] findMaster $fanout_tree_buffer] 16
utl::report "$gates clock gate enables on ${scan_enable}_gates"
estimate_parasitics -placement

# CLOCK ARRIVAL BALANCE
# Registers on port paths must stay within 5% of the period of the mean
# arrival (flow/common/clock_balance.tcl).
source flow/common/clock_balance.tcl
proc estimate_parasitics_again {} { estimate_parasitics -placement }
balance_clock_arrivals $clock_balance_window 4 $clock_delay_cells
estimate_parasitics -placement

report_clock_latency -scenes slow -digits 1 > $reports/cts_latency_before_repair.rpt
report_clock_skew -setup -scenes slow -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR
# The new scan links add wire to a few register outputs that were already
# near the slew limit, so the electrical rules are repaired first. The
# global route is not followed by repair (global_route.tcl), so slew and
# capacitance keep a margin here for routes that are longer than the
# placement's estimate.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# The SRAM inputs need 50 ps of hold at every corner, 55 ps with the
# derate. The 5 ps margin covers the difference between this tile alone
# and the flat block.
repair_timing -setup -setup_margin $cts_setup_slack_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells

# LEGALIZATION
# Setup is repaired once more on the legal positions, by sizing alone, so
# that no hold buffer is taken out again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_slack_margin -sequence "sizeup,swap,vt_swap"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1 > $reports/cts_latency.rpt

set clock_slew 0.0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
utl::report "Clock pin slew at most [format %.1f $clock_slew] ps"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

save_stage 4_1_cts
