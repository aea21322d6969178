# ==============================================================================
# shift_hold.tcl    Hold repair of the scan shift mode
# ==============================================================================

# The tree step repairs the functional constraints only, while scan_clk also
# times the functional crossings in shift mode. This step loads the shift
# constraints alone on the tree step's database and repairs hold at both
# corners. The functional constraints stay those of 4_cts.sdc.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_shift.sdc
source $::env(PROJECT_DIR)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

# ------------------------------------------------------------------------------
# Scan clock legs of the multiplexers
# ------------------------------------------------------------------------------

# The converter and SPI registers' trees start at their clock multiplexers
# beside the pads, and the scan clock reaches those on branches of their own
# from the corner, up to 1.4 ns ahead of the core registers (run 9b). Buffers
# go on the test leg (A1) of each multiplexer alone, until the median arrival
# of its registers is within 60 ps of the core registers' median. The
# functional legs are not touched.
set block [ord::get_db_block]

proc scan_leg_sinks {net} {
    set sinks {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend sinks $iterm
            } else {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc scan_leg_median {iterms} {
    sta::worst_slack -max
    set arrivals {}
    foreach iterm $iterms {
        set name [string map {[ \[ ] \]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
        if {$path ne "NULL"} {
            lappend arrivals [expr {[$path arrival] * 1e9}]
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set muxes {}
set muxed_sinks {}
foreach name {u_adc_clock_mux.u_cell u_conv_clock_mux.u_cell u_spi_clock_mux.u_cell} {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
        utl::error FLW 960 "Clock multiplexer $name not found"
    }
    set sinks [scan_leg_sinks [[$mux findITerm X] getNet]]
    lappend muxes [list $mux $sinks]
    lappend muxed_sinks {*}$sinks
}
set core_sinks {}
foreach iterm [scan_leg_sinks [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]] {
    if {$iterm ni $muxed_sinks} {
        lappend core_sinks $iterm
    }
}
set core_median [scan_leg_median $core_sinks]
if {$core_median eq ""} {
    utl::error FLW 961 "No core register arrival in shift mode"
}

set leg_buffers 0
foreach entry $muxes {
    lassign $entry mux sinks
    set start [scan_leg_median $sinks]
    set median $start
    set step 0
    while {$core_median - $median > 0.06 && $leg_buffers < 120} {
        # One buffer first, then the rest of the gap at the delay it gave
        set count 1
        if {$step > 0.02} {
            set count [expr {max(1, int(($core_median - $median - 0.03) / $step))}]
        }
        lassign [$mux getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name "scan_leg_delay_$leg_buffers"
            insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell sg13g2_buf_2 \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name $name -net_name ${name}_clk
            incr leg_buffers
        }
        detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
        estimate_parasitics -placement
        set previous $median
        set median [scan_leg_median $sinks]
        set step [expr {($median - $previous) / $count}]
    }
    utl::info FLW 962 [format "%s test leg: median %.3f ns, %.3f after delay, core median %.3f" \
        [$mux getName] $start $median $core_median]
}
utl::info FLW 963 "$leg_buffers buffers on the test legs"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

source $::env(PROJECT_DIR)/flow/fence_repair.tcl

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_cts.odb
