# ==============================================================================
# eco_route.tcl    Detailed routing of the ECO's changed nets
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_placed.odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/richmond_chip_flow.sdc
source $::env(PROJECT_DIR)/flow/set_rc.tcl

set block [ord::get_db_block]

# Pins that stopped an earlier session
set unrouted 0
foreach pin $::env(ECO_ACCESS_PINS) {
    set slash [string last / $pin]
    set instance [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$instance eq "NULL"} {
        utl::error FLW 933 "No instance for pin $pin"
    }
    set net [[$instance findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::info FLW 934 "[llength $::env(ECO_ACCESS_PINS)] pins without access point, $unrouted nets unrouted"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt \
                     -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "ECO after repair, global-route parasitics on the changed nets"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/5_route.odb
