# Arrival of a clock's rising edge at a clock pin, in ps after that edge,
# early or late. Paths from a falling edge are left out.
proc clock_arrival {pin side} {
    sta::worst_slack_cmd $side
    set vertex [lindex [$pin vertices] 0]
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    }
    $paths finish
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$times]
}

# Mean late arrival at the top's own registers of a clock, tiles aside.
proc register_mean_arrival {clock} {
    sta::worst_slack_cmd max
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "hb_tile"} continue
        set time [clock_arrival $pin max]
        if {$time ne ""} { lappend late $time }
    }
    if {![llength $late]} {
        utl::error FLW 52 "No register of $clock has a clock arrival."
    }
    return [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# Insertion at each tile's clock pin and at the top's own registers, and
# the skew among them.
proc report_clock_tree {file_name} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set report [open $file_name a]
    puts $report [format "%-28s %10s %10s" pin early_ps late_ps]
    set tile_late {}
    foreach pin [get_pins u_tile*/core_clk] {
        set early [clock_arrival $pin min]
        set late [clock_arrival $pin max]
        if {$early eq "" || $late eq ""} {
            utl::error FLW 51 "[get_full_name $pin] has no clock arrival."
        }
        lappend tile_late $late
        puts $report [format "%-28s %10.1f %10.1f" [get_full_name $pin] $early $late]
    }

    foreach clock {core_clk axi_clk} {
        set late {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "hb_tile"} continue
            set time [clock_arrival $pin max]
            if {$time ne ""} { lappend late $time }
        }
        if {![llength $late]} {
            utl::error FLW 54 "No register of $clock has a clock arrival."
        }
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        puts $report [format "%-28s %10s %10.1f (%d registers, %.1f to %.1f)" "$clock registers mean" "" $mean \
            [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
        set register_mean($clock) $mean
    }

    set tile_skew [expr {[tcl::mathfunc::max {*}$tile_late] - [tcl::mathfunc::min {*}$tile_late]}]
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_late] / [llength $tile_late]}]
    set summary [format "Tile pins %.1f to %.1f ps late, skew %.1f ps, mean %.1f ps against the core_clk registers' %.1f ps." \
        [tcl::mathfunc::min {*}$tile_late] [tcl::mathfunc::max {*}$tile_late] $tile_skew $tile_mean $register_mean(core_clk)]
    puts $report $summary
    puts $report ""
    close $report
    utl::report $summary
}

# The instance that drives a pin's net.
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    utl::error FLW 62 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver."
}
