# =============================================================================
# Makefile    Build, test and sign-off targets of richmond_chip
# =============================================================================

SHELL       := /bin/bash
CONFIG      := signoff/richmond_chip.toml
PYTHON      ?= python3

.PHONY: all lock bench model vectors check-floorplan ci signoff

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

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

signoff: place
	signoff run $(CONFIG) --out build/signoff/full
