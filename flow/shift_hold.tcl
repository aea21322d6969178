# ==============================================================================
# shift_hold.tcl    Hold repair of the scan shift mode
# ==============================================================================

# The tree step repairs the functional constraints only. In shift mode the
# tester inputs (scan_in, adc_d, rst_n) change with no delay after the scan
# clock edge at the pin, while the clock reaches their registers some 3 ns
# later, and scan_clk also times the functional crossings. This step loads
# the shift constraints alone on the tree step's database and repairs hold
# at both corners. The functional constraints stay those of 4_cts.sdc.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

# The ADC lanes are left out. Their shift-mode hold needs about 4 ns of
# delay at the slow corner, against 2.4 ns of functional setup slack, so a
# delay on the lanes would break the ADC capture. They need an earlier scan
# clock at the ADC port instead.
set adc_lanes [get_ports {adc_d[*]}]
set_false_path -hold -from $adc_lanes

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

unset_path_exceptions -hold -from $adc_lanes

source $::env(PROJECT_DIR)/flow/fence_repair.tcl

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_cts.odb
