# ==============================================================================
# report_clocks.tcl    Clock insertion and skew per domain, one corner
# ==============================================================================

# One corner per session, as sign-off times it, because a generated clock's
# latency mixes the corners when both are loaded. The functional mode is
# read here, and the shift mode in a second session of this script.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(FLOW_CORNER)
set mode func
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
}

# The specification's limits. A lower value can be given for a trial of the
# check itself.
set insertion_limit 3.5
set skew_limit      0.6
if {[info exists ::env(FLOW_INSERTION_LIMIT)]} {
    set insertion_limit $::env(FLOW_INSERTION_LIMIT)
}
if {[info exists ::env(FLOW_SKEW_LIMIT)]} {
    set skew_limit $::env(FLOW_SKEW_LIMIT)
}
set failures {}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    set sram_view slow_1p08V_125C
} elseif {$corner eq "fast"} {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    set sram_view fast_1p32V_m55C
} else {
    puts "FAIL unknown corner $corner"
    exit 1
}
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_libs/${sram}_$sram_view.lib
}
read_db $::env(FLOW_ODB)
source $::env(PROJECT_DIR)/flow/set_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_$mode.sdc
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    # Sign-off's SPEF names its hierarchy with its own divider
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(FLOW_SPEF)] 1]
    read_spef $::env(FLOW_SPEF)
    sta::set_path_divider /
    set parasitics extracted
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# ------------------------------------------------------------------------------
# Insertion and spread per clock
# ------------------------------------------------------------------------------

# Every register, latch and SRAM clock pin counts with the latest arrival of
# its rising edge. The clock edge that starts it is the falling one behind an
# odd number of inverters, and its time is taken off, so the figure is the
# insertion from the clock's port, pad included. The two edges are listed
# apart, because the input pads delay a falling edge by up to 0.7 ns more
# than a rising one at the slow corner.
set period_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set period_of [get_full_name $source] [list [get_name $clock] [get_property $clock period]]
    }
}

set sinks [all_registers -clock_pins]
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        foreach iterm [$instance getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend sinks [get_pins [$instance getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}

report_wns
set insertions {}
set unclocked {}
foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set pins [$path pins]
    set source [get_full_name [lindex $pins end]]
    if {![dict exists $period_of $source]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lassign [dict get $period_of $source] clock period
    set inverters 0
    foreach hop [lrange $pins 0 end-1] {
        if {[get_property $hop direction] eq "output" &&
            [string match sg13g2_inv_* [get_property [get_cells -of_objects $hop] ref_name]]} {
            incr inverters
        }
    }
    set edge [expr {$inverters % 2 ? "fall" : "rise"}]
    set edge_time [expr {$inverters % 2 ? $period / 2.0 : 0.0}]
    dict lappend insertions [list $clock $edge] [list [expr {[$path arrival] * 1e9 - $edge_time}] [get_full_name $pin]]
}

# A clock pin that no clock reaches has no insertion, so it cannot pass.
if {[llength $unclocked] > 0} {
    lappend failures [format "%d clock pins without an arrival from a clock port at %s, first %s" \
        [llength $unclocked] $corner [lindex $unclocked 0]]
}

set report [open $::env(FLOW_REPORT) a]
foreach clock [lsort [dict keys $insertions]] {
    set sorted [lsort -real -index 0 [dict get $insertions $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set spread [expr {$latest - $earliest}]
    set line [format "%-5s %-9s %-4s %6d %9.3f %9.3f %9.3f  %s" $corner {*}$clock [llength $sorted] \
                  $earliest $latest $spread $parasitics]
    puts $report $line
    puts $line
    puts "  earliest $earliest_pin"
    puts "  latest   $latest_pin"

    lassign $clock name edge
    if {$name eq "core_clk" && $latest > $insertion_limit} {
        lappend failures [format "core_clk %s insertion %.3f ns at %s, limit %.3f, at %s" \
            $edge $latest $corner $insertion_limit $latest_pin]
    }
    if {$spread > $skew_limit} {
        lappend failures [format "%s %s skew %.3f ns at %s, limit %.3f, from %s to %s" \
            $name $edge $spread $corner $skew_limit $earliest_pin $latest_pin]
    }
}
close $report

# Every clock of the mode must have registers
set expected [dict create func {core_clk adc_dco conv_clk spi_sck} shift {scan_clk}]
foreach name [dict get $expected $mode] {
    if {[llength [dict filter $insertions key [list $name *]]] == 0} {
        lappend failures "$name has no clock pins in mode $mode at $corner"
    }
}

# ------------------------------------------------------------------------------
# core_clk budget
# ------------------------------------------------------------------------------

# Arrivals at the ends of the trunk and of the H-tree, against the budget of
# 0.4 ns for the pad, 0.8 ns for the trunk and 0.6 ns for the H-tree
proc clock_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

if {$mode eq "func"} {
    set pad_end   [clock_arrival clkbuf_trunk_0/A]
    set trunk_end [clock_arrival clkbuf_htree_0/A]
    set tap_ends {}
    foreach pin [get_pins -quiet clkbuf_tap_*/A] {
        lappend tap_ends [clock_arrival [get_full_name $pin]]
    }
    if {$pad_end eq "" || $trunk_end eq "" || [llength $tap_ends] == 0} {
        puts "core_clk budget: no trunk of clkbuf_trunk_* and clkbuf_tap_* cells"
    } else {
        set tap_ends [lsort -real $tap_ends]
        puts [format "core_clk budget at %s: pad %.3f, trunk %.3f, H-tree %.3f to %.3f over %d taps (ns)" \
            $corner $pad_end [expr {$trunk_end - $pad_end}] [expr {[lindex $tap_ends 0] - $trunk_end}] \
            [expr {[lindex $tap_ends end] - $trunk_end}] [llength $tap_ends]]
    }
}

# ------------------------------------------------------------------------------
# DAC lanes against dac_dci
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    set report [open $::env(FLOW_LANES) a]
    set lanes {}
    foreach port [get_ports {dac_d[*]}] {
        regexp {\[([0-9]+)\]} [get_name $port] -> bit
        lappend lanes [list $bit $port]
    }
    foreach lane [lsort -integer -index 0 $lanes] {
        lassign $lane bit port
        set line [format "%-5s %-10s" $corner [get_name $port]]
        foreach check {max min} {
            set path [lindex [find_timing_paths -to $port -path_delay $check] 0]
            append line [format " %9.3f" [get_property $path slack]]
        }
        puts $report $line
        puts $line
    }
    close $report
}

# ------------------------------------------------------------------------------
# Scan shift in a session of its own
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    set ::env(FLOW_MODE) shift
    set shift_log [string map {/reports/ /logs/} [file rootname $::env(FLOW_REPORT)]]_shift_$corner.log
    set status [catch {exec openroad -no_init -threads 2 -exit [info script] > $shift_log 2>@1}]
    unset ::env(FLOW_MODE)

    set shift_failures 0
    set log [open $shift_log]
    foreach line [split [read $log] \n] {
        if {[regexp {^FAIL (.*)} $line -> failure]} {
            lappend failures $failure
            incr shift_failures
        }
    }
    close $log
    if {$status != 0 && $shift_failures == 0} {
        lappend failures "shift mode session at $corner stopped, see $shift_log"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS clock insertion and skew in mode $mode at $corner"
