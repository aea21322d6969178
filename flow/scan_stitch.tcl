# ==============================================================================
# scan_stitch.tcl    Eight scan chains stitched by placement
# ==============================================================================

# Runs in the step that would place the cells before the pins. With a pad ring
# every pin is placed, so that step places nothing, and a quick initial
# placement gives the locations to stitch by. ORFS sources this file inside a
# procedure, so the procedures below take everything as arguments.

# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

# Walk back from a clock pin to the pad or test multiplexer that feeds it.
# Returns the functional domain and the active edge.
proc scan_clock_source {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 910 "Clock net [$net getName] has no driving cell"
        }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        set name [$instance getName]

        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$instance findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$instance findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$instance findITerm CLK] getNet]
        } elseif {[regexp {u_(adc|conv|spi)_clock_mux} $name -> domain]} {
            break
        } elseif {$name eq "u_pad_core_clk"} {
            set domain core
            break
        } else {
            utl::error FLW 911 "Clock of net [$net getName] comes from $name ($master)"
        }
    }
    return [list $domain [expr {$inverted ? "fall" : "rise"}]]
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------

# Serpentine through horizontal bands, south to north.
proc scan_snake {flops locations band} {
    set keyed {}
    foreach flop $flops {
        lassign [dict get $locations $flop] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

proc scan_output_net {block flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]_q"]
        $iterm connect $net
    }
    return $net
}

proc scan_pad_net {block pad pin} {
    set instance [$block findInst $pad]
    if {$instance eq "NULL"} {
        utl::error FLW 912 "Scan pad $pad is missing"
    }
    return [[$instance findITerm $pin] getNet]
}

# ------------------------------------------------------------------------------
# Scan registers
# ------------------------------------------------------------------------------

global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set chain_count 8
set band [expr {40 * [$block getDbUnitsPerMicron]}]

set locations {}
set domain_of {}
set edge_of {}
set clock_net_of {}
set sources {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set clock_net [[$instance findITerm CLK] getNet]
    set clock_name [$clock_net getName]
    if {![dict exists $sources $clock_name]} {
        dict set sources $clock_name [scan_clock_source $clock_net]
    }
    lassign [dict get $sources $clock_name] domain edge
    set box [$instance getBBox]
    dict set locations $instance [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                                       [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set domain_of $instance $domain
    dict set edge_of $instance $edge
    dict set clock_net_of $instance $clock_net
}

set flop_count [dict size $locations]
if {$flop_count < $chain_count} {
    utl::error FLW 913 "Only $flop_count scan flip-flops"
}

# ------------------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------------------

# Chain 7 holds every register of the converter and SPI domains. It is topped
# up with the northernmost core_clk registers to the common length, and the
# rest of core_clk is cut into seven stripes from west to east.
set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
set port_flops {}
set core_flops {}
dict for {flop domain} $domain_of {
    if {$domain eq "core"} {
        lappend core_flops $flop
    } else {
        lappend port_flops $flop
    }
}

set top_up [expr {max(0, $length - [llength $port_flops])}]
set by_height {}
foreach flop $core_flops {
    lappend by_height [list [lindex [dict get $locations $flop] 1] $flop]
}
set by_height [lsort -integer -decreasing -index 0 $by_height]
set members(7) $port_flops
foreach item [lrange $by_height 0 [expr {$top_up - 1}]] {
    lappend members(7) [lindex $item 1]
}

set by_x {}
foreach item [lrange $by_height $top_up end] {
    set flop [lindex $item 1]
    lappend by_x [list [lindex [dict get $locations $flop] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set remaining [llength $by_x]
set start 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set size [expr {($remaining + ($chain_count - 1 - $chain) - 1) / ($chain_count - 1 - $chain)}]
    set members($chain) {}
    foreach item [lrange $by_x $start [expr {$start + $size - 1}]] {
        lappend members($chain) [lindex $item 1]
    }
    incr start $size
    incr remaining -$size
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Falling-edge registers shift first, so that every falling-to-rising step is
# half a period apart. The rising part starts in the domain where the falling
# part ends, which keeps each change of domain between like edges.
set domain_order {adc conv spi core}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach flop $members($chain) {
        lappend group($chain,[dict get $edge_of $flop],[dict get $domain_of $flop]) $flop
    }
    set order($chain) {}
    set last_domain ""
    foreach domain $domain_order {
        if {[info exists group($chain,fall,$domain)]} {
            lappend order($chain) {*}[scan_snake $group($chain,fall,$domain) $locations $band]
            set last_domain $domain
        }
    }
    set rising_order [lreverse $domain_order]
    if {$last_domain ne ""} {
        set rising_order [linsert [lsearch -all -inline -not -exact $rising_order $last_domain] 0 $last_domain]
    }
    foreach domain $rising_order {
        if {[info exists group($chain,rise,$domain)]} {
            lappend order($chain) {*}[scan_snake $group($chain,rise,$domain) $locations $band]
        }
    }

    # A chain must not end on a synchroniser's first stage, whose output would
    # then leave the synchroniser.
    set last [lindex $order($chain) end]
    if {[string match *stage1_q* [$last getName]]} {
        for {set index [expr {[llength $order($chain)] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $order($chain) $index]
            if {![string match *stage1_q* [$candidate getName]] &&
                [dict get $edge_of $candidate] eq [dict get $edge_of $last]} {
                set order($chain) [lreplace $order($chain) $index $index]
                lappend order($chain) $candidate
                break
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set scan_enable [scan_pad_net $block u_pad_scan_en p2c]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %8s %8s  %s" chain length lockups "first and last register"]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net [scan_pad_net $block u_pad_scan_in$chain p2c]
    set previous ""
    set lockups 0
    foreach flop $order($chain) {
        [$flop findITerm SCE] connect $scan_enable

        # Lockup latch where the clock changes between like edges. It is
        # transparent while the launching clock is low, so its output holds
        # through the capturing domain's edge.
        if {$previous ne "" &&
            [dict get $domain_of $previous] ne [dict get $domain_of $flop] &&
            [dict get $edge_of $previous] eq [dict get $edge_of $flop]} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            lassign [dict get $locations $previous] x y
            foreach instance [list $latch $tie] {
                $instance setLocation $x $y
                $instance setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [dict get $clock_net_of $previous]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            incr lockups
        }

        [$flop findITerm SCD] connect $previous_net
        set previous_net [scan_output_net $block $flop]
        set previous $flop
    }

    # The scan output pad was tied low in the RTL
    set out_pin [[$block findInst u_pad_scan_out$chain] findITerm c2p]
    set tie_net [$out_pin getNet]
    $out_pin disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        odb::dbInst_destroy $tie
    }
    $out_pin connect $previous_net

    puts $report [format "%-6d %8d %8d  %s %s" $chain [llength $order($chain)] $lockups \
                      [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
}
close $report

global_connect
utl::info FLW 914 "Stitched $flop_count scan registers into $chain_count chains"
