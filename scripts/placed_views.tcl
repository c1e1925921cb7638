set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
source $platform/liberty_suppressions.tcl
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib*]] {
    read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach file [split [string trim [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : ""}]]] {
    read_liberty $file
}

read_db $::env(VIEW_DB)

# NAME CLASHES
# The fanout trees name each buffer after the net it drives. A SPEF reader
# takes that net's nodes (NET:N) for pins of the buffer and drops them, so
# these buffers are renamed in the views written here.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_buffer"
        incr renamed
    }
}
puts "renamed $renamed instances that share their name with a net"

# NETLIST
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $::env(VIEW_NETLIST)

# ESTIMATED PARASITICS
# Wires are estimated from placement. The SPEF serves to develop and try
# the flat timing before extracted parasitics exist, never as a result.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
