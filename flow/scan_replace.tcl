# ==============================================================================
# scan_replace.tcl    Swap every flip-flop for its scan twin
# ==============================================================================

# Runs at the end of the floorplan step. On this kit scan_replace fails once
# the power grid exists, so it cannot wait for placement.
scan_replace

set scan_flops 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
utl::info FLW 901 "Scan flip-flops after replacement: $scan_flops"
