# ==============================================================================
# config.mk    OpenROAD flow settings of richmond_chip
# ==============================================================================

export DESIGN_NAME     = richmond_chip
export DESIGN_NICKNAME = richmond_chip
export PLATFORM        = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export NUM_CORES   ?= 4

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

export VERILOG_FILES = $(PROJECT_DIR)/rtl/richmond_pkg.sv \
                       $(filter-out %/richmond_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/flow/richmond_chip_flow.sdc

# ------------------------------------------------------------------------------
# SRAM macros, views from the PDK
# ------------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      += $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       += $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_TYP_LIBS  += $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# Both timing corners carry the macros' and pads' views
export CORNERS = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The kit's default ABC script gives slow logic, and the pads must never be
# used as buffers.
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 9400
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export DONT_USE_CELLS         += sg13g2_IOPad*

# The twiddle table is a 512x29 ROM built from gates on purpose
export SYNTH_MEMORY_MAX_BITS   = 16384

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(WORK_HOME)/outline.mk

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pad_ring.tcl
export IO_LENGTH           = 180
export IO_WIDTH            = 80
export IO_BONDPAD_SIZE     = 70
export IO_SEALRING_OFFSET  = 70

export REMOVE_ABC_BUFFERS  = 1
export DONT_BUFFER_PORTS   = 1
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# Wire parasitics calibrated to sign-off's extraction, in place of the
# platform's
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/make_tracks.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Timing-driven global placement aborts inside the timer's required-time
# update while it rebuffers (sta::RequiredCmp::requiredsSave from
# rsz::Rebuffer::fullyRebuffer), with both corners, with the slow corner
# alone and on one thread (runs 10a, 10a' and 10t), so placement is
# wirelength-driven.
export PLACE_DENSITY                     = 0.55
export GPL_TIMING_DRIVEN                ?= 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL     = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL              = $(PROJECT_DIR)/flow/fence_buffers.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair_pre.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/fence_repair.tcl
export SKIP_REPORT_METRICS               = 1

# Repair can leave a buffer in the row-free gap between memory row 1 and the
# decoder block, farther from a row than the default reach of the detailed
# placer.
export DETAIL_PLACEMENT_ARGS             = -max_displacement {1000 200}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too. CTS_ARGS replaces the
# separate CTS variables, so every option is given here. The tree gets no
# non-default rule of its own, because repair can stop on a net that carries
# one, and the trunk rule is set after repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -distance_between_buffers 300 -apply_ndr none \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The SDC is read again with propagated clocks after the tree, so the stock
# repair, which would time ideal clocks, is skipped.
# The own core_clk trunk and H-tree (clock_trunk.tcl); 0 gives the tree
# builder's own tree
export CLOCK_TRUNK           ?= 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_tree_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The layer settings are made at global routing, because the placer would
# read them too. The stock antenna repair is replaced by one with a margin.
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Capacity held back on Metal2 to Metal5 at global routing
export GRT_ADJUSTMENTS ?= 0.55 0.35 0.1 0.1

# Overflow is accepted by the router so that the database is written and the
# congestion can be read, and the grt target fails on any overflow left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# Decap cells break the kit's rule M1.b beside some cells, so the rows are
# filled with filler cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
