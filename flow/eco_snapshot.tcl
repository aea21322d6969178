# ==============================================================================
# eco_snapshot.tcl    Cells and pin counts ahead of an ECO's edits
# ==============================================================================

remove_fillers

set cells_before {}
foreach instance [$block getInsts] {
    dict set cells_before [$instance getName] \
        [list [[$instance getMaster] getName] {*}[$instance getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }
}
