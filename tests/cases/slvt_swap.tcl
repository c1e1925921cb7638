# Bad input of the SLVT share check: the placed tile with every logic cell
# that has an SLVT twin swapped to it.
read_db $::env(SLVT_BAD_FROM)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SLVT_BAD_TO)
