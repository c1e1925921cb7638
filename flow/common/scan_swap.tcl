# The caller names the enable port in scan_enable. Instance names are kept,
# so that equivalence still pairs the registers, and SI stays open until the
# chain is stitched.

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $master_name -> edge size vt]} continue

    set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
utl::report "Scan swap: $swapped flops replaced by scan flops"

# A register left without a scan twin would fall out of the chain.
set unscanned {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        lappend unscanned "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $unscanned]} {
    utl::error FLW 20 "Scan swap: [llength $unscanned] registers have no scan twin: [lrange $unscanned 0 9]"
}
