# ==============================================================================
# handoff.mk    Hand-off views of the routed chip
# ==============================================================================

HANDOFF_DIR  ?= build/handoff
HANDOFF_ODB  ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_SPEF ?= $(FLOW_RESULTS)/6_final.spef
HANDOFF_RUN   = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) PROJECT_DIR=$(CURDIR) \
                openroad -no_init -threads 1 -exit flow/handoff.tcl

.PHONY: handoff

# GDS with seal ring and fill, abstract, Liberty per corner, netlist,
# parasitics and both modes' constraints. The Liberty views run side by side.
handoff: $(FINISH_OUT)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(FINISH_OUT) $(HANDOFF_DIR)/richmond_chip.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/richmond_chip.v
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/richmond_chip.spef
	cp flow/richmond_chip_func.sdc flow/richmond_chip_shift.sdc $(HANDOFF_DIR)/
	pids=""; \
	HANDOFF_VIEW=lef HANDOFF_CORNER=typ HANDOFF_OUT=$(HANDOFF_DIR)/richmond_chip.lef \
	    $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/lef.log 2>&1 & pids="$$pids $$!"; \
	for corner in slow typ fast; do \
	    HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_DIR)/richmond_chip_$$corner.lib \
	        $(HANDOFF_RUN) > $(HANDOFF_DIR)/logs/liberty_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if grep -l "^\[ERROR\|^Error" $(HANDOFF_DIR)/logs/*.log; then status=1; fi; \
	exit $$status
	for view in richmond_chip.gds richmond_chip.lef richmond_chip_slow.lib richmond_chip_typ.lib \
	            richmond_chip_fast.lib richmond_chip.v richmond_chip.spef richmond_chip_func.sdc \
	            richmond_chip_shift.sdc; do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view missing"; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)
