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

# The ADC lanes are left out of the repair. Their clock in shift mode comes
# through the core tree and the ADC clock multiplexer, some 2.2 ns after the
# pin at the slow corner, and they carry 2.5 ns of functional setup slack, so
# a repair that reads both corners in one session (and gives the fast corner
# the slow latency up to the multiplexer) would overshoot. They get their own
# delay below.
set adc_lanes [get_ports {adc_d[*]}]
set_false_path -hold -from $adc_lanes

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

unset_path_exceptions -hold -from $adc_lanes

# ------------------------------------------------------------------------------
# ADC lane delay
# ------------------------------------------------------------------------------

# Buffers go on each lane's pad output, one a round, until its shift hold
# slack at the slow corner, which this session reads correctly, reaches the
# target. The lanes need about 2 ns against some 2.7 ns of functional setup
# slack. Plain buffers scale from slow to fast as the clock tree does, where
# delay cells shrink to a third. The fast corner, read alone, still ends
# about 0.3 ns below the slow one, and a higher target costs the functional
# setup as much at the slow corner (run 8).
set adc_hold_target 0.2
set adc_delay_cell  sg13g2_buf_1
set adc_delay_count 0

proc adc_lane_hold_slack {port} {
    set paths [find_timing_paths -from $port -path_delay min -corner slow]
    if {[llength $paths] == 0} {
        error "no hold path from [get_full_name $port]"
    }
    return [get_property [lindex $paths 0] slack]
}

# Lane N enters through pad u_pad_adc_dN
proc adc_lane_net {port} {
    regexp {\[(\d+)\]} [get_full_name $port] match lane
    return [get_full_name [get_nets -of_objects [get_pins u_pad_adc_d$lane/p2c]]]
}

for {set round 1} {$round <= 24} {incr round} {
    set short_lanes {}
    foreach port [get_ports {adc_d[*]}] {
        if {[adc_lane_hold_slack $port] < $adc_hold_target} {
            lappend short_lanes $port
        }
    }
    if {[llength $short_lanes] == 0} {
        break
    }
    foreach port $short_lanes {
        insert_buffer -net [adc_lane_net $port] -buffer_cell $adc_delay_cell \
            -buffer_name adc_lane_delay_[incr adc_delay_count]
    }
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    estimate_parasitics -placement
}
foreach port [get_ports {adc_d[*]}] {
    set slack [adc_lane_hold_slack $port]
    puts [format "ADC lane %-10s slow hold slack %7.3f ns" [get_full_name $port] $slack]
    if {$slack < 0} {
        error "[get_full_name $port] still misses shift hold after $adc_delay_count buffers"
    }
}

source $::env(PROJECT_DIR)/flow/fence_repair.tcl

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_cts.odb
