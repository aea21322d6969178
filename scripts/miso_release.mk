# ==============================================================================
# miso_release.mk    SPI MISO release constraint check and its failing case
# ==============================================================================

MISO_SDC ?= flow/richmond_chip_func.sdc

.PHONY: miso-release miso-release-bad

miso-release:
	mkdir -p $(CHECKS_WORK)/miso_release
	MISO_ODB=$(CHECK_ODB) MISO_SDC=$(MISO_SDC) \
	    $(CHECK_OPENROAD) scripts/miso_release.tcl > $(CHECKS_WORK)/miso_release/miso_release.log
	grep '^MISO' $(CHECKS_WORK)/miso_release/miso_release.log

# Constraints whose multicycle also covers the release must fail
miso-release-bad:
	rm -rf $(CHECKS_WORK)/miso_release_bad
	mkdir -p $(CHECKS_WORK)/miso_release_bad/flow
	cp flow/richmond_chip_func.sdc $(CHECKS_WORK)/miso_release_bad/flow/
	patch -s -d $(CHECKS_WORK)/miso_release_bad -p1 < tests/cases/miso_release_bad/both_edges.patch
	! $(MAKE) --no-print-directory miso-release CHECKS_WORK=$(CHECKS_WORK)/miso_release_bad \
	    MISO_SDC=$(CHECKS_WORK)/miso_release_bad/flow/richmond_chip_func.sdc
	grep -q '^MISO RELEASE the release is allowed' $(CHECKS_WORK)/miso_release_bad/miso_release/miso_release.log
