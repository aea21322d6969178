# ==============================================================================
# write_netlist.tcl    Stitched netlist of a placed database
# ==============================================================================

read_db $::env(SCAN_ODB)

# Deliberate netlist edits, for the failing case only
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

write_verilog $::env(SCAN_NETLIST)
