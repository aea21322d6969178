# ==============================================================================
# patch_hold.tcl    Transmit hold and gate copy 3 leaves, run 17
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_BASE)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_flow.sdc
source $::env(PROJECT_DIR)/flow/set_rc.tcl

set ::block [ord::get_db_block]
set ::unit  [[ord::get_db_tech] getDbUnitsPerMicron]
set block $::block
set unit  $::unit

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/eco_snapshot.tcl
source $::env(PROJECT_DIR)/flow/global_route_pre.tcl
global_route -start_incremental

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 960 "No net $name"
    }
    return $net
}

proc find_inst {name} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} {
        utl::error FLW 961 "No instance $name"
    }
    return $instance
}

proc add_cell {master name x y} {
    set instance [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$instance eq "NULL"} {
        utl::error FLW 962 "Cannot create $name"
    }
    $instance setLocation [expr {round($x * $::unit)}] [expr {round($y * $::unit)}]
    $instance setPlacementStatus PLACED
    return $instance
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 963 "Cannot create net $name"
    }
    return $net
}

proc attach {instance pin net} {
    set iterm [$instance findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc distance {instance x y} {
    lassign [$instance getLocation] ix iy
    return [expr {abs($ix / double($::unit) - $x) + abs($iy / double($::unit) - $y)}]
}

# The nearest canceller register whose net on the given pin has room for
# more loads under the library's fanout limit of 8
proc nearest_net {pin x y room pattern} {
    set best ""
    set best_distance 1e9
    foreach instance [$::block getInsts] {
        if {![string match $pattern [$instance getName]]} {
            continue
        }
        set iterm [$instance findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[loads $net] + $room > 8} {
            continue
        }
        set d [distance $instance $x $y]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        utl::error FLW 964 "No $pin net with room for $room loads near $x $y"
    }
    return $best
}

# ------------------------------------------------------------------------------
# Transmit hold registers
# ------------------------------------------------------------------------------

# The registers take the names that synthesis gives them, so that the
# equivalence check pairs them with the synthesized netlist. They sit beside
# the canceller's tx_load_q and gain registers.
set ::prefix u_core/u_canceller
set ::hold_x 1740.0
set ::hold_y 2300.0
set ::cell_index 0
set prefix $::prefix
set hold_x $::hold_x
set hold_y $::hold_y

set wait_flop [add_cell sg13g2_sdfrbpq_1 "$prefix/hold_wait_q\$_DFF_PN0_" $hold_x $hold_y]
set wait_net  [add_net "$prefix/hold_wait_q"]
attach $wait_flop Q $wait_net
set flops [list $wait_flop]
set count_nets {}
for {set bit 0} {$bit < 6} {incr bit} {
    set flop [add_cell sg13g2_sdfrbpq_1 [format {%s/hold_count_q\[%d\]$_DFFE_PN0P_} $prefix $bit] \
                  $hold_x [expr {$hold_y + 4.0 * ($bit + 1)}]]
    set net [add_net [format {%s/hold_count_q\[%d\]} $prefix $bit]]
    attach $flop Q $net
    lappend flops $flop
    lappend count_nets $net
}

# Clock pins on the canceller's own leaves, one at a time, each on the
# nearest leaf with room
foreach flop $flops {
    attach $flop CLK [nearest_net CLK $hold_x $hold_y 1 "$prefix/*"]
}

# Reset and scan enable through one buffer each, from the canceller's nets
set reset_buffer [add_cell sg13g2_buf_2 "$prefix/eco_hold_reset" $hold_x $hold_y]
attach $reset_buffer A [nearest_net RESET_B $hold_x $hold_y 1 "$prefix/*"]
set reset_net [add_net "$prefix/eco_hold_reset_net"]
attach $reset_buffer X $reset_net
set enable_buffer [add_cell sg13g2_buf_2 "$prefix/eco_hold_scan_enable" $hold_x $hold_y]
attach $enable_buffer A [nearest_net SCE $hold_x $hold_y 1 "$prefix/*"]
set enable_net [add_net "$prefix/eco_hold_scan_enable_net"]
attach $enable_buffer X $enable_net
foreach flop $flops {
    attach $flop RESET_B $reset_net
    attach $flop SCE $enable_net
}

# ------------------------------------------------------------------------------
# Transmit hold logic
# ------------------------------------------------------------------------------

# A re-arm loads the count with 63 and sets the wait. The wait ends on the
# canceller's next input sample, and the count then falls by one for each
# transmitted sample. The gain registers load zero while the count is not
# zero.
proc gate {master inputs {output ""}} {
    incr ::cell_index
    set instance [add_cell $master "$::prefix/eco_hold_$::cell_index" $::hold_x $::hold_y]
    foreach {pin net} $inputs {
        attach $instance $pin $net
    }
    if {$output eq ""} {
        set output [add_net "$::prefix/eco_hold_net_$::cell_index"]
    }
    set out_pin [expr {[string match *nor* $master] ? "Y" : "X"}]
    attach $instance $out_pin $output
    return $output
}

set flush      [gate sg13g2_buf_2 [list A [find_net u_core/transmit_flush]]]
set tx_load    [find_net $prefix/tx_load_q]
set in_valid   [find_net $prefix/in_valid_q]
lassign $count_nets c0 c1 c2 c3 c4 c5

set any_low    [gate sg13g2_or4_1 [list A $c0 B $c1 C $c2 D $c3]]
set holding    [gate sg13g2_or3_1 [list A $any_low B $c4 C $c5]]
set running    [gate sg13g2_nor2b_1 [list A $wait_net B_N $tx_load]]
set toggle     [gate sg13g2_and2_1 [list A $running B $holding]]
foreach bit {0 1 2 3 4 5} {
    set count [lindex $count_nets $bit]
    set flop  [lindex $flops [expr {$bit + 1}]]
    set next  [gate sg13g2_xor2_1 [list A $count B $toggle]]
    set d_net [gate sg13g2_or2_1 [list A $flush B $next]]
    attach $flop D $d_net
    if {$bit < 5} {
        set toggle [gate sg13g2_nor2b_1 [list A $count B_N $toggle]]
    }
}
set keep [gate sg13g2_nor2b_1 [list A $in_valid B_N $wait_net]]
attach $wait_flop D [gate sg13g2_or2_1 [list A $flush B $keep]]

# Gain registers, each behind a gate placed beside it. Two buffers share the
# hold among the nine gates, within the fanout limit.
set west_hold [gate sg13g2_buf_4 [list A $holding]]
set east_hold [gate sg13g2_buf_4 [list A $holding]]
[$block findInst "$prefix/eco_hold_$::cell_index"] setLocation [expr {round(1960 * $unit)}] [expr {round(2430 * $unit)}]
for {set bit 0} {$bit < 9} {incr bit} {
    set flop [find_inst [format {%s/gain_q\[%d\]$_DFF_PN0_} $prefix $bit]]
    lassign [$flop getLocation] fx fy
    set old_d [[$flop findITerm D] getNet]
    set hold [expr {$fx / double($unit) > 1900.0 ? $east_hold : $west_hold}]
    set new_d [gate sg13g2_nor2b_1 [list A $hold B_N $old_d]]
    attach $flop D $new_d
    [$block findInst "$prefix/eco_hold_$::cell_index"] setLocation $fx $fy
}
utl::info FLW 965 "transmit hold: [llength $flops] registers, 2 buffers and $::cell_index gates added"

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# The new registers go into the chain just ahead of tx_load_q
set chain_end [find_inst "$prefix/tx_load_q\$_DFF_PN0_"]
set scan_in   [[$chain_end findITerm SCD] getNet]
foreach flop $flops {
    attach $flop SCD $scan_in
    set scan_in [[$flop findITerm Q] getNet]
}
attach $chain_end SCD $scan_in

# The chain that holds tx_load_q is found by following Q to the next SCD,
# through hold buffers, up to the chain's last register
proc next_register {instance} {
    set nets [list [[$instance findITerm Q] getNet]]
    for {set hops 0} {$hops < 8 && [llength $nets] > 0} {incr hops} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $load
                }
                if {[regexp {^sg13g2_(dlygate|buf)} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

set report_in  $::env(ECO_CHAIN_REPORT)
set report_out $::env(REPORTS_DIR)/scan_chains.rpt
set lasts {}
set lines {}
set stream [open $report_in]
while {[gets $stream line] >= 0} {
    lappend lines $line
    if {[regexp {^(\d+)\s+\d+\s+\d+\s+\S+\s+(\S+)$} $line -> chain last]} {
        dict set lasts $last $chain
    }
}
close $stream

set walker $chain_end
set chain ""
for {set step 0} {$step < 2000 && $walker ne ""} {incr step} {
    if {[dict exists $lasts [$walker getName]]} {
        set chain [dict get $lasts [$walker getName]]
        break
    }
    set walker [next_register $walker]
}
if {$chain eq ""} {
    utl::error FLW 966 "The chain of [$chain_end getName] was not found"
}
set stream [open $report_out w]
foreach line $lines {
    if {[regexp {^(\d+\s+)(\d+)(\s.*)$} $line -> number length rest] && [string trim $number] eq $chain} {
        set line [format "%s%*d%s" $number [string length $length] [expr {$length + [llength $flops]}] $rest]
    }
    puts $stream $line
}
close $stream
utl::info FLW 967 "scan chain $chain: [llength $flops] registers added ahead of [$chain_end getName]"

# ------------------------------------------------------------------------------
# Gate copy 3 leaves
# ------------------------------------------------------------------------------

# Five leaf buffers of the regenerator's gate copy 3 stand 190 to 500 um from
# their registers. Those of leaves 5_26 to 5_28 took up to 205 ps of slew at
# typical, and those of leaves 5_16 and 5_18 the chip's latest core_clk
# arrival. The buffers belong to the fence of the ACS array, where clock tree
# synthesis placed them, and their registers lie outside it. Each register
# goes to the nearest other leaf of the same gate copy with room under the
# fanout limit of 8, where a dummy load of the tree gives way if needed, and
# where that leaf's buffer lies within 200 um. A leaf net that gains a
# register is routed afresh, and the global router takes the signal layers
# for a leaf net, so a far leaf would take the register at the cost of its
# slew. A register with no such leaf keeps its own leaf, whose buffer stays:
# moved out of the fence to that register, it lengthened the net above it
# and slowed its sibling leaves (run 18, third attempt). The other buffers
# and the dummy loads of all five are removed. An antenna diode follows the
# register nearest to it.
set reach 200.0
proc dummies {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

set leaves {}
foreach instance [$block getInsts] {
    if {[string match {clkbuf_5_*__f_u_core\\/regen_clk_copy3} [$instance getName]]} {
        lappend leaves $instance
    }
}
set removed {}
foreach leaf {5_16 5_18 5_26 5_27 5_28} {
    lappend removed [find_inst "clkbuf_${leaf}__f_u_core\\/regen_clk_copy3"]
}
foreach buffer $removed {
    set net [[$buffer findITerm X] getNet]
    foreach dummy [dummies $net] {
        odb::dbInst_destroy $dummy
    }
    set diodes {}
    set moved {}
    set stayed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match sg13g2_antenna* [[$load getMaster] getName]]} {
            lappend diodes $iterm
            continue
        }
        lassign [$load getLocation] lx ly
        set best ""
        set best_distance 1e9
        foreach leaf $leaves {
            if {$leaf in $removed} {
                continue
            }
            set target [[$leaf findITerm X] getNet]
            if {[loads $target] >= 8 && [llength [dummies $target]] == 0} {
                continue
            }
            set d [distance $leaf [expr {$lx / double($unit)}] [expr {$ly / double($unit)}]]
            if {$d < $best_distance} {
                set best $target
                set best_distance $d
            }
        }
        if {$best eq "" || $best_distance > $reach} {
            lappend stayed [list $lx $ly]
            lappend moved [list $lx $ly $net]
            utl::info FLW 968 [format "%s stays, the nearest leaf with room lies %.1f um away" \
                                   [$load getName] $best_distance]
            continue
        }
        if {[loads $best] >= 8} {
            odb::dbInst_destroy [lindex [dummies $best] 0]
        }
        attach $load [[$iterm getMTerm] getName] $best
        lappend moved [list $lx $ly $best]
        utl::info FLW 969 [format "%s to %s, %.1f um from its buffer" [$load getName] [$best getName] $best_distance]
    }
    foreach iterm $diodes {
        lassign [[$iterm getInst] getLocation] dx dy
        set nearest ""
        set nearest_distance 1e18
        foreach entry $moved {
            lassign $entry lx ly target
            set d [expr {abs($lx - $dx) + abs($ly - $dy)}]
            if {$d < $nearest_distance} {
                set nearest $target
                set nearest_distance $d
            }
        }
        if {$nearest ne $net} {
            attach [$iterm getInst] [[$iterm getMTerm] getName] $nearest
        }
    }
    if {[llength $stayed] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        continue
    }
    utl::info FLW 957 "[$buffer getName] kept for [llength $stayed] registers"

    # The kept leaf's route runs around the traceback SRAM to its register,
    # 974 um of wire for 383 um of distance, which gave 178 ps of slew at
    # typical on the flow's slow extraction (run 18, fourth attempt). A
    # buffer beside the registers takes that wire's slew at its input.
    set sx 0.0
    set sy 0.0
    foreach entry $stayed {
        lassign $entry lx ly
        set sx [expr {$sx + $lx / double($unit)}]
        set sy [expr {$sy + $ly / double($unit)}]
    }
    set sx [expr {$sx / [llength $stayed]}]
    set sy [expr {$sy / [llength $stayed]}]
    if {[distance $buffer $sx $sy] < 100.0} {
        continue
    }
    set name [$buffer getName]
    set far [add_cell sg13g2_buf_4 "${name}_far" $sx $sy]
    set far_net [add_net "[$net getName]_far"]
    $far_net setSigType CLOCK
    attach $far A $net
    attach $far X $far_net
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || $load eq $far} {
            continue
        }
        attach $load [[$iterm getMTerm] getName] $far_net
    }
    utl::info FLW 958 [format "%s_far added at %.1f, %.1f for the kept registers" $name $sx $sy]
}

# ------------------------------------------------------------------------------
# Legalization and routing guides
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/eco_legalize.tcl
