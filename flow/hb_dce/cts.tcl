source flow/hb_dce/load.tcl
source flow/hb_dce/clock_tree.tcl
open_stage 3_5_detail_place

set block [ord::get_db_block]
file mkdir $build/reports

# TILE INSERTION DELAY
# The tile's view gives the latency of its own tree as clock tree path arcs
# on core_clk, and its tree is allowed for with their mean. A view of the
# placed tile has no tree yet (a minimum of zero, unbuffered clock and gate
# nets), so it gets no allowance.
set view [open $::env(HB_TILE_LIB)]
set view_text [read $view]
close $view
if {![regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
        $view_text -> tile_tree_min tile_tree_max]} {
    utl::error FLW 50 "$::env(HB_TILE_LIB) gives no clock tree path on core_clk."
}
set tile_allowance [expr {$tile_tree_min > 0 ? ($tile_tree_min + $tile_tree_max) / 2.0 : 0.0}]
utl::report "Tile view's clock tree path $tile_tree_min to $tile_tree_max ps at SS, allowance $tile_allowance ps."

# TILE PINS OFF THE TREE
# A placed tile's clock pin loads about 1 pF, and the tree builder puts it
# in a cluster with registers, whose clock then slows with it. The tiles'
# pins are left open while the tree is built, and each gets a driver of its
# own on the trunk afterwards.
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hb_tile"} continue
    set pin [$inst findITerm core_clk]
    $pin disconnect
    lappend tile_pins $pin
}

# AXI CLOCK OFF THE TREE
# The tree builder copies a clock gate whose registers stand in groups far
# apart, as axi_clk's do: 60 on the AXI side at the west edge and 26 in the
# center column. A copy would carry core_clk, since the SDC defines axi_clk
# on the divider gate's own output. The gate's output is therefore left open
# while the tree is built, and its two groups get buffers of their own.
set gate [$block findInst u_clock_div2/u_gate/u_icg]
set gate_output [$gate findITerm GCLK]
set axi_net [$gate_output getNet]
$axi_net setDoNotTouch 0
$gate_output disconnect

# AXI GATE BESIDE ITS PHASE REGISTER
# Left where the placer put it, among the center column's axi_clk
# registers, the gate's enable came from the phase register at the west
# edge over some 340 um and missed setup by 82 ps on the global routes. The
# gate is moved to the phase register, and the far group gets repeaters.
set phase_registers [lmap inst [$block getInsts] {
    expr {[regexp {^u_clock_div2/phase_sample} [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
if {[llength $phase_registers] != 1} {
    utl::error FLW 63 "[llength $phase_registers] instances match u_clock_div2/phase_sample, not one."
}
set phase_register [lindex $phase_registers 0]
set phase_box [$phase_register getBBox]
$gate setLocation [$phase_box xMin] [$phase_box yMin]

# The inverter and buffers between them follow. The inverter also drives
# the run control's phase input in the center column, which can take the
# long wire, since that path has the whole period.
set sink [$gate findITerm ENA]
set moved 0
while {[set driver [driver_of $sink]] ne $phase_register && $moved < 10} {
    $driver setLocation [$phase_box xMin] [$phase_box yMin]
    incr moved
    set sink [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
}
utl::report "axi_clk gate and $moved cells of its enable path moved to the phase register."

# WEST-EDGE SINKS OFF THE TREE
# The phase register and the gate beside it are the only core_clk sinks at
# the west edge. On the tree builder's net they stretched its sink region
# from the center column to x = 20 um, and the registers of the center
# column came out 75 ps apart (top-route-10). Both go on the root buffer's
# net after the tree, and later to the arrival that they need.
foreach inst [list $phase_register $gate] {
    [$inst findITerm CLK] disconnect
}

# CLOCK TREE
# The tree builder balances the top's registers and the gates below them.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable

# TREE ROOT AND TRUNK
# The tree builder balanced its tree from the port at the west edge. A root
# buffer there keeps that tree apart from the tiles' trunk, which runs
# along the middle channel to the center column with a repeater every
# 80 um.
set port [$block findBTerm core_clk]
set port_y [[$port getBBox] yMin]
set port_location [list [ord::dbu_to_microns [[$port getBBox] xMin]] [ord::dbu_to_microns $port_y]]
set tree_tops [[$port getNet] getITerms]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
    -load_pins [get_pins [lmap iterm $tree_tops { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]] \
    -location $port_location -buffer_name clock_root -net_name clock_tree
set trunk_last [driver_of [lindex $tree_tops 0]]
foreach inst [list $phase_register $gate] {
    [$inst findITerm CLK] connect [[$trunk_last findITerm Y] getNet]
}

set tile_xs [lmap pin $tile_pins { [$pin getBBox] xMin }]
set west_end [tcl::mathfunc::min {*}$tile_xs]
set east_end [tcl::mathfunc::max {*}$tile_xs]
set center_x [expr {($west_end + $east_end) / 2}]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_step [ord::microns_to_dbu 80.0]
set feed [$port getNet]
set count 0
for {set x [expr {[[$port getBBox] xMin] + $trunk_step}]} {$x < $center_x + $trunk_step / 2} {incr x $trunk_step} {
    incr count
    set buffer [odb::dbInst_create $block $buffer_master clock_trunk_$count]
    $buffer setLocation [expr {min($x, $center_x)}] $port_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_trunk_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
}
set trunk_end $feed
utl::report "Tile trunk of $count buffers to x = [ord::dbu_to_microns $center_x] um."

# TILE BRANCHES
# Two branches leave the trunk's end and run west and east along the middle
# channel to the outer tiles' pins, a buffer every 80 um. Every tile takes
# its clock from the branch buffer nearest its pin.
set taps {}
foreach side {west east} end [list $west_end $east_end] {
    set feed $trunk_end
    set direction [expr {$end < $center_x ? -1 : 1}]
    set count 0
    for {set distance 0} {$distance < abs($end - $center_x) + $trunk_step / 2} {incr distance $trunk_step} {
        incr count
        set buffer [odb::dbInst_create $block $buffer_master clock_${side}_$count]
        $buffer setLocation [expr {$center_x + $direction * min($distance, abs($end - $center_x))}] $port_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_${side}_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        lappend taps [list $net [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]]
        set feed $net
    }
    utl::report "Branch $side of $count buffers to x = [ord::dbu_to_microns $end] um."
}

# TILE CLOCK DRIVERS
# Each driver stands in the channel beside its tile's clock pin.
set driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set step [ord::microns_to_dbu 2.0]
foreach pin $tile_pins {
    set tile [$pin getInst]
    set pin_box [$pin getBBox]
    set tile_box [$tile getBBox]
    set x [expr {[$pin_box xMin] > ([$tile_box xMin] + [$tile_box xMax]) / 2 ? [$tile_box xMax] + $step : [$tile_box xMin] - 2 * $step}]
    set y [$pin_box yMin]
    set net [odb::dbNet_create $block [$tile getName]_core_clk]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block $driver_master [$tile getName]_clock_driver]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm Y] connect $net
    $pin connect $net
    set nearest ""
    set nearest_distance inf
    foreach tap $taps {
        lassign $tap tap_net tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $tap_net
            set nearest_distance $distance
        }
    }
    [$driver findITerm A] connect $nearest
    utl::report "[$driver getName] on [$nearest getName], [ord::dbu_to_microns $nearest_distance] um away."
}

# AXI CLOCK GROUPS
# Each group of axi_clk registers gets a buffer at its middle. The center
# group's feed runs from the gate along the middle channel with a repeater
# every 80 um, as the tiles' trunk does. That buffer drives leaf buffers,
# each for a run of at most 12 registers within 20 um along the channel.
# With all 86 registers of the west group on one net, the clock pins saw
# 126 ps of slew at TT (top-route-10), over the limit of 60 ps.
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf_size 12
set leaf_span [ord::microns_to_dbu 20.0]
proc by_x {a b} {
    expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
}
$gate_output connect $axi_net
set gate_x [[$gate getBBox] xMin]
set groups [dict create west {} center {}]
foreach iterm [$axi_net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    dict lappend groups [expr {[[[$iterm getInst] getBBox] xMin] < $center_x / 2 ? "west" : "center"}] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
dict for {group members} $groups {
    if {![llength $members]} continue
    set x 0
    set y 0
    foreach iterm $members {
        incr x [expr {[[[$iterm getInst] getBBox] xMin] / [llength $members]}]
        incr y [expr {[[[$iterm getInst] getBBox] yMin] / [llength $members]}]
    }
    set feed $axi_net
    set count 0
    for {set repeater_x [expr {$gate_x + $trunk_step}]} {$repeater_x < $x - $trunk_step / 2} {incr repeater_x $trunk_step} {
        incr count
        set repeater [odb::dbInst_create $block $buffer_master axi_clock_${group}_repeater_$count]
        $repeater setLocation $repeater_x $port_y
        $repeater setPlacementStatus PLACED
        set repeater_net [odb::dbNet_create $block axi_clock_${group}_repeater_$count]
        $repeater_net setSigType CLOCK
        [$repeater findITerm A] connect $feed
        [$repeater findITerm Y] connect $repeater_net
        set feed $repeater_net
    }
    set net [odb::dbNet_create $block axi_clock_$group]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master axi_clock_$group]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set runs {}
    set run_members {}
    foreach iterm [lsort -command by_x $members] {
        set iterm_x [[[$iterm getInst] getBBox] xMin]
        if {[llength $run_members] == $leaf_size || ([llength $run_members] && $iterm_x - $run_start > $leaf_span)} {
            lappend runs $run_members
            set run_members {}
        }
        if {![llength $run_members]} { set run_start $iterm_x }
        lappend run_members $iterm
    }
    lappend runs $run_members
    set leaves [llength $runs]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set run_members [lindex $runs $leaf]
        set leaf_x 0
        set leaf_y 0
        foreach iterm $run_members {
            incr leaf_x [expr {[[[$iterm getInst] getBBox] xMin] / [llength $run_members]}]
            incr leaf_y [expr {[[[$iterm getInst] getBBox] yMin] / [llength $run_members]}]
        }
        set leaf_net [odb::dbNet_create $block axi_clock_${group}_leaf_$leaf]
        $leaf_net setSigType CLOCK
        set leaf_buffer [odb::dbInst_create $block $leaf_master axi_clock_${group}_leaf_buffer_$leaf]
        $leaf_buffer setLocation $leaf_x $leaf_y
        $leaf_buffer setPlacementStatus PLACED
        [$leaf_buffer findITerm A] connect $net
        [$leaf_buffer findITerm Y] connect $leaf_net
        foreach iterm $run_members {
            $iterm disconnect
            $iterm connect $leaf_net
        }
    }
    utl::report "axi_clock_$group drives [llength $members] registers through $leaves leaf buffers after $count repeaters."
}
repair_clock_nets

source flow/hb_dce/scan_relink.tcl

# Tree buffers and drivers placed over a tile go to the nearest rows.
detailed_placement -max_displacement {500 150}

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TILES BALANCED
# Tiles nearer the trunk than the outer ones get delay buffers ahead of
# their drivers until they meet the latest tile, or the registers' mean
# less the allowance, whichever is later.
proc tile_late {} {
    set late {}
    foreach pin [get_pins u_tile*/core_clk] {
        lappend late [list [get_name [get_cells -of_objects $pin]] [clock_arrival $pin max]]
    }
    return $late
}
set padding 0
for {set round 0} {$round < 12} {incr round} {
    set late [tile_late]
    set tile_target [expr {max([tcl::mathfunc::max {*}[lmap tile $late { lindex $tile 1 }]], [register_mean_arrival core_clk] - $tile_allowance)}]
    set inserted 0
    foreach tile $late {
        lassign $tile name arrival
        if {$arrival > $tile_target - 15} continue
        incr padding
        incr inserted
        set driver [$block findInst ${name}_clock_driver]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins ${name}_clock_driver/A] \
            -location [list [ord::dbu_to_microns [[$driver getBBox] xMin]] [ord::dbu_to_microns [[$driver getBBox] yMin]]] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
    if {!$inserted} break
    estimate_parasitics -placement
}
utl::report "$padding delay buffers ahead of the tile drivers."

# REGISTERS BALANCED TO THE TILES
# The tiles' registers are clocked at their pin plus the allowance, and the
# top's registers are brought to that mean by delay buffers ahead of the
# root. A placed tile's pin of about 1 pF takes its driver some 400 ps at
# SS, more than the tree's own depth, so those views need several.
set tile_mean 0.0
foreach pin [get_pins u_tile*/core_clk] {
    set tile_mean [expr {$tile_mean + [clock_arrival $pin max] / 8.0}]
}
# The registers are brought 25 ps ahead of the tiles' at SS. The tree's
# delay from the root to the registers, long wires between large buffers,
# shrinks less from SS to FF than the tiles' pins and trees do: balanced at
# SS, the registers were some 60 ps behind the tiles' at FF, and paths from
# the tiles' outputs into the crossbars' response registers missed hold by
# up to 43 ps there (top-route-18). With the lead, hold repair at FF finished within its buffer budget
# (top-cts-3). The lead comes off the 700 ps that the tile's outputs
# leave the top at SS.
set register_lead 25.0
# Once routed and extracted, the registers come nearer the tiles' pins
# than here and on the global routes: top-route-20 had them 323.5 ps behind
# the pins at this stage, 318.4 ps on its global routes and 248.2 ps once
# extracted, where the trunk's wires along the middle channel had a third
# more capacitance than estimated. Hold into the tiles' xrsp_data, met on
# the estimates, then missed by 40.7 ps at FF. The target allows for those
# 75 ps, and for 15 ps more because flat timing read that hold 13 ps worse
# than the tile's views.
set routing_shift 90.0
set target [expr {$tile_mean + $tile_allowance - $register_lead + $routing_shift}]
set root_box [$trunk_last getBBox]
set root_location [list [ord::dbu_to_microns [$root_box xMin]] [ord::dbu_to_microns [$root_box yMin]]]
set delays 0
set register_mean [register_mean_arrival core_clk]
set step_delay 0.0
while {$register_mean < $target - 15 && $delays < 40} {
    set count [expr {$step_delay > 0 ? int(ceil(($target - $register_mean) / $step_delay)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
        incr delays
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$trunk_last getName]/A] -location $root_location \
            -buffer_name clock_delay_$delays -net_name clock_delay
    }
    estimate_parasitics -placement
    set previous $register_mean
    set register_mean [register_mean_arrival core_clk]
    set step_delay [expr {max(5.0, ($register_mean - $previous) / $count)}]
}
utl::report [format "%d delay buffers ahead of the tree for a register mean of %.1f ps against %.1f ps." \
    $delays $register_mean $target]

# AXI GROUPS BALANCED
# The earlier group gets delay buffers until the two meet. The AXI ports'
# budgets count from the mean, so an early west group loses its difference
# on every path from an s_axi_ input.
proc group_mean {group} {
    set late {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match axi_clock_${group}_leaf_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] max]
            if {$arrival ne ""} { lappend late $arrival }
        }
    }
    if {![llength $late]} {
        utl::error FLW 61 "No register of axi_clock_$group has a clock arrival."
    }
    return [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}
sta::worst_slack_cmd max
if {[llength [dict get $groups west]] && [llength [dict get $groups center]]} {
    set axi_delays 0
    while {abs([group_mean west] - [group_mean center]) > 15 && $axi_delays < 20} {
        incr axi_delays
        set early [expr {[group_mean west] < [group_mean center] ? "west" : "center"}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins axi_clock_$early/A] \
            -buffer_name axi_clock_delay_$axi_delays -net_name axi_clock_delay_$axi_delays
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
    utl::report [format "axi_clk groups at %.1f ps (west) and %.1f ps (center) after %d delay buffers." \
        [group_mean west] [group_mean center] $axi_delays]
}

# CLOCK PIN TO A TARGET ARRIVAL
# The pin moves to the clock net within 60 um whose arrival is the latest
# not past the target, and delay buffers ahead of it make up the rest. The
# buffers take a plain label, since a name with the instance's path in it
# is doubled inside a kept module and the SPEF reader misses it.
proc clock_pin_to_target {inst pin_name target label} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set best_net ""
    set best_arrival -inf
    foreach driver [$block getInsts] {
        if {![string match BUF* [[$driver getMaster] getName]]} continue
        if {![regexp {^(clock_root$|clock_delay_|clock_trunk_|clock_west_|clock_east_|clkbuf_.*core_clk$)} [$driver getName]]} continue
        set net [[$driver findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set driver_box [$driver getBBox]
        if {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin]) > [ord::microns_to_dbu 60.0]} continue
        set arrival [clock_arrival [get_pins [$driver getName]/Y] max]
        if {$arrival ne "" && $arrival <= $target && $arrival > $best_arrival} {
            set best_net $net
            set best_arrival $arrival
        }
    }
    if {$best_net eq ""} {
        utl::error FLW 60 "No clock net within 60 um of [$inst getName] arrives before $target ps."
    }
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $best_net
    estimate_parasitics -placement
    # A buffer beside the net's driver takes the wire to the pin, which may
    # lie 60 um away. Hung on the delay chain's last net unbuffered, the
    # phase register's and the gate's wires slowed the register tree's root
    # by 35 ps after the registers had been balanced (top-cts-2).
    set tap_box [[[$best_net getFirstOutput] getInst] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/$pin_name] \
        -location [list [ord::dbu_to_microns [$tap_box xMin]] [ord::dbu_to_microns [$tap_box yMin]]] \
        -buffer_name ${label}_clock_tap -net_name ${label}_clock_tap
    estimate_parasitics -placement
    set pin [get_pins [$inst getName]/$pin_name]
    set delays 0
    while {[clock_arrival $pin max] < $target - 10 && $delays < 40} {
        incr delays
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
            -buffer_name ${label}_clock_delay -net_name ${label}_clock_delay
        estimate_parasitics -placement
    }
    utl::report [format "%s/%s on %s with %d delay buffers, at %.1f ps against %.1f ps." \
        [$inst getName] $pin_name [$best_net getName] $delays [clock_arrival $pin max] $target]
}

# PHASE REGISTER ON THE TREE
# The phase register, alone at the west edge, is clocked 40 ps ahead of
# the core_clk registers' mean, within the port registers' skew limit. Its
# output crosses 340 um to the run control in the center column, and at
# the mean that path missed by 95 ps on the global routes (top-cts-1),
# where the register's chain of delay buffers came out 43 ps late.
clock_pin_to_target $phase_register CLK [expr {[register_mean_arrival core_clk] - 40.0}] phase_register

# AXI GATE ON THE TREE
# The gate's clock is brought to the arrival that puts the axi_clk
# registers at the core_clk registers' mean.
set gate_target [expr {[clock_arrival [get_pins u_clock_div2/u_gate/u_icg/CLK] max] \
    + [register_mean_arrival core_clk] - [register_mean_arrival axi_clk]}]
clock_pin_to_target $gate CLK $gate_target axi_gate
utl::report [format "axi_clk registers at %.1f ps against the core_clk registers' %.1f ps." \
    [register_mean_arrival axi_clk] [register_mean_arrival core_clk]]

detailed_placement -max_displacement {500 150}
estimate_parasitics -placement
report_clock_tree $build/reports/clock_tree.txt

# SETUP REPAIR
# Long paths across the center column lost 50 to 90 ps from here to the
# global routes (top-cts-1), and repair on the global routes does not
# finish at this size, so setup is repaired here with 60 ps of margin.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 250
repair_timing -setup -setup_margin 60 -repair_tns 100
source flow/hb_dce/off_tiles.tcl
move_cells_off_tiles
detailed_placement -max_displacement {500 150}
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay max -group_path_count 200 -format end >> $build/reports/cts_setup.txt
report_clock_tree $build/reports/clock_tree.txt

save_stage 4_2_cts
