.. ============================================================================
.. 2026-12-24-frozen-rtl.rst    Frozen RTL through the tree and global routing
.. ============================================================================

=============================================
Run Record: Frozen RTL, Trees and Congestion
=============================================

1 Runs
======

The RTL of tag rtl-freeze (commit 9e72586, the scaled tap step) was
synthesized once (S2) and taken through the flow of commits 250748a and
09e894f in build/run7, at 8 threads (10 for routing). C9 and G7 repeat the
tree and global routing with the tree builder's own tree (``CLOCK_TRUNK=0``)
on the same placement, in build/run7s at 6 threads. E0 and F0 are trials of
the new ECO and finishing stages on run R1's routed database. The runs are
listed below.

===== ======= ========================================================== ==========
Run   Start   Change                                                     Wall time
===== ======= ========================================================== ==========
S2    9e72586 Synthesis of the frozen RTL                                2 min
P7    S2      Placement; repair to 1.0 ns of slew                        18 min
C8    P7      Own trunk and H-tree, shift-mode stage with the ADC lane   18 min
              delay
C9    P7      Stock tree, same shift-mode stage                          10 min
G5    C8      Global routing                                             62 min,
                                                                         stopped
G6    C8      Global routing accepting the last overflow                 running
G7    C9      As G6                                                      running
E0    R1      make eco on R1: extraction, repair, incremental routing    stopped
                                                                         after
                                                                         110 min
F0    R1      make finish-gds and make density on R1's GDS               45 min
F1    R1      As F0 with the own Metal2 to Metal5 fill                   32 min
===== ======= ========================================================== ==========

2 Cause and Fix
===============

2.1 Recovery on the Datapath Reset
----------------------------------

R1 missed recovery by 2.03 ns on 237 ACS path-metric registers. The reset
fan-out from ``u_datapath_reset_sync`` was built of sg13g2_buf_1 and _2
buffers driving 200 to 480 fF each, at 1.3 to 2.1 ns of slew, which Liberty's
limit of 2.5 ns allows:

::

    4  301.2758  1.8966  1.7172  6.9598 ^ u_core/fanout4425/X (sg13g2_buf_1)
    6  327.3664  2.0624  1.8413 11.6495 ^ u_core/fanout4265/X (sg13g2_buf_1)
                         14.2318   data arrival time
                         -2.0287   slack (VIOLATED)

The flow's SDC now sets a maximum transition of 1.0 ns for repair. P7's
placement repair found 1,809 slew violations (674 in P6) and inserted 12,282
buffers (11,074). Sign-off still reads Liberty's limit.

2.2 ADC Lanes in Shift Mode
---------------------------

The shift-mode stage now puts delay cells on each ADC lane until its hold
slack at the slow corner reaches the target, read in the stage's own session
where the slow corner is correct. With sg13g2_dlygate4sd3_1 (0.66 ns) the
lanes ended 0.30 to 0.76 ns over and took the functional ADC setup to -0.23
ns. With sg13g2_dlygate4sd1_1 (0.28 ns) they end at 0.21 to 0.37 ns of hold
and +0.01 ns of setup (C8). A single-corner reading at the fast corner then
shows -0.13 ns of hold on five lanes: the delay cell shrinks to 0.08 ns there,
a third of its slow delay, while the clock tree keeps about 45%. Buffers in
place of delay cells would track the tree. The conflict itself stays: the
lanes need about 2 ns of delay at the slow corner against 2.47 ns of
functional setup slack, because the scan clock reaches the ADC registers
through the core tree.

2.3 Hold Buffers on the FIFO Read Path
--------------------------------------

C8 misses core_clk setup by 0.770 ns on one path, from
``u_input_fifo.write_gray_late_q[3]`` to ``u_input_fifo.read_data[13]``.
Two hold buffers (1.55 ns) stand at the read register's input, where the
functional read path and the capture path from the ADC-side FIFO memory
meet. In shift mode scan_clk clocks the memory up to 1.4 ns ahead of the core
registers, and the repair put the delay at the shared end. At the fast
corner alone the functional hold slack of that input is 1.46 ns with the
buffers in. The three other failing paths of C8 are within 17 ps. C9, whose
scan clock is less early at the ADC side, has -0.008 ns.

2.4 Global Routing
------------------

G5 did not converge. The extra iterations restarted five times, each ending
lower, and the stage stopped with 3 overflowing edges:

::

    congestion report at iteration 25 of each round: 781, 48, 6, 9, 3 edges
    [ERROR GRT-0116] Global routing finished with congestion.
    Elapsed time: 1:01:40

The overflow sits at the mouths of the engine channels: at x 1,951 to 1,966
um beside the channel memory's left edge, and at x 511 um beside the lower
traceback macro, both between memory row 1 and the macros above it. R1's
global routing (G4) converged in 10 minutes on the same floorplan with a core
30 um narrower (2,509.92 against 2,540.16 um, which the synthesized area of
S2 selects) and about 1,200 fewer buffers. The stock tree of C9 behaved the
same way, so the trunk's wires are not the cause. The flow now accepts the
last few overflowing edges and leaves them to the detailed router. The
incremental global routing after each repair step runs the same rounds
again, which takes G6 and G7 past an hour.

2.5 ECO Stage
-------------

``make eco`` extracts the routed chip with the kit's OpenRCX rules and the
cut resistances that sign-off uses, repairs slew, setup and hold with those
parasitics, and routes the changed nets again. On R1 (E0) the repair took
setup from -3.17 ns (TNS -376.5) to -0.749 ns, where the worst path, the
detoured demod_read_data[11], stopped with RSZ-0075. It then touched 4,038
nets and removed 3,003 routed wires. The incremental global routing that
follows had not ended after 110 minutes, in the same rounds of extra
iterations as G5, and was stopped. A first attempt without the layer
settings of the global-route stage was stopped as well. The stage has
therefore not produced a routed database.

2.6 Seal Ring, Fill and Density
-------------------------------

F0 ran ``make finish-gds`` (12 minutes) and ``make density`` (32 minutes)
on R1's GDS. The kit's density deck fails:

::

    Metal2     Density % = 26.92%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M5Fil.h', 'M2Fil.h', 'M3Fil.h', 'M4Fil.h', 'M2.j'}

The kit's filler script places its squares on one fixed grid, which rarely
meets the gaps between routed wires, so it added about 1% of Metal2 in the
sparsely routed north of the core, and 20 windows of 800 um there stayed
under 25% on Metal2 (12 to 11 on Metal3 to Metal5). None lies over the SRAMs
or the pad ring. The finishing script now fits 2 um and then 1 um squares
into the free space of Metal2 to Metal5 before the kit's filler runs, with
half the fill spacing built into each fill cell. F1 passes the density deck
with no marker, and the kit's Metal-filler table finds nothing on the whole
chip. The figures are given below, in percent.

========== ============ =========== ================== =================
Layer      Global, F0   Global, F1  Worst window, F0   Worst window, F1
========== ============ =========== ================== =================
Metal2     26.92        35.55       12.3               27.4
Metal3     40.48        49.30       15.3               27.8
Metal4     40.68        51.78       14.7               31.5
Metal5     40.04        55.11       13.1               37.5
========== ============ =========== ================== =================

Metal2 passes its global minimum by 0.55 points only. Activ (36.12%) and
GatPoly (15.21%) are close to their minimums as well. The worst windows are
recounted on the deck's window grid. The rest of the main deck has not run on
a filled chip.

3 Figures
=========

The figures are read with the project's own scripts at the slow corner, one
corner per session, with placement parasitics after the tree. They are given
below.

========================================= ========== ========== ==========
Figure                                    C7 (R1)    C8         C9
========================================= ========== ========== ==========
core_clk setup, ns                        -0.554     -0.770     -0.008
core_clk hold, ns                         0.056      0.050      0.078
ADC lanes functional setup, ns            2.44       0.010      -0.593
Shift hold, slow, ns                      -2.33      0.050      0.078
Shift hold, fast, ns                      not read   -0.126     -0.312
core_clk insertion, slow, ns              3.01-3.66  2.79-3.40  2.88-3.52
core_clk skew, slow, ns                   0.647      0.615      0.640
scan_clk skew, slow, ns                   not read   1.384      0.927
========================================= ========== ========== ==========

4 Other Checks on R1
====================

The sign-off decks on R1 (``--only drc,lvs,ir,routing``, on R1's GDS without
seal ring and fill) gave the following lines.

::

    ERROR drc          2 of 3 items passed, 11550 s
            error run: klayout had not finished after 180 minutes (patience = 3
            triples every time-out); see .../drc/extra4.log
    FAIL  routing      5 of 6 items passed, 736 s
            fail top_layer: 53 nets above Metal5: adc_d[0] on TopMetal2 at 105.000 1901.000 um, ...
    PASS  ir           2 of 2 items passed, 1232 s
    PASS  lvs          26 of 26 items passed, 1519 s

The deck that did not end holds only the kit's latch-up rules LU.c and LU.c1,
run flat on one thread. The deck's other parts ended: the front end and the
wells found nothing, and the back end marked Pad.fR (recommended metal exit
length at the pads, 1,152 markers) and TM2.bR (1). The density part marked
the unfilled chip. The 53 nets of the routing check are the ports, each a
bond pad on TopMetal2. The own check
``make signal-layers`` reads every wire and via of every signal net of R1
and finds none above Metal5, and passes the 53 port pins as bond pads; with
Metal4 as the top layer it fails on the Metal5 wiring, as it must. The
crossings check passed in both modes on R1's netlist with the new entries.

The lane table on R1's extracted parasitics passes at the fast corner and
fails at the slow one on the DAC clock-to-out spread:

::

    FAIL DAC spread late 1.293 ns is over 1.0 ns, from dac_d[3] to dac_dci
    LANE TABLE FAIL slow, 1 misses

Every DAC lane keeps its window (setup 3.29 to 3.36 ns, hold 1.75 to 1.84 ns),
and every ADC lane meets with 2.5 ns or more.

5 Not Done
==========

No routed database of the frozen RTL exists yet, so the whole sign-off has
not run on it, and the ECO and the fill do not yet serve a routed chip.
