source $::env(CHECK_RULES)
set flow [interp create]
set failures 0

proc fail {check message} {
    global failures
    incr failures
    puts "FAIL $check: $message"
}

proc pass {check message} {
    puts "ok   $check: $message"
}

# FLOW SETTINGS
# A flow without a settings file gives its values as literal options of its
# commands. Each is read from the script's text, and every call must agree.
if {[info exists flow_settings]} {
    $flow eval [list source $flow_settings]
}
if {[info exists flow_commands]} {
    foreach {script command option variable} $flow_commands {
        set values {}
        set pending ""
        set file [open $script]
        foreach line [split [read $file] \n] {
            if {[string index $line end] eq "\\"} {
                append pending [string range $line 0 end-1] " "
                continue
            }
            set line $pending$line
            set pending ""
            if {[catch {lindex $line 0} first] || $first ne $command} continue
            set index [lsearch -exact $line $option]
            lappend values [expr {$index < 0 ? "" : [lindex $line [expr {$index + 1}]]}]
        }
        close $file
        set values [lsort -unique $values]
        if {[llength $values] != 1 || [lindex $values 0] eq "" || [regexp {[$\[]} [lindex $values 0]]} {
            fail flow "$command $option in $script gives no single literal value: {$values}"
        } else {
            $flow eval [list set $variable [lindex $values 0]]
            pass flow "$command $option [lindex $values 0] in $script"
        }
    }
}

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

proc overlap {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# OUTLINE
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[info exists outline_pitch]} {
    foreach {side length} [list width $width height $height] {
        if {($length - [dbu $outline_offset]) % [dbu $outline_pitch]} {
            fail outline "$side [um $length] um is not $outline_offset um over a multiple of $outline_pitch um"
        } else {
            pass outline "$side [um $length] um"
        }
    }
}
if {[info exists height_multiple] && $height % [dbu $height_multiple]} {
    fail outline "height [um $height] um is not a multiple of $height_multiple um"
}
if {[info exists outline_ratio]} {
    lassign $outline_ratio ratio tolerance
    set actual [expr {double($width) / $height}]
    if {abs($actual - $ratio) > $ratio * $tolerance / 100.0} {
        fail outline "[um $width] x [um $height] um is [format %.2f $actual] : 1, not $ratio : 1 within $tolerance%"
    } else {
        pass outline "[um $width] x [um $height] um, [format %.2f $actual] : 1"
    }
}

# UTILIZATION
if {[info exists utilization]} {
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [area [$inst getBBox]]}]
    }
    set percent [expr {100.0 * $used / [area $core]}]
    lassign $utilization least most
    if {$percent < $least || $percent > $most} {
        fail utilization "[format %.1f $percent]% of the core, outside $least to $most%"
    } else {
        pass utilization "[format %.1f $percent]% of the core"
    }
}
if {[info exists target_utilization]} {
    if {[$flow eval {set target_utilization}] != $target_utilization} {
        fail utilization "the flow sizes the core for [$flow eval {set target_utilization}], the floorplan's target is $target_utilization"
    } else {
        pass utilization "the flow sizes the core for $target_utilization"
    }
}
if {[info exists row_utilization]} {
    set rows_area 0.0
    foreach row [$block getRows] {
        set rows_area [expr {$rows_area + [area [$row getBBox]]}]
    }
    set used 0.0
    foreach cell $cells {
        set used [expr {$used + [area [$cell getBBox]]}]
    }
    set percent [expr {$rows_area > 0 ? 100.0 * $used / $rows_area : inf}]
    if {$percent > $row_utilization} {
        fail utilization "cells fill [format %.1f $percent]% of the rows, over $row_utilization%"
    } else {
        pass utilization "cells fill [format %.1f $percent]% of the rows"
    }
    if {![$flow eval {info exists place_density}]} {
        fail utilization "the flow gives no placement density"
    } elseif {[$flow eval {set place_density}] != $row_utilization / 100.0} {
        fail utilization "the flow places at density [$flow eval {set place_density}], the floorplan's limit is $row_utilization%"
    } else {
        pass utilization "the flow places at density [$flow eval {set place_density}]"
    }
}

# PINS
# A pin is checked against its layer's own track grid in the block, or
# else against the outline's pitch.
if {[info exists pin_tracks] && $pin_tracks eq "grid"} {
    set track_grids {}
    foreach layer [$tech getLayers] {
        set grid [$block findTrackGrid $layer]
        if {$grid ne "NULL"} {
            dict set track_grids [$layer getName] [list [lsort -integer -unique [$grid getGridX]] [lsort -integer -unique [$grid getGridY]]]
        }
    }
} else {
    set track_offset [dbu [expr {$outline_offset / 2}]]
    set track_pitch [dbu $outline_pitch]
}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {patterns rule_side rule_layer} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $rule_side
                set layer $rule_layer
            }
        }
    }
    if {$side eq ""} {
        fail pins "$name belongs to no interface of the rules"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail pins "$name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set on_edge [dict get [list \
                east [expr {[$box xMax] == [$die xMax]}] \
                west [expr {[$box xMin] == [$die xMin]}] \
                north [expr {[$box yMax] == [$die yMax]}] \
                south [expr {[$box yMin] == [$die yMin]}]] $side]
            set center [expr {$side in {east west} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            set box_layer [[$box getTechLayer] getName]
            if {[info exists track_grids]} {
                set off_track [expr {![dict exists $track_grids $box_layer] || [lsearch -sorted -integer \
                    [lindex [dict get $track_grids $box_layer] [expr {$side in {east west}}]] $center] < 0}]
            } else {
                set off_track [expr {($center - $track_offset) % $track_pitch}]
            }
            if {!$on_edge} {
                fail pins "$name is not on the $side edge"
            } elseif {$box_layer ni $layer} {
                fail pins "$name is on $box_layer, not $layer"
            } elseif {$off_track} {
                fail pins "$name at [um $center] um is off the $box_layer tracks"
            }
        }
    }
    incr pin_count
}
pass pins "$pin_count signal pins checked against their edges, layers and tracks"

# MACRO ORIENTATION AND LEGALITY
foreach macro $macros {
    if {[$macro getOrient] ni $macro_orientations} {
        fail macros "[$macro getName] is [$macro getOrient], not one of $macro_orientations"
    }
    if {[info exists macro_master] && [[$macro getMaster] getName] ne $macro_master} {
        fail macros "[$macro getName] is a [[$macro getMaster] getName], not a $macro_master"
    }
    if {[info exists macro_orientation_by_name]} {
        foreach {pattern orient} $macro_orientation_by_name {
            if {[string match $pattern [$macro getName]] && [$macro getOrient] ne $orient} {
                fail macros "[$macro getName] is [$macro getOrient], not $orient"
            }
        }
    }
    if {[info exists macro_grid]} {
        lassign $macro_grid grid_x grid_y
        set box [$macro getBBox]
        if {([$box xMin] - [$die xMin]) % [dbu $grid_x] || ([$box yMin] - [$die yMin]) % [dbu $grid_y]} {
            fail macros "[$macro getName] at ([um [$box xMin]], [um [$box yMin]]) um is off the $grid_x x $grid_y um grid"
        }
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail macros "[$macro getName] reaches outside the die"
    }
    if {![$macro isFixed]} {
        fail macros "[$macro getName] is not fixed"
    }
    foreach other $macros {
        if {[$other getName] >= [$macro getName]} continue
        set other_box [$other getBBox]
        if {[overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]] > 0} {
            fail macros "[$macro getName] overlaps [$other getName]"
        }
    }
}
pass macros "[llength $macros] macros checked for orientation, die and overlap"

# KEEP-OUTS
set halo [dbu $macro_halo]
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[overlap $x1 $y1 $x2 $y2 [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] > 0} {
            incr intruders
        }
    }
    if {$intruders} {
        fail keepout "$intruders cells within $macro_halo um of [$macro getName]"
    }
}
pass keepout "halo of $macro_halo um around every macro"

# MACRO GAPS
if {[info exists macro_gap]} {
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
            set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            set gap [expr {max($gap_x, $gap_y)}]
            if {$gap <= 0 || $gap >= [dbu $macro_gap] || min($gap_x, $gap_y) >= 0} continue
            set blocked 0
            foreach blockage [$block getBlockages] {
                if {[$blockage isSoft]} continue
                set blockage_box [$blockage getBBox]
                set covered [expr {$gap_x > 0 ? \
                    [$blockage_box xMin] <= min([$a xMax], [$b xMax]) && [$blockage_box xMax] >= max([$a xMin], [$b xMin]) : \
                    [$blockage_box yMin] <= min([$a yMax], [$b yMax]) && [$blockage_box yMax] >= max([$a yMin], [$b yMin])}]
                if {$covered} { set blocked 1 }
            }
            if {!$blocked} {
                fail gaps "[$first getName] and [$second getName] are [um $gap] um apart, under $macro_gap um and not blocked"
            }
        }
    }
    pass gaps "gaps between macros of $macro_gap um or more, abutted or blocked"
}

# CHANNELS
# Macros stand in rows, listed north to south and each west to east. The
# channels along a row and down each column must fall in their ranges.
proc channel {name range first second gap} {
    lassign $range least most
    set label "the $name channel between [$first getName] and [$second getName]"
    if {[ord::dbu_to_microns $gap] < $least || [ord::dbu_to_microns $gap] > $most} {
        fail channels "$label is [um $gap] um, outside $least to $most um"
    } else {
        pass channels "$label is [um $gap] um"
    }
}

if {[info exists macro_rows]} {
    set rows {}
    set listed 0
    foreach names $macro_rows {
        set row {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                fail channels "no macro $name"
            } else {
                lappend row $inst
            }
            incr listed
        }
        lappend rows $row
    }
    if {$listed != [llength $macros]} {
        fail channels "the rows list $listed macros, the block has [llength $macros]"
    }

    set previous {}
    foreach row $rows {
        set order [lmap inst [lsort -integer -index 0 [lmap inst $row { list [[$inst getBBox] xMin] $inst }]] { lindex $inst 1 }]
        if {$order ne $row} {
            fail channels "the row [lmap inst $row { $inst getName }] stands [lmap inst $order { $inst getName }] from west to east"
        } elseif {[llength $row] - 1 != [llength $row_channels] / 2} {
            fail channels "the row [lmap inst $row { $inst getName }] has [expr {[llength $row] - 1}] channels, the rules give [expr {[llength $row_channels] / 2}]"
        } else {
            foreach first [lrange $row 0 end-1] second [lrange $row 1 end] {name range} $row_channels {
                channel $name $range $first $second [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]
            }
        }
        if {[llength $previous]} {
            if {[llength $row] != [llength $previous]} {
                fail channels "the rows hold [llength $previous] and [llength $row] macros, so their columns do not line up"
            } else {
                foreach north $previous south $row {
                    channel {*}$column_channel $south $north [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]
                }
            }
        }
        set previous $row
    }
}

# MACRO POSITIONS
if {[info exists macro_flush_edge] && $macro_flush_edge ne ""} {
    foreach macro $macros {
        set box [$macro getBBox]
        set distance [dict get [list \
            north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
            east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]] $macro_flush_edge]
        if {$distance > [dbu $macro_flush_tolerance]} {
            fail position "[$macro getName] stands [um $distance] um off the $macro_flush_edge edge"
        }
    }
    pass position "macros flush with the $macro_flush_edge edge"
}
if {[info exists macro_edge_clearance] && [llength $macro_edge_clearance]} {
    lassign $macro_edge_clearance edge clearance
    foreach macro $macros {
        set box [$macro getBBox]
        set distance [dict get [list \
            north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
            east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]] $edge]
        if {$distance < [dbu $clearance]} {
            fail position "[$macro getName] is [um $distance] um from the $edge edge, under $clearance um"
        }
    }
    pass position "macros at least $clearance um from the $edge edge"
}
if {[info exists macro_outer_end] && [llength $macro_outer_end]} {
    lassign $macro_outer_end edge pattern
    set sign [expr {$edge in {west south} ? 1 : -1}]
    set outer [lindex [lsort -integer -index 0 [lmap macro $macros {
        set box [$macro getBBox]
        list [expr {$sign * ($edge in {west east} ? [$box xMin] : [$box yMin])}] [$macro getName]
    }]] 0 1]
    if {![string match $pattern $outer]} {
        fail position "the $edge end holds $outer, not the macro $pattern"
    } else {
        pass position "$outer at the $edge end"
    }
}

# PIN EDGE ROOM
# The pin edge must face rows, with room beyond the halo for the hold
# buffers of every input.
if {[info exists pin_edge_buffers]} {
    set buffer [[ord::get_db] findMaster $pin_edge_buffer_cell]
    set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
    set depth [dbu $pin_edge_depth]
    foreach macro $macros {
        set box [$macro getBBox]
        set pins_x {}
        set inputs 0
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            lappend pins_x [$pin_box xMin] [$pin_box xMax]
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr inputs }
        }
        if {[tcl::mathfunc::min {*}$pins_x] == [$box xMin]} {
            set x1 [expr {[$box xMin] - $halo - $depth}]
            set x2 [expr {[$box xMin] - $halo}]
            set edge west
        } elseif {[tcl::mathfunc::max {*}$pins_x] == [$box xMax]} {
            set x1 [expr {[$box xMax] + $halo}]
            set x2 [expr {[$box xMax] + $halo + $depth}]
            set edge east
        } else {
            fail pin_edge "[$macro getName] has its pins on no vertical edge"
            continue
        }
        set y1 [$box yMin]
        set y2 [$box yMax]
        set rows_area 0.0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set rows_area [expr {$rows_area + [overlap $x1 $y1 $x2 $y2 [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]}]
        }
        set cells_area 0.0
        foreach cell $cells {
            set cell_box [$cell getBBox]
            set cells_area [expr {$cells_area + [overlap $x1 $y1 $x2 $y2 [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]}]
        }
        set needed [expr {$pin_edge_buffers * $inputs * $buffer_area}]
        set free [expr {$rows_area - $cells_area}]
        if {$rows_area < 0.5 * ($x2 - $x1) * ($y2 - $y1)} {
            fail pin_edge "[$macro getName] faces its $edge pin edge away from the rows"
        } elseif {$free < $needed} {
            fail pin_edge "[$macro getName]: [format %.1f [expr {$free / 1e6}]] um2 free beside its $edge pin edge,\
                [format %.1f [expr {$needed / 1e6}]] um2 needed for $pin_edge_buffers buffers on $inputs inputs"
        } else {
            pass pin_edge "[$macro getName]: [format %.1f [expr {$free / 1e6}]] um2 free beside its $edge pin edge,\
                [format %.1f [expr {$needed / 1e6}]] um2 needed"
        }
    }
}

# SCAN CHAINS
# A chain is traced from its input port through SI (or a block's scan_in)
# to QN (or scan_out), passing buffers and inverters that repair inserted.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_loads {net out_port} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin in {SI scan_in}} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

set on_chain {}
foreach chain $scan_chains {
    lassign $chain in_port out_port
    set in_bterm [$block findBTerm $in_port]
    if {$in_bterm eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
        fail scan "chain $in_port to $out_port: no such port"
        continue
    }
    set net [$in_bterm getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net $out_port]
        if {[llength $loads] != 1} {
            fail scan "chain $in_port breaks after $length elements: [llength $loads] scan loads follow"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            if {[$load getName] ne $out_port} {
                fail scan "chain $in_port ends at [$load getName], not $out_port"
            } else {
                pass scan "chain $in_port to $out_port: $length elements"
            }
            break
        }
        set inst [$load getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            fail scan "chain $in_port passes [$inst getName] twice"
            break
        }
        dict set on_chain [$inst getName] 1
        incr length
        set output [expr {[$inst findITerm QN] ne "NULL" ? [$inst findITerm QN] : [$inst findITerm scan_out]}]
        set net [$output getNet]
    }
}

set registers 0
set missing {}
foreach inst $cells {
    if {![[$inst getMaster] isSequential]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    incr registers
    if {![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
}
if {[llength $missing]} {
    fail scan "[llength $missing] of $registers registers are on no chain, for example [lrange $missing 0 4]"
} else {
    pass scan "all $registers registers are on a chain"
}

# SCAN ENABLE
# Every scan flop's SE and every clock gate's SE must follow the enable port
# through buffers or an even number of inverters.
set enable_pins 0
foreach inst $cells {
    set se [$inst findITerm SE]
    if {$se eq "NULL"} continue
    set net [$se getNet]
    set inversions 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            set net NULL
            break
        }
        if {[string match INV* [[$driver getMaster] getName]]} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $scan_enable || $inversions % 2} {
        fail scan_enable "[$inst getName]/SE does not follow $scan_enable"
    } else {
        incr enable_pins
    }
}
pass scan_enable "$enable_pins SE pins follow $scan_enable"

# ROUTING LAYERS
set max_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach setting {signal_layers clock_layers} {
    if {![$flow eval [list info exists $setting]]} {
        fail layers "the flow gives no $setting"
        continue
    }
    set top_layer [lindex [split [$flow eval [list set $setting]] -] end]
    if {[[$tech findLayer $top_layer] getRoutingLevel] > $max_level} {
        fail layers "the flow's $setting reach $top_layer, above $max_signal_layer"
    } else {
        pass layers "the flow's $setting end at $top_layer"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ni $supply_pin_layers} {
                    fail layers "supply pin [$bterm getName] on [$layer getName], not $supply_pin_layers"
                }
            } elseif {[$layer getRoutingLevel] > $max_level} {
                fail layers "pin [$bterm getName] on [$layer getName], above $max_signal_layer"
            }
        }
    }
}
set shape [odb::dbShape]
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        for {set index 0} {$index < [$wire count]} {incr index} {
            $wire getShape $index $shape
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
            if {[$layer getRoutingLevel] > $max_level} {
                fail layers "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $max_level} {
            fail layers "net [$net getName] is guided on [[$guide getLayer] getName]"
            break
        }
    }
}
pass layers "pins, $wired routed nets and guides checked up to $max_signal_layer"

# VERDICT
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures violations"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
