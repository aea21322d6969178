# ==============================================================================
# patch_hold.mk    Transmit hold ECO on run 17's routed chip
# ==============================================================================

# The ECO edits run 17's chip after its third ECO round (5_route.odb of that
# build folder, RTL of commit d1664c9 and flow of commit 3e99cd0). It adds the
# canceller's transmit hold by hand, as synthesis of the current RTL gives it
# in function, and removes four leaf buffers of the regenerator's gate copy
# 3 and moves their registers to other leaves (flow/patch_hold.tcl). The
# moved registers make three leaves later, and the second and third
# attempts of run 18 missed hold at fast on a scan path into one of them
# (-0.01 and -0.13 ns), so the flow's third ECO round (eco.tcl: sizing,
# macro-output buffers and hold repair) follows on the patched chip. The current RTL is synthesized in the patch folder,
# since sign-off compares the chip with that netlist.
#
#   make patch-hold PATCH_BASE=<run 17's flow folder>
#   make patch-signoff
PATCH_BASE    ?=
PATCH_WORK    ?= build/patch/flow
PATCH_OUT     ?= build/signoff/patch
PATCH_RESULTS  = $(PATCH_WORK)/results/ihp-sg13g2/richmond_chip/base
PATCH_FROM     = $(PATCH_BASE)/results/ihp-sg13g2/richmond_chip/base
PATCH_MAKE     = $(MAKE) --no-print-directory FLOW_WORK=$(PATCH_WORK)
PATCH_ECO      = ECO_ROUND=patch ECO_BASE=5_10_patch_base.odb ECO_STEM=5_11_patch ECO_ROUTE_LOG=5_12_patch_route

.PHONY: patch-hold patch-edit patch-signoff

patch-hold:
	test -s $(PATCH_FROM)/5_route.odb
	$(PATCH_MAKE) synth
	$(PATCH_MAKE) patch-edit
	$(PATCH_MAKE) eco-route $(PATCH_ECO)
	cp $(PATCH_RESULTS)/5_route.odb $(PATCH_RESULTS)/5_12_patch_route.odb
	$(PATCH_MAKE) eco-round ECO_ROUND=3 ECO_BASE=5_12_patch_route.odb ECO_STEM=5_13_patch_eco \
	    ECO_ROUTE_LOG=5_14_patch_eco_route
	$(PATCH_MAKE) patch-final
	$(PATCH_MAKE) gds-steps
	$(PATCH_MAKE) density-steps

# The base's fences, placement settings and chain report come with it
patch-edit:
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_WORK)/objects/ihp-sg13g2/richmond_chip/base
	cp $(PATCH_FROM)/5_route.odb $(FLOW_RESULTS)/5_10_patch_base.odb
	cp $(PATCH_FROM)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc
	cp -r $(PATCH_BASE)/objects/ihp-sg13g2/richmond_chip/base/. $(FLOW_WORK)/objects/ihp-sg13g2/richmond_chip/base/
	ECO_CHAIN_REPORT=$(PATCH_BASE)/reports/ihp-sg13g2/richmond_chip/base/scan_chains.rpt $(PATCH_ECO) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/patch_hold.tcl RUN_LOG_NAME_STEM=5_11_patch
	! grep -q "^\[ERROR" $(FLOW_LOGS)/5_11_patch.log

.PHONY: patch-final
patch-final:
	$(ORFS) do-finish do-gds

# Sign-off and the own checks of make signoff, on the patched chip
patch-signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j5 signoff-run scan-flush signal-layers miso-release rtl-checks \
	    FLOW_WORK=$(PATCH_WORK) SIGNOFF_OUT=$(PATCH_OUT) CHECK_ODB=$(PATCH_RESULTS)/6_final.odb \
	    SCAN_REPORT=$(PATCH_WORK)/reports/ihp-sg13g2/richmond_chip/base/scan_chains.rpt || status=1; \
	$(MAKE) --no-print-directory -k -j2 lane-table signoff-timing FLOW_WORK=$(PATCH_WORK) SIGNOFF_OUT=$(PATCH_OUT) \
	    LANE_ODB=$(PATCH_OUT)/layout/final.odb LANE_SPEF_slow=$(PATCH_OUT)/parasitics/slow_1p08V_125C.spef \
	    LANE_SPEF_fast=$(PATCH_OUT)/parasitics/fast_1p32V_m40C.spef || status=1; \
	exit $$status
