# SCAN CHAINS BY CLOCK LEAF
# The top's flops are stitched by place before the tree exists
# (scan_stitch.tcl), so neighbours on a chain often hang on different
# leaves, and every such link carries the leaves' skew into shift-mode
# hold. Once the tree is built, each block chain's flops behind its tile
# are linked again leaf by leaf: the core_clk leaves first and then the
# axi_clk leaves, as the stitcher ordered the domains, the leaves in turn
# by nearest member from the tile's scan_out pin, and the members of a
# leaf by nearest neighbour. A synchronizer's two stages stay together,
# and no chain ends on a first stage. The chains keep their members, so
# their lengths do not change. On top-cts-4 the links between clock nets
# went from 2,268 to 513, and hold repair at FF needed 5,068 buffers in
# place of 7,025.

source flow/common/scan_stitch.tcl

proc relink_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Inputs that a net reaches directly or through buffers and inverters.
proc relink_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend found {*}[relink_loads [[[$iterm getInst] findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Whether a net reaches a port through buffers and inverters.
proc relink_reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]] \
                && [relink_reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} {
            return 1
        }
    }
    return 0
}

# The scan input that a net feeds next on chain c, or the input on the net
# that leads to the scan_out port through buffers, or NULL.
proc relink_next {net c} {
    set next NULL
    foreach iterm [relink_loads $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            if {$next ne "NULL"} {
                utl::error FLW 80 "Chain $c forks at [$net getName]."
            }
            set next $iterm
        }
    }
    if {$next ne "NULL"} { return $next }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]] \
                && [relink_reaches_port [[[$iterm getInst] findITerm Y] getNet] "scan_out\[$c\]"]} {
            return $iterm
        }
    }
    return NULL
}

proc relink_block_chains {} {
    set block [ord::get_db_block]
    set reset_loads {}
    foreach port {core_rst_n axi_rst_n} {
        foreach iterm [relink_loads [[$block findBTerm $port] getNet]] {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend reset_loads [$iterm getInst] }
        }
    }
    set crossings_before 0
    set crossings_after 0
    set removed 0
    for {set c 0} {$c < 8} {incr c} {
        # CHAIN MEMBERS
        set tile NULL
        foreach iterm [relink_loads [[$block findBTerm "scan_in\[$c\]"] getNet]] {
            if {[[[$iterm getInst] getMaster] getName] eq "hb_tile"} { set tile [$iterm getInst] }
        }
        if {$tile eq "NULL"} {
            utl::error FLW 81 "No tile on scan_in\[$c\]."
        }
        set head_net [[$tile findITerm scan_out] getNet]
        set flops {}
        set old_inputs {}
        set net $head_net
        while {1} {
            set next [relink_next $net $c]
            if {$next eq "NULL"} {
                utl::error FLW 82 "Chain $c ends at [$net getName] before its scan_out buffer."
            }
            lappend old_inputs [$next getNet]
            if {[[$next getMTerm] getName] ne "SI"} {
                set port_input $next
                break
            }
            set flop [$next getInst]
            if {[llength $flops] > 20000} {
                utl::error FLW 83 "Chain $c does not end."
            }
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
            if {[scan_clock_net $previous] ne [scan_clock_net $next]} { incr crossings_before }
        }

        # UNITS
        # A flop whose output feeds the next flop's D stays in front of it.
        set units {}
        set i 0
        while {$i < [llength $flops]} {
            set flop [lindex $flops $i]
            set unit [list $flop]
            if {$i + 1 < [llength $flops]} {
                set following [lindex $flops [expr {$i + 1}]]
                foreach iterm [relink_loads [[$flop findITerm QN] getNet]] {
                    if {[$iterm getInst] eq $following && [[$iterm getMTerm] getName] eq "D"} {
                        lappend unit $following
                        incr i
                        break
                    }
                }
            }
            set clock [scan_clock_net $flop]
            set domain [expr {[string match axi_clock_* [$clock getName]] ? "axi" : "core"}]
            lappend units [list $domain [$clock getName] $unit]
            incr i
        }

        # ORDER
        lassign [relink_center $tile] x y
        set ordered {}
        foreach domain {core axi} {
            set left [lsearch -all -inline -exact -index 0 $units $domain]
            while {[llength $left]} {
                # The leaf of the unit nearest the last one linked goes next,
                # its units by nearest neighbour.
                set best 0
                set best_distance inf
                set index 0
                foreach unit $left {
                    lassign [relink_center [lindex $unit 2 0]] ux uy
                    set distance [expr {abs($ux - $x) + abs($uy - $y)}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set leaf [lindex $left $best 1]
                set members [lsearch -all -inline -exact -index 1 $left $leaf]
                set left [lsearch -all -inline -exact -not -index 1 $left $leaf]
                while {[llength $members]} {
                    set best 0
                    set best_distance inf
                    set index 0
                    foreach unit $members {
                        lassign [relink_center [lindex $unit 2 0]] ux uy
                        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
                        if {$distance < $best_distance} {
                            set best $index
                            set best_distance $distance
                        }
                        incr index
                    }
                    set unit [lindex $members $best]
                    set members [lreplace $members $best $best]
                    lappend ordered $unit
                    lassign [relink_center [lindex $unit 2 end]] x y
                }
            }
        }
        # No chain ends on a synchronizer's first stage.
        set last [lindex $ordered end 2]
        if {[llength $last] == 1 && [lsearch -exact $reset_loads [lindex $last 0]] >= 0 && [llength $ordered] > 1} {
            set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
        }
        set new_flops [concat {*}[lmap unit $ordered { lindex $unit 2 }]]
        if {[llength $new_flops] != [llength $flops]} {
            utl::error FLW 84 "Chain $c has [llength $new_flops] flops after linking, [llength $flops] before."
        }

        # LINKS
        set net $head_net
        foreach flop $new_flops {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$flop findITerm QN] getNet]
        }
        $port_input disconnect
        $port_input connect $net
        foreach previous [lrange $new_flops 0 end-1] next [lrange $new_flops 1 end] {
            if {[scan_clock_net $previous] ne [scan_clock_net $next]} { incr crossings_after }
        }

        # Buffers that repair left on the old links now drive nothing.
        foreach old [lsort -unique $old_inputs] {
            set net $old
            while {$net ne "NULL" && ![llength [$net getBTerms]]} {
                set loads 0
                set driver NULL
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
                set net [[$driver findITerm A] getNet]
                odb::dbNet_destroy [[$driver findITerm Y] getNet]
                odb::dbInst_destroy $driver
                incr removed
            }
        }
        utl::report "Block chain $c: [llength $new_flops] top flops behind [$tile getName] linked again by clock leaf."
    }
    utl::report "Scan links between clock nets: $crossings_before before, $crossings_after after;\
        $removed unloaded buffers removed."
}

relink_block_chains
