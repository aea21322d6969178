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

source $::env(PROJECT_DIR)/flow/eco_snapshot.tcl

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

source $::env(PROJECT_DIR)/flow/eco_legalize.tcl
