# CLOCK ARRIVAL BALANCE
# Port budgets count from the registers' mean clock arrival, and every
# register on a port path must lie within 5% of the period of that mean at
# every corner. The tree builder balances gated branches only coarsely: on
# the routed tile-route-4, the registers of single clock gates came up to
# 99 ps late and whole gated groups 45 ps early at SS.
#
# balance_clock_arrivals works on groups: the registers of one leaf net.
# - A group that is early as a whole gets a buffer ahead of its clock pins.
# - A group behind a clock gate that is late as a whole has the gate take
#   its clock from one level higher in the tree, which saves that buffer's
#   delay.
# Each pass times the tree again, since every change moves the mean. It
# returns the nets whose connections changed, so that an ECO can route
# them again.

proc clock_register_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        if {[get_property [get_property $cell liberty_cell] is_memory]} continue
        lappend pins $pin
    }
    return $pins
}

proc clock_driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    return [$driver getInst]
}

# The gate, if any, whose output clock reaches this net through buffers.
proc clock_gate_above {net} {
    for {set level 0} {$level < 8} {incr level} {
        set inst [clock_driver_inst $net]
        if {$inst eq "NULL"} { return "NULL" }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return $inst }
        if {![string match BUF* $master]} { return "NULL" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "NULL" }
    }
    return "NULL"
}

proc clock_balance_measure {} {
    set groups [dict create]
    set sum 0.0
    set count 0
    foreach pin [clock_register_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { utl::error FLW 60 "No register clock arrivals to balance." }
    set mean [expr {$sum / $count}]
    set early 0.0
    set late 0.0
    dict for {name members} $groups {
        foreach member $members {
            set early [expr {min($early, [lindex $member 1] - $mean)}]
            set late [expr {max($late, [lindex $member 1] - $mean)}]
        }
    }
    return [list $mean $early $late $groups]
}

proc clock_balance_undo {actions} {
    set block [ord::get_db_block]
    foreach action [lreverse $actions] {
        lassign $action kind first second third
        if {$kind eq "hop"} {
            $first disconnect
            $first connect $second
        } else {
            foreach iterm $third {
                $iterm disconnect
                $iterm connect $second
            }
            odb::dbInst_destroy $first
            odb::dbNet_destroy [$block findNet ${kind}]
        }
    }
}

proc balance_clock_arrivals {window passes delay_cells} {
    set block [ord::get_db_block]
    set touched {}
    set inserted 0
    set hopped 0
    set actions {}
    set previous ""
    for {set pass 0} {$pass <= $passes} {incr pass} {
        lassign [clock_balance_measure] mean early late groups
        set spread [expr {max(-$early, $late)}]
        utl::report [format "Clock balance, pass %d: mean %.1f ps, registers from %.1f to +%.1f ps" \
            $pass $mean $early $late]
        if {$previous ne "" && $spread >= $previous} {
            # The last pass made it worse: it is taken back, and the
            # balance stops.
            clock_balance_undo $actions
            estimate_parasitics_again
            utl::report "Clock balance: pass [expr {$pass - 1}] taken back"
            break
        }
        if {$pass == $passes} break
        set previous $spread
        set actions {}
        set low [expr {$mean - $window}]
        set high [expr {$mean + $window}]
        set elements_done {}
        set upper_done {}
        dict for {net_name members} $groups {
            set arrivals [lmap member $members { lindex $member 1 }]
            set first [tcl::mathfunc::min {*}$arrivals]
            set last [tcl::mathfunc::max {*}$arrivals]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { utl::error FLW 61 "Clock net $net_name not found." }
            if {$first < $low && $last < $mean} {
                # Early: a delay cell ahead of the whole group, the smallest
                # that brings its earliest register into the window.
                set need [expr {$low - $first}]
                set cell [lindex $delay_cells end]
                foreach candidate $delay_cells {
                    if {[lindex $candidate 1] >= $need} { set cell $candidate; break }
                }
                lassign $cell name delay
                if {$last + $delay > $high} continue
                # Names stay apart from those of an earlier balance, such as
                # the tree stage's when an ECO round balances again.
                set buffer_name "clock_delay_${pass}_[incr inserted]"
                while {[$block findInst $buffer_name] ne "NULL" || [$block findNet ${buffer_name}_net] ne "NULL"} {
                    set buffer_name "clock_delay_${pass}_[incr inserted]"
                }
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] $buffer_name]
                set delayed [odb::dbNet_create $block ${buffer_name}_net]
                $delayed setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $delayed
                set x 0
                set y 0
                set iterms {}
                foreach member $members {
                    set iterm [lindex $member 0]
                    $iterm disconnect
                    $iterm connect $delayed
                    lappend iterms $iterm
                    lassign [[$iterm getInst] getLocation] inst_x inst_y
                    incr x $inst_x
                    incr y $inst_y
                }
                $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
                $buffer setPlacementStatus PLACED
                lappend actions [list ${buffer_name}_net $buffer $net $iterms]
                lappend touched $net_name ${buffer_name}_net
            } elseif {$first > $high - $window / 2.0 && $last > $high} {
                # Late behind a clock gate: the gate takes its clock one
                # level higher up. An upper net takes one such load a pass,
                # since a few at once slowed it and everything below it.
                # Late ungated leaves are left alone: moving their drivers
                # up, or upsizing them, loaded their parent and made their
                # sibling leaves later still.
                set element [clock_gate_above $net]
                set pin_name CLK
                if {$element eq "NULL"} continue
                if {[lsearch -exact $elements_done [$element getName]] >= 0} continue
                lappend elements_done [$element getName]
                set input [$element findITerm $pin_name]
                set input_net [$input getNet]
                set parent [clock_driver_inst $input_net]
                if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} continue
                set upper [[$parent findITerm A] getNet]
                if {$upper eq "NULL" || [lsearch -exact $upper_done [$upper getName]] >= 0} continue
                lappend upper_done [$upper getName]
                $input disconnect
                $input connect $upper
                lappend actions [list hop $input $input_net]
                lappend touched [$input_net getName] [$upper getName]
                incr hopped
            }
        }
        utl::report "Clock balance, pass $pass: [llength $actions] changes"
        if {![llength $actions]} break
        estimate_parasitics_again
    }
    utl::report "Clock balance: $inserted delay cells, $hopped clock gates moved up a level"
    return [lsort -unique $touched]
}
