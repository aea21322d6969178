# =============================================================================
# triage_paths.tcl    Worst setup endpoints of a placed database
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_libs/${sram}_slow_1p08V_125C.lib
}
read_db $::env(TRIAGE_ODB)
source $::env(PROJECT_DIR)/flow/set_rc.tcl
read_sdc $::env(TRIAGE_SDC)
estimate_parasitics -placement

# One line per failing endpoint: slack, start, end, logic depth
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
set out [open $::env(TRIAGE_OUT) w]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set depth [llength [get_property $path points]]
    puts $out [format "%.3f\t%s\t%s\t%d" [get_property $path slack] $start $end $depth]
}
close $out
