# ==============================================================================
# handoff.mk    Hand-off views of the routed chip
# ==============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

# Sign-off extracts each corner from its own copy of the final database, whose
# net names can differ from the flow's, so the netlist and the timing views
# are made from that copy.
HANDOFF_ODB       = $(HANDOFF_SIGNOFF)/layout/final.odb
HANDOFF_NETLIST   = $(HANDOFF_SIGNOFF)/layout/final.v
HANDOFF_SPEF_slow = $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef
HANDOFF_SPEF_typ  = $(HANDOFF_SIGNOFF)/parasitics/typ_1p20V_25C.spef
HANDOFF_SPEF_fast = $(HANDOFF_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

HANDOFF_RUN = HANDOFF_ODB=$(HANDOFF_ODB) PROJECT_DIR=$(CURDIR) openroad -no_init -threads 1 -exit flow/handoff.tcl
HANDOFF_VIEWS = richmond_chip.gds richmond_chip.lef richmond_chip.v \
                richmond_chip_slow.lib richmond_chip_typ.lib richmond_chip_fast.lib \
                richmond_chip_slow.spef richmond_chip_typ.spef richmond_chip_fast.spef \
                richmond_chip_func.sdc richmond_chip_shift.sdc

.PHONY: handoff

# GDS with seal ring and fill, abstract, netlist, Liberty and SPEF per corner
# and both modes' constraints, from the last make signoff. The abstract and
# the three Liberty views run side by side, each in a session of its own.
# The views are taken from the last make signoff as they stand, so this
# target builds no flow stage.
handoff:
	test -s $(FINISH_OUT) || { echo "handoff: $(FINISH_OUT) missing, run make signoff first"; exit 1; }
	for input in $(HANDOFF_ODB) $(HANDOFF_NETLIST) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_typ) $(HANDOFF_SPEF_fast); do \
	    test -s $$input || { echo "handoff: $$input missing, run make signoff first"; exit 1; }; \
	done
	test $(HANDOFF_ODB) -nt $(FLOW_RESULTS)/6_final.odb || \
	    { echo "handoff: sign-off's database is older than $(FLOW_RESULTS)/6_final.odb, run make signoff first"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(FINISH_OUT) $(HANDOFF_DIR)/richmond_chip.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/richmond_chip.v
	cp $(HANDOFF_SPEF_slow) $(HANDOFF_DIR)/richmond_chip_slow.spef
	cp $(HANDOFF_SPEF_typ) $(HANDOFF_DIR)/richmond_chip_typ.spef
	cp $(HANDOFF_SPEF_fast) $(HANDOFF_DIR)/richmond_chip_fast.spef
	cp flow/richmond_chip_func.sdc flow/richmond_chip_shift.sdc $(HANDOFF_DIR)/
	pids=""; \
	HANDOFF_VIEW=lef HANDOFF_CORNER=typ HANDOFF_OUT=$(HANDOFF_DIR)/richmond_chip.lef \
	    $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/lef.log 2>&1 & pids="$$pids $$!"; \
	for corner in slow typ fast; do \
	    HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_DIR)/richmond_chip_$$corner.lib \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/richmond_chip_$$corner.spef \
	        $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/liberty_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if grep -l "^\[ERROR\|^Error" $(HANDOFF_DIR)/logs/*.log; then status=1; fi; \
	exit $$status
	for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view missing"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)
