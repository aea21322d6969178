# ==============================================================================
# checks.mk    Own checks beside sign-off, and their failing cases
# ==============================================================================

CHECKS_WORK  = build/checks
CHECK_ODB   ?= $(FLOW_PLACED)
SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt
LANE_SDC    ?= flow/richmond_chip_func.sdc
LANE_CORNERS = slow fast

# Extracted parasitics per corner, needed once the database is routed, and
# the database that they were extracted from
LANE_SPEF_slow ?=
LANE_SPEF_fast ?=
LANE_ODB       ?= $(CHECK_ODB)

CHECK_OPENROAD = openroad -no_init -threads 2 -exit

.PHONY: checks rtl-checks layout-checks checks-bad xcheck xcheck-bad scan-flush scan-flush-bad lane-table lane-table-bad \
        signal-layers signal-layers-bad dab-feedback dab-late dvbt-feedback dvbt-feedback-bad scan-reset scan-reset-bad \
        fifo-reset fifo-reset-bad

checks: rtl-checks layout-checks

# The first group reads only the RTL, the second the routed chip
rtl-checks: xcheck scan-reset fifo-reset dab-feedback dab-late dvbt-feedback

layout-checks: scan-flush lane-table signal-layers miso-release

checks-bad: xcheck-bad scan-reset-bad fifo-reset-bad scan-flush-bad lane-table-bad signal-layers-bad miso-release-bad latchup-bad \
            dvbt-feedback-bad

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

xcheck:
	scripts/xcheck/xcheck.sh rtl $(CHECKS_WORK)/xcheck

# An RTL copy whose IRQ_ENABLE register has no reset must leave irq_n unknown
xcheck-bad:
	rm -rf $(CHECKS_WORK)/xcheck_bad
	mkdir -p $(CHECKS_WORK)/xcheck_bad
	cp -r rtl $(CHECKS_WORK)/xcheck_bad/
	patch -s -d $(CHECKS_WORK)/xcheck_bad -p1 < tests/cases/xcheck_bad/irq_enable_no_reset.patch
	! scripts/xcheck/xcheck.sh $(CHECKS_WORK)/xcheck_bad/rtl $(CHECKS_WORK)/xcheck_bad
	grep -q '^XCHECK FAIL irq_n is x' $(CHECKS_WORK)/xcheck_bad/xcheck.log

# ------------------------------------------------------------------------------
# Reset synchronisers in scan capture
# ------------------------------------------------------------------------------

SCAN_RESET_BAD = $(CHECKS_WORK)/scan_reset_bad
ACS_RESET_SYNC = u_core.u_regenerator.u_viterbi_decoder.u_acs_array.u_reset_sync

scan-reset:
	scripts/scan_reset/scan_reset.sh rtl $(CHECKS_WORK)/scan_reset

# An RTL copy whose ACS array selects its synchroniser bypass with scan_en
# must pull the path metrics' reset low, both when scan_en falls and at the
# capture pulse, and must pull no other synchroniser's output low
scan-reset-bad:
	rm -rf $(SCAN_RESET_BAD)
	mkdir -p $(SCAN_RESET_BAD)
	cp -r rtl $(SCAN_RESET_BAD)/
	patch -s -d $(SCAN_RESET_BAD) -p1 < tests/cases/scan_reset_bad/acs_bypass_on_scan_en.patch
	! scripts/scan_reset/scan_reset.sh $(SCAN_RESET_BAD)/rtl $(SCAN_RESET_BAD)
	grep -q '^SCAN RESET FAIL $(ACS_RESET_SYNC) rst_sync_n is 0 .* stage1_q 0, stage2_q 0 in $(ACS_RESET_SYNC)$$' \
	    $(SCAN_RESET_BAD)/scan_reset.log
	grep -q '^SCAN RESET FAIL $(ACS_RESET_SYNC) rst_sync_n is 0 .* stage1_q 0, stage2_q 1 in $(ACS_RESET_SYNC)$$' \
	    $(SCAN_RESET_BAD)/scan_reset.log
	! grep '^SCAN RESET FAIL .* rst_sync_n is' $(SCAN_RESET_BAD)/scan_reset.log | grep -v '^SCAN RESET FAIL $(ACS_RESET_SYNC) '

# ------------------------------------------------------------------------------
# Sample FIFO write-side reset
# ------------------------------------------------------------------------------

FIFO_RESET_BAD = $(CHECKS_WORK)/fifo_reset_bad

fifo-reset:
	scripts/fifo_reset/fifo_reset.sh rtl $(CHECKS_WORK)/fifo_reset

# An RTL copy whose write-side reset clears the memory and the write pointer
# at once must change both before the read side sees the stop, in both FIFOs
fifo-reset-bad:
	rm -rf $(FIFO_RESET_BAD)
	mkdir -p $(FIFO_RESET_BAD)
	cp -r rtl $(FIFO_RESET_BAD)/
	patch -s -d $(FIFO_RESET_BAD) -p1 < tests/cases/fifo_reset_bad/write_reset_clears_memory.patch
	! scripts/fifo_reset/fifo_reset.sh $(FIFO_RESET_BAD)/rtl $(FIFO_RESET_BAD)
	for fifo in input output; do \
	    grep -q "^FIFO RESET FAIL $$fifo FIFO, .*: 8 words of memory_q changed at the assertion of write_rst_n" \
	        $(FIFO_RESET_BAD)/fifo_reset.log || exit 1; \
	    grep -q "^FIFO RESET FAIL $$fifo FIFO, .*: write_gray_q changed at the assertion of write_rst_n" \
	        $(FIFO_RESET_BAD)/fifo_reset.log || exit 1; \
	    grep -q "^FIFO RESET $$fifo FIFO: write-side state changed .* in [1-9][0-9]* of" \
	        $(FIFO_RESET_BAD)/fifo_reset.log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------

scan-flush:
	mkdir -p $(CHECKS_WORK)/scan_flush
	SCAN_ODB=$(CHECK_ODB) SCAN_NETLIST=$(CHECKS_WORK)/scan_flush/richmond_chip.v \
	    $(CHECK_OPENROAD) scripts/scan_flush/write_netlist.tcl > $(CHECKS_WORK)/scan_flush/netlist.log
	python3 scripts/scan_flush/scan_flush.py --netlist $(CHECKS_WORK)/scan_flush/richmond_chip.v \
	    --report $(SCAN_REPORT) --work $(CHECKS_WORK)/scan_flush

# Chain 3 looped onto itself at its 600th register must fail the flush
scan-flush-bad:
	mkdir -p $(CHECKS_WORK)/scan_flush_bad
	SCAN_ODB=$(CHECK_ODB) SCAN_NETLIST=$(CHECKS_WORK)/scan_flush_bad/richmond_chip.v \
	SCAN_EDIT=tests/cases/scan_flush_bad/break_chain.tcl \
	    $(CHECK_OPENROAD) scripts/scan_flush/write_netlist.tcl > $(CHECKS_WORK)/scan_flush_bad/netlist.log
	! python3 scripts/scan_flush/scan_flush.py --netlist $(CHECKS_WORK)/scan_flush_bad/richmond_chip.v \
	    --report $(SCAN_REPORT) --work $(CHECKS_WORK)/scan_flush_bad
	grep -q '^SCAN chain 3 .* FAIL' $(CHECKS_WORK)/scan_flush_bad/flush.log
	! grep '^SCAN chain [0-24-7] .* FAIL' $(CHECKS_WORK)/scan_flush_bad/flush.log

# ------------------------------------------------------------------------------
# Lane table
# ------------------------------------------------------------------------------

# Both corners run before the verdict, so one table never hides the other
lane-table:
	mkdir -p $(CHECKS_WORK)/lane_table
	status=0; \
	for corner in $(LANE_CORNERS); do \
	    spef=$(LANE_SPEF_slow); [ $$corner = fast ] && spef=$(LANE_SPEF_fast); \
	    PROJECT_DIR=$(CURDIR) LANE_CORNER=$$corner LANE_ODB=$(LANE_ODB) LANE_SDC=$(LANE_SDC) LANE_SPEF=$$spef \
	    LANE_TABLE=$(CHECKS_WORK)/lane_table/lane_table_$$corner.rpt \
	        $(CHECK_OPENROAD) scripts/lane_table.tcl > $(CHECKS_WORK)/lane_table/lane_table_$$corner.log \
	        || status=1; \
	    grep '^LANE TABLE' $(CHECKS_WORK)/lane_table/lane_table_$$corner.log || status=1; \
	done; \
	exit $$status

# Datasheet of the lanes from the reports of the last lane-table run, which
# make signoff gives sign-off's database and parasitics
LANE_RUN    ?=
LANE_COMMIT ?=
LANE_DOC    ?= doc/lanes.rst

.PHONY: lane-doc

lane-doc:
	test -n "$(LANE_RUN)" -a -n "$(LANE_COMMIT)" || { echo "lane-doc: set LANE_RUN and LANE_COMMIT"; exit 1; }
	python3 scripts/lane_doc.py --slow $(CHECKS_WORK)/lane_table/lane_table_slow.rpt \
	    --fast $(CHECKS_WORK)/lane_table/lane_table_fast.rpt \
	    --run "$(LANE_RUN)" --commit "$(LANE_COMMIT)" --out $(LANE_DOC)

# A lane 10 ns late and a lane with four times the load must both be named
lane-table-bad:
	mkdir -p $(CHECKS_WORK)/lane_table_bad
	! LANE_CORNER=slow LANE_ODB=$(CHECK_ODB) LANE_SDC=$(LANE_SDC) LANE_SPEF=$(LANE_SPEF_slow) \
	  LANE_EXTRA_SDC=tests/cases/lane_table_bad/late_lanes.sdc \
	  LANE_TABLE=$(CHECKS_WORK)/lane_table_bad/lane_table_slow.rpt \
	    $(CHECK_OPENROAD) scripts/lane_table.tcl > $(CHECKS_WORK)/lane_table_bad/lane_table_slow.log
	grep '^FAIL adc_d\[7\] rise-edge setup' $(CHECKS_WORK)/lane_table_bad/lane_table_slow.rpt
	grep '^FAIL DAC spread late .* to dac_d\[5\]$$' $(CHECKS_WORK)/lane_table_bad/lane_table_slow.rpt

# ------------------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------------------

# Sign-off counts the ports, which are the bond pads on TopMetal2, as signal
# routing above Metal5. This check reads the wires of every signal net, and
# passes a port pin above Metal5 only on a pad's own bond pad.
signal-layers:
	mkdir -p $(CHECKS_WORK)
	$(OPENROAD_PYTHON) scripts/check_signal_layers.py --odb $(CHECK_ODB) > $(CHECKS_WORK)/signal_layers.log
	tail -1 $(CHECKS_WORK)/signal_layers.log

# With Metal4 as the top layer, the Metal5 wiring of the routed chip must fail
signal-layers-bad:
	mkdir -p $(CHECKS_WORK)
	! $(OPENROAD_PYTHON) scripts/check_signal_layers.py --odb $(CHECK_ODB) --top Metal4 \
	    > $(CHECKS_WORK)/signal_layers_bad.log
	grep -q "^FAIL .*: wire on Metal5" $(CHECKS_WORK)/signal_layers_bad.log

# ------------------------------------------------------------------------------
# DAB feedback run
# ------------------------------------------------------------------------------

# The chip testbench's run test=dab_feedback, which is too long for the
# sign-off bench. It is built as the bench is, with the kit's SRAM models and
# the testbench's own pad and cell models, and passes only on a last line of
# BENCH PASS. Verilator's own report follows $finish on lines that begin
# with a dash, which are not read.
DAB_WORK     = $(CHECKS_WORK)/dab_feedback
DAB_SEED    ?= 1
KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               tb/tb_kit_cells.sv
DESIGN_KEY   = python3 -c "import json, sys; d = json.load(open('design.json')); print(eval(sys.argv[1]))"

# One build of the chip testbench serves the feedback runs of both standards.
# The model is compiled without optimisation. At Verilator's default -Os the
# testbench's one long process takes over twelve minutes to compile, while
# the DAB run is about four minutes slower without it.
BENCH_OPT        = -MAKEFLAGS OPT_FAST=-O0
FEEDBACK_BENCH   = $(CHECKS_WORK)/feedback_bench/obj/bench
FEEDBACK_SOURCES = design.json $(wildcard rtl/*.sv tb/*.sv)
BENCH_PERIOD     = $$($(DESIGN_KEY) "d['clocks'][0]['period_ns']")

# The DAB window monitor is bound into the RTL here alone, because the
# sign-off bench must not reach inside the design
WINDOW_MONITOR   = tb/tb_window_monitor.sv

$(FEEDBACK_BENCH): $(FEEDBACK_SOURCES)
	rm -rf $(CHECKS_WORK)/feedback_bench
	mkdir -p $(CHECKS_WORK)/feedback_bench
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 $(BENCH_OPT) \
	    --top-module $$($(DESIGN_KEY) "d['bench']['top']") --Mdir $(CHECKS_WORK)/feedback_bench/obj -o bench \
	    $(BENCH_MODELS) $$($(DESIGN_KEY) "' '.join(d['files'] + d['bench']['files'])") $(WINDOW_MONITOR) \
	    > $(CHECKS_WORK)/feedback_bench/build.log 2>&1

dab-feedback: $(FEEDBACK_BENCH)
	rm -rf $(DAB_WORK)
	mkdir -p $(DAB_WORK)
	status=0; \
	$(FEEDBACK_BENCH) +verilator+seed+$(DAB_SEED) +test=dab_feedback +standard=dab \
	    +period_ns=$(BENCH_PERIOD) > $(DAB_WORK)/run.log 2>&1 || status=1; \
	grep -E '^(BENCH|FAILED)' $(DAB_WORK)/run.log; \
	[ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(DAB_WORK)/run.log && \
	    [ "$$(grep -v '^- ' $(DAB_WORK)/run.log | tail -1)" = "BENCH PASS" ]

# The same bench on the case whose phase reference peaks at the end of the
# metric's flat top, which a single search window takes as a late symbol end
DAB_LATE_WORK = $(CHECKS_WORK)/dab_late

dab-late: $(FEEDBACK_BENCH)
	rm -rf $(DAB_LATE_WORK)
	mkdir -p $(DAB_LATE_WORK)
	status=0; \
	$(FEEDBACK_BENCH) +verilator+seed+$(DAB_SEED) +test=dab_late +standard=dab \
	    +period_ns=$(BENCH_PERIOD) > $(DAB_LATE_WORK)/run.log 2>&1 || status=1; \
	grep -E '^(BENCH|FAILED)' $(DAB_LATE_WORK)/run.log; \
	[ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(DAB_LATE_WORK)/run.log && \
	    [ "$$(grep -v '^- ' $(DAB_LATE_WORK)/run.log | tail -1)" = "BENCH PASS" ]

# ------------------------------------------------------------------------------
# DVB-T feedback run at the largest path gain
# ------------------------------------------------------------------------------

# The chip testbench's run test=feedback at the largest DVB-T path gain, with
# the loop delay where the model's loop gain outside the band is worst. The
# bench's own test=feedback stays at 0.3.
DVBT_WORK  = $(CHECKS_WORK)/dvbt_feedback
DVBT_SEED ?= 1

dvbt-feedback: $(FEEDBACK_BENCH)
	rm -rf $(DVBT_WORK)
	mkdir -p $(DVBT_WORK)
	status=0; \
	$(FEEDBACK_BENCH) +verilator+seed+$(DVBT_SEED) +test=feedback +feedback=largest \
	    +period_ns=$(BENCH_PERIOD) > $(DVBT_WORK)/run.log 2>&1 || status=1; \
	grep -E '^(BENCH|FAILED)' $(DVBT_WORK)/run.log; \
	[ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(DVBT_WORK)/run.log && \
	    [ "$$(grep -v '^- ' $(DVBT_WORK)/run.log | tail -1)" = "BENCH PASS" ]

# A path gain of 0.9 gives an in-band loop gain of 0.9 while the taps are
# still at zero, and the receiver must lose lock.
DVBT_BAD = $(CHECKS_WORK)/dvbt_feedback_bad

dvbt-feedback-bad: $(FEEDBACK_BENCH)
	mkdir -p $(DVBT_BAD)
	$(FEEDBACK_BENCH) +verilator+seed+$(DVBT_SEED) +test=feedback +feedback=largest +feedback_gain=0.9 \
	    +period_ns=$(BENCH_PERIOD) > $(DVBT_BAD)/run.log 2>&1 || true
	grep -E '^(BENCH|FAILED)' $(DVBT_BAD)/run.log
	[ "$$(grep -v '^- ' $(DVBT_BAD)/run.log | tail -1)" != "BENCH PASS" ]
	grep -q '^BENCH FAIL feedback: EVENTS.UNLOCK' $(DVBT_BAD)/run.log
