# ==============================================================================
# clock_tree_pre.tcl    Read registers, fences, SRAM pins, trunk
# ==============================================================================

set block [ord::get_db_block]
set ::clock_tree_fences {}

# ------------------------------------------------------------------------------
# Read-data registers
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/read_registers.tcl

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# The legalizer keeps every cell outside a group out of its region, so the
# leaf buffers of the ACS array would be pushed out of its fence, up to
# 380 um from their registers. The fences are taken down for the tree and set
# up again afterwards with the buffers inside them.
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set members {}
    foreach instance [$group getInsts] {
        lappend members [$instance getName]
    }
    lappend ::clock_tree_fences [list [$group getName] [$region getRegionType] $boxes $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would hang the SRAMs on a tree of their own, balanced
# coarsely against the registers. Their clock pins are taken off here and
# joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend ::sram_clock_pins [list [$instance getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 930 "Took [llength $::sram_clock_pins] SRAM clock pins off their nets"

# ------------------------------------------------------------------------------
# Trunk, H-tree and taps
# ------------------------------------------------------------------------------

# CLOCK_TRUNK=0 leaves the whole core_clk tree to the tree builder
set ::clock_tap_nets {}
if {![env_var_equals CLOCK_TRUNK 0]} {
    source $::env(PROJECT_DIR)/flow/clock_trunk.tcl
}
