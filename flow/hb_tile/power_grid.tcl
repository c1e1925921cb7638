source flow/hb_tile/load.tcl
open_stage 2_3_taps

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_connect -grid core -layers {M1 M2}
# The M2 rails reach the M5 straps through via stacks whose M3 and M4 pads
# stand on the routing tracks (-ongrid). An M3 pad then spans whole tracks,
# so that the wire on the next track is either a full track away or not
# usable at all, and an M4 pad, 24 nm tall, takes one M4 track. Centred on
# the rails and straps instead, the pads stood up to 24 nm off the M4
# tracks, where each took two, and tile-route-15's router left wires 5 and
# 17 nm from the ends of M3 pads on the next track.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}

# M5 STRAPS
# Each SRAM draws about 5 mW from its M4 rails, so the straps over the SRAM
# columns are four times as wide as elsewhere. They run the full height of
# the core, so that they also feed the rows below the SRAMs and no strap is
# an island.
proc add_straps {x_from x_to width spacing pitch} {
    set count [expr {int(($x_to - $x_from) / $pitch)}]
    if {$count < 1} return
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$x_from + ($x_to - $x_from - $count * $pitch) / 2}] -number_of_straps $count
}

set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set x 0.0
foreach column [lsort -real -index 0 $columns] {
    lassign $column column_from column_to
    add_straps $x $column_from $strap_width $strap_spacing $strap_pitch
    add_straps [expr {max($x, $column_from)}] $column_to $sram_strap_width $sram_strap_spacing $sram_strap_pitch
    set x $column_to
}
add_straps $x [ord::dbu_to_microns [[$block getDieArea] xMax]] $strap_width $strap_spacing $strap_pitch

# SRAM PINS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY PINS
# The top reaches the M5 straps only through via stacks from its M8 straps,
# which cross the tile in rows at (2k + 1) / 12 of its height, VDD and VSS
# in turn. Pins stand on the straps at those rows alone, so that the drop
# along the straps between the rows is part of the tile's own analysis.
set m5 [[[ord::get_db] getTech] findLayer M5]
set die [$block getDieArea]
set pin_half [expr {[ord::microns_to_dbu $supply_pin_length] / 2}]
foreach net_name {VDD VSS} first_row {0 1} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    foreach old_pin [$bterm getBPins] {
        odb::dbBPin_destroy $old_pin
    }
    set bpin [odb::dbBPin_create $bterm]
    set pins 0
    for {set row $first_row} {$row < $supply_pin_rows} {incr row 2} {
        set y [expr {round([$die dy] * (2 * $row + 1) / (2.0 * $supply_pin_rows))}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $m5 || [$box isVia]} continue
                if {[$box yMin] > $y - $pin_half || [$box yMax] < $y + $pin_half} continue
                odb::dbBox_create $bpin $m5 [$box xMin] [expr {$y - $pin_half}] [$box xMax] [expr {$y + $pin_half}]
                incr pins
            }
        }
    }
    $bpin setPlacementStatus FIRM
    utl::report "$net_name: $pins pin shapes on M5"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_power_grid
