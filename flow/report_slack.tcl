# ==============================================================================
# report_slack.tcl    Worst slack per clock, mode and corner
# ==============================================================================

# One session per mode and corner, because a read SDC cannot be taken back,
# and each corner is loaded alone, as sign-off times it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]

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
source $::env(PROJECT_DIR)/flow/set_rc.tcl

# Clocks are propagated once the tree is built
set mode $::env(FLOW_MODE)
set ::clock_tree_built [expr {[info exists ::env(FLOW_PROPAGATED)] && $::env(FLOW_PROPAGATED)}]
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_$mode.sdc
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    # Sign-off's SPEF names its hierarchy with its own divider
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(FLOW_SPEF)] 1]
    read_spef $::env(FLOW_SPEF)
    sta::set_path_divider /
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Worst slack of the paths each clock captures
# ------------------------------------------------------------------------------

# One path for each path group, so the worst of each clock is among them.
# Outputs bounded by set_max_delay have no capturing clock and count as
# "none".
set worst {}
foreach check {max min} {
    # Each search frees the paths of the one before, so read them at once
    foreach endpoints [list {} [all_outputs]] {
        set options [list -path_delay $check -endpoint_path_count 1]
        if {[llength $endpoints]} {
            lappend options -to $endpoints -group_path_count 1000
        } else {
            lappend options -group_path_count 1
        }
        foreach path [find_timing_paths {*}$options] {
            set clock [get_property $path endpoint_clock]
            set name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
            set slack [get_property $path slack]
            if {![dict exists $worst $name,$check] || $slack < [dict get $worst $name,$check]} {
                dict set worst $name,$check $slack
            }
        }
    }
}

set report [open $::env(FLOW_REPORT) a]
foreach clock [concat [lmap clock [all_clocks] {get_name $clock}] none] {
    set line [format "%-6s %-6s %-9s" $mode $corner $clock]
    foreach check {max min} {
        if {[dict exists $worst $clock,$check]} {
            append line [format " %9.3f" [dict get $worst $clock,$check]]
        } else {
            append line [format " %9s" -]
        }
    }
    puts $report $line
    puts $line
}
close $report
