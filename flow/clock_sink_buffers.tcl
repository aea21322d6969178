# ==============================================================================
# clock_sink_buffers.tcl    Clock-pin slew repair on the global routes
# ==============================================================================

# Clock pins over the slew limit sat behind leaf nets that routing detoured:
# u_fft_engine.read_enable and two neighbours, 420 um from their tree buffer,
# took 498 ps at the typical corner through 0.40 pF of wire (run 12, limit
# 150 ps). A buffer at the centroid of such sinks gives them a short net. The
# limit is the typical corner's, and the slow corner reads about a third
# more. The repair runs on the global routes, so that no ECO round on the
# routed chip has to add a clock buffer.
proc clock_pin_position {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

estimate_parasitics -global_routing
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.2} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [[sta::sta_to_db_net $net] getNonDefaultRule] ne "NULL"} {
        continue
    }
    dict lappend slow_sinks [get_full_name $net] $pin
}

set block [ord::get_db_block]
set added {}
if {[dict size $slow_sinks] > 0} {
    global_route -start_incremental
}
dict for {name pins} $slow_sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [clock_pin_position $pin] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set net [get_nets -of_objects [lindex $pins 0]]
    if {[llength $pins] == 1} {
        set inserted [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_16 -location [list $x $y] \
                          -buffer_name clkbuf_sink_ -net_name clknet_sink_]
    } else {
        set inserted [insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_16 \
                          -location [list $x $y] -buffer_name clkbuf_sink_ -net_name clknet_sink_]
    }
    set buffer [sta::sta_to_db_inst $inserted]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    lappend added $buffer
    utl::info FLW 955 [format "Clock buffer for %d sinks of %s at (%.1f, %.1f)" [llength $pins] $name $x $y]
}

# A buffer inside a fence joins its group, or legalization moves it out
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach buffer $added {
        lassign [$buffer getLocation] x y
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $buffer
                break
            }
        }
    }
}
if {[dict size $slow_sinks] > 0} {
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    global_route -end_incremental
}
utl::info FLW 956 "[llength $added] clock buffers for sinks over 0.2 ns of slew"

# The buffers come after the stage's own timing repair and move their sinks'
# clock, which left hold at -0.019 ns at fast (run G24), so hold is repaired
# again behind them.
if {[llength $added] > 0} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    global_route -end_incremental
    estimate_parasitics -global_routing
}
