# ==============================================================================
# global_route_post.tcl    Clock-pin slew and antennas on global routes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------

# The DAC lanes are still left out of the repair here, as in
# global_route_pre.tcl.
source $::env(PROJECT_DIR)/flow/clock_sink_buffers.tcl
unset_path_exceptions -to [get_ports {dac_d[*]}]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The stock repair runs without a margin. Diodes are placed wherever a net
# comes within 30% of the limit, so that detailed routing, which lengthens
# some nets, leaves no fault.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
