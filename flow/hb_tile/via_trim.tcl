source flow/hb_tile/load.tcl
set ::clock_tree_built 1
open_stage 5_2_detail_route

# SUPPLY VIA STACKS AT THE ROUTER'S LAST VIOLATIONS
# Each M2 rail reaches every M5 strap of its supply that crosses it through
# a stack of VIA23, an M3 pad, VIA34 and VIA45. Where the detailed route
# left a violation between a signal's wire or via and one of these stacks,
# the stack is taken out; the rail keeps its stacks at the next straps of
# its supply, 2.16 or 2.88 um away, and the strap its stacks on the other
# rails. Rails and straps themselves are not touched, and neither is any
# signal wire.
#
# The violations are read from the detailed route's report. One that names
# a supply net but meets no stack of it fails the stage, as does a report
# that cannot be read. Violations between signal nets alone stay as the
# router left them and are listed in this stage's report.

set block [ord::get_db_block]
set report_in $build/reports/detail_route_drc.rpt
set report_out $build/reports/via_trim.rpt
if {![file readable $report_in]} {
    utl::error FLW 60 "No detailed route report $report_in."
}

# Violations: type, the nets named, layer and box in database units.
proc read_violations {file} {
    set violations {}
    set channel [open $file]
    set type ""
    set nets {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> net]} { lappend nets $net }
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            lappend violations [list $type $nets $layer \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
                [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
        } else {
            close $channel
            utl::error FLW 61 "Unread line in $file: $line"
        }
    }
    close $channel
    return $violations
}

# The shapes of a supply's via stacks: its vias between M2 and M5 and its
# short M3 and M4 wires (the pads that extend a stack to the tracks).
proc stack_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                if {![regexp {^VIA(23|34|45)_} [$via getName]]} continue
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M3 M4}} continue
            }
            lappend shapes $box
        }
    }
    return $shapes
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1}
}

set violations [read_violations $report_in]
set shapes [dict create]
foreach net_name {VDD VSS} {
    dict set shapes $net_name [stack_shapes [$block findNet $net_name]]
}

# A stack is every shape of the supply within 60 nm of the shape that the
# violation touches, above and below, over the same strap.
set margin [ord::microns_to_dbu 0.001]
set reach [ord::microns_to_dbu 0.060]
set out [open $report_out w]
set removed [dict create]
set signal_only 0
foreach violation $violations {
    lassign $violation type nets layer x1 y1 x2 y2
    set supplies [lmap net $nets { expr {$net in {VDD VSS} ? $net : [continue]} }]
    set where [format "(%.3f, %.3f) - (%.3f, %.3f) on %s" \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
        [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] $layer]
    if {[llength $supplies] == 0} {
        puts $out "left: $type between [join $nets {, }] at $where"
        incr signal_only
        continue
    }
    foreach supply $supplies {
        set hits {}
        foreach box [dict get $shapes $supply] {
            if {[overlaps $box [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                     [expr {$x2 + $margin}] [expr {$y2 + $margin}]]} {
                lappend hits $box
            }
        }
        if {[llength $hits] == 0} {
            close $out
            utl::error FLW 62 "$type of $supply at $where meets none of its via stacks."
        }
        set stack {}
        foreach hit $hits {
            foreach box [dict get $shapes $supply] {
                if {[overlaps $box [$hit xMin] [expr {[$hit yMin] - $reach}] \
                         [$hit xMax] [expr {[$hit yMax] + $reach}]]} {
                    lappend stack $box
                }
            }
        }
        set first [lindex $hits 0]
        set x [ord::dbu_to_microns [expr {([$first xMin] + [$first xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$first yMin] + [$first yMax]) / 2}]]
        puts $out [format "removed: %s stack at (%.3f, %.3f), %d shapes, for %s between %s at %s" \
            $supply $x $y [llength [lsort -unique $stack]] $type [join $nets {, }] $where]
        foreach box [lsort -unique $stack] {
            dict set removed $box $supply
        }
    }
}

# Shapes go only after every violation has found its stack.
foreach box [dict keys $removed] {
    odb::dbSBox_destroy $box
}
set count [dict size $removed]
puts $out "[llength $violations] violations read, $signal_only between signal nets alone; $count supply shapes removed"
close $out
utl::report "[llength $violations] violations read, $signal_only between signal nets alone; $count supply shapes removed"

save_stage 5_3_via_trim
