source flow/hb_dce/load.tcl
open_stage 2_3_taps

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5

# M8 STRAPS
# The tiles take their supply at M5 pin patches in rows across their width.
# Each row gets one M8 strap of the patch's net, found from the placed
# tiles, so mirrored rows get their own order of VDD and VSS. The straps are
# 0.48 um wide, within the 0.576 um patches, and their via stacks land on
# the patches alone.
proc add_m8_strap {net y} {
    add_pdn_stripe -grid top -layer M8 -width 0.48 -offset [expr {$y - 0.24}] \
        -pitch 1000 -number_of_straps 1 -nets $net
}

set strap_rows {}
set tile_bottoms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tile_box [$inst getBBox]
    lappend tile_bottoms [$tile_box yMin]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
                set y [expr {$mirrored ? [$tile_box yMax] - $center : [$tile_box yMin] + $center}]
                dict set strap_rows $y [$mterm getName]
            }
        }
    }
}
dict for {y net} $strap_rows {
    add_m8_strap $net [ord::dbu_to_microns $y]
}
utl::report "[dict size $strap_rows] M8 straps over the tile rows."

# A net's patch straps stand 25.56 um apart, and the center column's M5
# stripes carried their rows' current up to 12.8 um to the nearest one
# (29 mV, 4.2% of VDD, in top-route-6's sign-off). A VDD and VSS pair in
# each gap between patch straps of one tile row halves that distance. Over
# the tiles these straps meet no M5 and take no vias.
set tile_height [[[ord::get_db] findMaster hb_tile] getHeight]
set tile_bottoms [lsort -integer -unique $tile_bottoms]
set patch_rows [lsort -integer [dict keys $strap_rows]]
set pairs 0
foreach lower [lrange $patch_rows 0 end-1] upper [lrange $patch_rows 1 end] {
    set same_row 0
    foreach bottom $tile_bottoms {
        if {$lower >= $bottom && $upper <= $bottom + $tile_height} { set same_row 1 }
    }
    if {!$same_row} continue
    set middle [ord::dbu_to_microns [expr {($lower + $upper) / 2}]]
    add_m8_strap VDD [expr {$middle - 0.6}]
    add_m8_strap VSS [expr {$middle + 0.6}]
    incr pairs
}
utl::report "$pairs M8 strap pairs between them."

# The middle channel's rows reach M8 only through a strap pair of their own.
set channel_center [ord::dbu_to_microns [expr {([lindex $tile_bottoms 0] + $tile_height + [lindex $tile_bottoms end]) / 2}]]
add_m8_strap VDD [expr {$channel_center - 1.5}]
add_m8_strap VSS [expr {$channel_center + 1.5}]

# M9 MESH
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0

# CONNECTIONS
# Stacks from M5 to M8 keep at most two rows of cuts, so each blocks only a
# few M6 tracks under its strap. pdngen's own V6 and V8 arrays stand closer
# than the DRC deck allows, hence the cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE CONNECTIONS
# The halo is three rows. At four the M5 stripes stopped short of the VSS
# rails on the middle channel's edges, which then drew their current along
# M1 and M2 from the center column (319 mV, 45.6%, in top-route-6's
# sign-off).
define_pdn_grid -name tiles -macro -cells hb_tile -voltage_domains CORE -halo {0.81 0.81 0.81 0.81}
add_pdn_connect -grid tiles -layers {M5 M8} -max_rows 2 -cut_pitch {0.078 0.078}

pdngen

# SUPPLY PINS
# pdngen also turns the ends of the M1 and M2 rails and of the M8 straps on
# the west and east die edges into pins. The block is fed through its M9
# straps alone, so only their pins are kept.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
}

# CHECKS
# Cells are not placed yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_4_pdn
