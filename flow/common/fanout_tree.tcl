# repair_design alone buffers a net with thousands of loads as a chain along
# its Steiner tree, tens of stages deep across a tile, so such nets get a
# tree first: groups of nearby loads, each behind a buffer at its centre,
# level by level until the driver has few enough loads.

proc split_by_location {pins group_size} {
    if {[llength $pins] <= $group_size} {
        return [list $pins]
    }
    set placed {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend placed [list $x $y $pin]
    }
    set xs [lmap entry $placed {lindex $entry 0}]
    set ys [lmap entry $placed {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $axis $placed] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $group_size] \
        [split_by_location [lrange $sorted $half end] $group_size]]
}

proc build_fanout_tree {net buffer_master group_size} {
    set block [ord::get_db_block]
    set name [$net getName]
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] <= $group_size} break

        set index 0
        foreach group [split_by_location $loads $group_size] {
            set x 0
            set y 0
            foreach pin $group {
                lassign [$pin getAvgXY] found pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set tree_name "${name}_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $buffer_master ${tree_name}_buffer]
            set branch [odb::dbNet_create $block $tree_name]
            foreach pin $group {
                $pin disconnect
                $pin connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        utl::report "Fanout tree of $name, level $level: $index buffers"
        incr level
    }
}

# Every signal net with more loads than threshold, clock nets aside.
proc build_fanout_trees {threshold buffer_master group_size} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $threshold} continue
        set clock_pins 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { incr clock_pins }
        }
        if {!$clock_pins} {
            build_fanout_tree $net $buffer_master $group_size
        }
    }
}

proc remove_fanout_trees {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_tree_* [$inst getName]]} { lappend buffers [$inst getName] }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
}
