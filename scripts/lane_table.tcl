# ==============================================================================
# lane_table.tcl    Per-lane ADC capture and DAC launch timing table
# ==============================================================================

# One corner a session, as sign-off times it, so that no latency of the other
# corner leaks into the generated dac_dci clock.
set corner   $::env(LANE_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set slack_limit  0.5
set spread_limit 1.0
set adc_valid    4.0

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set pad_corner  slow_1p08V_3p0V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set pad_corner  fast_1p32V_3p6V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        puts "LANE TABLE FAIL unknown corner $corner"
        exit 1
    }
}

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(LANE_ODB)
source $::env(PROJECT_DIR)/flow/set_rc.tcl

# ------------------------------------------------------------------------------
# Constraints, propagated clocks
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# The SDC narrows the ADC window to 3.5 ns, which holds the 0.5 ns margin.
# The table gives slack against the 4.0 ns of valid data at the pins.
set adc_lanes [get_ports {adc_d[*]}]
set half_period [expr {[get_property [get_clocks adc_dco] period] / 2.0}]
set_input_delay -clock adc_dco -max [expr {$half_period - $adc_valid}] $adc_lanes
set_input_delay -clock adc_dco -min $adc_valid $adc_lanes
set_input_delay -clock adc_dco -max [expr {$half_period - $adc_valid}] $adc_lanes -clock_fall -add_delay
set_input_delay -clock adc_dco -min $adc_valid $adc_lanes -clock_fall -add_delay

if {[info exists ::env(LANE_EXTRA_SDC)] && $::env(LANE_EXTRA_SDC) ne ""} {
    read_sdc $::env(LANE_EXTRA_SDC)
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        set routed 1
        break
    }
}

if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
    # Sign-off's SPEF names its hierarchy with its own divider
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(LANE_SPEF)] 1]
    read_spef $::env(LANE_SPEF)
    sta::set_path_divider /
    set parasitics "extracted, $::env(LANE_SPEF)"
} elseif {$routed} {
    puts "LANE TABLE FAIL the database is routed and no extracted SPEF was given"
    exit 1
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement. PREVIEW ONLY: the clock nets are unbuffered, so insertion and skew are not those of a built tree"
}

# ------------------------------------------------------------------------------
# Path helpers
# ------------------------------------------------------------------------------

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Arrival at the first pin after a port, which is the pad's outside pin
proc pin_arrival {path} {
    return [get_property [lindex [get_property $path points] 1] arrival]
}

proc end_arrival {path} {
    return [get_property [lindex [get_property $path points] end] arrival]
}

# Launch edge of a register path, from the path's tag, since path ends give
# only the capture edge
proc launch_edge_time {path} {
    set tag [[[$path path] start_path] tag]
    if {![regexp {(\S+) ([\^v]) clk_src} $tag -> clock edge]} {
        puts "LANE TABLE FAIL no launch clock in tag: $tag"
        exit 1
    }
    set period [get_property [get_clocks $clock] period]
    return [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
}

proc capture_clock {path} {
    set clock [get_property $path endpoint_clock]
    return [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
}

# Board load on an output port, pin and wire parts, in pF
proc port_load {name} {
    set port [get_ports $name]
    return [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
}

proc keep {dictionary key value compare} {
    upvar 1 $dictionary values
    if {![dict exists $values $key] || [expr "$value $compare [dict get $values $key]"]} {
        dict set values $key $value
    }
}

# ------------------------------------------------------------------------------
# ADC lanes
# ------------------------------------------------------------------------------

# Setup paths carry late data and early clock, hold paths the reverse, so
# each skew pairs data and clock of one kind.
set adc {}
for {set lane 0} {$lane < 12} {incr lane} {
    foreach check {max min} {
        foreach path [find_timing_paths -from [get_ports "adc_d\[$lane\]"] -path_delay $check \
                          -group_path_count 64 -endpoint_path_count 8] {
            if {[capture_clock $path] ne "adc_dco"} {
                continue
            }
            set edge [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
            set key $lane,$edge
            set data [expr {[end_arrival $path] - [pin_arrival $path]}]
            set clock [ns [$path target_clk_delay]]
            set slack [get_property $path slack]
            if {$check eq "max"} {
                keep adc $key,setup $slack <
                keep adc $key,data_late $data >
                keep adc $key,clock_early $clock <
            } else {
                keep adc $key,hold $slack <
                keep adc $key,data_early $data <
                keep adc $key,clock_late $clock >
            }
        }
    }
}

# ------------------------------------------------------------------------------
# DAC lanes and dac_dci
# ------------------------------------------------------------------------------

set dac {}
for {set lane 0} {$lane < 12} {incr lane} {
    foreach check {max min} {
        foreach path [find_timing_paths -to [get_ports "dac_d\[$lane\]"] -path_delay $check \
                          -group_path_count 64 -endpoint_path_count 8] {
            if {[capture_clock $path] ne "dac_dci"} {
                continue
            }
            set output [expr {[end_arrival $path] - [launch_edge_time $path]}]
            set clock [ns [$path target_clk_delay]]
            set slack [get_property $path slack]
            if {$check eq "max"} {
                keep dac $lane,setup $slack <
                keep dac $lane,output_late $output >
                keep dac dci,output_early $clock <
            } else {
                keep dac $lane,hold $slack <
                keep dac $lane,output_early $output <
                keep dac dci,output_late $clock >
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set failures {}
set table [open $::env(LANE_TABLE) w]

proc line {table text} {
    puts $table $text
    puts $text
}

line $table "Lane table, $corner corner"
line $table "Database:   $::env(LANE_ODB)"
line $table "Parasitics: $parasitics"
line $table "Clocks:     propagated"
line $table "Limits:     ADC setup and hold slack $slack_limit ns min, spreads $spread_limit ns max"
line $table ""
line $table "ADC capture against adc_dco. Slack is against $adc_valid ns of valid data each side of the edge at the pins."
line $table "Skew is the pin-to-flop data delay less the DCO insertion, late and early analysis."
line $table ""
line $table [format "%-10s %-5s %8s %8s %9s %9s %9s %9s %9s %9s" \
                 lane edge setup hold data_late clk_early data_early clk_late skew_late skew_early]

set skews {}
for {set lane 0} {$lane < 12} {incr lane} {
    foreach edge {rise fall} {
        set key $lane,$edge
        if {![dict exists $adc $key,setup] || ![dict exists $adc $key,hold]} {
            lappend failures "adc_d\[$lane\] has no $edge-edge capture path"
            continue
        }
        set skew_late [expr {[dict get $adc $key,data_late] - [dict get $adc $key,clock_late]}]
        set skew_early [expr {[dict get $adc $key,data_early] - [dict get $adc $key,clock_early]}]
        dict lappend skews $edge,late [list $skew_late "adc_d\[$lane\]"]
        dict lappend skews $edge,early [list $skew_early "adc_d\[$lane\]"]
        line $table [format "%-10s %-5s %8.3f %8.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" \
                         "adc_d\[$lane\]" $edge [dict get $adc $key,setup] [dict get $adc $key,hold] \
                         [dict get $adc $key,data_late] [dict get $adc $key,clock_early] \
                         [dict get $adc $key,data_early] [dict get $adc $key,clock_late] \
                         $skew_late $skew_early]
        foreach check {setup hold} {
            if {[dict get $adc $key,$check] < $slack_limit} {
                lappend failures [format "adc_d\[%d\] %s-edge %s slack %.3f ns is under %.1f ns" \
                                      $lane $edge $check [dict get $adc $key,$check] $slack_limit]
            }
        }
    }
}

# Spread of a list of {value name} pairs
proc spread {values} {
    set sorted [lsort -real -index 0 $values]
    lassign [lindex $sorted 0] low low_name
    lassign [lindex $sorted end] high high_name
    return [list [expr {$high - $low}] $low_name $high_name]
}

# Rising and falling captures have their own insertion, so the lanes are
# compared edge by edge.
line $table ""
foreach edge {rise fall} {
    foreach kind {late early} {
        if {![dict exists $skews $edge,$kind] || [llength [dict get $skews $edge,$kind]] < 2} {
            continue
        }
        lassign [spread [dict get $skews $edge,$kind]] width low_name high_name
        line $table [format "ADC %s-edge skew spread, %-5s %6.3f ns, from %s to %s" \
                         $edge $kind $width $low_name $high_name]
        if {$width > $spread_limit} {
            lappend failures [format "ADC %s-edge spread %s %.3f ns is over %.1f ns, from %s to %s" \
                                  $edge $kind $width $spread_limit $low_name $high_name]
        }
    }
}

line $table ""
line $table "DAC launch on conv_clk, window against dac_dci at the pins as constrained."
line $table "Clock-to-out counts from the launching conv_clk edge at its pin to the lane's pin,"
line $table "for dac_dci it is the forwarded clock's latency. Offset is the lane less dac_dci."
line $table ""
line $table [format "%-10s %8s %8s %9s %9s %9s %9s %9s" lane setup hold out_late out_early offset_late offset_early \
                 load_pf]

set outputs_late {}
set outputs_early {}
foreach kind {late early} {
    if {![dict exists $dac dci,output_$kind]} {
        lappend failures "dac_dci has no $kind latency"
    } else {
        lappend outputs_$kind [list [dict get $dac dci,output_$kind] dac_dci]
    }
}
for {set lane 0} {$lane < 12} {incr lane} {
    if {![dict exists $dac $lane,setup] || ![dict exists $dac $lane,hold] ||
        ![dict exists $dac dci,output_late] || ![dict exists $dac dci,output_early]} {
        lappend failures "dac_d\[$lane\] has no path against dac_dci"
        continue
    }
    set late [dict get $dac $lane,output_late]
    set early [dict get $dac $lane,output_early]
    lappend outputs_late [list $late "dac_d\[$lane\]"]
    lappend outputs_early [list $early "dac_d\[$lane\]"]
    line $table [format "%-10s %8.3f %8.3f %9.3f %9.3f %9.3f %9.3f %9.3f" "dac_d\[$lane\]" \
                     [dict get $dac $lane,setup] [dict get $dac $lane,hold] $late $early \
                     [expr {$late - [dict get $dac dci,output_late]}] \
                     [expr {$early - [dict get $dac dci,output_early]}] \
                     [port_load "dac_d\[$lane\]"]]
}
if {[dict exists $dac dci,output_late] && [dict exists $dac dci,output_early]} {
    line $table [format "%-10s %8s %8s %9.3f %9.3f %9s %9s %9.3f" dac_dci - - \
                     [dict get $dac dci,output_late] [dict get $dac dci,output_early] - - \
                     [port_load dac_dci]]
}

line $table ""
foreach kind {late early} {
    set values [set outputs_$kind]
    if {[llength $values] < 2} {
        continue
    }
    lassign [spread $values] width low_name high_name
    line $table [format "DAC clock-to-out spread, %-5s %6.3f ns, from %s to %s" $kind $width $low_name $high_name]
    if {$width > $spread_limit} {
        lappend failures [format "DAC spread %s %.3f ns is over %.1f ns, from %s to %s" \
                              $kind $width $spread_limit $low_name $high_name]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

line $table ""
foreach failure $failures {
    line $table "FAIL $failure"
}
if {[llength $failures] == 0} {
    line $table "LANE TABLE PASS $corner"
} else {
    line $table "LANE TABLE FAIL $corner, [llength $failures] misses"
}
close $table
exit [expr {[llength $failures] > 0}]
