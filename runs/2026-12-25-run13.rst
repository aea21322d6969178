.. ============================================================================
.. 2026-12-25-run13.rst    Run 13 and the second ECO round
.. ============================================================================

=============================================
Run Record: Run 13 and the Second ECO Round
=============================================

1 Runs
======

Run 13 is ``make signoff FLOW_CORES=8`` from a clean clone of commit 686a9da,
which holds three fixes of sign-off run SO5's misses (section 2): the
functional-mode window of scan_in, the DAC lane stage's net names (commit
c901701) and the testbench's mode-change task. The ECO was then changed
while run 13 ran, on what the side runs below showed, and the clone was
brought to the new commits before the ECO used them: to 06f529f during
detailed routing, before the ECO's first round, and to d6dd320 during the
first round's routing, before the second round. The commits between change
only the ECO (its scripts and the ``eco`` target, which make reads afresh in
a make of its own after detailed routing) and documents, and d6dd320 differs
from 06f529f only in the second round's setup margin. Every stage of run 13
therefore ran the flow of d6dd320, as a clean checkout of it would. Every
stage ran on 8 threads, beside the side runs and two CI runs.

===== ================ ================================================= ============================
Run   Stage            Change                                            Result
===== ================ ================================================= ============================
S7    Synthesis        rtl-freeze-3, as S6                               --
P13   Placement        --                                                core_clk -0.025 ns, as P12
C17   Clock tree       scan_in window 3.5 ns                             core_clk -0.014 ns, hold
                                                                         0.154 ns, all endpoints
L13   DAC lanes        Net names apart from buffer names                 Spread 0.874 to 0.635 ns
G17   Global route     --                                                0 overflow, 0.008 ns after
                                                                         repair, as G16
R17   Detailed route   --                                                0 markers, 70 min
E17   ECO round 1      eco_electrical.tcl, design repair again after     -0.68 ns (TNS -22.45) to
                       setup repair                                      +0.05 ns on its extraction
E17b  ECO round 2      Resizing only, margin 0.15 ns, on E17's routed    -0.51 ns (TNS -0.87) to
                       chip extracted afresh                             +0.06 ns; 0 markers, 0
                                                                         antenna nets
E17c  --               Extraction and timing of E17b's routed chip       +0.01 ns, hold +0.04 ns
                       (side run, as X3c)
SO6   Sign-off         signoff run --record, whole                       Section 3.2
===== ================ ================================================= ============================

The side runs below tried the changes on run 12's databases before they went
into run 13. They ran on 4 threads in copies of the repository at the working
tree of commit a12e6dd.

===== ==================================== ================================================ ===============================
Run   Input                                Change                                           Result
===== ==================================== ================================================ ===============================
gs    Run 12's synthesized netlist (SO5)   Testbench of commit 686a9da, test=dab, seed2     BENCH PASS (failed in SO5)
X1    Run 12's routed chip before the ECO  ECO round 1 with eco_electrical.tcl, repair      42 drivers sized up, 20 pin
      (5_3_route_base.odb)                 only, not routed                                 buffers, 4 clock buffers
X2    Run 12's routed chip after the ECO   ECO round 2 with design repair, repair and       -0.494 to +0.040 ns on the
      (5_route.odb)                        detailed route                                   round's extraction
X2c   X2's routed chip                     Extraction and timing only                       -0.75 ns (section 2.3)
X3    As X2                                ECO round 2 without design repair, margin 0.05   -0.49 to +0.05 ns on the
                                                                                            round's extraction
X3c   X3's routed chip                     Extraction and timing only                       -0.09 ns, TNS -0.10 ns
===== ==================================== ================================================ ===============================

The figures of X2, X2c, X3 and X3c are the flow's extraction (the kit's
OpenRCX rules, sign-off's cut resistances and its per-corner scaling) timed
with the flow's constraints at the slow corner, the DAC lanes left out. Each
detailed route of X2 and X3 ended with 0 router markers and one net over an
antenna ratio after three repair rounds, net2534 to the traceback macros'
A_DIN[44] pins (cumulative area ratio 253 against 200 on one layer).

2 Cause and Fix
===============

2.1 Scan Inputs in the Functional Mode
--------------------------------------

SO5 read functional-mode hold of -2.429 ns at the slow corner on seven
endpoints, each the first flop of a scan chain (scan_in[2] to
read_data_q[115]/SCD). The functional SDC timed scan_in from the pin at
0 ns, against chain heads clocked up to 3.5 ns later; in run 9b shift-mode
delay cells had covered this, and they were removed with the 5 to 10 ns
tester window. scan_in reaches only scan multiplexers that scan_en holds off,
and is static in the functional mode. The SDC and the configuration now time
it as changing 3.5 ns after the core_clk edge at the pins, past the latest
register clock that the tree may reach and well inside the 9.4 ns period, and
the flow's hold exceptions on scan_in are gone. At run 13's tree step the
functional hold at the slow corner reads 0.154 ns, all endpoints counted.

2.2 Gate-Level test=dab from One Random Start
---------------------------------------------

The failure at 782,733.3 ns of SO5's seed2 start is the mode change after
the channel filter's saturation check, which writes DAC_RESET while the DAC
model's window check was armed. The cause, the fix and side run gs are in
the Verification Plan, section 5.4.

2.3 Setup After the ECO
-----------------------

The ECO of run 12 met setup on its own extraction, and the routed chip then
missed by 0.331 ns on the flow's reading and 0.494 ns on sign-off's. Its log
shows why:

.. code-block:: text

   [INFO RSZ-0038] Inserted 71 buffers in 209 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The repair reads the extracted parasitics of the routed nets, but a net that
it creates or splits has none, and the timer gives it no wire. Buffers of
design repair and hold repair, and cells that legalization moved (up to
198 um in X1), are therefore timed short until they are routed. SO5's worst
path runs through three such nets (fanout16920 305 fF, fanout9406 408 fF,
fanout8393 415 fF).

The ECO now runs in two rounds. The second extracts the first one's routed
chip afresh and, apart from design repair on nets still over a limit, only
resizes, so the nets it times are the routed ones. On run 12's routed chip
(X2) the second round's extraction read the same worst path and the same
figure as sign-off:

.. code-block:: text

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.494 | -0.6 | -0.9 | 8 | ...u_traceback/trace_state\[1\]$_DFFE_PN0P_/D
   final |  0 |  4 | 0 | 0 | 3 | +0.0% |  0.040 |  0.0 |  0.0 | 0 | ...u_traceback/trace_state\[1\]$_DFFE_PN0P_/D

Four cells were sized up and three pins swapped. X2's second round also ran
the design repair, which split the fanout of fanout16922 with a new drive-2
buffer. Routed and extracted again (X2c), the worst path ran through that
buffer, fanout16970, with 10 loads on 0.364 pF and 0.865 ns of delay, and
read -0.75 ns. The second round now runs no design repair, and the first
round runs its design repair once more after its setup repair, so that the
fanout that setup repair's buffers and clones leave over 8 is split before
routing. X3 repeated the second round that way: 51 drivers sized up, two
cells resized and two pins swapped for +0.05 ns, legalization moving no
cell more than 42 um except one buffer of the full ACS fence (162 um).
Routed and extracted again (X3c) it read -0.09 ns (TNS -0.10 ns, at
u_symbol_buffers/head_macro[5]), 0.14 ns below its own figure, so the second
round now repairs setup to a margin of 0.15 ns. X3c still held the fanout
violators of run 12's first round (index[2] with 16 loads), which that
round's second design repair now splits.

2.4 Slew and Capacitance
------------------------

In SO5 the traceback SRAMs' A_DIN pins took up to 0.935 ns against 0.595 ns.
Their nets run about 600 um from a drive-4 buffer to both macros; the ECO's
design repair listed them before and after its run and did not change them.
``flow/eco_electrical.tcl`` gives the driver behind every slew or capacitance
violator the next drive strength of its function, which changes no net and
keeps the extracted parasitics exact, and repeats while a pass changes
something. In the first round it then puts a drive-8 buffer at each macro
pin still over its limit (input slew or output capacitance) and after each
flip-flop output over its capacitance limit at its largest drive. X1 sized 42
drivers and added 20 such buffers: six A_DIN pins, thirteen B_DOUT and one
A_DOUT pin of the SRAMs, and the outputs of read_row_q[7] and read_row_q[8].

2.5 Clock-Pin Slew
------------------

The five clock pins over 150 ps at the typical corner in SO5 sat behind leaf
nets that routing had detoured. u_fft_engine.read_enable and two registers
beside it hang on clkbuf_4_11_0 of the FFT's fourth gate copy, 420 um away,
and read 498 ps through a net of 0.397 pF, about four times the capacitance
of its length. The first ECO round puts a drive-16 buffer at the centroid of
every group of register clock pins over 0.2 ns at the slow corner, on the
same leaf net; X1 placed four, on six pins.

3 Results
=========

3.1 Flow Figures
----------------

Up to the global route run 13 repeats run 12 (the same placement, tree and
repair figures); the scan_in window changes only the hold figures, which now
count every endpoint. The first ECO round sized 42 drivers up, put 20
buffers at pins (six A_DIN, thirteen B_DOUT and one A_DOUT pin of the SRAMs,
and after read_row_q[7] and read_row_q[8]) and four clock buffers on six
clock pins (the three FFT registers of section 2.5 among them), and touched
1,200 nets. The second round read the first one's routed chip at -0.51 ns,
sized 17 drivers and 28 cells up, swapped 4 pins and added one hold buffer,
and legalization moved no cell more than 24 um.

E17c, the flow's extraction of run 13's routed chip (side run on 4 threads),
reads at the slow corner with the flow's constraints:

==================================== ==================== =====================
Item                                 SO5 (run 12)         E17c (run 13)
==================================== ==================== =====================
Setup, core_clk                      -0.494 ns, 6         +0.01 ns (trace_state[1])
                                     endpoints
Hold, all endpoints                  -2.429 ns (scan      +0.04 ns
                                     chain heads)
Register clock pins over 0.2 ns      5 pins over 150 ps   none
slew at slow                         at typical
Macro pins over their slew limit     16 (A_DIN up to      3 (A_DIN[44] of both
                                     0.935 ns)            traceback macros 0.43 ns
                                                          and B_ADDR[8] 0.39 ns, both
                                                          against 0.38 ns at fast)
Macro outputs over 64 fF             12 (B_DOUT, A_DOUT)  none
==================================== ==================== =====================

The flow's fanout report still lists nine nets over 8 loads; the loads of
the three largest are counted with their antenna diodes (fanout16942 drives
12 pins, four of them diodes), which sign-off leaves out.

3.2 Sign-Off
------------

SO6 is sign-off's whole run (``signoff run --record``) started by ``make
signoff`` on run 13's finished chip. It ran 63 minutes. Its lines:

.. code-block:: text

   PASS  size         2 of 2 items passed, 30 s
   FAIL  structure    7 of 8 items passed, 74 s
           fail pending/*: nothing fails under the pending row richmond_chip:structure:*: remove the row
   PASS  antenna      1 of 1 items passed, 157 s
   OPEN  electrical   15 of 19 items passed, 1164 s
           fail slew/func/typ_1p20V_25C: 2 pins over; worst ...u_traceback1/u_macro/A_DIN[44] 0.5189 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 3 pins over; worst ...u_traceback1/u_macro/A_DIN[44] 0.428 ns (at most 0.38)
   FAIL  slack        42 of 44 items passed, 1168 s
           fail pending/setup/func/*: nothing fails under the pending row richmond_chip:slack:setup/func/*: remove the row
           fail pending/hold/func/*: nothing fails under the pending row richmond_chip:slack:hold/func/*: remove the row
   FAIL  clocks       19 of 20 items passed, 1878 s
           fail pending/slew/*: nothing fails under the pending row richmond_chip:clocks:slew/*: remove the row
   OPEN  routing      5 of 6 items passed, 2045 s
   FAIL  gatesim      24 of 25 items passed, 2150 s
           fail pending/*: nothing fails under the pending row richmond_chip:gatesim:*: remove the row
   OPEN  mutants      1 of 2 items passed, 2356 s
   PASS  drc          4 of 4 items passed, 3189 s
   PASS  lvs          27 of 27 items passed, 3663 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL richmond_chip (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks; open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

crossings, equiv, parasitics, power, ir and rtl read like structure: every
item passes and only the stale row of the open-item list fails. Those rows
were written from SO5 and read by SO6 from the clone; they are removed from
the list, so SO6's FAIL rests on them alone besides the three open items,
and the same chip reads OPEN on electrical, mutants and routing (top_layer).
runs/signoff.csv is SO6's record (setup_slack_ns 0.009138, hold_slack_ns
0.038337, power_mw 121.714). Sign-off's clock figures: mean core_clk arrival
2.788 ns at slow, 1.246 ns at fast, clock_skew_ns 1.227, port_skew_ns 0.932,
clock_slew_ps 108; IR drop 7.9 mV (0.65%). Worst slack over each mode and corner, from SO6's path reports
(setup, recovery and bounded paths together; hold and removal together):

====== ========== ============ ==========
Mode   Corner     Setup (ns)   Hold (ns)
====== ========== ============ ==========
func   slow       0.009        0.154
func   typical    2.649        0.102
func   fast       2.759        0.038
shift  slow       5.506        0.154
shift  typical    8.988        0.102
shift  fast       10.803       0.038
====== ========== ============ ==========

The electrical miss is the A_DIN[44] pins of both traceback SRAMs (0.519 ns
against 0.476 at typical, 0.428 against 0.38 at fast, in both modes); the
slow corner and every capacitance and fanout limit pass, where SO5 had 16
slew and 13 capacitance pins over. The first ECO round sized that net's
driver to drive 16 and then read the pins within their limits at the slow
and fast corners, so it put no buffer at them; the second round read them
over at fast but only resizes.

3.3 Own Checks
--------------

``make signoff`` then ran the own checks on sign-off's database and
parasitics: four-state reset PASS, scan flush PASS (8 chains, 10,911 scan
flops), and the lane table stopped with ``can't read "::env(PROJECT_DIR)"``
at lane_table.tcl line 43, since the lane table's sessions were not given
the variable that set_rc.tcl needs. make stops the own checks at the first
failure, so signal layers and the DAB feedback run did not run then. The
clock report on SO6's parasitics ran after them:

.. code-block:: text

   slow  core_clk  rise  10107     1.902     3.540     1.638  extracted
   fast  core_clk  rise  10107     0.854     1.684     0.831  extracted
   FAIL core_clk rise insertion 3.540 ns at slow, limit 3.500, at u_core/u_fft_engine.u_butterfly/upper_real_q[4]$_DFF_PN0_/CLK
   FAIL core_clk rise skew 1.638 ns at slow, limit 0.600, from u_core/u_symbol_buffers/u_buffer2_bank0/u_macro/A_CLK to u_core/u_fft_engine.u_butterfly/upper_real_q[4]$_DFF_PN0_/CLK

``make signoff`` ended with Error 1 after 365 minutes. The latest sink is a
register behind one of the ECO's clock buffers (section 2.5): the buffer
cut its slew and added its delay, which took it past 3.5 ns (run 12's
latest sink was 3.488 ns). The other domains' spreads at slow / fast:
adc_dco 0.153 / 0.078 ns (rising), conv_clk 0.102 / 0.066 ns (falling),
spi_sck 0.010 / 0.008 ns, scan_clk falling 0.252 / 0.068 ns.

With commit 2e8bef1 passing PROJECT_DIR, ``make checks`` was run again in
the clone on the same database and parasitics, as ``make signoff`` runs it:
four-state reset, scan flush, lane table at both corners and signal layers
PASS. The lane table reads ADC setup 2.965 ns and hold 2.427 ns worst at
slow (3.259 and 3.298 ns at fast), ADC skew spread 0.128 ns, DAC clock-to-out
spread 0.740 ns at slow and 0.281 ns at fast (dac_d[8] to dac_dci), all
inside their budgets.

4 Not Run
=========

``make handoff``, ``make lane-doc`` and the release run did not run. A
third ECO round was not tried. The clock-tree skew (SRAM clock pins hung on
early H-tree nodes, section 2.1 of the Run Record: Run 12 on rtl-freeze-3)
and the insertion that the ECO's clock buffer added were not worked on.
No ``make signoff`` has run on the commit of this record: it changes the
lane table's recipe and documents after run 13.
