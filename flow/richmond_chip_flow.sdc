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

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Held at 0, the test_mode pad net, which crosses the die to ten loads, was
# never buffered, and the pad saw 2.1 ns of slew (run 9b). It is left free in
# the flow. The test leg and the select of every clock and reset multiplexer
# are disabled instead, so the functional clocks and resets are those of the
# case analysis.
unset_case_analysis [get_ports test_mode]
set_input_delay -clock core_clk -max 0.0 [get_ports test_mode]
set_input_delay -clock core_clk -min 0.0 [get_ports test_mode]
set test_multiplexers [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *u_cell]
set_disable_timing -from A1 -to X $test_multiplexers
set_disable_timing -from S  -to X $test_multiplexers

# ------------------------------------------------------------------------------
# Repair targets
# ------------------------------------------------------------------------------

# Liberty allows 2.5 ns of slew, which let repair build the datapath reset
# fan-out of single-drive buffers at 1.3 to 2 ns each (recovery -2.0 ns on the
# first routed chip). The flow repairs to a tighter slew than sign-off reads.
set_max_transition 1.0 [current_design]
