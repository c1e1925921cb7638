source $::env(CHECK_RULES)
set flow [interp create]
$flow eval [list source $flow_settings]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {check message} {
    global failures
    incr failures
    puts "FAIL $check: $message"
}

proc pass {check message} {
    puts "ok   $check: $message"
}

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
foreach {side length} [list width $width height $height] {
    if {($length - [dbu $outline_offset]) % [dbu $outline_pitch]} {
        fail outline "$side [um $length] um is not $outline_offset um over a multiple of $outline_pitch um"
    } else {
        pass outline "$side [um $length] um"
    }
}
if {$height % [dbu $height_multiple]} {
    fail outline "height [um $height] um is not a multiple of $height_multiple um"
}

# UTILIZATION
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
if {[$flow eval {set target_utilization}] != $target_utilization} {
    fail utilization "the flow sizes the core for [$flow eval {set target_utilization}], the floorplan's target is $target_utilization"
} else {
    pass utilization "the flow sizes the core for $target_utilization"
}

# PINS
set track_offset [dbu [expr {$outline_offset / 2}]]
set track_pitch [dbu $outline_pitch]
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
            if {!$on_edge} {
                fail pins "$name is not on the $side edge"
            } elseif {[[$box getTechLayer] getName] ne $layer} {
                fail pins "$name is on [[$box getTechLayer] getName], not $layer"
            } elseif {($center - $track_offset) % $track_pitch} {
                fail pins "$name at [um $center] um is off the $layer tracks"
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

# MACRO POSITIONS
if {$macro_flush_edge ne ""} {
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
if {[llength $macro_edge_clearance]} {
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
if {[llength $macro_outer_end]} {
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
    set net [[$block findBTerm $in_port] getNet]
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
