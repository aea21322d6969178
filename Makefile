# =============================================================================
# Makefile    Build, test and sign-off targets of richmond_chip
# =============================================================================

SHELL       := /bin/bash
CONFIG      := signoff/richmond_chip.toml
PYTHON      ?= python3
PYEXE       ?= $(PYTHON_EXE)

.PHONY: all lock bench model vectors ci signoff picture

all: place

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
lock:
	signoff lock

model:
	$(PYTHON) -m model.selftest

vectors:
	$(PYTHON) -m model.make_vectors

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------
include flow/flow.mk
include scripts/checks.mk
include scripts/finish_gds.mk
include scripts/latchup.mk
include scripts/handoff.mk
include scripts/miso_release.mk
include scripts/patch_hold.mk

# Layout picture for the README, of the final database where there is one
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE     ?= doc/images/routed.png

picture:
	echo "read_db $(PICTURE_ODB)" > $(FLOW_WORK)/picture.tcl
	echo "write_def $(FLOW_WORK)/picture.def" >> $(FLOW_WORK)/picture.tcl
	openroad -no_init -exit $(FLOW_WORK)/picture.tcl
	$(PYEXE) scripts/layout_picture.py $(FLOW_WORK)/picture.def $(PICTURE) 700

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# The whole chain from the sources: the flow to the routed database, the
# finished GDS with its density check, sign-off, and the own checks on
# sign-off's database and parasitics. The checks of the RTL run beside the
# flow, and the scan flush, signal layers and MISO release beside sign-off,
# which writes
# the parasitics that the lane table and the clock report read. Every check
# runs even where another fails, and the target then fails at the end.
SIGNOFF_OUT  = build/signoff/full
SIGNOFF_ODB  = $(SIGNOFF_OUT)/layout/final.odb
SIGNOFF_SLOW = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_FAST = $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
SIGNOFF_MAKE = $(MAKE) --no-print-directory -k

.PHONY: signoff-layout signoff-run signoff-timing

signoff: flow-check
	status=0; \
	$(SIGNOFF_MAKE) -j2 signoff-layout rtl-checks || status=1; \
	test -f $(FLOW_KEYS)/density || exit 1; \
	$(SIGNOFF_MAKE) -j4 signoff-run scan-flush signal-layers miso-release CHECK_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(SIGNOFF_MAKE) -j2 lane-table signoff-timing LANE_ODB=$(SIGNOFF_ODB) \
	    LANE_SPEF_slow=$(SIGNOFF_SLOW) LANE_SPEF_fast=$(SIGNOFF_FAST) || status=1; \
	exit $$status

# The stages run one after the other, since flow-check must not run beside
# a stage
signoff-layout:
	$(MAKE) --no-print-directory -j1 $(FLOW_KEYS)/final finish-gds density

signoff-run:
	signoff run $(CONFIG) -D work=$(FLOW_WORK) --out $(SIGNOFF_OUT) --record

signoff-timing:
	$(MAKE) --no-print-directory timing FLOW_STAGE=6_final TIMING_ODB=$(SIGNOFF_ODB) \
	    TIMING_SPEF_slow=$(SIGNOFF_SLOW) TIMING_SPEF_fast=$(SIGNOFF_FAST)
