# ==============================================================================
# read_registers.tcl    Read-data registers to their macro's output pins
# ==============================================================================

# A macro's read data leaves 7.4 to 7.6 ns after its clock at the slow
# corner, so the register that takes it must stand at the pin. The placer
# puts it near the logic that reads it instead. Every register whose D is
# driven straight from a macro output is moved in front of that pin, beyond
# the halo, and legalized there.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach output [$macro getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        lassign [$output getAvgXY] found pin_x pin_y
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set register_y [expr {[$box yMin] - 15000}]
        } else {
            set register_y [expr {[$box yMax] + 15000}]
        }
        foreach load [[$output getNet] getITerms] {
            set register [$load getInst]
            if {$load eq $output || ![[$register getMaster] isSequential] ||
                [[$load getMTerm] getName] ne "D" || [$register isFixed]} {
                continue
            }
            $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $register_y
            incr moved
        }
    }
}
utl::info FLW 953 "Moved $moved read-data registers to their macro pins"
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
