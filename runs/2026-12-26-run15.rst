.. ============================================================================
.. 2026-12-26-run15.rst    Run 15, macro-output buffers, and the release runs
.. ============================================================================

===============================================================
Run Record: Run 15, Macro-Output Buffers and the Release Runs
===============================================================

1 Runs
======

Run 15 is a third ECO round over run 14's routed chip, followed by the final
database, the finished GDS, the density check, sign-off and the own checks.
It ran in a clean clone of commit 1607f43 whose build folder holds a copy of
run 14's flow folder. Commit 1607f43 adds the third round as a stage of its
own, ``eco3`` (section 2). It also changes ``flow/eco.tcl`` and
``flow/eco_electrical.tcl``, which the two earlier rounds read as well, so
the key of the ``eco`` stage changed. The diff of those two files against
commit 3b46f4f changes only what the third round does: a new procedure for
macro pins near a limit, which the earlier rounds' slew rule now calls with
the same arguments, a third branch where the rounds differ, and the setup
margin written as a table of the same two values for rounds 1 and 2. The
record of the ``eco`` stage was therefore written by hand in the clone
(``flow_keys.py record eco``), and ``make eco3`` ran the third round from
run 14's second-round chip. Synthesis to detailed routing are run 13's (S7,
P13, C17, L13, G17 and R17), and the first two ECO rounds are run 14's (E18,
E18b). A new checkout with an empty build folder runs all three rounds.

===== ================ ================================================= ============================
Run   Stage            Change                                            Result
===== ================ ================================================= ============================
E19   ECO round 3      Buffers at macro outputs over 93% of their        +0.12 ns before and after
                       capacitance limit at slow or fast                 the repair, on its
                                                                         extraction; 0 markers, 0
                                                                         antenna nets
SO9   Sign-off         signoff run --record, whole (``make signoff``)    Section 3.2
RL2   Release run      signoff run --release, commit fdfc1ce, run 14     Section 4
RL3   Release run      signoff run --release, commit 26ae734, run 15     Section 4
===== ================ ================================================= ============================

The third round ran 21 minutes, the final database 7, and the finished GDS
with the density check 34, on 8 threads, beside the release run RL2. ``make
signoff`` then ran the density check again (about 20 minutes), since it has
no stage key.

2 Cause and Fix
===============

Sign-off run SO7 read B_DOUT[9] of symbol buffer 2, bank 1, at 65.12 fF
against the SRAM's limit of 64 fF at the slow corner. The flow's extraction
had read the pin within its limit before run 14's second ECO round and at
65.1 fF after it: that round routed 655 nets again, and the router moves the
wires beside the nets that it routes. The second round buffers macro inputs
only, so nothing after it looked at SRAM outputs, and the flow's extraction
reads such pins up to about 1% off sign-off's (A_DOUT[49] of traceback 0 and
A_DOUT[60] of the channel memory were over 64 fF in the flow and under it in
sign-off).

The third round reads the second round's routed chip, extracted afresh, and
puts a drive-8 buffer at each macro output whose load passes 93% of its
limit at the slow or fast corner, besides the second round's buffers at macro
inputs near their slew limit. It then repairs setup by sizing only, to a
margin of 0.05 ns, so that it resizes no more than those buffers' paths
need, and repairs hold. On run 14's chip the rule picked ten SRAM outputs
(B_DOUT[9], [4] and [6] of buffer 2, bank 1; B_DOUT[15], [21] and [28] of
buffer 1, bank 1; B_DOUT[10] of buffer 0, bank 1; A_DOUT[49] of traceback 0;
A_DOUT[10] and [60] of the channel memory).

3 Results
=========

3.1 Flow Figures
----------------

The third round read run 14's chip at +0.12 ns setup and +0.03 ns hold on
its extraction, sized two drivers of slew or capacitance violators up (a
path-metric flop of the ACS array and an inverter), put the ten buffers of
section 2 at SRAM outputs, found no setup violation, and added one hold
buffer; it read +0.12 ns and +0.05 ns after the repair. Legalization moved
the ten buffers out of the macros' halos by 17 to 33 um, and the round
touched 569 nets, 557 of them routed (the trunk-rule nets are routed afresh
in every round). Detailed routing ended with 0 markers and 0 antenna nets.

The flow's extraction of the final database, read at the slow corner in a
session of its own after the run, gives no macro output over 92.5% of its
capacitance limit (B_DOUT[2] of buffer 2, bank 1, 59.2 fF) and no macro
input over 80% of its slew limit.

3.2 Sign-Off
------------

SO9 is sign-off's whole run (``signoff run --record``) started by ``make
signoff`` on run 15's finished chip, in the same clone, with the locked
limits beside it. It ran about 62 minutes, part of it beside the release run's
first start (section 4). Its lines that did not pass:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 1922 s
           fail top_layer: 53 nets above Metal5: adc_d[0] on TopMetal2 at 105.000 1931.000 um, ...
   FAIL  electrical   19 of 20 items passed, 2128 s
           fail pending/*: nothing fails under the pending row richmond_chip:electrical:*: remove the row
   OPEN  mutants      1 of 2 items passed, 2635 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL richmond_chip (not signed off): 26 passed; failed: electrical; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

Every electrical item passed: the only failure of that check is the
electrical row of signoff/pending, which commit 1607f43 still held and under
which nothing fails any more. Commit 370a858 removes the row. Every other
check passed (lock, design, size, structure, crossings, placement, equiv,
bench, antenna, coverage, grid, parasitics, slack, corners, exceptions,
clocks, constrained, sdc, macros, ir, power, gatesim, rtl, drc, lvs and
goals). runs/signoff.csv is SO9's record (setup_slack_ns 0.115748,
hold_slack_ns 0.046481, power_mw 121.725, placed cells 111,202). Sign-off's
clock figures: mean core_clk arrival 2.791 ns at slow, 1.249 ns at fast,
clock_skew_ns 1.227, port_skew_ns 0.929, clock_slew_ps 107; IR drop 7.9 mV
(0.65%). The worst slack of each mode and corner, from SO9's path reports,
is given below in ns, SO7's in parentheses.

====== ========== ================ ================ ================ ================
Mode   Corner     Setup            Hold             Recovery         Removal
====== ========== ================ ================ ================ ================
func   slow       0.116 (0.116)    0.154 (0.154)    2.873 (2.876)    0.808 (0.808)
func   typical    2.648 (2.648)    0.102 (0.102)    5.350 (5.353)    0.411 (0.411)
func   fast       2.759 (2.759)    0.046 (0.035)    5.848 (5.850)    0.186 (0.186)
shift  slow       5.506 (5.506)    0.154 (0.154)    12.726 (12.726)  2.645 (2.645)
shift  typical    8.988 (8.988)    0.102 (0.102)    13.699 (13.699)  1.560 (1.560)
shift  fast       10.803 (10.803)  0.046 (0.035)    14.209 (14.209)  0.961 (0.961)
====== ========== ================ ================ ================ ================

The worst hold path at fast now ends at u_fft_engine.u_butterfly/upper_real_q[4],
the register behind the first round's clock buffer (from
u_adaptation/zero_count_q[8]); SO7's, in the traceback's reorder buffer, got
the third round's hold buffer. The worst setup path of each clock at slow is
SO7's, with conv_clk at 2.036 ns (2.038).

3.3 Own Checks
--------------

``make signoff`` then ran the own checks on SO9's database and parasitics:
four-state reset PASS, scan flush PASS (8 chains, 10,911 scan flops), lane
table PASS at both corners, signal layers PASS and the DAB feedback run PASS
(BENCH PASS). The lane table reads ADC setup 2.965 ns and hold 2.427 ns worst
at slow (3.259 and 3.298 ns at fast), ADC skew spread 0.128 ns, DAC
clock-to-out spread 0.740 ns at slow and 0.280 ns at fast; doc/lanes.rst is
generated from it. The clock report failed:

.. code-block:: text

   slow  core_clk  rise  10107     1.901     3.573     1.671  extracted
   fast  core_clk  rise  10107     0.853     1.699     0.845  extracted
   FAIL core_clk rise insertion 3.573 ns at slow, limit 3.500, at u_core/u_fft_engine.u_butterfly/upper_real_q[4]$_DFF_PN0_/CLK
   FAIL core_clk rise skew 1.671 ns at slow, limit 0.600, from u_core/u_symbol_buffers/u_buffer2_bank0/u_macro/A_CLK to u_core/u_fft_engine.u_butterfly/upper_real_q[4]$_DFF_PN0_/CLK
   FAIL core_clk rise skew 0.845 ns at fast, limit 0.600, from u_core/u_symbol_buffers/u_buffer2_bank0/u_macro/A_CLK to u_core/u_regenerator.u_viterbi_decoder.u_traceback/collect_fill[1]$_DFF_PN0_/CLK

so ``make signoff`` ended with Error 1 after 118 minutes (density about 20,
SO9 about 62, own checks and clock report about 35), beside other runs. The
latest sink at slow is 7 ps later than in run 14 (3.566 ns): the third round
routed the trunk-rule nets afresh again. The other domains' spreads at slow /
fast: adc_dco 0.153 / 0.078 ns, conv_clk 0.101 / 0.066 ns, spi_sck 0.010 /
0.008 ns, scan_clk falling 0.251 / 0.067 ns.

4 Release Runs
==============

The release runs are ``signoff run signoff/richmond_chip.toml -D
work=build/flow --release --out build/signoff/release``, each alone in a
clean clone of its commit beside the project's locked limits, over a copy of
its run's build folder whose stage keys all read current.

RL2 ran on commit fdfc1ce over run 14's build folder, at the start of this
run, and took 64 minutes. It gave SIGNOFF FAIL with 27 checks passed, the
lock and the record (SO7's runs/signoff.csv) among them; it failed on
electrical (B_DOUT[9], 65.12 fF), mutants (25 of 30) and routing
(top_layer), every figure as SO7's. An open item fails at a release.

A first start of RL3 on commit 370a858 beside SO9 was stopped after ten
minutes: the two sign-off runs together held 39 of the machine's 47 GB, and
its record check would have compared run 15's figures with SO7's record, in
which the fast-corner hold slack was 0.035 ns against SO9's 0.046 ns.

RL3 ran on commit 26ae734, which adds SO9's runs/signoff.csv, over run 15's
build folder, and took 65 minutes. Its lines that did not pass:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2345 s
           fail top_layer: 53 nets above Metal5: adc_d[0] on TopMetal2 at 105.000 1931.000 um, ...
   FAIL  mutants      1 of 2 items passed, 2692 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL richmond_chip (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

Every other check passed, electrical (19 of 19), lock and record (19 of 19)
among them. Every figure of its report equals SO9's apart from the CPU time
of the RTL simulation (68.7 s against 50.8 s), and its path reports give the
same worst slack for every mode, corner and clock. The two failures are the
rows of signoff/pending: the mutants' five survivors, unobservable at the
pins, and the tool's top_layer item on the bond pads.

``make handoff HANDOFF_SIGNOFF=build/signoff/release`` then wrote every
hand-off view from RL3's output in 47 seconds (GDS 261 MB, LEF, netlist,
three Liberty views, three SPEF and both SDC). The tag v1.0 names the commit
whose README gives these figures; it differs from 26ae734 only in documents
and in the wording of the report_clocks row of signoff/pending.

5 Not Run
=========

The clock tree was not changed, so the insertion and skew misses of the own
clock report stand as in runs 13 and 14. The stage keys do not cover the
density check, which ``make signoff`` runs again each time (about 20
minutes).
