source flow/hb_tile/load.tcl
open_stage 2_5_pins

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# HIGH-FANOUT NETS
# scan_en reaches every flop. It and any other net past the threshold get a
# buffer tree, clustered by the rough placement of the pin stage, since
# repair_design would chain buffers along them. Built before placement, the
# trees also keep these nets from dominating timing-driven placement.
source flow/common/fanout_tree.tcl
build_fanout_trees $fanout_tree_threshold [[ord::get_db] findMaster $fanout_tree_buffer] $fanout_group_size

# Buffers that timing-driven placement tries out are dropped again, since
# repair runs in the detailed placement stage.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# PORT BUFFERS AT THEIR PINS
# A port and its buffer form a two-pin net, so the placer can put the
# buffer anywhere between the pin and the logic at the same wire length.
# On tile-route-12 three bank_rdata buffers stood 156 um from their pins,
# behind 6 kohm of wire inside the tile, and the bank read path took 700 ps
# in flat timing. Each buffer is moved onto its pin, and detailed placement
# legalizes it there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
}
utl::report "$moved port buffers moved onto their pins."

# OUTPUT REGISTERS AT THEIR PORTS
# Every output is driven by a register, through at most a few inverters or
# buffers that drive nothing else. The placer put three of bank[0]'s
# sixty-four read data registers beside the SRAM at the west end, 156 um
# from their pins, which missed the output budget and led the tree builder
# to clone their clock gate for them (tile-route-12). Such a register and
# its chain are moved beside the port buffer when they stand more than
# 20 um from it.
proc sole_load {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return [expr {$loads == 1 && ![llength [$net getBTerms]]}]
}

proc output_register_chain {port_buffer} {
    set chain {}
    set net [[$port_buffer findITerm A] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL" && [sole_load $net]} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        lappend chain $driver
        set master [$driver getMaster]
        if {[$master isSequential]} { return $chain }
        if {![regexp {^(INV|BUF)} [$master getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set limit [ord::microns_to_dbu 20.0]
set pulled 0
foreach inst [$block getInsts] {
    if {![regexp {^output[0-9]+$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach cell [output_register_chain $inst] {
        lassign [$cell getLocation] cell_x cell_y
        if {abs($cell_x - $x) + abs($cell_y - $y) <= $limit} continue
        $cell setLocation $x $y
        incr pulled
    }
}
utl::report "$pulled output register and chain cells moved beside their port buffers."

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
