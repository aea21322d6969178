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

# The ADC lanes and rst_n are left out of the repair. Their clock in shift
# mode comes through the core tree and, for the lanes, the ADC clock
# multiplexer, some 2.2 ns after the pin at the slow corner. A repair that
# reads both corners in one session (and gives the fast corner the slow
# latency up to the multiplexer) would overshoot into the lanes' functional
# setup. They get their own delay below.
set tester_inputs [get_ports {adc_d[*] rst_n}]
set_false_path -hold -from $tester_inputs

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

unset_path_exceptions -hold -from $tester_inputs

# ------------------------------------------------------------------------------
# Tester input delay
# ------------------------------------------------------------------------------

# Buffers go on the pad output of each ADC lane and of rst_n, one a round,
# until the input's shift hold or removal slack at the slow corner, which
# this session reads correctly, reaches its target. Plain buffers scale from
# slow to fast as the clock tree does, where delay cells shrink to a third.
# The fast corner, read alone, still ends some 0.3 ns (ADC lanes) and 0.5 ns
# (rst_n, removal at the core reset synchroniser) below the slow one, as run
# E3 read them. The ADC lanes pay for their delay in functional setup, which
# was 0.90 ns at the worst lane in E3 with a target of 0.2 ns. rst_n is
# asynchronous in the functional mode, so its target can be set high.
set input_targets {adc_d[*] 0.35 rst_n 0.8}
set input_delay_cell  sg13g2_buf_1
set input_delay_count 0

proc input_hold_slack {port} {
    set paths [find_timing_paths -from $port -path_delay min -corner slow]
    if {[llength $paths] == 0} {
        error "no hold or removal path from [get_full_name $port]"
    }
    return [get_property [lindex $paths 0] slack]
}

# Port adc_d[N] enters through pad u_pad_adc_dN, rst_n through u_pad_rst_n
proc input_pad_net {port} {
    regsub {\[(\d+)\]} [get_full_name $port] {\1} pad
    return [get_full_name [get_nets -of_objects [get_pins u_pad_$pad/p2c]]]
}

for {set round 1} {$round <= 24} {incr round} {
    set short_inputs {}
    foreach {pattern target} $input_targets {
        foreach port [get_ports $pattern] {
            if {[input_hold_slack $port] < $target} {
                lappend short_inputs $port
            }
        }
    }
    if {[llength $short_inputs] == 0} {
        break
    }
    foreach port $short_inputs {
        insert_buffer -net [input_pad_net $port] -buffer_cell $input_delay_cell \
            -buffer_name tester_input_delay_[incr input_delay_count]
    }
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    estimate_parasitics -placement
}
foreach {pattern target} $input_targets {
    foreach port [get_ports $pattern] {
        set slack [input_hold_slack $port]
        puts [format "Tester input %-10s slow hold slack %7.3f ns" [get_full_name $port] $slack]
        if {$slack < 0} {
            error "[get_full_name $port] still misses shift hold after $input_delay_count buffers"
        }
    }
}

source $::env(PROJECT_DIR)/flow/fence_repair.tcl

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_cts.odb
