# CELLS OVER THE TILES
# Repair puts a buffer where the wire needs it, which on a net that runs
# over a tile is over the tile, where no row is. The legalizer then takes it
# to the nearest row, and on top-route-12 that was the middle channel for
# most of them, up to 90 um away (3,554 of repair's 4,061 long-wire buffers
# after 3_4_resize lay over a tile, 27 um from their legal place on
# average). A net from an outer tile's edge to the center column then ran
# from its driver up into the middle channel and back down over the inner
# tile, and all 41 overflowing gcells of top-route-12's global route lay
# where such wires crossed the channel's edge rows. This moves each such
# cell back along its input net, towards its driver, to the first point
# clear of every tile: beside the tile's pin in the channel between two
# tiles, or at the edge of the center column. The wire over the tile is
# then driven by a buffer at its end, on M6 or M7, the only layers over a
# tile. Detailed placement legalizes the cells afterwards.
#
# The next repair, which estimates the wire at the mean layer mix, buffers
# such a wire again, and the new buffer lands beside the one that drives
# it. On top-route-13, 1,265 of the 2,151 long-wire buffers after the tree
# were driven so by a buffer within 5 um that drove nothing else. Where a
# moved buffer's driver is such a buffer, the driver is removed and the
# moved buffer, which repair sized for the wire, takes its place.

proc tile_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    return $boxes
}

proc inside_tile {boxes x y} {
    foreach box $boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# The location of the driver of an instance's first signal input.
proc input_driver_location {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [$other getAvgXY] ok x y
                if {!$ok} {
                    lassign [[$other getInst] getLocation] x y
                }
                return [list [$other getInst] $x $y]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            return [list NULL [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# A buffer whose output drives only the given instance.
proc drives_only {driver inst} {
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
        if {[llength [$net getITerms]] != 2} { return 0 }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} { return 1 }
        }
    }
    return 0
}

# Removes a buffer that drives only the given instance, which then takes
# the buffer's input net. The database's callbacks keep the timer's
# network in step.
proc bypass_buffer {driver inst} {
    set in_net NULL
    set out_net NULL
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    if {$in_net eq "NULL" || $out_net eq "NULL"} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $out_net} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $out_net
    return 1
}

proc move_cells_off_tiles {} {
    set block [ord::get_db_block]
    set removed 0
    set boxes [tile_boxes]
    set step [$block micronsToDbu 0.5]
    set over {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {[inside_tile $boxes $x $y]} { lappend over $inst }
    }
    set moved 0
    set left {}
    # A buffer may drive another one over the same tile: the first is moved
    # in one pass and the second in the next.
    for {set pass 0} {$pass < 4 && [llength $over] > 0} {incr pass} {
        set waiting {}
        foreach inst $over {
            set driver [input_driver_location $inst]
            if {$driver eq ""} { lappend left $inst; continue }
            lassign $driver driver_inst dx dy
            if {$driver_inst ne "NULL" && $driver_inst in $over && $driver_inst ni $left} {
                lappend waiting $inst
                continue
            }
            lassign [$inst getLocation] x y
            set length [expr {hypot($dx - $x, $dy - $y)}]
            set n [expr {int($length / $step) + 1}]
            set placed 0
            for {set i 1} {$i <= $n} {incr i} {
                set px [expr {round($x + ($dx - $x) * double($i) / $n)}]
                set py [expr {round($y + ($dy - $y) * double($i) / $n)}]
                if {![inside_tile $boxes $px $py]} {
                    $inst setLocation $px $py
                    incr moved
                    set placed 1
                    break
                }
            }
            # A driving cell's output pin can lie a fraction of a micron
            # inside a tile while its origin is clear of it.
            if {!$placed && $driver_inst ne "NULL" && ![[$driver_inst getMaster] isBlock]} {
                lassign [$driver_inst getLocation] px py
                if {![inside_tile $boxes $px $py]} {
                    $inst setLocation $px $py
                    incr moved
                    set placed 1
                }
            }
            if {$placed && $driver_inst ne "NULL" && [is_buffer $inst] && [is_buffer $driver_inst]
                && ![$driver_inst isDoNotTouch] && [drives_only $driver_inst $inst]} {
                lassign [$driver_inst getLocation] px py
                if {![inside_tile $boxes $px $py]} {
                    $inst setLocation $px $py
                    incr removed [bypass_buffer $driver_inst $inst]
                }
            }
            if {!$placed} { lappend left $inst }
        }
        set over $waiting
    }
    set left [concat $left $over]
    utl::report "Cells over tiles: $moved moved back towards their drivers, [llength $left] left to the legalizer."
    utl::report "Buffers removed ahead of a moved buffer: $removed."
    return $moved
}
