# ==============================================================================
# richmond_chip_flow.sdc    Flow constraints, functional with scan_en free
# ==============================================================================

source $::env(PROJECT_DIR)/flow/richmond_chip_func.sdc

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Leave scan_en free in the flow. Held constant, its net of some ten thousand
# loads is never buffered, and the shift paths would get no hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

