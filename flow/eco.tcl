# ==============================================================================
# eco.tcl    Timing and slew repair on the routed chip
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_BASE)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_flow.sdc
source $::env(PROJECT_DIR)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Extraction runs in a session of its own (eco_extract.tcl), because it
# rewrites the router's off-grid patches at the SRAM pins as diagonal wires,
# on which detailed routing then stops (DRT-1010).
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_STEM)_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_STEM)_before_fast.spef

# The DAC lanes stay out of the repair and of its reports, as in the tree
# step, and the exception is taken off before the database is written.
set_false_path -to [get_ports {dac_d[*]}]

puts "ECO round $::env(ECO_ROUND) before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

remove_fillers

set cells_before {}
foreach instance [$block getInsts] {
    dict set cells_before [$instance getName] \
        [list [[$instance getMaster] getName] {*}[$instance getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Buffers are never removed, so the hold and shift-mode buffers of earlier
# stages stay where they are. Global routing takes the layers and capacities
# of the global-route stage.
source $::env(PROJECT_DIR)/flow/global_route_pre.tcl
global_route -start_incremental

# The smallest buffer is kept out of the design and setup repair. Sized on
# the nets' parasitics before routing, such buffers drove up to 0.30 pF once
# routed, with 1.6 to 1.9 ns of slew, on the worst setup and recovery paths
# (run 9b). Setup is repaired by sizing first, and only what that leaves by
# buffering, so that routed nets keep their wires where they can.
#
# The buffers that either repair adds are timed with no wire (EST-0027) until
# they are routed, so the first round reads optimistic figures on their paths
# (+0.053 ns against -0.331 ns once routed, run 12). The second round starts
# from the first one's routed chip, extracted afresh, and changes drive
# strengths, apart from buffers right at macro inputs (eco_electrical.tcl),
# so the nets that it times are the routed ones.
#
# In the first round the design repair runs again after the setup repair,
# whose buffers and clones can leave a net over the fanout limit (fanout16922
# with 10 loads in run 12). The second round runs no design repair: on run
# 12's chip it split such a net with a drive-2 buffer that routing then gave
# 0.364 pF (fanout16970, side run X2c), and the worst path read -0.75 ns.

# The clock tree is closed at the tree step. Its nets and the buffers and
# inverters that drive them are held, because the first round's design
# repair put four buffers on clock nets for slew, and one of them made the
# latest sink of the chip (run 14). Clock gates, multiplexers and registers
# that drive a clock net stay free: a held cell's inputs cannot be buffered
# either, and the design repair stopped on the enable net of a gate
# (RSZ-3006, run 17).
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend held $net
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            lappend held $driver
        }
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
utl::info FLW 954 "[llength $held] clock nets and drivers held in the repair"

set_dont_use sg13g2_buf_1
if {$::env(ECO_ROUND) == 1} {
    repair_design -verbose
}
source $::env(PROJECT_DIR)/flow/eco_electrical.tcl
# The second round's resized cells are legalized and their nets routed
# again, which cost 0.14 ns on run 12's chip (+0.05 ns repaired, -0.09 ns
# routed, side run X3c), so it repairs to a margin of 0.15 ns. The third
# round adds a few buffers at macro outputs and repairs to 0.05 ns only, so
# that it resizes no more than those buffers' paths need: each net that it
# routes again can move its neighbours' wires.
set setup_margin [dict get {1 0.05 2 0.15 3 0.05} $::env(ECO_ROUND)]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
if {$::env(ECO_ROUND) == 1} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
    repair_design -verbose
}
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach object $held {
    $object setDoNotTouch 0
}

puts "ECO round $::env(ECO_ROUND) after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

unset_path_exceptions -to [get_ports {dac_d[*]}]

# Cells that were not added or resized are locked, so only the repair's own
# cells move in legalization.
source $::env(PROJECT_DIR)/flow/fence_buffers.tcl
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$instance getMaster] getName] &&
        [$instance getPlacementStatus] eq "PLACED"} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
set wanted {}
foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] ne "LOCKED"} {
        dict set wanted [$instance getName] [$instance getLocation]
    }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach instance $locked {
    $instance setPlacementStatus PLACED
}

# The farthest moves of legalization, since a cell moved far from where
# repair put it lengthens its paths
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set moves {}
dict for {name location} $wanted {
    set instance [$block findInst $name]
    lassign $location x0 y0
    lassign [$instance getLocation] x1 y1
    lappend moves [list [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}] $name \
                       [[$instance getMaster] getName]]
}
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
    utl::info FLW 947 [format "legalization moved %s (%s) by %.1f um" {*}[lrange $move 1 2] [lindex $move 0]]
}

# A fence that is full around a new buffer leaves it legalized outside. It
# then leaves the fence's group, which only keeps other cells out.
set released 0
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    set boxes [$region getBoundaries]
    foreach instance [$group getInsts] {
        set box [$instance getBBox]
        set inside 0
        foreach boundary $boxes {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            $group removeInst $instance
            incr released
        }
    }
}
utl::info FLW 931 "$released new buffers legalized outside their fences"
check_placement -verbose

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------

set touched {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$instance getMaster] getName] {*}[$instance getLocation]]} {
        continue
    }
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        dict set touched $name 1
    }
}
# Detailed routing on the saved database rewrites the wires of nets with the
# trunk rule, and 296 of them came out open to extraction and to the router's
# own connectivity check (DRT-0206, run 8). Those nets are routed afresh from
# new guides instead.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 930 "ECO touched [dict size $touched] nets, $destroyed routed wires removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_STEM).rpt

# Detailed routing runs in a session of its own (eco_route.tcl)
write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_placed.odb
