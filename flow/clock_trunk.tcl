# ==============================================================================
# clock_trunk.tcl    core_clk trunk, H-tree and taps
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The trunk and the branches are repeated at most every 700 um. With the
# clock wire of the placement estimate, shorter steps add more buffer delay
# than they save on the wire (0.49 ns/mm at 350 um, 0.41 at 700 um).
set ::clock_trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_trunk_step   [expr {700 * $dbu}]
set ::clock_trunk_nets   {}

# ------------------------------------------------------------------------------
# Placement sites
# ------------------------------------------------------------------------------

# Rows stop 10 um short of every macro, so a site on a row is never on a
# macro or in its halo.
set ::clock_trunk_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::clock_trunk_rows [list [$box xMin] [$box yMin] [$box xMax] \
                                    [$row getSpacing] [$row getOrient]]
}

proc clock_trunk_site {x y} {
    set width [$::clock_trunk_master getWidth]
    set best {}
    set best_distance -1
    foreach row $::clock_trunk_rows {
        lassign $row x_min y_min x_max step orient
        set right [expr {$x_max - $width}]
        if {$right < $x_min} {
            continue
        }
        set site_x [expr {min(max($x, $x_min), $right)}]
        set site_x [expr {$x_min + (($site_x - $x_min) / $step) * $step}]
        set distance [expr {abs($site_x - $x) + abs($y_min - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $site_x $y_min $orient]
            set best_distance $distance
        }
    }
    return $best
}

# One buffer on its own output net, placed on the site nearest to (x, y)
proc clock_trunk_buffer {name input x y} {
    set block [ord::get_db_block]
    lassign [clock_trunk_site $x $y] site_x site_y orient
    set buffer [odb::dbInst_create $block $::clock_trunk_master $name]
    $buffer setOrient $orient
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    lappend ::clock_trunk_nets $output
    return $output
}

# A path through the given points to a node buffer at the last one, with
# repeaters spaced evenly along it
proc clock_trunk_path {name input points {repeater ""}} {
    if {$repeater eq ""} {
        set repeater $name
    }
    set legs {}
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $length $leg]
        incr length $leg
    }
    set segments [expr {max(1, int(ceil(double($length) / $::clock_trunk_step)))}]
    set net $input
    for {set index 1} {$index < $segments} {incr index} {
        set distance [expr {double($index) * $length / $segments}]
        foreach leg $legs {
            lassign $leg from to start leg_length
            if {$distance <= $start + $leg_length} {
                break
            }
        }
        set fraction [expr {$leg_length > 0 ? ($distance - $start) / $leg_length : 0.0}]
        lassign $from x0 y0
        lassign $to x1 y1
        set net [clock_trunk_buffer ${repeater}_$index $net \
                     [expr {round($x0 + $fraction * ($x1 - $x0))}] \
                     [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    lassign [lindex $points end] x y
    return [clock_trunk_buffer $name $net $x $y]
}

proc clock_tree_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 951 "Clock net [$net getName] has no driver"
}

proc clock_trunk_branch {name input x0 y0 x1 y1 {repeater ""}} {
    return [clock_trunk_path $name $input [list [list $x0 $y0] [list $x1 $y1]] $repeater]
}

# ------------------------------------------------------------------------------
# Pad, core and memory rows
# ------------------------------------------------------------------------------

set pad_pin ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} {
        continue
    }
    foreach output [$pad getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            set pad_pin $output
        }
    }
}
if {$pad_pin eq ""} {
    utl::error FLW 946 "No input pad found on port core_clk"
}
set root [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found pad_x pad_y

set core   [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The symbol buffer macros stand in two rows. The lower edge of the upper row
# and the upper edge of the lower row bound the engine channel, and the gaps
# between the upper row's macros are the way into it.
set memory_rows {}
foreach instance [$block getInsts] {
    if {[string match *2P_1024x32* [[$instance getMaster] getName]]} {
        set box [$instance getBBox]
        dict lappend memory_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set row_bottoms [lsort -integer [dict keys $memory_rows]]
if {[llength $row_bottoms] != 2} {
    utl::error FLW 940 "Expected two rows of symbol buffer macros, found [llength $row_bottoms]"
}
set lower_row [dict get $memory_rows [lindex $row_bottoms 0]]
set upper_row [lsort -integer -index 0 [dict get $memory_rows [lindex $row_bottoms 1]]]
set channel_y [expr {([lindex $lower_row 0 2] + [lindex $row_bottoms 1]) / 2}]
set gaps {}
for {set index 1} {$index < [llength $upper_row]} {incr index} {
    lappend gaps [expr {([lindex $upper_row [expr {$index - 1}] 1] + [lindex $upper_row $index 0]) / 2}]
}
if {[llength $gaps] != 2} {
    utl::error FLW 941 "Expected two gaps in the upper memory row, found [llength $gaps]"
}

# ------------------------------------------------------------------------------
# H-tree
# ------------------------------------------------------------------------------

# The taps follow the registers. The eight south taps split the registers in
# and beside the engine channel into eight equal shares along x. The north
# registers are split into four equal shares along x, and each share into
# two along y, with a tap at the median of each.
proc clock_trunk_median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc clock_trunk_shares {points index count} {
    set sorted [lsort -integer -index $index $points]
    set shares {}
    for {set share 0} {$share < $count} {incr share} {
        lappend shares [lrange $sorted [expr {$share * [llength $sorted] / $count}] \
                            [expr {($share + 1) * [llength $sorted] / $count - 1}]]
    }
    return $shares
}

set upper_top [tcl::mathfunc::max {*}[lmap macro $upper_row {lindex $macro 2}]]
set south_sinks {}
set north_sinks {}
set side_sinks {}
set ::clock_branch_nets {}
foreach iterm [$root getITerms] {
    if {$iterm eq $pad_pin || [[$iterm getInst] getName] eq "clkbuf_trunk_0"} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    set branch_sink 0
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            (![$master isSequential] || [[$output getMTerm] getName] eq "GCLK")} {
            lappend ::clock_branch_nets [$output getNet]
            set branch_sink 1
        }
    }
    lassign [$iterm getAvgXY] found x y
    if {!$branch_sink} {
        set points [list [list $x $y]]
    } else {
        lappend side_sinks $iterm
        set points {}
    }

    # A gate's registers count where they stand, since copies of the gate
    # will hang on the taps. Placed from the free registers alone, no tap lay
    # within 600 um of the decoder block, whose 1,471 registers are all gated.
    if {[string match sg13g2_slgcp_* [$master getName]]} {
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lassign [$load getAvgXY] found load_x load_y
                lappend points [list $load_x $load_y]
            }
        }
    }
    foreach point $points {
        if {[lindex $point 1] < $upper_top} {
            lappend south_sinks $point
        } else {
            lappend north_sinks $point
        }
    }
}
if {[llength $south_sinks] < 8 || [llength $north_sinks] < 8} {
    utl::error FLW 947 "Too few clock sinks to share among the taps"
}

# North columns, two on each side of the core's centre line
set south_shares [clock_trunk_shares $south_sinks 0 8]
set north_shares [clock_trunk_shares $north_sinks 0 4]
set north_nodes {}
foreach side {0 1} {
    set columns {}
    foreach share [lrange $north_shares [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set column_x [clock_trunk_median [lmap point $share {lindex $point 0}]]
        set rows {}
        foreach half [clock_trunk_shares $share 1 2] {
            lappend rows [clock_trunk_median [lmap point $half {lindex $point 1}]]
        }
        lappend columns [list $column_x [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}] $rows]
    }
    set node_x [expr {([lindex $columns 0 0] + [lindex $columns 1 0]) / 2}]
    set node_y [expr {([lindex $columns 0 1] + [lindex $columns 1 1]) / 2}]
    lappend north_nodes [list $node_x $node_y $columns]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The H-tree's centre stands at the height of the north nodes. From the
# north-east pad, every step north of the core's centre shortens the trunk
# and the north branches alike, and lengthens only the south branches, whose
# leaf trees are the smallest (run C18: trunk 1.01 ns of 3.2 at the tree step).
set centre_y [expr {([lindex $north_nodes 0 1] + [lindex $north_nodes 1 1]) / 2}]

# The first buffer stands at the core corner nearest the pad, so the pad
# drives one short net.
lassign [clock_trunk_site $pad_x $pad_y] start_x start_y
set net [clock_trunk_buffer clkbuf_trunk_0 $root $start_x $start_y]
set net [clock_trunk_branch clkbuf_htree_0 $net $start_x $start_y $centre_x $centre_y clkbuf_trunk]
set trunk_length [expr {(abs($centre_x - $start_x) + abs($centre_y - $start_y)) / double($dbu)}]
set trunk_buffers [expr {[llength $::clock_trunk_nets] - 1}]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# Level 1 runs west and east from the centre to the two gaps. Level 2 runs
# south through each gap into the engine channel, and to the middle of its
# two north columns.
set taps {}
foreach side {0 1} gap $gaps north_node $north_nodes {
    set level1 [clock_trunk_branch clkbuf_htree_1_$side $net $centre_x $centre_y $gap $centre_y]

    # North columns
    lassign $north_node node_x node_y columns
    set level2 [clock_trunk_branch clkbuf_htree_2_n$side $level1 $gap $centre_y $node_x $node_y]
    foreach column $columns index {0 1} {
        lassign $column column_x column_y rows
        set level3 [clock_trunk_branch clkbuf_htree_3_n${side}$index $level2 \
                        $node_x $node_y $column_x $column_y]
        foreach row_y $rows {
            lappend taps [list $level3 $column_x $column_y $column_x $row_y]
        }
    }

    # South line in the engine channel
    # The gaps are 60 um wide and carry every north-south wire of the engine
    # channel. A branch that crossed the whole macro row in one net, 645 um
    # from a repeater above the row, was routed over 2,300 um or more and
    # took 0.7 ns at global routing (run G20). The branch therefore has a
    # buffer in the gap at the row's mid-height, which splits the crossing.
    set gap_y [expr {([lindex $row_bottoms 1] + $upper_top) / 2}]
    set crossing [clock_trunk_branch clkbuf_htree_2_g$side $level1 $gap $centre_y $gap $gap_y]
    set level2 [clock_trunk_branch clkbuf_htree_2_s$side $crossing $gap $gap_y $gap $channel_y]
    foreach pair {0 1} {
        set tap_xs {}
        foreach share [lrange $south_shares [expr {4 * $side + 2 * $pair}] [expr {4 * $side + 2 * $pair + 1}]] {
            lappend tap_xs [clock_trunk_median [lmap point $share {lindex $point 0}]]
        }
        set pair_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs 1]) / 2}]
        set level3 [clock_trunk_branch clkbuf_htree_3_s${side}$pair $level2 \
                        $gap $channel_y $pair_x $channel_y]
        foreach tap_x $tap_xs {
            lappend taps [list $level3 $pair_x $channel_y $tap_x $channel_y]
        }
    }
}

# The trunk's and H-tree's own nets, without the taps' leaf nets
set ::clock_htree_nets [lrange $::clock_trunk_nets 1 end]

set ::clock_tap_nets {}
set tap_points {}
foreach tap $taps {
    lassign $tap input x0 y0 x1 y1
    set name clkbuf_tap_[llength $::clock_tap_nets]
    set tap_net [clock_trunk_branch $name $input $x0 $y0 $x1 $y1]
    lappend ::clock_tap_nets $tap_net
    set tap_buffer [$block findInst $name]
    lassign [$tap_buffer getLocation] x y
    lappend tap_points [list $tap_net $x $y]
    utl::info FLW 942 [format "%s at (%.1f, %.1f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
utl::info FLW 943 [format "Trunk of %.0f um with %d buffers, H-tree of %d buffers and %d taps" \
    $trunk_length $trunk_buffers [expr {[llength $::clock_trunk_nets] - $trunk_buffers}] \
    [llength $::clock_tap_nets]]

# ------------------------------------------------------------------------------
# Sinks to the taps and branches
# ------------------------------------------------------------------------------

# A register takes the nearest tap on its own side of memory row 1. Measured
# straight across the row, the decoder block's registers went to the engine
# channel's taps, and their leaf trees crossed the macros.
set ::clock_upper_top $upper_top
proc clock_nearest_tap {x y {candidates {}} {any_side 0}} {
    set nearest ""
    set nearest_distance -1
    foreach point $::clock_tap_points {
        lassign $point tap_net tap_x tap_y
        if {!$any_side && ($tap_y < $::clock_upper_top) != ($y < $::clock_upper_top)} {
            continue
        }
        if {[llength $candidates] > 0 && $tap_net ni $candidates} {
            continue
        }
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $tap_net
            set nearest_distance $distance
        }
    }
    return $nearest
}
set ::clock_tap_points $tap_points

set ::clock_fence_of {}
foreach fence $::clock_tree_fences {
    foreach member [lindex $fence 3] {
        dict set ::clock_fence_of $member [lindex $fence 0]
    }
}

# Pieces of a list of {iterm x y}, cut at every strip free of points that is
# wider than the gap, across y first and then across x, until none is left
proc clock_trunk_pieces {points gap} {
    foreach axis {2 1} {
        set sorted [lsort -integer -index $axis $points]
        set pieces {}
        set piece [list [lindex $sorted 0]]
        foreach previous [lrange $sorted 0 end-1] point [lrange $sorted 1 end] {
            if {[lindex $point $axis] - [lindex $previous $axis] > $gap} {
                lappend pieces $piece
                set piece {}
            }
            lappend piece $point
        }
        lappend pieces $piece
        if {[llength $pieces] > 1} {
            set result {}
            foreach piece $pieces {
                lappend result {*}[clock_trunk_pieces $piece $gap]
            }
            return $result
        }
    }
    return [list $points]
}

# The point of the H-tree's nets nearest to (x, y) on its side of memory row
# 1, taken on the box between each net's driver and each of its loads, as
# {net x y distance}. Across the row, a piece of the label writer's
# registers took its branch from a tap's input net in the engine channel,
# 0.45 ns later than the H-tree's crossing in the gap beside it.
proc clock_trunk_nearest_point {x y} {
    set best {}
    foreach net $::clock_htree_nets {
        lassign [[clock_tree_driver_of $net] getAvgXY] found driver_x driver_y
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found load_x load_y
            set point_x [expr {min(max($x, min($driver_x, $load_x)), max($driver_x, $load_x))}]
            set point_y [expr {min(max($y, min($driver_y, $load_y)), max($driver_y, $load_y))}]
            if {($point_y < $::clock_upper_top) != ($y < $::clock_upper_top)} {
                continue
            }
            set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
            if {[llength $best] == 0 || $distance < [lindex $best 3]} {
                set best [list $net $point_x $point_y $distance]
            }
        }
    }
    return $best
}

# Pieces of a list of {iterm x y} of at least 16 points, each as
# {points {x y}} with the median point, in the order of their distance from
# (x, y). A smaller piece joins the nearest larger one. Where no piece is
# that large, the list is one piece.
proc clock_trunk_large_pieces {points x y gap} {
    set large {}
    set small {}
    foreach piece [clock_trunk_pieces $points $gap] {
        set centre [list [clock_trunk_median [lmap point $piece {lindex $point 1}]] \
                        [clock_trunk_median [lmap point $piece {lindex $point 2}]]]
        if {[llength $piece] >= 16} {
            lappend large [list $piece $centre]
        } else {
            lappend small [list $piece $centre]
        }
    }
    if {[llength $large] == 0} {
        return [list [list $points [list [clock_trunk_median [lmap point $points {lindex $point 1}]] \
                                        [clock_trunk_median [lmap point $points {lindex $point 2}]]]]]
    }
    foreach entry $small {
        lassign $entry piece centre
        set nearest 0
        set nearest_distance -1
        for {set index 0} {$index < [llength $large]} {incr index} {
            lassign [lindex $large $index 1] large_x large_y
            set distance [expr {abs($large_x - [lindex $centre 0]) + abs($large_y - [lindex $centre 1])}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        lset large $nearest 0 [concat [lindex $large $nearest 0] $piece]
    }
    return [lsort -command [list apply {{x y a b} {
        lassign [lindex $a 1] a_x a_y
        lassign [lindex $b 1] b_x b_y
        expr {(abs($a_x - $x) + abs($a_y - $y)) - (abs($b_x - $x) + abs($b_y - $y))}}} $x $y] $large]
}

# A branch from the nearest point of the H-tree's nets to (x, y), with a
# buffer at that point where it lies more than 200 um away; returns the
# branch's net
proc clock_trunk_piece_branch {x y} {
    set name clkbuf_piece_$::clock_piece_branches
    incr ::clock_piece_branches
    lassign [clock_trunk_nearest_point $x $y] source point_x point_y distance
    if {$distance > 200 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        set source [clock_trunk_buffer ${name}_0 $source $point_x $point_y]
    }
    return [clock_trunk_branch $name $source $point_x $point_y $x $y]
}

# Registers to the nearest tap
# A tap's registers can lie on both sides of a memory: tap 10 took the
# symbol buffers' registers below the channel memory as well as those above
# it, and its leaf tree crossed the macro to them (run 20, the latest sink at
# global routing). Each tap's registers are therefore cut into pieces as
# the gates' shares are below. The piece nearest to the tap stays on it, and
# every other piece gets a branch of its own, whose net the tree builder
# treats as a tap's.
set first_trunk_input [[$block findInst clkbuf_trunk_0] findITerm A]
set ::clock_piece_branches 0
set tap_loads {}
foreach iterm [$root getITerms] {
    if {$iterm eq $pad_pin || $iterm eq $first_trunk_input || $iterm in $side_sinks} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend tap_loads [clock_nearest_tap $x $y] [list $iterm $x $y]
}
set moved 0
dict for {tap_net points} $tap_loads {
    lassign [[[clock_tree_driver_of $tap_net] getInst] getLocation] tap_x tap_y
    set pieces [clock_trunk_large_pieces $points $tap_x $tap_y [expr {100 * $dbu}]]
    for {set index 0} {$index < [llength $pieces]} {incr index} {
        lassign [lindex $pieces $index] piece centre
        set net $tap_net
        if {$index > 0} {
            set net [clock_trunk_piece_branch {*}$centre]
            lappend ::clock_tap_nets $net
            utl::info FLW 952 [format "%s: %d registers of %s at (%.1f, %.1f) um" \
                [[[clock_tree_driver_of $net] getInst] getName] [llength $piece] \
                [[[clock_tree_driver_of $tap_net] getInst] getName] \
                [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
        }
        foreach point $piece {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
    }
}

# ------------------------------------------------------------------------------
# Clock gates, one copy per tap
# ------------------------------------------------------------------------------

# A single gate per unit, fed from the corner, spread its tree over the whole
# west half of the north band. The regenerator's gate drove 1,471 registers
# through six levels of buffers, from 1.8 to 3.8 ns (run 9b, sign-off
# parasitics), where a tap's leaf tree takes 0.7 ns. Each gate is therefore
# copied once for every tap that has at least 16 of its registers nearest,
# the copy is placed at the middle of those registers, and it takes its clock
# from the net that feeds that tap. Registers of smaller shares join the
# nearest larger one. The enable and test enable of a copy are those of the
# gate.
proc clock_gate_share_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [clock_trunk_median $xs] [clock_trunk_median $ys]]
}

set tap_inputs {}
foreach point $tap_points {
    lassign $point tap_net
    set tap_buffer [[clock_tree_driver_of $tap_net] getInst]
    dict set tap_inputs $tap_net [[$tap_buffer findITerm A] getNet]
}

set gate_sinks {}
set gate_copies 0
foreach iterm $side_sinks {
    set gate [$iterm getInst]
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
        continue
    }
    lappend gate_sinks $iterm
    set gated_net [[$gate findITerm GCLK] getNet]

    # Registers by nearest tap
    # The registers of a fence stay under one copy, at the tap nearest to the
    # fence's middle. Cut along its longer side, the ACS array's path
    # metrics came under three copies, whose arrivals differ by up to
    # 0.46 ns, and the hold repair then put 1.3 ns delay cells into the
    # add-compare-select loop (run 10a', -3.19 ns at global routing).
    set shares {}
    set fenced {}
    foreach load [$gated_net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set name [[$load getInst] getName]
        if {[dict exists $::clock_fence_of $name]} {
            dict lappend fenced [dict get $::clock_fence_of $name] $load
            continue
        }
        lassign [$load getAvgXY] found x y
        dict lappend shares [clock_nearest_tap $x $y] $load
    }

    # Under one copy the 642 registers of the ACS fence had the latest tree of
    # all and set the balance target 0.3 ns above the latest tap (run 12).
    # Cut into parts whose copies all hung on the tap's own input net, they
    # loaded that net with the fence's length of wire and came later still
    # (run C19). The fence's registers are therefore cut along its
    # longer side into parts of at most 160, each under a copy of its own at
    # the part's middle, and the copies share one buffer at the fence's
    # middle, fed from the input of the tap nearest to it.
    set whole_parts {}
    dict for {fence loads} $fenced {
        lassign [clock_gate_share_centre $loads] centre_x centre_y
        set fence_tap [clock_nearest_tap $centre_x $centre_y]
        set fence_net [clock_trunk_buffer clkbuf_fence_${fence}_[llength $gate_sinks] [dict get $tap_inputs $fence_tap] \
                           $centre_x $centre_y]
        set points {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend points [list $load $x $y]
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis 1
        if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
            [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
            set axis 2
        }
        set points [lsort -integer -index $axis $points]
        set count [expr {([llength $points] + 159) / 160}]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * [llength $points] / $count}]
            set last [expr {($part + 1) * [llength $points] / $count - 1}]
            lappend whole_parts [list $fence_tap [lmap point [lrange $points $first $last] {lindex $point 0}] \
                                     $fence_net]
        }
    }

    set large {}
    dict for {tap_net loads} $shares {
        if {[llength $loads] >= 16} {
            lappend large $tap_net
        }
    }
    if {[llength $large] == 0} {
        set large [lindex [lsort -command {apply {{a b} {upvar shares shares
            expr {[llength [dict get $shares $b]] - [llength [dict get $shares $a]]}}}} [dict keys $shares]] 0]
    }
    set merged {}
    dict for {tap_net loads} $shares {
        if {$tap_net in $large} {
            dict lappend merged $tap_net {*}$loads
            continue
        }
        # A register with no larger share on its own side of memory row 1
        # keeps its own tap. Joined to a share across the row, the transform
        # engine's few registers above the row got leaf nets through a gap,
        # and u_butterfly/upper_real_q[4] was the latest sink of runs 14, 15
        # and G20 (0.94 ns of leaves at global routing).
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            set nearest [clock_nearest_tap $x $y $large]
            if {$nearest eq ""} {
                set nearest $tap_net
            }
            dict lappend merged $nearest $load
        }
    }

    # A share's registers can lie on both sides of a memory or of the ACS
    # array's fence, whose own registers are counted apart: the nearest tap
    # took the regenerator's registers below traceback memory 0 and those of
    # the reorder area above traceback memory 1 into one share, whose copies
    # stood in the fence between them, and the tree builder then hung
    # registers on leaf buffers up to 446 um away (run 19). Each share is
    # therefore cut into pieces at every strip free of its registers that is
    # wider than 100 um, across y and then across x. A piece of fewer than 16
    # registers joins the nearest larger piece of its share. The piece whose
    # middle lies nearest to the tap hangs on the tap's input net. Each other
    # piece gets a branch of its own to its middle from the nearest point of
    # the H-tree's nets, with a buffer at that point where it lies more than
    # 200 um away. The H-tree passes closer to such pieces than the tap's
    # input net does, and ahead of it, so their trees are not the latest.
    set pieces {}
    dict for {tap_net loads} $merged {
        set points {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend points [list $load $x $y]
        }
        lassign [[[clock_tree_driver_of $tap_net] getInst] getLocation] tap_x tap_y
        set large [clock_trunk_large_pieces $points $tap_x $tap_y [expr {100 * $dbu}]]
        for {set index 0} {$index < [llength $large]} {incr index} {
            lassign [lindex $large $index] piece centre
            set piece_loads [lmap point $piece {lindex $point 0}]
            if {$index == 0} {
                lappend pieces [list $tap_net $piece_loads ""]
                continue
            }
            set branch [clock_trunk_piece_branch {*}$centre]
            lappend pieces [list $tap_net $piece_loads $branch]
            utl::info FLW 952 [format "%s: %d registers of a gate beside %s at (%.1f, %.1f) um" \
                [[[clock_tree_driver_of $branch] getInst] getName] [llength $piece_loads] \
                [[[clock_tree_driver_of $tap_net] getInst] getName] \
                [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
        }
    }

    # A piece of more than 320 registers is cut along its longer side into
    # equal parts, each with a copy of its own. The regenerator's share of
    # 878 registers beside one tap had the latest tree of all (3.85 ns
    # against 2.95 to 3.53 for the taps' registers, run 10b after the tree).
    set parts $whole_parts
    foreach piece $pieces {
        lassign $piece tap_net loads clock_net
        set count [expr {([llength $loads] + 319) / 320}]
        if {$count == 1} {
            lappend parts [list $tap_net $loads $clock_net]
            continue
        }
        set points {}
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            lappend points [list $load $x $y]
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis 1
        if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
            [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
            set axis 2
        }
        set points [lsort -integer -index $axis $points]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * [llength $points] / $count}]
            set last [expr {($part + 1) * [llength $points] / $count - 1}]
            lappend parts [list $tap_net [lmap point [lrange $points $first $last] {lindex $point 0}] $clock_net]
        }
    }

    # The largest part keeps the gate, the others get copies
    set parts [lsort -command {apply {{a b} {
        expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} $parts]
    set copy_index 0
    foreach part $parts {
        lassign $part tap_net loads clock_net
        if {$clock_net eq ""} {
            set clock_net [dict get $tap_inputs $tap_net]
        }
        lassign [clock_gate_share_centre $loads] centre_x centre_y
        if {$copy_index == 0} {
            set copy $gate
            $iterm disconnect
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy_index"]
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$copy_index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach load $loads {
                $load disconnect
                $load connect $copy_net
            }
            lappend ::clock_branch_nets $copy_net
            incr gate_copies
        }
        lassign [clock_trunk_site $centre_x $centre_y] site_x site_y orient
        $copy setOrient $orient
        $copy setLocation $site_x $site_y
        $copy setPlacementStatus PLACED
        [$copy findITerm CLK] connect $clock_net
        utl::info FLW 949 [format "%s with %d registers beside %s" [$copy getName] [llength $loads] \
            [[[clock_tree_driver_of $tap_net] getInst] getName]]
        incr copy_index
    }
}
utl::info FLW 950 "$gate_copies copies of [llength $gate_sinks] clock gates"

# ------------------------------------------------------------------------------
# Side branches
# ------------------------------------------------------------------------------

# The scan clock inputs of the multiplexers get branches of their own from
# the first trunk buffer. A branch to the engine channel runs through the
# nearest gap.
set side_net [[[$block findInst clkbuf_trunk_0] findITerm X] getNet]
foreach iterm $side_sinks {
    if {$iterm in $gate_sinks} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set points [list [list $start_x $start_y]]
    if {$y < $upper_top} {
        set gap [lindex $gaps 0]
        if {abs([lindex $gaps 1] - $x) < abs($gap - $x)} {
            set gap [lindex $gaps 1]
        }
        lappend points [list $gap $upper_top] [list $gap $channel_y]
    }
    lappend points [list $x $y]
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set name clkbuf_side_[lsearch $side_sinks $iterm]
    set origin [clock_trunk_buffer ${name}_0 $side_net $start_x $start_y]
    set branch [clock_trunk_path $name $origin $points]
    $iterm disconnect
    $iterm connect $branch
    utl::info FLW 948 [format "%s/%s on a branch of its own, %.0f um" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr {$length / double($dbu)}]]
}
global_connect
utl::info FLW 944 "Moved $moved sinks to the taps, [llength $::clock_branch_nets] nets behind gates and multiplexers"

# ------------------------------------------------------------------------------
# Tree builder arguments
# ------------------------------------------------------------------------------

# With -clk_nets the tree builder keeps the trunk and builds the leaf trees
# below the taps, and below every gate and multiplexer, which it would
# otherwise leave unbuffered.
set clock_net_names {}
foreach net [concat $::clock_tap_nets $::clock_branch_nets] {
    lappend clock_net_names [$net getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_net_names]]
utl::info FLW 945 "Tree builder arguments: $::env(CTS_ARGS)"
