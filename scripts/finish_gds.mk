# ==============================================================================
# finish_gds.mk    Seal ring, fill and density check of the GDS
# ==============================================================================

FINISH_WORK    ?= $(FLOW_WORK)/gds
FINISH_IN      ?= $(FLOW_RESULTS)/6_final.gds
FINISH_OUT     ?= $(FINISH_WORK)/richmond_chip.gds
FINISH_THREADS ?= $(FLOW_CORES)
FINISH_PYTHON  ?= $(PYTHON_EXE)

KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS = $(KIT_KLAYOUT)/tech/scripts
KIT_RUN     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) KLAYOUT_HOME=$(abspath $(FINISH_WORK))/klayout \
              klayout -n sg13g2 -zz

.PHONY: finish-gds density gds-placed gds-steps density-steps

# The finished GDS is recorded under the flow's keys as stage gds
finish-gds: flow-check
	$(FLOW_MAKE) $(FLOW_KEYS)/gds

# ------------------------------------------------------------------------------
# Seal ring, front-end fill, metal fill
# ------------------------------------------------------------------------------

# The kit's filler.py never finished its Activ and GatPoly step on this die,
# its Metal1 pattern stays under M1.j, and its Metal2 to Metal5 grid finds
# little room between routed wires (M2Fil.h to M5Fil.h failed over the core).
# finish_gds.py therefore fills Activ, GatPoly and Metal1 to Metal5 first, and
# filler.py adds its squares around them and fills the top metals.
$(FLOW_KEYS)/gds: | $(FLOW_KEYS)/final
	$(FLOW_MAKE) gds-steps
	$(call flow_record,gds)

gds-steps:
	mkdir -p $(FINISH_WORK)/klayout
	$(KIT_RUN) -r $(KIT_SCRIPTS)/sealring.py $$($(FINISH_PYTHON) scripts/finish_gds.py die $(FINISH_IN)) \
	    -rd output=$(abspath $(FINISH_WORK))/seal_ring.gds > $(FINISH_WORK)/seal_ring.log 2>&1
	$(FINISH_PYTHON) scripts/finish_gds.py fill --gds $(FINISH_IN) --seal $(FINISH_WORK)/seal_ring.gds \
	    --out $(FINISH_WORK)/front_fill.gds --threads $(FINISH_THREADS) > $(FINISH_WORK)/front_fill.log
	rm -f $(FINISH_OUT)
	$(KIT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(abspath $(FINISH_OUT)) \
	    $(abspath $(FINISH_WORK))/front_fill.gds > $(FINISH_WORK)/metal_fill.log 2>&1
	test -s $(FINISH_OUT)
	rm -f $(FINISH_WORK)/front_fill.gds

# ------------------------------------------------------------------------------
# Density check
# ------------------------------------------------------------------------------

# The kit's runner returns 1 on any marker. Its log must also show the end of
# the deck, since a run that stops early writes no marker. A passing check is
# recorded under the flow's keys as stage density, so it runs once for each
# finished GDS.
density: finish-gds
	$(FLOW_MAKE) $(FLOW_KEYS)/density
	grep -h "Density %" $(FINISH_WORK)/density/*_density.log | sed 's/.*: //'

$(FLOW_KEYS)/density: | $(FLOW_KEYS)/gds
	$(FLOW_MAKE) density-steps
	$(call flow_record,density)

density-steps:
	rm -rf $(FINISH_WORK)/density
	mkdir -p $(FINISH_WORK)/density
	python3 $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $(FINISH_OUT)) --topcell=richmond_chip \
	    --density_only --density_thr=$(FINISH_THREADS) --run_dir=$(abspath $(FINISH_WORK))/density \
	    > $(FINISH_WORK)/density.log 2>&1 || { tail -5 $(FINISH_WORK)/density.log; exit 1; }
	grep -q "density table completed" $(FINISH_WORK)/density/*_density.log

# ------------------------------------------------------------------------------
# GDS of the placed design
# ------------------------------------------------------------------------------

# Until a routed GDS exists, the stage runs on the placed database with the
# rows filled as the flow fills them after routing. The flow's own GDS step
# streams it, from a work folder of its own.
PLACED_WORK    = $(FINISH_WORK)/flow
PLACED_RESULTS = $(PLACED_WORK)/results/ihp-sg13g2/richmond_chip/base
PLACED_ODB    ?= $(FLOW_RESULTS)/3_place.odb

gds-placed:
	mkdir -p $(PLACED_RESULTS) $(PLACED_WORK)/logs/ihp-sg13g2/richmond_chip/base
	PLACED_ODB=$(PLACED_ODB) PLACED_DEF=$(PLACED_RESULTS)/6_final.def \
	FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
	    openroad -no_init -threads $(FINISH_THREADS) -exit scripts/finish_placed_def.tcl \
	    > $(FINISH_WORK)/placed_def.log
	$(ORFS) WORK_HOME=$(PLACED_WORK) do-klayout_tech do-klayout do-gds-merged > $(FINISH_WORK)/placed_gds.log
	cp $(PLACED_RESULTS)/6_1_merged.gds $(FINISH_WORK)/placed.gds
