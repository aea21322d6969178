# ==============================================================================
# eco_electrical.tcl    Slew and capacitance repair on the routed chip's
#                       extracted parasitics
# ==============================================================================

# On extracted parasitics the design repair times each buffer it adds with no
# wire at all (EST-0027), so a long routed net looks mended by a buffer that
# routing then leaves as long as before: the traceback SRAMs' A_DIN nets kept
# 0.93 ns of slew against 0.595 through run 12's ECO. A larger drive of the
# same function changes no net, so the extracted parasitics stay exact. Each
# pass takes the violators from the timer, gives every driver behind them the
# next drive strength that the library has and the flow may use, and stops
# when a pass changes nothing. Pads, macros and clock nets are left alone.

proc eco_violators {check} {
    sta::redirect_string_begin
    report_check_types -$check -violators -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# The report prints instance names without the escapes of their brackets
proc eco_find_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set slash [string last / $name]
        set escaped [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
        set pin [get_pins -quiet $escaped[string range $name $slash end]]
    }
    if {![llength $pin]} {
        utl::warn FLW 942 "ECO: no pin $name"
    }
    return $pin
}

proc eco_next_size {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> base drive]} {
        return ""
    }
    foreach size {1 2 4 8 16} {
        if {$size <= $drive} {
            continue
        }
        set candidate ${base}_$size
        set cells [get_lib_cells -quiet */$candidate]
        if {[llength $cells] && ![get_property [lindex $cells 0] dont_use]} {
            return $candidate
        }
    }
    return ""
}

proc eco_size_drivers {} {
    set resized 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set drivers {}
        foreach check {max_slew max_capacitance} {
            foreach name [eco_violators $check] {
                # Ports are driven by their pads
                if {[string first / $name] < 0} {
                    continue
                }
                set pin [eco_find_pin $name]
                if {![llength $pin]} {
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net]} {
                    continue
                }
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set cell [get_cells -of_objects $driver]
                    dict set drivers [get_full_name $cell] $cell
                }
            }
        }
        set changed 0
        dict for {name cell} $drivers {
            set instance [sta::sta_to_db_inst $cell]
            set master [$instance getMaster]
            if {[$master isBlock] || [$master isPad] || [$instance isDoNotTouch]} {
                continue
            }
            set clocked 0
            foreach iterm [$instance getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                    set clocked 1
                }
            }
            set bigger [eco_next_size [$master getName]]
            if {$clocked || $bigger eq ""} {
                continue
            }
            replace_cell $cell $bigger
            utl::info FLW 940 "ECO pass $pass: $name [$master getName] -> $bigger"
            incr changed
        }
        incr resized $changed
        if {!$changed} {
            break
        }
    }
    utl::info FLW 941 "ECO gave $resized drivers of slew or capacitance violators a larger drive"
}

# A macro pin that stays over its limit behind the strongest driver is held
# by its wire, which a larger drive does not shorten: the SRAMs' B_DOUT pins
# (64 fF at most, 76 fF routed) and a few A_DIN pins. A buffer at the pin
# takes the long wire off it. A flip-flop output at its largest drive and
# over its capacitance limit (read_row_q[7], 616 fF against 600) gets one too.
proc eco_pin_position {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# A macro input whose slew lies within a margin of its limit at either timed
# corner is buffered too. The driver that the sizing pass changes is routed
# again after the repair, and the typical corner, which this session does not
# time, has a limit closer to its slew: A_DIN[44] of both traceback SRAMs read
# within its fast limit after sizing, and sign-off then read 0.519 ns against
# 0.476 at typical and 0.428 against 0.38 at fast (run 13).
proc eco_near_slew_pins {ratio} {
    return [eco_near_limit_pins max_slew $ratio input]
}

# Pins of macros in one direction whose slew or load passes a ratio of its
# limit at either timed corner
proc eco_near_limit_pins {check ratio direction} {
    set pins {}
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -$check -max_count 2000 -digits 4 -corner $corner
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {![regexp {^\s*(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S+\s+\((VIOLATED|MET)\)} $line \
                      -> name limit value]} {
                continue
            }
            if {$value <= $ratio * $limit} {
                continue
            }
            set pin [eco_find_pin $name]
            if {![llength $pin] || [get_property $pin direction] ne $direction} {
                continue
            }
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend pins $name
            }
        }
    }
    return [lsort -unique $pins]
}

proc eco_buffer_macro_pins {slew_ratio with_outputs {capacitance_ratio 0}} {
    set added 0
    set buffered {}
    set checks [list max_slew [eco_violators max_slew] near_slew [eco_near_slew_pins $slew_ratio]]
    if {$with_outputs} {
        lappend checks max_capacitance [eco_violators max_capacitance]
    }
    if {$capacitance_ratio > 0} {
        lappend checks max_capacitance [eco_near_limit_pins max_capacitance $capacitance_ratio output]
    }
    foreach {check names} $checks {
        foreach name $names {
            if {[string first / $name] < 0 || [dict exists $buffered $name]} {
                continue
            }
            set pin [eco_find_pin $name]
            if {![llength $pin]} {
                continue
            }
            set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
            set direction [get_property $pin direction]
            # A cell output over its capacitance limit at the largest drive
            # is split the same way
            if {[$master isPad] || (![$master isBlock] &&
                                    !($direction eq "output" && [eco_next_size [$master getName]] eq ""))} {
                continue
            }
            set position [eco_pin_position $pin]
            if {$check ne "max_capacitance" && $direction eq "input"} {
                insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -location $position \
                    -buffer_name eco_pin_buffer_ -net_name eco_pin_net_
            } elseif {$check eq "max_capacitance" && $direction eq "output"} {
                insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
                    -location $position -buffer_name eco_pin_buffer_ -net_name eco_pin_net_
            } else {
                continue
            }
            dict set buffered $name 1
            utl::info FLW 943 "ECO: buffer at pin $name ($check)"
            incr added
        }
    }
    utl::info FLW 944 "ECO added $added buffers at pins"
}

# The second round buffers macro inputs only. Such a buffer sits at its pin,
# so its new net is short and the wire before it stays as routed.
#
# The third round buffers macro outputs whose load passes 93% of its limit
# at either corner, besides the second round's inputs. The second round's
# rerouting lengthened one SRAM output's net past its limit (B_DOUT[9] of
# symbol buffer 2, bank 1: 65.1 fF in the flow, 65.12 fF in sign-off, against
# 64, run 14), and the flow's extraction reads such pins up to about 1% off
# sign-off's; at 93%, run 14's chip had ten such pins. A buffer at the pin
# leaves the wire as routed and takes it off the macro.
eco_size_drivers
if {$::env(ECO_ROUND) == 1} {
    eco_buffer_macro_pins 0.8 1
} elseif {$::env(ECO_ROUND) == 2} {
    eco_buffer_macro_pins 0.8 0
} else {
    eco_buffer_macro_pins 0.8 0 0.93
}
