.. ============================================================================
.. 2026-12-25-closure-flow.rst    Closure flow on the frozen RTL
.. ============================================================================

=========================================
Run Record: Closure Flow on rtl-freeze-2
=========================================

1 Runs
======

The runs below take the RTL of commit a22fedd (tag rtl-freeze-2) through the closure flow of
this round: the new tester window and MISO load in the constraints,
parasitics calibrated to sign-off's extraction, clock-gate copies on the
taps, a fanout split of the tree, delayed scan legs of the clock
multiplexers, the DAC lane stage, a buffered test_mode net and an ECO that
sizes before it buffers. Run 10b is ``make signoff`` from a clean tree of
commit d02c822. Runs 10a and 10t reuse the synthesis of run 9b and try
single stages. Routing and the ECO ran on 6 threads beside other jobs.

===== ======= ======= ========================================================= =========================
Run   Folder  Start   Change                                                    Result
===== ======= ======= ========================================================= =========================
E8    run9c   E7      Second ECO round, sg13g2_buf_1 kept out of the repair     -1.082 ns with the flow's
                                                                                extraction, not signed
                                                                                off
P10a  run10a  S3      Timing-driven global placement, both corners              Abort in iteration 1
P10a' run10a  S3      The same with the slow corner alone                       Abort in iteration 2
P10t  run10t  S3      The same on one thread                                    Abort in iteration 2
P10   run10a  S3      Wirelength-driven placement, calibrated parasitics        core_clk -0.010 ns
C13   run10a  P10     Gate copies by nearest tap, split shares, one side of     ACS loop split over three
                      memory row 1 per register                                 copies, see 2.3
S4    wt10b   --      make signoff from a clean tree (d02c822)                  Synthesis of rtl-freeze-2
C14   wt10b   P11     Gate copies by nearest tap, fanout split, test legs,      Insertion 3.614 ns after
                      DAC stage                                                 the tree
G14   wt10b   C14     Global routing and repair                                 Setup -0.353 ns, no
                                                                                overflow
R14   wt10b   G14     Detailed routing                                          0 violations
E14   wt10b   R14     ECO on the routed database                                Stopped at ORD-0013, see
                                                                                2.5
S5    wt11a   --      Synthesis of the working tree of rtl-freeze-3             92,487 logic cells,
                                                                                utilization 51.99%
C15   wt11a   S5      Tree as in C14, fences under one copy                     Balance target 3.706 ns,
                                                                                cut off by a machine stop
===== ======= ======= ========================================================= =========================

2 Cause and Fix
===============

2.1 Timing-Driven Placement
---------------------------

Global placement of run 9b piled the north band's cells into its centre
while the strips beside the converter pads stayed empty. With
GPL_TIMING_DRIVEN = 1 the placer aborted during its first or second
timing-driven iteration in all three tries, inside the timer's required-time
update while it rebuffered:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   Signal 6 received
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   11# rsz::Resizer::findResizeSlacks(bool)

The abort came with both corners and with the slow corner alone, and on one
thread as well as on six, so it is not a race between threads. Placement
stays wirelength-driven, and config.mk says why.

2.2 Parasitics
--------------

Sign-off extracts with the flow's own rules and scales the capacitance by
1.12 at the slow corner and 0.88 at the fast one, so the flow read 10.7%
less capacitance than sign-off at the slow corner, and the ECO repaired
against a setup miss 0.84 ns smaller than sign-off's (Run Record: Parasitic
Calibration). The flow now takes calibrated layer values at placement and
global routing, and the ECO's extraction is scaled per corner as sign-off
scales it. At placement the calibrated estimate read core_clk -0.010 ns
(P10) against 0.038 ns with the platform's values (P9).

2.3 Clock Gates and Taps
------------------------

With sign-off's parasitics on run 9b, the taps' registers saw the clock 0.7
ns after their tap, while the regenerator's gate, fed from the corner and
placed at (1,070, 1,947) um, drove 1,471 registers through six levels of
buffers and gave them the clock from 3.37 to 3.82 ns. The table below gives
the median arrival per subtree that the balance found after the tree, on the
placement estimate.

========================= ======================= ==========
Subtree                   C14 (one copy per tap)  C13
========================= ======================= ==========
Taps, before balance      2.95 to 3.53            2.89 to 3.59
Regenerator's shares      3.56 to 3.85            3.25 to 3.65
Balance target            3.851                   3.645
========================= ======================= ==========

In C13 the taps were placed from the gated registers too, and every share
of more than 320 registers was cut along its longer side. That cut the ACS
array's path metrics into three copies. Their arrivals differed by up to
0.46 ns, the hold repair then put sg13g2_dlygate4sd3_1 cells of 1.3 to 1.5
ns into the add-compare-select loop, and global routing read -3.193 ns on
branch_metric[0] to path_metric[425]. A fence's registers now stay under one
copy, at the tap nearest the fence's middle.

2.4 Scan Legs and DAC Lanes
---------------------------

The shift-mode stage delays the test leg of each clock multiplexer until
the median arrival of its registers is within 60 ps of the core registers'
median. In C14 38 buffers brought the three legs from 2.41, 1.72 and 2.01 ns
to 3.35, 3.43 and 3.39 ns against a core median of 3.39 ns, and the scan_clk
spread on rising edges after the tree equals core_clk's (0.437 ns).

The DAC stage found the divider flop clocked 2.18 ns after the falling
conv_clk edge, since the input pad passes a falling edge in 0.94 ns and a
rising one in 0.21 ns, and its 0.12 pF net to the pad slowed the pad. It
moves the divider's clock inverter to the multiplexer's output, gives all 13
pad nets one sg13g2_buf_8 at the flop and one at the pad, and balances the
scan successors' hold. In C14 the spread fell from 0.799 to 0.425 ns at the
slow corner and from 0.343 to 0.147 ns at the fast one.

2.5 ECO Extraction
------------------

The first ECO of run 10b stopped in its extraction, before any edit, when
the calibrated layer values were set in a session that had not yet read the
Liberty:

.. code-block:: text

   [ERROR ORD-0013] Command units uninitialized.

The extraction now reads the Liberty first. The machine stopped before run
10b's ECO was run again, and run 11a stopped in its tree stage, so neither
reached sign-off. At global routing run 10b read core_clk from the pad at up
to 4.293 ns, on the regenerator's gated tree, and a skew of 1.179 ns on the
placement estimate.

3 Not Run
=========

No run of this record reached the ECO's end or sign-off. The whole chain of
the frozen RTL with these fixes runs again from a clean tree as run 12.
