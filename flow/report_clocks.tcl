# ==============================================================================
# report_clocks.tcl    Clock insertion and skew per domain, one corner
# ==============================================================================

# One corner per session, as sign-off times it, because a generated clock's
# latency mixes the corners when both are loaded.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(FLOW_CORNER)

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    set sram_view slow_1p08V_125C
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    set sram_view fast_1p32V_m55C
}
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
              RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_libs/${sram}_$sram_view.lib
}
read_db $::env(FLOW_ODB)
source $platform/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_func.sdc
if {[grt::have_routes]} {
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
foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        continue
    }
    set pins [$path pins]
    set source [get_full_name [lindex $pins end]]
    if {![dict exists $period_of $source]} {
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

set report [open $::env(FLOW_REPORT) a]
foreach clock [lsort [dict keys $insertions]] {
    set sorted [lsort -real -index 0 [dict get $insertions $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set line [format "%-5s %-9s %-4s %6d %9.3f %9.3f %9.3f  %s" $corner {*}$clock [llength $sorted] \
                  $earliest $latest [expr {$latest - $earliest}] $parasitics]
    puts $report $line
    puts $line
    puts "  earliest $earliest_pin"
    puts "  latest   $latest_pin"
}
close $report

# ------------------------------------------------------------------------------
# DAC lanes against dac_dci
# ------------------------------------------------------------------------------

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
