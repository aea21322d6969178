# ==============================================================================
# calibrate_parasitics.tcl    Estimated or extracted parasitics as SPEF
# ==============================================================================

# One session per database and corner. CALIBRATE_STAGE is placement,
# global_routing or extraction, and CALIBRATE_RC names the wire settings
# that the estimate reads.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set stage $::env(CALIBRATE_STAGE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    set sram_view slow_1p08V_125C
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    set sram_view fast_1p32V_m55C
}
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_libs/${sram}_$sram_view.lib
}
read_db $::env(CALIBRATE_ODB)

# The clocks decide which nets take the clock wire values
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_func.sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$stage eq "extraction"} {
    source $::env(CALIBRATE_RC)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc {*}[dict get $extraction_factors $corner]
    write_spef $::env(CALIBRATE_SPEF)
} else {
    source $::env(CALIBRATE_RC)
    estimate_parasitics -$stage -spef_file $::env(CALIBRATE_SPEF)
}
