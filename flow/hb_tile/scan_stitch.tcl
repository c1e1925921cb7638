source flow/hb_tile/load.tcl
open_stage 3_1_global_place

source flow/common/scan_stitch.tcl

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
stitch_scan_chain $scan_in $scan_out $flops

save_stage 3_2_scan_stitch
