source flow/hb_dce/load.tcl
source flow/common/scan_stitch.tcl
open_stage 3_2_global_place

set block [ord::get_db_block]

proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq $name} { return $pin }
    }
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
    global block
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $name]
    }
    return [$iterm getNet]
}

# SYNCHRONIZERS
# A synchronizer's first stage feeds its second and nothing else. It is
# followed by its second stage in the chain where that is a top flop, and no
# chain ends on a first stage, whose output would then also drive a port.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend found {*}[loads [[[$iterm getInst] findITerm Y] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc flops_fed_by {net} {
    set found {}
    foreach iterm [loads $net] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

set follower {}
set first_stages {}
foreach port {core_rst_n axi_rst_n} {
    foreach first [flops_fed_by [[$block findBTerm $port] getNet]] {
        lappend first_stages [$first getName]
        set next [flops_fed_by [[$first findITerm QN] getNet]]
        if {[llength $next] > 1} {
            utl::error FLW 30 "[$first getName] feeds [llength $next] flops."
        }
        if {[llength $next] == 1} {
            dict set follower [$first getName] [lindex $next 0]
        }
    }
}
set seconds [lmap inst [dict values $follower] { $inst getName }]
utl::report "[llength $first_stages] synchronizer first stages, [dict size $follower] of them with a second stage at the top."

# UNITS
# A unit is one flop, or a synchronizer's two stages, with its clock domain.
set units {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getName] in $seconds} continue
    set clocks [lmap clock [get_property [cell_pin $cell CLK] clocks] { get_name $clock }]
    set domain [expr {"axi_clk" in $clocks ? "axi" : "core"}]
    set members [list $inst]
    if {[dict exists $follower [$inst getName]]} {
        lappend members [dict get $follower [$inst getName]]
    }
    lappend units [list {*}[center [$inst getBBox]] $domain $members]
}
set flop_count [llength [concat {*}[lmap unit $units { lindex $unit 3 }]]]

# TILE CHAINS
# Block chain c starts at scan_in[c], runs through the tile that the RTL
# connects to it and continues through a share of the top's flops.
set chain_tile {}
for {set c 0} {$c < 8} {incr c} {
    foreach iterm [loads [[$block findBTerm "scan_in\[$c\]"] getNet]] {
        if {[[[$iterm getInst] getMaster] getName] eq "hb_tile"} {
            dict set chain_tile $c [$iterm getInst]
        }
    }
}
if {[dict size $chain_tile] != 8} {
    utl::error FLW 33 "Found [dict size $chain_tile] tiles on scan_in, expected 8."
}

# SHARES
# The top's flops are split into the die's quadrants and each quadrant into
# two halves by x. A half goes to the quadrant's tile on the same side, so
# every chain's share lies beside its tile.
proc split_by {units index} {
    set sorted [lsort -integer -index $index $units]
    set total [llength [concat {*}[lmap unit $sorted { lindex $unit 3 }]]]
    set sum 0
    set low {}
    set high {}
    foreach unit $sorted {
        if {2 * $sum < $total} {
            lappend low $unit
        } else {
            lappend high $unit
        }
        incr sum [llength [lindex $unit 3]]
    }
    return [list $low $high]
}

set tiles [lmap {c tile} $chain_tile { list $c {*}[center [$tile getBBox]] }]
lassign [split_by $units 0] west_units east_units
lassign [list [lrange [lsort -integer -index 1 $tiles] 0 3] [lrange [lsort -integer -index 1 $tiles] 4 7]] west_tiles east_tiles

set chain_units {}
foreach side_units [list $west_units $east_units] side_tiles [list $west_tiles $east_tiles] {
    set by_y [lsort -integer -index 2 $side_tiles]
    foreach row_units [split_by $side_units 1] row_tiles [list [lrange $by_y 0 1] [lrange $by_y 2 3]] {
        set row_tiles [lsort -integer -index 1 $row_tiles]
        foreach half [split_by $row_units 0] tile $row_tiles {
            dict set chain_units [lindex $tile 0] $half
        }
    }
}

# ORDER AND STITCH
# Within a chain the core_clk flops come first, nearest neighbour from the
# tile's scan_out pin, then the axi_clk flops, so each chain changes clock at
# most once.
file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
set lengths {}
foreach c [lsort -integer [dict keys $chain_units]] {
    set members [dict get $chain_units $c]
    set tile [dict get $chain_tile $c]
    set tile_out [$tile findITerm scan_out]
    set previous_net [net_of $tile_out scan_chain_${c}_tile]
    set here [center [$tile_out getBBox]]
    set order {}
    foreach domain {core axi} {
        set left [lsearch -all -inline -index 2 $members $domain]
        while {[llength $left]} {
            set best 0
            set best_distance inf
            set i 0
            foreach unit $left {
                set distance [expr {abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1])}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
                incr i
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order {*}[lindex $unit 3]
            set here [lrange $unit 0 1]
        }
    }
    if {[[lindex $order end] getName] in $first_stages} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous_net
        set previous_net [net_of [$flop findITerm QN] scan_chain_${c}_[$flop getName]]
    }

    # The RTL ties scan_out low. The tie and its port buffer give way to a
    # buffer from the chain's last flop.
    set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
    stitch_output_buffer $port_net $previous_net "scan_out\[$c\]" [lindex $order end]

    lappend lengths [llength $order]
    puts $report "chain $c scan_in\[$c\] [$tile getName] [llength $order] [lmap flop $order { $flop getName }] scan_out\[$c\]"
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::report "Stitched $flop_count top flops into 8 chains, $shortest to $longest flops each behind the tile's chain."
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    utl::error FLW 31 "Only [tcl::mathop::+ {*}$lengths] of $flop_count flops are on a chain."
}

save_stage 3_3_scan_stitch
