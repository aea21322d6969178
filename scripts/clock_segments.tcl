# ==============================================================================
# clock_segments.tcl    core_clk delay per tree segment, one corner
# ==============================================================================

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
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_func.sdc
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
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
report_wns

# ------------------------------------------------------------------------------
# Segments of one clock path
# ------------------------------------------------------------------------------

# A segment ends at the output of the last cell of its kind on the path. The
# balance buffers and the gate are summed over their own arcs, input pin to
# output pin, wire to the next cell included in the next segment.
set segment_names {pad trunk level1 level2 level3 tap balance gate leaves}

proc pin_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

# Buffers inserted ahead of a gate take the gate's module as a prefix
proc segment_of {instance} {
    switch -regexp -- [lindex [split $instance /] end] {
        {^clkbuf_trunk_}      { return trunk }
        {^clkbuf_htree_0}     { return trunk }
        {^clkbuf_htree_1_}    { return level1 }
        {^clkbuf_htree_2_}    { return level2 }
        {^clkbuf_htree_3_}    { return level3 }
        {^clkbuf_tap_}        { return tap }
        {^clkdelay_}          { return balance }
        default               { return "" }
    }
}

proc path_segments {sink} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    set pins [lreverse [$path pins]]
    set total [expr {[$path arrival] * 1e9}]
    set delays [dict create]
    foreach name $::segment_names {
        dict set delays $name 0.0
    }
    set tap ""
    set gate ""
    set last_end 0.0
    set last_segment pad
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set instance [get_full_name $cell]
        set reference [get_property $cell ref_name]
        set arrival [pin_arrival $pin]
        set segment [segment_of $instance]
        if {[string match sg13g2_slgcp_* $reference]} {
            set segment gate
            set gate $instance
        }
        if {[regexp {^(clkbuf_tap_[0-9]+)} $instance -> tap_name]} {
            set tap $tap_name
        }
        if {$segment eq "balance" || $segment eq "gate"} {
            # Own arc only
            set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
            foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_name $candidate] in {A CLK}} {
                    set input $candidate
                }
            }
            set input_arrival [pin_arrival $input]
            dict set delays $last_segment [expr {[dict get $delays $last_segment] + $input_arrival - $last_end}]
            dict set delays $segment [expr {[dict get $delays $segment] + $arrival - $input_arrival}]
            set last_end $arrival
            continue
        }
        if {$segment eq "" || [string match sg13g2_inv_* $reference] || [string match *pad* $instance]} {
            continue
        }
        if {$last_segment eq "pad" && $segment ne "pad"} {
            # The pad segment ends at the first trunk buffer's input
            set first_input [get_pins $instance/A]
            set pad_end [pin_arrival $first_input]
            dict set delays pad $pad_end
            set last_end $pad_end
        }
        dict set delays $segment [expr {[dict get $delays $segment] + $arrival - $last_end}]
        set last_end $arrival
        set last_segment $segment
    }
    dict set delays leaves [expr {$total - $last_end}]
    set group $tap
    if {$group eq ""} {
        set group "no tap"
    }
    if {$gate ne ""} {
        set group "$group, gate $gate"
    }
    return [list $group $total $delays]
}

# ------------------------------------------------------------------------------
# Earliest and latest sink of each subtree
# ------------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock_pins] {
    lappend sinks $pin
}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        foreach iterm [$instance getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend sinks [get_pins [$instance getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}

set groups [dict create]
foreach sink $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise max]
    if {$path eq "NULL"} {
        continue
    }
    set pins [$path pins]
    set source [get_full_name [lindex $pins end]]
    if {$source ne "core_clk"} {
        continue
    }
    set inverted 0
    foreach hop $pins {
        if {[get_property $hop direction] eq "output" &&
            [string match sg13g2_inv_* [get_property [get_cells -of_objects $hop] ref_name]]} {
            set inverted 1
        }
    }
    if {$inverted} {
        continue
    }
    set result [path_segments $sink]
    lassign $result group total delays
    set name [get_full_name $sink]
    if {[string match *_CLK [get_name $sink]]} {
        set group "$group, SRAM [get_full_name [get_cells -of_objects $sink]]"
    }
    if {![dict exists $groups $group]} {
        dict set groups $group [list $total $name $delays $total $name $delays 0]
    }
    lassign [dict get $groups $group] first first_name first_delays last last_name last_delays count
    if {$total < $first} {
        lassign [list $total $name $delays] first first_name first_delays
    }
    if {$total > $last} {
        lassign [list $total $name $delays] last last_name last_delays
    }
    dict set groups $group [list $first $first_name $first_delays $last $last_name $last_delays [incr count]]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set report [open $::env(FLOW_REPORT) w]
puts $report "core_clk segments at $corner, $parasitics parasitics, ns"
set header [format "%-44s %-6s %5s" subtree sink count]
foreach name $segment_names {
    append header [format " %7s" $name]
}
append header [format " %7s  %s" total pin]
puts $report $header
foreach group [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $group] first first_name first_delays last last_name last_delays count
    foreach kind {first last} total [list $first $last] pin [list $first_name $last_name] \
        delays [list $first_delays $last_delays] {
        set line [format "%-44s %-6s %5d" $group $kind $count]
        foreach name $segment_names {
            append line [format " %7.3f" [dict get $delays $name]]
        }
        append line [format " %7.3f  %s" $total $pin]
        puts $report $line
    }
}
close $report
puts "core_clk segments written to $::env(FLOW_REPORT)"
