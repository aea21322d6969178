# ==============================================================================
# latchup.mk    Own latch-up deck and its failing case
# ==============================================================================

LATCHUP_DECK    = signoff/rules/latchup.drc
LATCHUP_GDS    ?= build/flow/gds/richmond_chip.gds
LATCHUP_TOP    ?= richmond_chip
LATCHUP_WORK    = build/checks/latchup
LATCHUP_BAD     = build/checks/latchup_bad
LATCHUP_PYTHON ?= $(or $(PYTHON_EXE),python3)
LATCHUP_RULES   = LU.a LU.c LU.c1 LU.d LU.d1

# Runs the deck on a GDS, then prints the markers of each rule from its report:
# $(1) GDS, $(2) top cell, $(3) work folder
define latchup_run
	klayout -b -r $(LATCHUP_DECK) -rd input=$(abspath $(1)) -rd top_cell=$(2) \
	    -rd report=$(abspath $(3))/latchup.lyrdb > $(3)/latchup.log 2>&1 \
	    || { tail -5 $(3)/latchup.log; exit 1; }
	for rule in $(LATCHUP_RULES); do \
	    grep -q "<name>$$rule</name>" $(3)/latchup.lyrdb || { echo "LATCHUP $$rule did not run"; exit 1; }; \
	    echo "LATCHUP $$rule $$(grep -c "<category>'$$rule'</category>" $(3)/latchup.lyrdb)"; \
	done > $(3)/markers.txt || { cat $(3)/markers.txt; exit 1; }
	cat $(3)/markers.txt
endef

.PHONY: latchup latchup-bad

latchup:
	rm -rf $(LATCHUP_WORK)
	mkdir -p $(LATCHUP_WORK)
	$(call latchup_run,$(LATCHUP_GDS),$(LATCHUP_TOP),$(LATCHUP_WORK))
	! grep -v ' 0$$' $(LATCHUP_WORK)/markers.txt

# One structure breaks each rule, and every rule must mark it
latchup-bad:
	rm -rf $(LATCHUP_BAD)
	mkdir -p $(LATCHUP_BAD)
	$(LATCHUP_PYTHON) tests/cases/latchup_bad/make_gds.py $(LATCHUP_BAD)/latchup_bad.gds
	$(call latchup_run,$(LATCHUP_BAD)/latchup_bad.gds,latchup_bad,$(LATCHUP_BAD))
	! grep ' 0$$' $(LATCHUP_BAD)/markers.txt
