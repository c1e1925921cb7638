# A chain element is a scan flop or a hardened block with scan_in and
# scan_out pins. Chains through SDFH invert, since the flop has only QN.

proc scan_pins {inst} {
    if {[$inst findITerm SI] ne "NULL"} {
        return [list [$inst findITerm SI] [$inst findITerm QN]]
    }
    return [list [$inst findITerm scan_in] [$inst findITerm scan_out]]
}

proc scan_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return [$iterm getNet] }
    }
    return NULL
}

# The RTL ties the scan output low, through a buffer or not. That tie is
# removed and a buffer from the last element drives the port instead.
proc stitch_output_buffer {out_net net out_port last} {
    set block [ord::get_db_block]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $driver_master]} {
            utl::error FLW 21 "$out_port is driven by $driver_master, neither a tie nor a chain register."
        }
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input_net $inputs {
            if {[llength [$input_net getITerms]] != 1 || [llength [$input_net getBTerms]]} continue
            set tie [[lindex [$input_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input_net
            }
        }
    }
    # Brackets in an instance name are read as a bus index by the SPEF
    # reader, so the buffer of scan_out[3] is named scan_out_3_buffer.
    set buffer_name "[string map {\[ _ \] {}} $out_port]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set last_box [$last getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
}

# Where the RTL already drives the output port from a register, through
# buffers or inverters at most, that register closes the chain.
proc scan_chain_tail {out_port elements} {
    set net [[[ord::get_db_block] findBTerm $out_port] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        if {[lsearch -exact $elements $driver] >= 0} { return $driver }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

proc link_scan_chain {in_port out_port ordered tail} {
    set block [ord::get_db_block]

    # CHAIN INPUT
    # Behind an input buffer, the chain starts at the buffer's output.
    set in_bterm [$block findBTerm $in_port]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $in_port]
        $in_bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set input_buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$input_buffer getMaster] getName]]} {
            set net [[$input_buffer findITerm Y] getNet]
        }
    }

    # LINKS
    foreach inst $ordered {
        lassign [scan_pins $inst] scan_input scan_output
        $scan_input disconnect
        $scan_input connect $net
        set net [$scan_output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $scan_output connect $net
        }
    }

    # CHAIN OUTPUT
    if {$tail ne "NULL"} {
        set tail_input [lindex [scan_pins $tail] 0]
        $tail_input disconnect
        $tail_input connect $net
        utl::report "Scan chain $in_port to $out_port closes on [$tail getName]"
    } else {
        stitch_output_buffer [[$block findBTerm $out_port] getNet] $net $out_port [lindex $ordered end]
    }
}

# Items are {x y payload} lists. They are ordered in horizontal bands of
# the core, along a serpentine that starts on the input port's side.
proc serpentine_order {in_port items} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set core_height [expr {[$core yMax] - [$core yMin]}]

    # About sqrt(N H / 3 W) bands minimize the chain's length, and an even
    # count brings the chain back to the side where it started.
    set count [llength $items]
    set bands [expr {max(2, 2 * round(sqrt($count * $core_height / (3.0 * $core_width)) / 2))}]
    set band_height [expr {double($core_height) / $bands}]
    set in_bterm [$block findBTerm $in_port]
    set start_east [expr {[[$in_bterm getBBox] xMin] > ([$core xMin] + [$core xMax]) / 2}]

    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set band [expr {min($bands - 1, max(0, int(($y - [$core yMin]) / $band_height)))}]
        set eastward [expr {($band % 2 == 0) != $start_east}]
        lappend keyed [list $band [expr {$eastward ? $x : -$x}] $payload]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    return [list $bands $ordered]
}

proc stitch_scan_chain {in_port out_port elements} {
    set tail [scan_chain_tail $out_port $elements]
    set elements [lsearch -all -inline -exact -not $elements $tail]

    # BAND ORDER
    set items {}
    foreach inst $elements {
        set box [$inst getBBox]
        lappend items [list [$box xMin] [$box yMin] $inst]
    }
    lassign [serpentine_order $in_port $items] bands ordered

    link_scan_chain $in_port $out_port $ordered $tail
    set count [llength $elements]
    if {$tail ne "NULL"} { incr count }
    utl::report "Scan chain $in_port to $out_port: $count elements in $bands bands"
}

# Once the clock tree is built, the chain is linked again so that
# consecutive elements share the net on their clock pin. A link between two
# leaves carries their skew, which only hold buffers can absorb.
proc relink_scan_chain {in_port out_port elements} {
    set block [ord::get_db_block]
    set tail [scan_chain_tail $out_port $elements]
    set tail_clock [expr {$tail eq "NULL" ? "" : [scan_clock_net $tail]}]

    set old_inputs {}
    foreach inst $elements {
        lappend old_inputs [[lindex [scan_pins $inst] 0] getNet]
    }

    # CLOCK GROUPS
    set groups [dict create]
    foreach inst $elements {
        if {$inst eq $tail} continue
        set box [$inst getBBox]
        dict lappend groups [scan_clock_net $inst] [list [$box xMin] [$box yMin] $inst]
    }

    # GROUP ORDER
    # The groups follow the stitcher's serpentine by their centroids. The
    # tail's group comes last, so that the link into the tail stays on its
    # leaf.
    set centroids {}
    dict for {clock members} $groups {
        if {$clock eq $tail_clock} continue
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 0]
            incr y [lindex $member 1]
        }
        set size [llength $members]
        lappend centroids [list [expr {$x / $size}] [expr {$y / $size}] $clock]
    }
    lassign [serpentine_order $in_port $centroids] bands clocks
    if {[dict exists $groups $tail_clock]} { lappend clocks $tail_clock }

    # ORDER IN A GROUP
    # Each step takes the group's element nearest to the last one linked.
    set box [[$block findBTerm $in_port] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set ordered {}
    foreach clock $clocks {
        set members [dict get $groups $clock]
        while {[llength $members]} {
            set next_index 0
            set index 0
            foreach member $members {
                lassign $member member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                if {$index == 0 || $distance < $next_distance} {
                    set next_index $index
                    set next_distance $distance
                }
                incr index
            }
            lassign [lindex $members $next_index] x y inst
            set members [lreplace $members $next_index $next_index]
            lappend ordered $inst
        }
    }

    link_scan_chain $in_port $out_port $ordered $tail

    # Buffers that repair left on the old links now drive nothing.
    set removed 0
    foreach net [lsort -unique $old_inputs] {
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

    set crossings 0
    if {$tail ne "NULL"} { lappend ordered $tail }
    foreach previous [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
        if {[scan_clock_net $previous] ne [scan_clock_net $next]} { incr crossings }
    }
    utl::report "Scan chain $in_port to $out_port linked again: [llength $ordered] elements,\
        [dict size $groups] clock nets in $bands bands, $crossings links between clock nets,\
        $removed unloaded buffers removed"
}
