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
# Far registers
# ------------------------------------------------------------------------------

# The trunk step gives registers on either side of a memory or a fence gate
# copies of their own (clock_trunk.tcl), but the tree builder can still hang
# a sparse register on a leaf buffer a few hundred um away, as in the long
# strip of label-writer registers below traceback memory 0. Such long leaf
# nets give clock pins more slew than the specification's 150 ps at typical.
# Each register more than 150 um from its leaf buffer goes to
# the nearest other leaf of the same tree and depth that has room under the
# fanout limit of 8, where a dummy load of the tree gives way if needed, and
# whose buffer lies within 150 um of it. The registers that find none get a
# buffer near them, as below. A leaf buffer left with only dummy loads is
# removed with them. Every register keeps the number of buffers between it
# and the tree's root: a buffer hung on a gate copy's own net gave its
# registers the earliest core_clk arrival, 0.74 ns ahead of the copy's
# median, and one hung on a leaf net the latest (run 20's tree step).
set far_reach 150.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc clock_leaf_dummies {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
proc clock_leaf_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
proc clock_leaf_is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$iterm isOutputSignal] && [$master isSequential] &&
                  ![string match sg13g2_slgcp_* [$master getName]]}]
}

# Nets of the buffered tree below a root net with the number of buffers
# between the root and each, as {net depth}
proc clock_tree_levels {root} {
    set levels [list [list $root 0]]
    for {set index 0} {$index < [llength $levels]} {incr index} {
        lassign [lindex $levels $index] net depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            if {![string match sg13g2_buf_* [[$instance getMaster] getName]]} {
                continue
            }
            set output [$instance findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend levels [list [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $levels
}

# The net of the tree at the given depth with room under the fanout limit
# whose driver lies nearest to (x, y), or "" where none has room
proc clock_tree_nearest_room {root x y depth} {
    set best ""
    set best_distance 0
    foreach level [clock_tree_levels $root] {
        lassign $level net net_depth
        set driver [clock_tree_driver $net]
        if {$net_depth != $depth || $driver eq "" || [clock_leaf_loads $net] >= 8} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set far_roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [clock_tree_driver $net]
    if {$driver ne "" && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend far_roots $net
    }
}
set far_moved 0
set far_buffers 0
set far_removed 0
set far_relocated 0
foreach root $far_roots {
    # Leaf nets of the tree with their buffers' locations, in name order
    set leaves {}
    foreach level [clock_tree_levels $root] {
        lassign $level net depth
        set driver [clock_tree_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] ||
            ![clock_tree_has_registers $net]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list [$net getName] $net [$driver getInst] $x $y $depth]
    }
    set leaves [lsort -index 0 $leaves]
    set removed {}
    foreach leaf $leaves {
        lassign $leaf leaf_name net buffer buffer_x buffer_y leaf_depth
        set stayed {}
        foreach iterm [$net getITerms] {
            if {![clock_leaf_is_register $iterm]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
            if {$distance <= $far_reach} {
                continue
            }
            set best ""
            set best_distance 0
            foreach other $leaves {
                lassign $other other_name other_net other_buffer other_x other_y other_depth
                if {$other_net eq $net || $other_name in $removed || $other_depth != $leaf_depth} {
                    continue
                }
                if {[clock_leaf_loads $other_net] >= 8 && [llength [clock_leaf_dummies $other_net]] == 0} {
                    continue
                }
                set d [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
                if {$d <= $far_reach && ($best eq "" || $d < $best_distance)} {
                    set best $other_net
                    set best_distance $d
                }
            }
            if {$best eq ""} {
                lappend stayed [list $iterm $x $y]
                continue
            }
            if {[clock_leaf_loads $best] >= 8} {
                odb::dbInst_destroy [lindex [clock_leaf_dummies $best] 0]
            }
            $iterm disconnect
            $iterm connect $best
            incr far_moved
            utl::info FLW 921 [format "%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
                $leaf_name $distance [$best getName] $best_distance]
        }

        # The registers that stay are grouped: each joins the first group
        # whose first register lies within 100 um of it, so that registers on
        # both sides of a memory get buffers of their own.
        set groups {}
        foreach entry $stayed {
            lassign $entry iterm x y
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] seed seed_x seed_y
                if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= 100.0} {
                    lset groups $index [concat [lindex $groups $index] [list $entry]]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $entry]
            }
        }
        # Where the stayed registers are all that the leaf drives besides its
        # dummy loads, its buffer moves to the first group, without the dummy
        # loads. Every other group gets a buffer of the leaf's size beside
        # it, driven from the leaf buffer's input net where that net has room
        # under the fanout limit, so that its registers see no more buffers
        # than their neighbours. Otherwise it is driven from the net of the
        # same tree and the input net's depth with room whose driver lies
        # nearest to it, and where no such net has room, the group stays on
        # its leaf.
        set parent [[$buffer findITerm A] getNet]
        set others [expr {[clock_leaf_loads $net] - [llength [clock_leaf_dummies $net]] - [llength $stayed]}]
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry iterm x y
                incr sum_x $x
                incr sum_y $y
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            if {$others == 0} {
                foreach dummy [clock_leaf_dummies $net] {
                    odb::dbInst_destroy $dummy
                }
                $buffer setLocation $centre_x $centre_y
                set others [llength $group]
                # Its old location stands in the list, so it takes no others
                lappend removed $leaf_name
                incr far_relocated
                utl::info FLW 924 [format "%s moved to its %d far registers" [$buffer getName] [llength $group]]
                continue
            }
            set source $parent
            if {[clock_leaf_loads $parent] >= 8} {
                set source [clock_tree_nearest_room $root $centre_x $centre_y [expr {$leaf_depth - 1}]]
            }
            if {$source eq ""} {
                utl::info FLW 925 [format "%d registers stay on %s: no net at its input's depth has room" \
                    [llength $group] $leaf_name]
                continue
            }
            set name "clkbuf_far_$far_buffers"
            set far [odb::dbInst_create $block [$buffer getMaster] $name]
            $far setLocation $centre_x $centre_y
            $far setPlacementStatus PLACED
            [$far findITerm A] connect $source
            set far_net [odb::dbNet_create $block "${name}_clk"]
            $far_net setSigType CLOCK
            [$far findITerm X] connect $far_net
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $far_net
            }
            incr far_buffers
            utl::info FLW 922 [format "%s for %d registers of %s that have no leaf within %.0f um, on %s" \
                $name [llength $group] $leaf_name $far_reach [$source getName]]
        }

        # A leaf with only dummy loads left
        if {[clock_leaf_loads $net] == [llength [clock_leaf_dummies $net]]} {
            foreach dummy [clock_leaf_dummies $net] {
                odb::dbInst_destroy $dummy
            }
            lappend removed $leaf_name
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr far_removed
        }
    }
}
global_connect
utl::info FLW 923 "$far_moved far registers to nearer leaves, $far_relocated leaf buffers moved to their registers, $far_buffers buffers beside far registers, $far_removed leaf buffers removed"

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
