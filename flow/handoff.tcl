# ==============================================================================
# handoff.tcl    Abstract and timing views of the routed chip
# ==============================================================================

# One session per view and corner. With several corners loaded, a timing view
# takes the slow corner's delays for the fast one.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)

# Corner libraries
switch $corner {
    slow {
        set cell_view slow_1p08V_125C
        set io_view slow_1p08V_3p0V_125C
        set sram_view slow_1p08V_125C
    }
    typ {
        set cell_view typ_1p20V_25C
        set io_view typ_1p2V_3p3V_25C
        set sram_view typ_1p20V_25C
    }
    fast {
        set cell_view fast_1p32V_m40C
        set io_view fast_1p32V_3p6V_m40C
        set sram_view fast_1p32V_m55C
    }
    default {
        utl::error FLW 960 "Unknown corner $corner"
    }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $io_libs/sg13g2_io_$io_view.lib
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_libs/${sram}_$sram_view.lib
}
read_db $::env(HANDOFF_ODB)

# Abstract
if {$view eq "lef"} {
    write_abstract_lef $::env(HANDOFF_OUT)
    exit
}

# Timing view of the functional mode. The input drivers of the SDC are left
# out, because the model would count them into every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_func.sdc

# Sign-off's SPEF of this corner. It names the flat hierarchy with its own
# divider, and its C_UNIT line carries the corner's capacitance scale.
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

write_timing_model -library_name richmond_chip_$corner $::env(HANDOFF_OUT)
