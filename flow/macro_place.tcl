# ==============================================================================
# macro_place.tcl    Macro placement from the floorplan generator
# ==============================================================================

set placement $::env(OBJECTS_DIR)/macro_placement.tcl
exec $::env(OPENROAD_EXE) -python -exit $::env(PROJECT_DIR)/flow/floorplan.py place \
    --odb $::env(RESULTS_DIR)/2_1_floorplan.odb --out $placement \
    --fences $::env(OBJECTS_DIR)/fences.tcl >@ stdout 2>@ stderr
source $placement

# Hold the macros where the plan puts them, so the macro placer finds none
# left to move.
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        $instance setPlacementStatus FIRM
    }
}
