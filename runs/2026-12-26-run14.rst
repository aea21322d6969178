.. ============================================================================
.. 2026-12-26-run14.rst    Run 14, stage keys and macro-input buffers
.. ============================================================================

==================================================
Run Record: Run 14, Stage Keys and Macro Buffers
==================================================

1 Runs
======

Run 14 is ``make signoff FLOW_CORES=8`` in a clean clone of commit 3b46f4f
whose build folder holds a copy of run 13's flow folder. Commit 3b46f4f
brings two changes: every flow stage now records a key of its inputs'
content (section 2.1), and the ECO buffers macro inputs near their slew
limit in both rounds (section 2.2). Run 13's stages were built before the
keys existed, so their records were written by hand in the clone for
synthesis to detailed routing, after ``git diff d6dd320 3b46f4f`` over every
file that those stages read had shown no change, with the thread count (8)
and core side (2,540.16 um) of run 13. ``make signoff`` then found the ECO
and every later stage stale, removed their results, and ran the two ECO
rounds, the final database, the finished GDS, the density check, sign-off
and the own checks. Synthesis to detailed routing are therefore run 13's
(S7, P13, C17, L13, G17 and R17).

===== ================ ================================================= ============================
Run   Stage            Change                                            Result
===== ================ ================================================= ============================
E18   ECO round 1      Buffers at macro inputs over 80% of their slew    -0.68 ns (TNS -22.45) to
                       limit at slow or fast                             +0.05 ns on its extraction;
                                                                         0 markers, 0 antenna nets
E18b  ECO round 2      The same buffers, only right at macro inputs      -0.48 ns (TNS -0.70) to
                                                                         +0.12 ns; 0 markers, 0
                                                                         antenna nets
SO7   Sign-off         signoff run --record, whole                       Section 3.2
===== ================ ================================================= ============================

The ECO rounds ran 51 and 36 minutes, the final database, the finished GDS
and the density check 44 minutes, on 8 threads beside a CI run.

2 Cause and Fix
===============

2.1 Stage Keys
--------------

A stage used to be built where its database was missing, so a kept build
folder under a new checkout either repeated everything (an empty folder) or
reused results whatever had changed. Each stage now writes a key once its
database is written (``scripts/flow_keys.py``): a hash over the key of the
stage before, the content of the files that the stage reads from the
checkout, the tool versions, the thread count and the core side. Every stage
target and ``make signoff`` first run ``flow-check``, which removes the record
and the results of the first stage whose key differs, and of every stage
after it. A change to the ECO's scripts now repeats the ECO and what follows
it, about 3.5 hours of ``make signoff`` in place of about 6.

2.2 A_DIN[44] Slew
------------------

SO6 read the A_DIN[44] pins of both traceback SRAMs at 0.519 ns against 0.476
at typical and 0.428 against 0.38 at fast. Run 13's first ECO round sized the
driver of that net up to drive 16 and then read the pins within their limits,
so it put no buffer there. The sizing changed the net's driver, so the net was
routed again after the repair and came out slower, and the ECO times the slow
and fast corners only, while the typical corner's limit lies closer to its
slew. The second round read the pins over their fast limit again (0.43 ns)
but only resized.

Both rounds now put a drive-8 buffer right at each macro input whose slew
passes 80% of its limit at the slow or fast corner, after the sizing. The new
net from the buffer to the pin is a few microns long, so the second round,
which otherwise only resizes, times it well without a wire, and the routed
wire ahead of the buffer stays as it was. On run 13's databases the rule picks
49 pins before the first round's sizing and 31 before the second round's. In
run 14 the first round put 60 buffers at pins, 46 at macro inputs (6 over
their limit and 40 near it, A_DIN[44] of both traceback SRAMs among them)
and 14 after outputs over their capacitance limit, and the second round two
(A_BM[24] and A_BM[25] of buffer 1, bank 1).

3 Results
=========

3.1 Flow Figures
----------------

The first ECO round read run 13's routed chip as run 13's had (-0.68 ns, TNS
-22.45 ns), sized 42 drivers up, put the 60 buffers of section 2.2 at pins and
four clock buffers on clock nets, and touched 1,252 nets. The second round
read the first one's routed chip at -0.48 ns (TNS -0.70 ns; run 13: -0.51
ns), sized 16 drivers and 27 cells up, swapped 4 pins, added 2 pin buffers
and 2 hold buffers, and legalization moved no cell more than 23 um. Both
detailed routes ended with 0 router markers and 0 antenna nets.

The flow's extraction of the final routed chip, read at the slow corner with
the flow's constraints in a session of its own after the run, shows three
SRAM outputs over 64 fF (B_DOUT[9] of buffer 2, bank 1, at 65.1 fF, A_DOUT[49]
of traceback 0 at 64.8 fF and A_DOUT[60] of the channel memory at 64.5 fF) and
B_DOUT[4] of buffer 2, bank 1, at 63.6 fF. None of them was over its limit on
the second round's extraction, and the second round buffers no output.

3.2 Sign-Off
------------

SO7 is sign-off's whole run (``signoff run --record``) started by ``make
signoff`` on run 14's finished chip. It ran 55 minutes. Its lines:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 1270 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_symbol_buffers/u_buffer2_bank1/u_macro/B_DOUT[9] 65.12 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_core/u_symbol_buffers/u_buffer2_bank1/u_macro/B_DOUT[9] 65.12 fF (at most 64)
   PASS  slack        42 of 42 items passed, 1274 s
   PASS  clocks       19 of 19 items passed, 1580 s
   OPEN  routing      5 of 6 items passed, 1884 s
           fail top_layer: 53 nets above Metal5: adc_d[0] on TopMetal2 at 105.000 1931.000 um, ...
   PASS  gatesim      24 of 24 items passed, 2184 s
   OPEN  mutants      1 of 2 items passed, 2364 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          4 of 4 items passed, 2896 s
   PASS  lvs          27 of 27 items passed, 3322 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN richmond_chip (not signed off): 25 passed; open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed (design, size, structure, bench, equiv, coverage,
grid, crossings, parasitics, corners, placement, antenna, exceptions,
constrained, sdc, power, macros, ir and rtl). runs/signoff.csv is SO7's
record (setup_slack_ns 0.115692, hold_slack_ns 0.034562, power_mw 121.723).
Sign-off's clock figures: mean core_clk arrival 2.795 ns at slow, 1.253 ns at
fast, clock_skew_ns 1.227, port_skew_ns 0.925, clock_slew_ps 107; IR drop
7.9 mV (0.65%). The worst slack of each mode and corner, from SO7's path
reports, is given below in ns, SO6's in parentheses.

====== ========== ================ ================ ================ ================
Mode   Corner     Setup            Hold             Recovery         Removal
====== ========== ================ ================ ================ ================
func   slow       0.116 (0.009)    0.154 (0.154)    2.876 (3.032)    0.808 (0.808)
func   typical    2.648 (2.649)    0.102 (0.102)    5.353 (5.456)    0.411 (0.411)
func   fast       2.759 (2.759)    0.035 (0.038)    5.850 (5.850)    0.186 (0.186)
shift  slow       5.506 (5.506)    0.154 (0.154)    12.726 (12.726)  2.645 (2.613)
shift  typical    8.988 (8.988)    0.102 (0.102)    13.699 (13.699)  1.560 (1.546)
shift  fast       10.803 (10.803)  0.035 (0.038)    14.209 (14.209)  0.961 (0.948)
====== ========== ================ ================ ================ ================

The worst path of each clock in the functional mode at the slow corner:

========== ======== ================================================================================
Group      Setup    Path
========== ======== ================================================================================
core_clk   0.116    u_label_writer.u_position/stream[2] to pointer[64]
conv_clk   2.038    u_dac_port/lane_q to u_output_fifo.read_data[0]
adc_dco    2.465    adc_d[9] to u_adc_port/rise_q[9]
dac_dci    3.086    u_dac_port/dac_d[9] to dac_d[9]
spi_sck    5.424    u_spi_slave.spi_miso to spi_miso
========== ======== ================================================================================

The A_DIN[44] slew of SO6 is gone; the electrical item is now the one SRAM
output of section 3.1 that sign-off also reads over its limit, by 1.1 fF.

3.3 Own Checks
--------------

``make signoff`` then ran the own checks on sign-off's database and
parasitics: four-state reset PASS, scan flush PASS (8 chains, 10,911 scan
flops), lane table PASS at both corners, signal layers PASS and the DAB
feedback run PASS (BENCH PASS). The lane table reads the same figures as on
SO6: ADC setup 2.965 ns and hold 2.427 ns worst at slow (3.259 and 3.298 ns
at fast), ADC skew spread 0.128 ns, DAC clock-to-out spread 0.740 ns at slow
and 0.281 ns at fast. The clock report on SO7's parasitics failed:

.. code-block:: text

   slow  core_clk  rise  10107     1.901     3.566     1.665  extracted
   fast  core_clk  rise  10107     0.853     1.708     0.855  extracted
   FAIL core_clk rise insertion 3.566 ns at slow, limit 3.500, at u_core/u_fft_engine.u_butterfly/upper_real_q[4]$_DFF_PN0_/CLK
   FAIL core_clk rise skew 1.665 ns at slow, limit 0.600, from u_core/u_symbol_buffers/u_buffer2_bank0/u_macro/A_CLK to u_core/u_fft_engine.u_butterfly/upper_real_q[4]$_DFF_PN0_/CLK

so ``make signoff`` ended with Error 1 after 217 minutes (ECO 87 minutes,
final database, GDS and density 44, SO7 55, own checks and clock report 30).
The latest sink is again the register behind the first round's clock buffer
(SO6: 3.540 ns). The other domains' spreads at slow / fast: adc_dco 0.153 /
0.078 ns, conv_clk 0.102 / 0.066 ns, spi_sck 0.010 / 0.008 ns, scan_clk
falling 0.252 / 0.068 ns.

4 Not Run
=========

A buffer at macro outputs near their capacitance limit after the second ECO
round was not tried. The clock tree was not changed, so the insertion and
skew misses stand as in run 13. The lane table, the hand-off views and the
release follow from run 14's database (README).

5 Release Checkout
==================

A clean clone of commit b721ab5 was made beside the project's locked limits,
with its build folder a copy of run 14's. ``make flow-keys`` read every stage
current, so ``make signoff FLOW_CORES=8`` there repeated sign-off (run SO8)
and the own checks only. The release run RL1 (``signoff run --release``) was
started beside it and was stopped after 33 minutes by the kernel's
out-of-memory killer, which took its 15 GB process while SO8 and a CI run
held the rest of the machine's 47 GB. Before it stopped it had printed lock
PASS (the locked limits compared), and electrical FAIL on B_DOUT[9], since an
open item fails at a release. Two whole sign-off runs need to run one after
the other on this machine.

SO8 read the same database and gave SIGNOFF OPEN with 26 checks passed, the
lock among them (SO7 read it N/A from a clone without the locked limits
beside it), and the same three open items. Every figure of its report equals
SO7's, apart from the CPU time of the RTL simulation (39.7 s against
45.9 s).

``make signoff`` in the release checkout ended after 109 minutes with the
clock report's failure, as in run 14. ``make handoff`` then ran without
``FLOW_CORES=8``. Its dependence on the finished GDS ran ``flow-check`` with
the default of 6 threads, every stage key differed, and the check removed
the copied build folder's results and started synthesis, which was stopped.
Sign-off's output of SO8 and run 14's own folder are untouched. The default
thread count is now 8, the count of every run of record, and ``make
handoff`` builds no flow stage. No hand-off view of run 14 has been made.
