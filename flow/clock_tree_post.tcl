# ==============================================================================
# clock_tree_post.tcl    SRAM pins, balance, fences, repair, trunk rule
# ==============================================================================

set block [ord::get_db_block]
set ::sram_leaf_buffers {}

# ------------------------------------------------------------------------------
# Tree tracing
# ------------------------------------------------------------------------------

proc clock_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets of the buffered tree below a root net, down to the first cell that is
# not a buffer.
proc clock_tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            if {![string match sg13g2_buf_* [[$instance getMaster] getName]]} {
                continue
            }
            set output [$instance findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

# A register leaf drives at least one register, not only clock gates
proc clock_tree_has_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && [$master isSequential] &&
            ![string match sg13g2_slgcp_* [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc clock_tree_is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] &&
            ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro gets a leaf buffer of its own, a copy of the nearest register
# leaf of its clock and driven from the same branch, so it is clocked like
# the registers around it. A buffer beside an H-tree node that drives only
# clock-gate copies also counts as a leaf of the tree, and three macros hung
# there saw the clock 1.3 ns before the registers (run 12).
set sram_pins_of {}
foreach entry $::sram_clock_pins {
    lassign $entry instance_name pin_name root_name
    dict lappend sram_pins_of [list $instance_name $root_name] $pin_name
}
dict for {key pin_names} $sram_pins_of {
    lassign $key instance_name root_name
    set macro [$block findInst $instance_name]
    lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y

    # A gated clock's registers may hang on copies of the gate
    set roots [list [$block findNet $root_name]]
    foreach net [$block getNets] {
        if {[string match ${root_name}_copy* [$net getName]]} {
            lappend roots $net
        }
    }
    set candidates {}
    foreach root $roots {
        lappend candidates {*}[clock_tree_nets $root]
    }

    set nearest ""
    set nearest_distance 0
    foreach net $candidates {
        set driver [clock_tree_driver $net]
        if {$driver eq "" || ![clock_tree_has_registers $net] ||
            ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] ||
            [[$driver getInst] getName] in $::sram_leaf_buffers} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [$driver getInst]
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 931 "No leaf of $root_name for $instance_name"
    }

    # The buffer stands in the first row in front of the pins, beyond the
    # halo, so that it joins the ACS fence where the pins face into it.
    set box [$macro getBBox]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set buffer_y [expr {[$box yMin] - 15000}]
    } else {
        set buffer_y [expr {[$box yMax] + 15000}]
    }
    set name "clkbuf_sram_[llength $::sram_leaf_buffers]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin_name $pin_names {
        [$macro findITerm $pin_name] connect $net
    }
    lappend ::sram_leaf_buffers $name
    utl::info FLW 932 [format "%s on %s beside %s, %.1f um away" $instance_name $name \
        [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}
global_connect

# ------------------------------------------------------------------------------
# Fanout of the tree's buffers
# ------------------------------------------------------------------------------

# The tree builder drove up to 18 leaf buffers from the root of a tap's small
# leaf tree (run 9b), against the kit's fanout limit of 8. The loads of such
# a buffer are split along x into groups of at most 8, each behind a buffer
# of the same size at the group's middle.
estimate_parasitics -placement
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [clock_tree_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            lappend pins [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            incr sum_x $x
            incr sum_y $y
        }
        set name "clksplit_$split_count"
        # insert_buffer places the buffer in the loads' module and numbers
        # its name, so the instance is taken from its return value
        set inserted [insert_buffer -load_pins $pins -buffer_cell [[[$driver getInst] getMaster] getName] \
            -location [list [expr {$sum_x / [llength $group] / 1000.0}] [expr {$sum_y / [llength $group] / 1000.0}]] \
            -buffer_name $name -net_name ${name}_clk]
        if {$inserted eq ""} {
            utl::error FLW 938 "No split buffer inserted for [$net getName]"
        }
        set buffer [sta::sta_to_db_inst $inserted]
        [[$buffer findITerm X] getNet] setSigType CLOCK
        incr split_count
    }
}
utl::info FLW 937 "$split_count buffers split clock nets above a fanout of 8"

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_flow.sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance of the taps and the gated trees
# ------------------------------------------------------------------------------

# The tree builder balances neither the taps' leaf trees against each other
# nor the clock gates' trees against the taps. Each subtree whose median
# arrival at its registers lies more than 80 ps, about half the delay of one
# buffer, ahead of the latest one gets buffers ahead of its root. The taps go
# first, because the gates hang below them.
proc clock_tree_median {root} {
    # Arrivals are read from the timing graph, which only a slack query updates
    sta::worst_slack -max
    set arrivals {}
    foreach net [clock_tree_nets $root] {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || ![$master isSequential] ||
                [string match sg13g2_slgcp_* [$master getName]]} {
                continue
            }
            set name [string map {[ \[ ] \]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name] vertices] 0] rise max]
            if {$path ne "NULL"} {
                lappend arrivals [expr {[$path arrival] * 1e9}]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set subtrees {}
foreach net $::clock_tap_nets {
    set driver [clock_tree_driver $net]
    lappend subtrees [list [[$driver getInst] findITerm A] $net]
}
foreach instance [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$instance getMaster] getName]]} {
        lappend subtrees [list [$instance findITerm CLK] [[$instance findITerm GCLK] getNet]]
    } elseif {[llength $::clock_tap_nets] == 0 && [string match clkbuf_regs_* [$instance getName]]} {
        # The tree builder's own register tree, without a trunk
        lappend subtrees [list [$instance findITerm A] [[$instance findITerm X] getNet]]
    }
}

# A tap that drives only gates and multiplexers has no registers of its own
set measured {}
set medians {}
foreach subtree $subtrees {
    set median [clock_tree_median [lindex $subtree 1]]
    if {$median ne ""} {
        lappend measured $subtree
        lappend medians $median
    }
}
set subtrees $measured
set target [tcl::mathfunc::max {*}$medians]
set delays 0
foreach subtree $subtrees start $medians {
    lassign $subtree input root
    set instance [$input getInst]
    set median [clock_tree_median $root]
    set step 0
    while {$target - $median > 0.08 && $delays < 200} {
        # After the first buffer, the gap is closed in one go at the delay
        # that buffer gave, because each estimate of the whole design takes
        # seconds.
        set count 1
        if {$step > 0.02} {
            set count [expr {max(1, int(($target - $median - 0.04) / $step))}]
        }
        lassign [$instance getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name "clkdelay_$delays"
            insert_buffer -load_pins [get_pins [$instance getName]/[[$input getMTerm] getName]] \
                -buffer_cell sg13g2_buf_4 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name $name -net_name ${name}_clk
            incr delays
        }
        estimate_parasitics -placement
        set previous $median
        set median [clock_tree_median $root]
        set step [expr {($median - $previous) / $count}]
    }
    utl::info FLW 935 [format "%s: median %.3f ns, %.3f after balancing, target %.3f" \
        [$root getName] $start $median $target]
}
utl::info FLW 936 "$delays delay buffers ahead of [llength $subtrees] subtrees"

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# Each fence is set up again with its members and the clock and delay buffers
# that lie inside it.
foreach fence $::clock_tree_fences {
    lassign $fence name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        $group addInst [$block findInst $member]
    }
    set added 0
    foreach instance [$block getInsts] {
        if {[$instance getGroup] ne "NULL" ||
            (![regexp {(^|/)clk(buf_|load|delay_|split_)|_copy[0-9]+$} [$instance getName]] &&
             ![string match sg13g2_slgcp_* [[$instance getMaster] getName]])} {
            continue
        }
        lassign [$instance getLocation] x y
        foreach box $boxes {
            lassign $box x_min y_min x_max y_max
            if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
                $group addInst $instance
                incr added
                break
            }
        }
    }
    utl::info FLW 933 "Fence $name set up again with [llength $members] cells and $added clock buffers"
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The DAC lanes are left out of the repair. With both corners loaded, the
# latency of the forwarded dac_dci mixes them, and the lanes read 0.8 ns short
# for setup and 2.3 ns short for hold, where each corner alone meets with a
# margin of 1.2 ns or more. The exception is taken off again before the
# constraints are written.
set dac_lanes [get_ports {dac_d[*]}]
set_false_path -to $dac_lanes

report_tns
report_wns
report_worst_slack -min

repair_timing_helper
source $::env(PROJECT_DIR)/flow/fence_repair.tcl

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

unset_path_exceptions -to $dac_lanes

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Every net of a tree that drives only buffers is routed at double width and
# spacing. The rule is set after repair, which can stop on a net that carries
# one.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [clock_tree_driver $net]
    if {$driver eq "" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lappend roots $net
}
foreach root $roots {
    foreach net [clock_tree_nets $root] {
        if {![clock_tree_is_leaf $net]} {
            $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
            incr trunks
        }
    }
}
utl::info FLW 934 "Trunk rule on $trunks clock nets"
