# A chain element is a scan flop or a hardened block with scan_in and
# scan_out pins. Chains through SDFH invert, since the flop has only QN.

proc scan_pins {inst} {
    if {[$inst findITerm SI] ne "NULL"} {
        return [list [$inst findITerm SI] [$inst findITerm QN]]
    }
    return [list [$inst findITerm scan_in] [$inst findITerm scan_out]]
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${out_port}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set last_box [$last getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
}

proc stitch_scan_chain {in_port out_port elements} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set core_height [expr {[$core yMax] - [$core yMin]}]

    # CHAIN TAIL
    # Where the RTL already drives the output port from a register, through
    # buffers or inverters at most, that register closes the chain.
    set out_net [[$block findBTerm $out_port] getNet]
    set tail NULL
    set net $out_net
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        if {[lsearch -exact $elements $driver] >= 0} {
            set tail $driver
            set elements [lsearch -all -inline -exact -not $elements $driver]
            break
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }

    # BAND ORDER
    # About sqrt(N H / 3 W) bands minimize the chain's length, and an even
    # count brings the chain back to the side where it started.
    set count [llength $elements]
    set bands [expr {max(2, 2 * round(sqrt($count * $core_height / (3.0 * $core_width)) / 2))}]
    set band_height [expr {double($core_height) / $bands}]
    set in_bterm [$block findBTerm $in_port]
    set start_east [expr {[[$in_bterm getBBox] xMin] > ([$core xMin] + [$core xMax]) / 2}]

    set keyed {}
    foreach inst $elements {
        set box [$inst getBBox]
        set band [expr {min($bands - 1, max(0, int(([$box yMin] - [$core yMin]) / $band_height)))}]
        set eastward [expr {($band % 2 == 0) != $start_east}]
        set x [expr {$eastward ? [$box xMin] : -[$box xMin]}]
        lappend keyed [list $band $x $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # CHAIN INPUT
    # Behind an input buffer, the chain starts at the buffer's output.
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
        incr count
    } else {
        stitch_output_buffer $out_net $net $out_port [lindex $ordered end]
    }

    utl::report "Scan chain $in_port to $out_port: $count elements in $bands bands"
}
