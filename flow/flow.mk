# ==============================================================================
# flow.mk    Synthesis, floorplan, placement, clock tree and routing
# ==============================================================================

FLOW_WORK    = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/richmond_chip/base
FLOW_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/richmond_chip/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/richmond_chip/base
FLOW_CONFIG  = $(CURDIR)/flow/config.mk
FLOW_CORES  ?= 15
FLOW_PLACED ?= $(FLOW_RESULTS)/3_6_place_repair_timing.odb

# The outline is fixed at RTL freeze (core 2,540.16 um, die 3,251 um)
CORE_SIDE   ?= 2540.16

ORFS = env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

FLOW_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OPENROAD_PYTHON = openroad -no_init -python -exit
OPENROAD_TCL    = openroad -no_init -threads 2 -exit

.PHONY: flow-check flow-keys synth floorplan place cts shift-hold dac-lanes grt route eco eco3 eco-round eco-route final early slack timing clock-check clock-segments check-floorplan check-floorplan-bad \
        ci-place

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage records a key of its inputs' content (flow_keys.py) once its
# database is written, and runs where that record is missing. flow-check
# first removes the records and results of the first stage whose inputs
# changed and of every stage after it, so a new checkout over a kept build
# folder repeats only what its changes reach.
FLOW_KEYS     = $(FLOW_WORK)/keys
FLOW_KEY_ARGS = --work $(FLOW_WORK) --setting FLOW_CORES=$(FLOW_CORES) --setting CORE_SIDE=$(CORE_SIDE)
flow_record   = python3 scripts/flow_keys.py record $(1) $(FLOW_KEY_ARGS)

flow-check:
	python3 scripts/flow_keys.py check $(FLOW_KEY_ARGS)

flow-keys:
	python3 scripts/flow_keys.py show $(FLOW_KEY_ARGS)

synth floorplan place cts grt route eco eco3 final: flow-check
	$(FLOW_MAKE) $(FLOW_KEYS)/$@

$(FLOW_KEYS)/synth:
	$(ORFS) synth
	$(call flow_record,synth)

$(FLOW_KEYS)/floorplan: | $(FLOW_KEYS)/synth
	TMPDIR=/tmp $(OPENROAD_PYTHON) flow/floorplan.py outline \
	    --odb $(FLOW_RESULTS)/1_synth.odb --out $(FLOW_WORK)/outline.mk \
	    $(if $(CORE_SIDE),--core-side $(CORE_SIDE))
	$(ORFS) do-floorplan
	$(call flow_record,floorplan)

$(FLOW_KEYS)/place: | $(FLOW_KEYS)/floorplan
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(call flow_record,place)
	$(FLOW_MAKE) slack

# The tree, its balance and the repair with propagated clocks run in the
# hooks of the tree step.
$(FLOW_KEYS)/cts: | $(FLOW_KEYS)/place
	$(ORFS) do-cts
	$(FLOW_MAKE) shift-hold
	$(FLOW_MAKE) dac-lanes
	$(call flow_record,cts)
	-$(FLOW_MAKE) timing FLOW_STAGE=4_cts

# Hold repair of the shift mode on the tree step's database
shift-hold:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	! grep -q "^\[ERROR" $(FLOW_LOGS)/4_2_shift_hold.log
	test $(FLOW_RESULTS)/4_cts.odb -nt $(FLOW_RESULTS)/4_1_cts.odb

# Clock-to-out balance of the DAC lanes and dac_dci on the tree step's
# database. It leaves 4_cts.odb as it was where a spread grows or passes the
# specification's 1.0 ns, and refuses a database that it has balanced before.
dac-lanes:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dac_lanes.tcl RUN_LOG_NAME_STEM=4_3_dac_lanes
	! grep -q "^\[ERROR" $(FLOW_LOGS)/4_3_dac_lanes.log
	cmp -s $(FLOW_RESULTS)/4_3_dac_lanes.odb $(FLOW_RESULTS)/4_cts.odb

# Detailed routing starts only from a global routing without overflow, read
# from the last congestion report of the stage.
$(FLOW_KEYS)/grt: | $(FLOW_KEYS)/cts
	$(ORFS) do-5_1_grt
	grep -A9 'Final congestion report' $(FLOW_LOGS)/5_1_grt.log | grep '^Total' | tail -n 1 \
	    | awk '{ print "global-route overflow", $$NF; exit ($$NF != 0) }'
	$(call flow_record,grt)
	-$(FLOW_MAKE) timing FLOW_STAGE=5_1_grt

$(FLOW_KEYS)/route: | $(FLOW_KEYS)/grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_3_route_base.odb
	$(call flow_record,route)

# Repair on extracted parasitics of the routed chip, then routing of the
# changed nets, in two rounds. The first reads 5_3_route_base.odb and may
# buffer; the second reads the first one's routed chip (5_5_eco1_route.odb),
# extracted afresh, and resizes, buffering only right at macro inputs, since
# buffers are timed with no wire until they are routed (eco.tcl). Each round
# writes 5_route.odb.
$(FLOW_KEYS)/eco: | $(FLOW_KEYS)/route
	$(FLOW_MAKE) eco-round ECO_ROUND=1 ECO_BASE=5_3_route_base.odb ECO_STEM=5_4_eco ECO_ROUTE_LOG=5_5_eco_route
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_5_eco1_route.odb
	$(FLOW_MAKE) eco-round ECO_ROUND=2 ECO_BASE=5_5_eco1_route.odb ECO_STEM=5_6_eco2 ECO_ROUTE_LOG=5_7_eco2_route
	$(call flow_record,eco)
	-$(FLOW_MAKE) timing FLOW_STAGE=5_route

# A third round, a stage of its own, buffers macro outputs near their
# capacitance limit on the second round's routed chip, extracted afresh. The
# second round's chip is kept as 5_7_eco2_route.odb, one of that stage's
# results, so this stage alone can run again from it.
$(FLOW_KEYS)/eco3: | $(FLOW_KEYS)/eco
	test -s $(FLOW_RESULTS)/5_7_eco2_route.odb || cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_7_eco2_route.odb
	$(FLOW_MAKE) eco-round ECO_ROUND=3 ECO_BASE=5_7_eco2_route.odb ECO_STEM=5_8_eco3 ECO_ROUTE_LOG=5_9_eco3_route
	$(call flow_record,eco3)
	-$(FLOW_MAKE) timing FLOW_STAGE=5_route

# One round. Detailed routing can stop with DRT-1231 on a macro pin without
# access point, on a net that the ECO did not touch (run E4), and the router
# does nothing more in that session (E5). A new session then unroutes those
# pins' nets first, at most four times.
#
# Each round first writes the clock report on its base, extracted: the base
# is the routed chip or the previous round's, whose trunk-rule nets that
# round routed afresh. The rounds hold every clock net, so they cannot mend
# a clock miss, and they go on past one, which the clock report of make
# signoff then reads on the final chip. Run 17's routed core_clk missed the
# skew limit by 37 ps, and a round that stopped there left no chip to sign
# off.
ECO_ENV = ECO_ROUND=$(ECO_ROUND) ECO_BASE=$(ECO_BASE) ECO_STEM=$(ECO_STEM)
eco-round:
	$(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_extract
	! grep -q "^\[ERROR" $(FLOW_LOGS)/$(ECO_STEM)_extract.log
	-$(FLOW_MAKE) clock-check FLOW_STAGE=$(ECO_STEM)_base TIMING_ODB=$(FLOW_RESULTS)/$(ECO_BASE) \
	    TIMING_SPEF_slow=$(FLOW_RESULTS)/$(ECO_STEM)_before_slow.spef \
	    TIMING_SPEF_fast=$(FLOW_RESULTS)/$(ECO_STEM)_before_fast.spef
	$(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)
	! grep -q "^\[ERROR" $(FLOW_LOGS)/$(ECO_STEM).log
	$(FLOW_MAKE) eco-route

# Detailed routing of a round's placed chip
eco-route:
	pins=""; \
	for attempt in 1 2 3 4 5; do \
	    ECO_ACCESS_PINS="$$pins" $(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	        RUN_LOG_NAME_STEM=$(ECO_ROUTE_LOG) && break; \
	    cp $(FLOW_LOGS)/$(ECO_ROUTE_LOG).log $(FLOW_LOGS)/$(ECO_ROUTE_LOG)_$$attempt.log; \
	    new=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
	           $(FLOW_LOGS)/$(ECO_ROUTE_LOG).log); \
	    if [ -z "$$new" ] || [ $$attempt -eq 5 ]; then exit 1; fi; \
	    pins="$$pins $$new"; \
	done
	! grep -q "^\[ERROR" $(FLOW_LOGS)/$(ECO_ROUTE_LOG).log
	test $(FLOW_RESULTS)/5_route.odb -nt $(FLOW_RESULTS)/$(ECO_BASE)

# Final database, netlist and the merged GDS of the routed chip
$(FLOW_KEYS)/final: | $(FLOW_KEYS)/eco3
	$(ORFS) do-finish do-gds
	$(call flow_record,final)

# ------------------------------------------------------------------------------
# Reports and checks
# ------------------------------------------------------------------------------

# Worst slack of each clock at the slow corner, in both modes
slack:
	printf '%-6s %-6s %-9s %9s %9s\n' mode corner clock setup hold > $(FLOW_REPORTS)/3_slack.rpt
	for mode in func shift; do \
	    FLOW_MODE=$$mode FLOW_ODB=$(FLOW_PLACED) FLOW_REPORT=$(FLOW_REPORTS)/3_slack.rpt \
	    PROJECT_DIR=$(CURDIR) $(OPENROAD_TCL) flow/report_slack.tcl \
	        > $(FLOW_LOGS)/3_slack_$$mode.log || exit 1; \
	done
	cat $(FLOW_REPORTS)/3_slack.rpt

# Worst slack per clock, mode and corner with propagated clocks, clock
# insertion and spread per clock and edge, and the DAC lanes against dac_dci.
# It fails where core_clk insertion passes 3.5 ns or a skew 0.6 ns, after
# both corners have been read. After the tree step, global routing and each
# ECO round's base it only reports.
# TIMING_SPEF, or TIMING_SPEF_slow and TIMING_SPEF_fast, give extracted
# parasitics in place of the estimate, and TIMING_ODB the database that they
# were extracted from.
FLOW_STAGE       ?= 4_cts
TIMING_SPEF      ?=
TIMING_SPEF_slow ?= $(TIMING_SPEF)
TIMING_SPEF_fast ?= $(TIMING_SPEF)
TIMING_ODB       ?= $(FLOW_RESULTS)/$(FLOW_STAGE).odb
timing:
	printf '%-6s %-6s %-9s %9s %9s\n' mode corner clock setup hold > $(FLOW_REPORTS)/$(FLOW_STAGE)_slack.rpt
	for corner in slow fast; do \
	    spef=$(TIMING_SPEF_slow); [ $$corner = fast ] && spef=$(TIMING_SPEF_fast); \
	    for mode in func shift; do \
	        FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_PROPAGATED=1 FLOW_SPEF=$$spef \
	        FLOW_ODB=$(TIMING_ODB) FLOW_REPORT=$(FLOW_REPORTS)/$(FLOW_STAGE)_slack.rpt \
	        PROJECT_DIR=$(CURDIR) $(OPENROAD_TCL) flow/report_slack.tcl \
	            > $(FLOW_LOGS)/$(FLOW_STAGE)_slack_$${mode}_$$corner.log || exit 1; \
	    done; \
	done
	cat $(FLOW_REPORTS)/$(FLOW_STAGE)_slack.rpt
	$(FLOW_MAKE) clock-check

# The clock report alone
clock-check:
	printf '%-5s %-9s %-4s %6s %9s %9s %9s\n' corner clock edge sinks earliest latest spread \
	    > $(FLOW_REPORTS)/$(FLOW_STAGE)_clocks.rpt
	printf '%-5s %-10s %9s %9s\n' corner port setup hold > $(FLOW_REPORTS)/$(FLOW_STAGE)_dac_lanes.rpt
	status=0; \
	for corner in slow fast; do \
	    spef=$(TIMING_SPEF_slow); [ $$corner = fast ] && spef=$(TIMING_SPEF_fast); \
	    FLOW_CORNER=$$corner FLOW_ODB=$(TIMING_ODB) FLOW_SPEF=$$spef \
	    FLOW_REPORT=$(FLOW_REPORTS)/$(FLOW_STAGE)_clocks.rpt FLOW_LANES=$(FLOW_REPORTS)/$(FLOW_STAGE)_dac_lanes.rpt \
	    PROJECT_DIR=$(CURDIR) $(OPENROAD_TCL) flow/report_clocks.tcl \
	        > $(FLOW_LOGS)/$(FLOW_STAGE)_clocks_$$corner.log || status=1; \
	done; \
	cat $(FLOW_REPORTS)/$(FLOW_STAGE)_clocks.rpt $(FLOW_REPORTS)/$(FLOW_STAGE)_dac_lanes.rpt; \
	grep -h '^FAIL' $(FLOW_LOGS)/$(FLOW_STAGE)_clocks_*.log; \
	exit $$status

# core_clk delay per tree segment (pad, trunk, H-tree levels, tap branch,
# balance buffers, gate, leaves) at the earliest and latest sink of each
# subtree, both corners
clock-segments:
	for corner in slow fast; do \
	    spef=$(TIMING_SPEF_slow); [ $$corner = fast ] && spef=$(TIMING_SPEF_fast); \
	    FLOW_CORNER=$$corner FLOW_ODB=$(TIMING_ODB) FLOW_SPEF=$$spef \
	    FLOW_REPORT=$(FLOW_REPORTS)/$(FLOW_STAGE)_segments_$$corner.rpt PROJECT_DIR=$(CURDIR) \
	        $(OPENROAD_TCL) scripts/clock_segments.tcl > $(FLOW_LOGS)/$(FLOW_STAGE)_segments_$$corner.log || exit 1; \
	done

early:
	signoff run signoff/richmond_chip.toml --early $(FLOW_PLACED)

# Floorplan and scan targets of a placed database
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(FLOW_PLACED) \
	    --start $(FLOW_RESULTS)/2_floorplan.odb --facts $(FLOW_REPORTS)/floorplan_facts.json
	python3 scripts/check_floorplan.py --facts $(FLOW_REPORTS)/floorplan_facts.json \
	    --config flow/config.mk --pads flow/pad_ring.tcl

# The floorplan check must fail on a wrong pad order, a rotated macro and,
# since the case comes from an earlier floorplan, on the decoder block and
# the channel memory in front of the channel mouths
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --facts tests/cases/floorplan_bad/facts.json \
	    --config flow/config.mk --pads flow/pad_ring.tcl > $(FLOW_WORK)/floorplan_bad.log
	grep -q "^FAIL west pads differ" $(FLOW_WORK)/floorplan_bad.log
	grep -q "^FAIL buffer 2 bank 1 is R90, not R0" $(FLOW_WORK)/floorplan_bad.log
	grep -q "^FAIL the decoder block closes the mouth" $(FLOW_WORK)/floorplan_bad.log
	grep -q "^FAIL the channel memory closes the mouth" $(FLOW_WORK)/floorplan_bad.log
	grep "^FAIL" $(FLOW_WORK)/floorplan_bad.log

# Continuous integration: through global placement, then the macro, supply,
# constraint, floorplan and scan checks on that database.
ci-place: flow-check
	$(FLOW_MAKE) $(FLOW_KEYS)/floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD_TCL) flow/check_stage.tcl
	$(FLOW_MAKE) early check-floorplan check-floorplan-bad \
	    FLOW_PLACED=$(FLOW_RESULTS)/3_3_place_gp.odb
