# ==============================================================================
# dac_lanes.tcl    Clock-to-out balance of the DAC lanes and dac_dci
# ==============================================================================

# One corner a session, as sign-off times it, because the latency of the
# generated dac_dci mixes the corners when both are loaded. The stage edits
# at the slow corner and reads the fast one in sessions of this script.
set script   [file normalize [info script]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner   slow
if {[info exists ::env(DAC_LANES_CORNER)]} {
    set corner $::env(DAC_LANES_CORNER)
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

# The pads take the kit's own Liberty, as sign-off does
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
        utl::error FLW 970 "Unknown corner $corner"
    }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

set measure_only [info exists ::env(DAC_LANES_ODB)]
if {$measure_only} {
    read_db $::env(DAC_LANES_ODB)
} else {
    source $::env(SCRIPTS_DIR)/util.tcl
    read_db $::env(RESULTS_DIR)/4_cts.odb
}
source $::env(PROJECT_DIR)/flow/set_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_func.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock-to-out per lane
# ------------------------------------------------------------------------------

# Counted as in the lane table, from the launching conv_clk edge to the
# lane's pin. Late figures come from setup paths and early ones from hold
# paths, while dac_dci, the capturing clock, takes the opposite kind.
proc dac_clock_to_out {} {
    set table {}
    for {set lane 0} {$lane < 12} {incr lane} {
        foreach check {max min} {
            foreach path [find_timing_paths -to [get_ports "dac_d\[$lane\]"] -path_delay $check \
                              -group_path_count 64 -endpoint_path_count 8] {
                set clock [get_property $path endpoint_clock]
                if {$clock eq "" || $clock eq "NULL" || [get_name $clock] ne "dac_dci"} {
                    continue
                }
                set tag [[[$path path] start_path] tag]
                if {![regexp {(\S+) ([\^v]) clk_src} $tag -> launch edge]} {
                    utl::error FLW 971 "No launch clock on the path to dac_d\[$lane\]"
                }
                set launch_time [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $launch] period] / 2.0}]
                set output [expr {[get_property [lindex [get_property $path points] end] arrival] - $launch_time}]
                set latency [expr {[$path target_clk_delay] * 1e9}]
                set slack [get_property $path slack]
                if {$check eq "max"} {
                    dac_keep table $lane,setup $slack <
                    dac_keep table $lane,late $output >
                    dac_keep table dci,early $latency <
                } else {
                    dac_keep table $lane,hold $slack <
                    dac_keep table $lane,early $output <
                    dac_keep table dci,late $latency >
                }
            }
        }
        foreach key {setup hold late early} {
            if {![dict exists $table $lane,$key]} {
                utl::error FLW 972 "dac_d\[$lane\] has no $key path against dac_dci"
            }
        }
    }
    return $table
}

proc dac_keep {name key value compare} {
    upvar 1 $name table
    if {![dict exists $table $key] || [expr "$value $compare [dict get $table $key]"]} {
        dict set table $key $value
    }
}

proc dac_spread {table kind} {
    set values [list [dict get $table dci,$kind]]
    for {set lane 0} {$lane < 12} {incr lane} {
        lappend values [dict get $table $lane,$kind]
    }
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc dac_report {table title} {
    puts ""
    puts "DAC lanes, $title (ns)"
    puts [format "%-10s %8s %8s %8s %8s" lane late early setup hold]
    for {set lane 0} {$lane < 12} {incr lane} {
        puts [format "%-10s %8.3f %8.3f %8.3f %8.3f" "dac_d\[$lane\]" [dict get $table $lane,late] \
                  [dict get $table $lane,early] [dict get $table $lane,setup] [dict get $table $lane,hold]]
    }
    puts [format "%-10s %8.3f %8.3f %8s %8s" dac_dci [dict get $table dci,late] [dict get $table dci,early] - -]
    puts [format "DAC spread %s late %.3f early %.3f" $title [dac_spread $table late] [dac_spread $table early]]
}

# Next scan stages of the launch flops
proc dac_successor_hold {pins} {
    set worst ""
    foreach name $pins {
        set slack [get_property [get_pins $name] slack_min]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {$measure_only} {
    dac_report [dac_clock_to_out] "$corner $::env(DAC_LANES_STEP)"
    puts [format "DAC successor hold %s %s %.3f" $corner $::env(DAC_LANES_STEP) \
              [dac_successor_hold $::env(DAC_LANES_SUCCESSORS)]]
    exit
}

# ------------------------------------------------------------------------------
# Launch flops and their pads
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach instance [$block getInsts] {
    if {[string match dac_lane_* [$instance getName]]} {
        utl::error FLW 974 "4_cts.odb holds [$instance getName] of an earlier run of this stage"
    }
}

proc dac_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Each port's pad, its launch flop and the repair buffers between them
set lanes {}
set old_buffers {}
set successors {}
foreach port [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {format "dac_d\[%d\]" $bit}] dac_dci] {
    set pad ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$iterm getInst]
    }
    set net [[$pad findITerm c2p] getNet]
    while {1} {
        set driver [dac_driver $net]
        if {$driver eq ""} {
            utl::error FLW 975 "The pad of $port has no driver"
        }
        set instance [$driver getInst]
        if {![string match sg13g2_buf_* [[$instance getMaster] getName]]} {
            break
        }
        lappend old_buffers [$instance getName]
        set net [[$instance findITerm A] getNet]
    }
    if {![[$instance getMaster] isSequential]} {
        utl::error FLW 976 "$port is driven by [$instance getName], not by a flop"
    }
    lappend lanes [list $port $pad $instance]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && $load ne $pad && [$load getName] ni $old_buffers} {
            lappend successors [$load getName]/[[$iterm getMTerm] getName]
        }
    }
    utl::info FLW 977 "$port from [$instance getName] ([[$instance getMaster] getName]) through [$pad getName]"
}

# Fast corner in a session of its own
proc dac_other_corner {odb step} {
    set log [exec env DAC_LANES_CORNER=fast DAC_LANES_ODB=$odb DAC_LANES_STEP=$step \
                 DAC_LANES_SUCCESSORS=$::successors openroad -no_init -threads 1 -exit $::script 2>@1]
    set result {}
    foreach line [split $log \n] {
        if {[regexp {^(DAC|dac_|lane |\[ERROR)} $line]} {
            puts $line
        }
        if {[regexp {^DAC spread .* late (\S+) early (\S+)} $line -> late early]} {
            lappend result $late $early
        }
        if {[regexp {^DAC successor hold .* (\S+)$} $line -> hold]} {
            lappend result $hold
        }
    }
    if {[llength $result] != 3} {
        utl::error FLW 973 "No figures from the fast corner session on $odb"
    }
    return $result
}

set before [dac_clock_to_out]
set successor_hold_before [dac_successor_hold $successors]
dac_report $before "slow before"
set fast_before [dac_other_corner $::env(RESULTS_DIR)/4_cts.odb before]

# ------------------------------------------------------------------------------
# Lane nets
# ------------------------------------------------------------------------------

# Repair buffers on some lanes are removed, every launch flop gets one size,
# and each pad net gets a buffer beside its flop and one beside its pad, so
# that every pad sees the same input edge.
if {[llength $old_buffers] > 0} {
    remove_buffers {*}$old_buffers
}
utl::info FLW 978 "[llength $old_buffers] repair buffers removed from the lanes"

# insert_buffer appends a number to the names given, so each new buffer is
# found again as the driver of the net it feeds. Buffers and nets take
# different prefixes, because the number comes from one counter and a
# buffer and a net of one name stop the netlist reader (run 12).
set lane_buffer sg13g2_buf_8
set core  [$block getCoreArea]
set moved {}
foreach lane $lanes {
    lassign $lane port pad flop
    if {[[$flop getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        replace_cell [$flop getName] sg13g2_sdfrbpq_1
    }
    lappend moved $flop

    regsub {^u_pad_dac_} [$pad getName] {} name
    set c2p [$pad findITerm c2p]
    lassign [$c2p getAvgXY] found pad_x pad_y
    insert_buffer -load_pins [get_pins [$pad getName]/c2p] -buffer_cell $lane_buffer \
        -location [list [expr {min($pad_x, [$core xMax]) / 1000.0 - 5.0}] [expr {$pad_y / 1000.0}]] \
        -buffer_name dac_lane_pad_${name}_ -net_name dac_lane_pad_net_${name}_
    set pad_buffer [[dac_driver [$c2p getNet]] getInst]

    lassign [$flop getLocation] flop_x flop_y
    insert_buffer -load_pins [get_pins [$pad_buffer getName]/A] -buffer_cell $lane_buffer \
        -location [list [expr {$flop_x / 1000.0}] [expr {$flop_y / 1000.0}]] \
        -buffer_name dac_lane_drive_${name}_ -net_name dac_lane_wire_${name}_
    lappend moved $pad_buffer [[dac_driver [[$pad_buffer findITerm A] getNet]] getInst]
}

# ------------------------------------------------------------------------------
# dac_dci clock
# ------------------------------------------------------------------------------

# The divider flop toggles on the falling conv_clk edge, which the input pad
# passes about 0.7 ns later than the rising one at the slow corner. Its clock
# inverter is therefore fed from the root of the conv_clk tree, at the clock
# multiplexer, in place of a leaf. It is placed beside the multiplexer, so
# the root net gains only its input pin.
set divider  [lindex [lindex $lanes end] 2]
set inverter [[dac_driver [[$divider findITerm CLK] getNet]] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    utl::error FLW 979 "The clock of [$divider getName] comes from [$inverter getName], not from an inverter"
}
set leaf [[$inverter findITerm A] getNet]
set net  $leaf
while {1} {
    set root [[dac_driver $net] getInst]
    if {![string match sg13g2_buf_* [[$root getMaster] getName]]} {
        break
    }
    set net [[$root findITerm A] getNet]
}
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net
$inverter setLocation {*}[$root getLocation]
lappend moved $inverter
utl::info FLW 980 "[$inverter getName] moved from [$leaf getName] to [$net getName] of [$root getName]"

# ------------------------------------------------------------------------------
# Scan successors
# ------------------------------------------------------------------------------

# The next scan stages lose hold margin, because the pads no longer load the
# launch flops and the divider now clocks ahead of its lockup latch, which
# missed hold without buffers on run 9b's tree (scan_lockup_7_1). Buffers go
# on each such branch until its hold slack at the slow corner is 0.4 ns. On
# these paths the fast corner keeps about a third of that, checked below.
set hold_floor 0.4
set hold_buffers 0
estimate_parasitics -placement
foreach pin $successors {
    set slack [dac_successor_hold [list $pin]]
    while {$slack < $hold_floor && $hold_buffers < 24} {
        set load [$block findInst [file dirname $pin]]
        insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_buf_1 \
            -location [lmap value [$load getLocation] {expr {$value / 1000.0}}] \
            -buffer_name dac_lane_hold_ -net_name dac_lane_hold_net_
        lappend moved [[dac_driver [[$load findITerm [file tail $pin]] getNet]] getInst]
        incr hold_buffers
        estimate_parasitics -placement
        set slack [dac_successor_hold [list $pin]]
    }
    utl::info FLW 984 [format "%s hold slack %.3f ns" $pin $slack]
}
utl::info FLW 985 "$hold_buffers hold buffers on the scan successors"

global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every other cell is locked, so only the lane cells move
set locked {}
foreach instance [$block getInsts] {
    if {$instance ni $moved && [$instance getPlacementStatus] eq "PLACED"} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
set after [dac_clock_to_out]
set successor_hold_after [dac_successor_hold $successors]
dac_report $after "slow after"

# ------------------------------------------------------------------------------
# Verdict and database
# ------------------------------------------------------------------------------

set odb $::env(RESULTS_DIR)/4_3_dac_lanes.odb
write_db $odb
set fast_after [dac_other_corner $odb after]

foreach step {before after} table [list $before $after] hold [list $successor_hold_before $successor_hold_after] \
        fast [list $fast_before $fast_after] {
    utl::info FLW 981 [format "%s: spread slow %.3f/%.3f, fast %.3f/%.3f ns (late/early), successor hold %.3f/%.3f ns (slow/fast)" \
        $step [dac_spread $table late] [dac_spread $table early] {*}[lrange $fast 0 1] $hold [lindex $fast 2]]
}

# The aim of 0.6 ns leaves 0.4 ns of the specification's 1.0 ns to routing.
# A spread over the aim is kept where it is smaller than before and inside
# the specification, since the stage has no finer step than a buffer.
set spread_target 0.6
set spread_limit  1.0
set failures 0
foreach {name spread previous} [list \
        "slow late"  [dac_spread $after late]  [dac_spread $before late] \
        "slow early" [dac_spread $after early] [dac_spread $before early] \
        "fast late"  [lindex $fast_after 0]    [lindex $fast_before 0] \
        "fast early" [lindex $fast_after 1]    [lindex $fast_before 1]] {
    if {$spread > $spread_target} {
        utl::warn FLW 982 [format "DAC spread %s %.3f ns is over the aim of %.1f ns" $name $spread $spread_target]
    }
    if {$spread > $spread_limit || $spread > $previous} {
        utl::warn FLW 987 [format "DAC spread %s %.3f ns against %.3f ns before and a limit of %.1f ns" \
            $name $spread $previous $spread_limit]
        incr failures
    }
}
foreach {name hold} [list slow $successor_hold_after fast [lindex $fast_after 2]] {
    if {$hold < $::env(HOLD_SLACK_MARGIN)} {
        utl::warn FLW 986 [format "Scan successor hold %.3f ns at the %s corner is under %.2f ns" \
            $hold $name $::env(HOLD_SLACK_MARGIN)]
        incr failures
    }
}
if {$failures > 0} {
    utl::error FLW 983 "DAC lanes not balanced, 4_cts.odb left as it was"
}

report_worst_slack -min
report_worst_slack -max
file copy -force $odb $::env(RESULTS_DIR)/4_cts.odb
