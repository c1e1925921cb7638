set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set started [clock seconds]

proc stop {message} {
    global mode corner
    puts "FLAT $mode $corner FAIL $message"
    exit 1
}

# INPUTS
array set kit_corner {slow SS fast FF}
array set mode_sdc {func constraints/hb_dce.sdc shift constraints/hb_dce_shift.sdc}
if {![info exists kit_corner($corner)]} { stop "unknown corner $corner" }
if {![info exists mode_sdc($mode)]} { stop "unknown mode $mode" }
set sdc $mode_sdc($mode)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set sram_lib $platform/lib/NLDM/fakeram_256x64.lib
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc $sram_lib] {
    if {![file isfile $file]} { stop "missing $file" }
}
file mkdir $out

# LIBRARIES
# The kit's NLDM files of the corner, in every threshold flavour.
suppress_msg 1212
set kit $kit_corner($corner)
foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_${kit}_nldm_211120.lib.gz INVBUF_${flavour}_${kit}_nldm_220122.lib.gz \
                       OA_${flavour}_${kit}_nldm_211120.lib.gz SEQ_${flavour}_${kit}_nldm_220123.lib \
                       SIMPLE_${flavour}_${kit}_nldm_211120.lib.gz] {
        set file $platform/lib/NLDM/asap7sc7p5t_$group
        if {![file isfile $file]} { stop "missing $file" }
        read_liberty $file
    }
}
read_liberty $sram_lib

# FLAT NETLIST
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design hb_dce} error]} { stop "hb_dce does not link: $error" }
set tiles [get_cells -quiet -filter "ref_name == hb_tile" *]
if {[llength $tiles] != 8} { stop "found [llength $tiles] instances of hb_tile, expected 8" }
for {set t 0} {$t < 8} {incr t} {
    set tile [get_cells -quiet u_tile$t]
    if {[llength $tile] != 1 || [get_property $tile ref_name] ne "hb_tile"} { stop "u_tile$t is no instance of hb_tile" }
}

# PARASITICS
if {[catch {read_spef $top_spef} read] || !$read} { stop "cannot read $top_spef" }
for {set t 0} {$t < 8} {incr t} {
    if {[catch {read_spef -path u_tile$t $tile_spef} read] || !$read} { stop "cannot read $tile_spef into u_tile$t" }
}

# CONSTRAINTS
# The SDC counts port budgets from the registers' mean clock arrival once
# the tree is built, which it measures while the SDC is read.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SHIFT CLOCK GATES
# With SE held at 1 by case analysis, sta passes no rising edge through an
# ICG, and the shift SDC's axi_clk then reaches its registers without the
# tree above the divider's gate. In shift the case value is therefore moved
# from the scan_en port to the scan flops' SE pins, which leaves every gate
# free to pass the clock. In the RTL, scan_en drives nothing else.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    if {![llength $scan_flops] || ![llength $gates]} { stop "no scan flops or clock gates found" }
    set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set gate_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enables
    puts "shift: case value on [llength $scan_enables] scan flop SE pins, [llength $gate_enables] gate SE pins left free"
}

# ANNOTATION
# A driver whose net has no load has no wire to annotate (an unused input
# port, a dummy clock load), so only drivers with loads count as missing.
proc load_count {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} { return 0 }
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin} { incr loads }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] ne "input"} { incr loads }
    }
    return $loads
}

set annotation $out/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set section ""
set unannotated {}
set partial {}
set counts {}
set report [open $annotation]
foreach line [split [read $report] \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        lappend counts $count
    } elseif {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        lappend counts $count
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section ne ""} {
        lappend $section $name
    }
}
close $report
if {[llength $counts] != 2} { stop "no annotation summary in $annotation" }
if {[lindex $counts 0] != [llength $unannotated]} { stop "cannot read the unannotated drivers in $annotation" }

set loadless 0
set missing {}
foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![load_count $pin]} {
        incr loadless
    } else {
        lappend missing $name
    }
}
set partial_count [lindex $counts 1]
puts "annotation: [llength $missing] drivers unannotated, $partial_count partially annotated, $loadless without loads"

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} { stop "no slack figure ($value)" }
}

set rpt [open $out/timing.rpt w]
puts $rpt "flat timing of hb_dce, mode $mode, corner $corner"
puts $rpt "netlists: $top_netlist $tile_netlist"
puts $rpt "parasitics: $top_spef, $tile_spef (u_tile0 to u_tile7)"
puts $rpt "constraints: $sdc"
puts $rpt [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $rpt [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
close $rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $out/timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $out/timing.rpt

puts "flat timing $mode $corner took [expr {[clock seconds] - $started}] s"
puts [format "FLAT %s %s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f" \
    $mode $corner $setup_wns $setup_tns $hold_wns]

# The figures are printed first, so that a run with incomplete parasitics
# still shows them, but such a run fails.
if {[llength $missing] || $partial_count} {
    stop "[llength $missing] unannotated and $partial_count partially annotated drivers, see $annotation"
}
