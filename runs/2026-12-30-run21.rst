.. ============================================================================
.. 2026-12-30-run21.rst    Run 21, the mended flow from an empty build folder
.. ============================================================================

=====================================================================
Run Record: Run 21, the Mended Flow from an Empty Build Folder
=====================================================================

1 Purpose
=========

Run 20's build folder, which held its stage keys, was gone at the start of
this run, so ``make signoff`` of the mended flow (the trunk step and the
far-register repair of commits 1ab06d8 and e46585e, Run Record: Run 20)
starts again from an empty build folder. The two clock checks are the tests
of the mend: sign-off's clock-pin slew at typical (at most 150 ps, both
modes) and the own clock report's core_clk skew (at most 0.6 ns at slow and
at fast). Their figures before the mend are those of Run Record: Run 20,
section 1: 362.82 ps of clock-pin slew on commit f740984, and 0.613 ns of
core_clk skew at slow on run 19's finished chip (SO15).

2 Run
=====

Run 21 is ``make signoff`` in a fresh clone of commit dbc1ea1 with an empty
build folder, on 15 threads. The flow content of dbc1ea1 is that of
e46585e: the commits between them change only documents, signoff/pending
and the layout picture. Stage times, from the logs' dates, with the CI run
on commit 3c66adf beside synthesis and placement:

==========================  ============  ==========================================
Stage                       Time          Figures (flow's own reports)
==========================  ============  ==========================================
Synthesis and floorplan     4 min
Placement (P18)             45 min        setup -0.030 ns, hold 0.018 ns at slow,
                                          as P16 and P17
Tree step (C31)             68 min        as C30d, section 3
Global route (G31)          22 min        as G30d, section 3; no overflow
Detailed routing (R31)      118 min       0 router markers; five rounds of antenna
                                          repair (58, 7, 3, 1 and 1 nets found),
                                          1 net left (section 4)
ECO round 1 (E31)           65 min        repair, routing of the changed nets and
                                          three antenna rounds; 0 antenna nets
==========================  ============  ==========================================

The own checks of the RTL that ``make signoff`` runs beside the flow all
passed: the four-state reset check, the scan capture reset check (5
instances, 20 captures), the FIFO write-side reset check (300 trials on
each FIFO) and the DAB and DVB-T feedback runs of the testbench.

3 Tree Step and Global Route
============================

The tree step and the global route repeat run 20's C30d and G30d to the
last digit, as a run on the same content and thread count should. Figures
from the flow's own reports, tree step on placement parasitics and global
route on its estimate:

======  ============  ==========  ==============  ==============================  ==============================
Run     Stage         Setup, ns   Hold, ns        core_clk slow (spread), ns      core_clk fast (spread), ns
======  ============  ==========  ==============  ==============================  ==============================
C31     Tree step     -0.065      0.157 / 0.052   3.007 to 3.330 (0.323)          1.369 to 1.523 (0.154)
G31     Global route  -0.515      0.176 / 0.051   2.953 to 3.401 (0.448)          1.282 to 1.445 (0.163)
R31     Routed        -1.00       0.03            2.696 to 3.118 (0.422)          1.209 to 1.445 (0.236)
E31     ECO round 1   -1.11       0.05            2.702 to 3.116 (0.414)          1.211 to 1.415 (0.204)
======  ============  ==========  ==============  ==============================  ==============================

Hold is given at slow and at fast for C31 and G31. R31 is the routed chip
before the ECO rounds, extracted, as the first ECO round reads it: its
clock report is that round's report on its base (5_4_eco_base_clocks), and
its slack the round's figures before repair, the worst over both corners
loaded together (total negative slack -9.73 ns). E31 is the first ECO
round's routed chip, read in the same way by the second round on its own
extraction (total negative slack -13.08 ns).

4 Routed Chip
=============

On the routed chip, extracted, core_clk spreads 0.422 ns at slow and
0.236 ns at fast, against run 19's 0.606 ns at slow on its routed chip
(R28d) and 0.613 ns on its finished chip (SO15). The earliest sink at slow
is the label writer's chunk_start[9] (2.696 ns), under the regenerator's
copy on tap 4, as at global route; the latest is the halfband decimator's
odd_q[15] (3.118 ns). scan_clk's rising edge, which reaches the 10,130
core_clk sinks and the other domains' scan flops, spreads 0.503 ns at
slow and 0.236 ns at fast; every other domain spreads 0.390 ns or less
(conv_clk's and scan_clk's falling edges, two and 16 sinks). The core_clk
budget at slow reads 0.431 ns to the pad, 0.502 ns of trunk and 1.048 to
1.518 ns of H-tree over the 16 taps.

Setup reads -1.00 ns before the ECO rounds (run 19's routed chip:
-0.68 ns), hold 0.03 ns, each the worst over both corners. Three hold buffers in the symbol buffers
exceed the 1.0 ns slew limit (1.33, 1.20 and 1.05 ns), and three symbol
buffer macro outputs their capacitance limit by 0.01 ns or less; the
first ECO round repairs these. The pads' capacitance misses on that list
(scan_out, spi_miso) are the board loads of the timing constraints, which
sign-off reads against the pads' own tables.

The router's antenna check leaves one net after its five rounds:
u_core/net3091 to A_DIN[35] of both traceback memories, 239.94 against
200 on Metal4's cumulative area ratio. The ECO rounds and sign-off's
antenna check had not read it when this record was written.

5 First ECO Round
=================

The first ECO round repaired R31 to 0.05 ns of setup and 0.05 ns of hold on
its own parasitics, where buffers are timed with no wire until they are
routed, and its routing of the changed nets ended with no antenna net, the
traceback memories' net among them. Extracted afresh by the second round,
that chip (E31) reads setup -1.11 ns and total negative slack -13.08 ns,
worse than R31: the round's repair did not hold once its buffers were
routed. Its clock tree is unchanged by the round, and core_clk spreads
0.414 ns at slow and 0.204 ns at fast; scan_clk's rising edge 0.497 and
0.204 ns.

6 State
=======

Run 21 was in its second ECO round when this record was written, five
and a half hours after it started: the second and third ECO rounds, the final
database, GDS and density check, sign-off with the own checks, the release
run and the hand-off views had not run. So sign-off has read neither clock
check on the mended flow's chip, the skew row of signoff/pending stands
with run 19's figure, and the layout picture stays run 19's. From an empty
build folder the run needs more time than a session gives before it
lands; its build folder is kept with its stage keys, so that ``make
signoff`` on the same content goes on from the last stage it finished (detailed
routing is the last stage keyed; the ECO stage, all its rounds, records
its key at its end). Where the folder is gone, ``make
signoff`` starts from an empty folder again.
