# ==============================================================================
# eco_extract.tcl    Extraction of the routed chip for the ECO
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_BASE)

# The kit's OpenRCX rules with the cut resistances that sign-off sets. The
# database is not written again.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The rules give sign-off's typical corner. Sign-off scales the capacitance
# to its other corners, and so does this step, since the ECO repaired
# against 0.84 ns less setup miss than sign-off then read (run 9b).
source $::env(PROJECT_DIR)/flow/set_rc.tcl
foreach corner {slow fast} {
    adjust_rc {*}[dict get $extraction_factors $corner]
    write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_before_$corner.spef
}
