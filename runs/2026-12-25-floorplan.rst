.. ============================================================================
.. 2026-12-25-floorplan.rst    Channel mouths opened, fill label changed
.. ============================================================================

==================================================
Run Record: Open Channel Mouths and the Fill Label
==================================================

1 Runs
======

Run 9a places the frozen RTL (commit 9e72586, tag rtl-freeze) again with the decoder block
and the channel memory moved clear of the two channel mouths above memory
row 1, and with the shift-mode stage delaying rst_n as well as the ADC lanes
(commit 5ffb42e). Run 9b starts from synthesis of the RTL with the fill-label
change in the symbol capture (commit a22fedd, tag rtl-freeze-2) and uses the
same flow, with the ECO routing in a session of its own (commit 1f827ee).
Run E5 was a second ECO round on E3. Runs before routing used 5 or 8
threads, routing and the ECO 10. The runs are listed below.

===== ======= ======= ========================================================= ====================
Run   Folder  Start   Change                                                    Result
===== ======= ======= ========================================================= ====================
E5    run9e   E3      make eco again, with DRT-1231 handled in the same         Router idle after
                      session                                                   the retry, stopped
P8    run9a   S2      Macros clear of the channel mouths                        18 min
C11   run9a   P8      rst_n delayed in the shift-mode stage, ADC target 0.35    8 min
G12   run9a   C11     Global routing and repair                                 No overflow after
                                                                                12 iterations
R3    run9a   G12     Detailed routing, antenna repair                          0 violations, 43 min
E6    run9a   R3      make eco, routing in its own session                      0 violations, 37 min,
                                                                                stopped after it
S3    run9b   --      Synthesis of rtl-freeze-2                                 2 min
P9    run9b   S3      As P8                                                     14 min
C12   run9b   P9      As C11                                                    8 min
G13   run9b   C12     As G12                                                    No overflow after
                                                                                9 iterations
R4    run9b   G13     Detailed routing, antenna repair                          0 violations, 55 min
E7    run9b   R4      make eco                                                  0 violations, 42 min
F4    run9b   E7      make final, make finish-gds                               22 min
SO4   run9b   F4      signoff run --record, whole, on the finished chip         See section 3
E8    run9c   E7      make eco again, sg13g2_buf_1 kept out of the repair       Running at the end
                                                                                of the session
===== ======= ======= ========================================================= ====================

2 Cause and Fix
===============

2.1 Channel Mouths
------------------

The two channels between the banks of memory row 1 carry every net between
the engine channel and the north of the chip. In run 8 the lower traceback
macro stood over the first channel's mouth and the channel memory over the
second's, 80 um above the row, and no vertical layer crosses an SRAM. Every
such net turned in the 80 um strip, and global routing sent about 1,300
nets over twice their bounding box, clock leaves among them. Setup at global
routing read -3.142 ns against -0.770 ns after the tree (G10), and the
routed chip missed by 2.642 ns (E3), with clock skew of 1.551 ns.

The lower traceback macro now ends, with its halo, at the first channel's
west edge (x 72.00 um, 62 um from the core's west edge), and the channel
memory starts, with its halo, at the second channel's east edge (x 1,682.40
um). Both mouths open straight to the north. The floorplan check fails on a
macro in front of either mouth, and its failing case, taken from an earlier
floorplan, now fails on both.

===================================== =============== =============== ===============
Figure, slow corner                   G10 (run 8)     G12 (run 9a)    G13 (run 9b)
===================================== =============== =============== ===============
Setup after the tree (ns)             -0.770          0.001           -0.730
Global-route extra iterations         26              12              9
Global-route wire (m)                 8.83            8.70            8.49
Setup at global routing (ns)          -3.142          -0.153          0.016
Hold at global routing, func (ns)     0.072           0.072           0.053
core_clk insertion (ns)               2.520 to 3.709  2.456 to 3.213  2.497 to 3.522
core_clk skew (ns)                    1.189           0.757           1.025
===================================== =============== =============== ===============

The skew still misses the limit of 0.6 ns at global routing, and the final
figures are read on the routed chip.

2.2 Tester Inputs in Shift Mode
-------------------------------

E3 missed shift hold on adc_d[11] by 0.057 ns and removal at the core reset
synchroniser by 0.165 ns, both at the fast corner, where the slow corner had
0.21 and 0.32 ns. The shift-mode stage now puts buffers on rst_n too, to a
slow removal target of 0.8 ns, and takes the ADC lanes to 0.35 ns. C11 ended
with 0.357 to 0.443 ns on the lanes and 0.885 ns on rst_n, and G12 read
+0.051 ns of shift hold at the fast corner. The lanes' functional setup at
global routing fell to 0.081 ns (G12) and 0.026 ns (G13).

2.3 ECO Routing
---------------

A second ECO round on E3 (E4) stopped in detailed routing with DRT-1231, a
pin without access point (A_DIN[62] of the upper traceback macro). Caught
and retried in the same session (E5), the router went through its 64
iterations in no time and kept 2,727 violations. The ECO now writes its
database before detailed routing, and make eco routes in a new session,
which on DRT-1231 unroutes the nets of the named pins and starts again, up to
four times. E6 routed to 0 violations in its first session. The retry has not
yet been needed on a run.

2.4 Fill Label
--------------

Sign-off's gate-level simulation failed test=feedback from one random start
on both netlists of E3. The symbol capture formed the label of the last fill
sample from the power-up content of a symbol buffer's read register, and the
symbol window then stood 3 samples early for the whole run (Verification
Plan, section 5.4). The RTL change zeroes that label. Run 9b is the first
synthesis with it.

3 Sign-off of Run 9b
====================

SO4 ran the whole sign-off on F4 with --record (runs/signoff.csv), in 49
minutes. The tool's verdict lines are listed below. gatesim and two of the
slack items fail only because their open-item rows had become stale. The
list was renewed from this run afterwards, and a run of lock, slack,
electrical, clocks and routing against the renewed list on the same chip
gives OPEN for each of them (SIGNOFF PARTIAL).

.. code-block:: text

   FAIL  slack        40 of 44 items passed
         fail recovery/func/slow_1p08V_125C: -0.17613 ns (at least 0), ... 16 of 10669 endpoints miss
         fail pending/hold/shift/*: nothing fails under the pending row ...: remove the row
         fail pending/removal/shift/*: nothing fails under the pending row ...: remove the row
         fail setup/func/slow_1p08V_125C: -2.1313 ns (at least 0), ... 106 of 22159 endpoints miss
   OPEN  electrical   1 of 19 items passed
   OPEN  clocks       17 of 19 items passed
         fail slew/func/typ_1p20V_25C: 432.91 ps (at most 150) ... 27 of 10674 pins over
   FAIL  gatesim      24 of 25 items passed
         fail pending/*: nothing fails under the pending row richmond_chip:gatesim: remove the row
   OPEN  routing      5 of 6 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          4 of 4 items passed
   PASS  lvs          27 of 27 items passed
   SIGNOFF FAIL richmond_chip (not signed off): 23 passed; failed: gatesim, slack; open: mutants, routing, clocks, electrical

The figures of E3 (SO3) and run 9b (SO4) are compared below.

===================================== =============== ===============
Figure                                E3, SO3         9b, SO4
===================================== =============== ===============
Setup, func, slow (ns)                -2.642          -2.131
Failing endpoints, TNS (ns)           195, -103.1     106, -41.5
Setup, func, typical / fast (ns)      1.361 / 1.908   1.226 / 1.823
Hold, func, slow / typ / fast (ns)    0.119 / 0.068   0.119 / 0.065
                                      / 0.031         / 0.037
Hold, shift, fast (ns)                -0.057          0.027
Removal, shift, fast (ns)             -0.165          0.102
Recovery, func, slow (ns)             pass            -0.176
Clock-pin slew, typical (ps)          1,084 on 75     433 on 27
Slew and capacitance pins, slow       83 and 29       30 and 34
gatesim                               1 of 24 fails   24 of 24 pass
Logic cells                           89,605          89,669
IR drop, power                        0.67%, 119.4 mW 0.69%, 119.9 mW
===================================== =============== ===============

The worst setup path (trace_state[3] to trace_state[0] in the traceback) and
the recovery misses at the ACS array both run through sg13g2_buf_1 cells that
the ECO's design repair inserted: sized on the parasitics of the net before
routing, fanout16260, fanout16232 and fanout16227 drive 0.26 to 0.30 pF with
1.6 to 1.9 ns of slew once routed. The ECO now keeps that buffer out of its
design repair, and E8 runs a second ECO round with it on 9b's routed
database. The launching register of the worst path also sees its clock 0.36
ns after the capturing one, and the own clock report on the final database
(flow extraction) reads core_clk insertion 2.456 to 3.673 ns and skew 1.217
ns at the slow corner.

The own checks on F4: four-state reset check pass, scan flush of 8 chains
pass, signal layers pass, ADC lanes pass (worst setup 0.679 ns, slow), DAC
clock-to-out spread 1.035 ns at the slow corner against 1.0 ns (fail) and
0.429 ns at the fast one.

4 Not Run
=========

Runs 9a and E5 were stopped after their ECO, so neither has a final
database or a sign-off run. The retry of make eco after DRT-1231 has not run.
E8 had not finished when this record was written, and its figures are not
known.
