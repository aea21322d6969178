.. ============================================================================
.. 2026-12-27-run16.rst    Run 16, the core_clk tree at its causes
.. ============================================================================

===================================================
Run Record: Run 16, the core_clk Tree at Its Causes
===================================================

1 Runs
======

Runs 13, 14 and 15 share one clock tree, run 13's, and differ only in their
ECO rounds. Their own clock report missed core_clk insertion (3.573 ns
against 3.5 at the slow corner, run 15) and skew (1.671 ns against 0.6).
Run 16 measures that tree segment by segment and changes it at its causes.
Every run of this record starts from one synthesis and placement on 15
threads (commit 4d0fdc6), in a build folder that began empty. Their keys
equal those of the release build of section 6, which rebuilt them from its
own empty folder with the same result. The tree attempts ran in clones that
took that placement by its stage keys.

===== ================ ======================================================= ==========================
Run   Stage            Change                                                  Result
===== ================ ======================================================= ==========================
S8    Synthesis        Run 15's RTL and flow, 15 threads                       as S7
P14   Placement        as P13                                                  -0.025 ns, hold 0.013 ns
C18   Clock tree       Run 13's tree on P14                                    core_clk 2.172 to 3.506 ns
G18   Global route     as G17                                                  core_clk 2.111 to 3.719 ns
C19   Clock tree       ACS fence under five gate copies on the tap's own       stopped in the balance
                       input net                                               (target 3.768 ns)
C20   Clock tree       H-tree centre at the north nodes' height, ACS fence     core_clk 2.850 to 3.210 ns
                       under five copies on a buffer of its own, SRAM clocks
                       on register leaves, read registers at the macro pins
G20   Global route     C20                                                     core_clk 2.894 to 3.814 ns
C21   Clock tree       C20 with every gate share cut into compact parts of     stopped in the balance
                       at most 96 and one feeder buffer per tap                (target 3.532 ns)
C22   Clock tree       C21 with trunk and branch buffers at most 1,400 um      stopped in the balance
                       apart                                                   (target 3.631 ns)
C23   Clock tree       meant as C20 with the gate copies at their tap; the     as C20, to the picosecond
                       copies stayed where C20 had them (section 4)
G20b  Global route     C20 with the clock-pin slew repair of global routing    core_clk 2.894 to 3.631 ns
                       (first start of the release build, section 6)
C24   Clock tree       C20 with a buffer in each gap of memory row 1 on the    core_clk 2.844 to 3.262 ns
                       south branches
G24   Global route     C24                                                     core_clk 2.892 to 3.522 ns
C25   Clock tree       C24 with every gate copy beside the buffer that its     core_clk 2.846 to 3.262 ns
                       clock comes from, and the read registers moved with
                       the buffers before them
G25   Global route     C25                                                     core_clk 2.918 to 3.554 ns
C26   Clock tree       C24 with a gate's registers kept on their own side of   core_clk 2.782 to 3.206 ns
                       row 1 and hold repaired after the slew buffers
                       (release build, commit eb6c6c8)
G26   Global route     C26                                                     core_clk 2.809 to 3.282 ns
R26   Detailed route   G26, antenna repair and fill                            core_clk 2.611 to 3.205 ns,
                                                                               extracted; 0 markers
E26   ECO              first ECO start on R26, commit eb6c6c8                  stopped in repair (RSZ-3006,
                                                                               held clock gate)
E27   ECO              round 1 of commit eb10a60 on R26                        setup -0.87 to 0.06 ns
E27b  ECO              round 2                                                 setup -0.03 to 0.14 ns
E27c  ECO              round 3                                                 setup 0.10 to 0.05 ns
SO10  Sign-off         make signoff on commit 76549fa, after final, GDS and    SIGNOFF OPEN, 27 passed;
                       density                                                 core_clk 2.643 to 3.190 ns
RL4   Release run      signoff run --release, commit 2b60fbc                   SIGNOFF FAIL, 28 passed;
                                                                               figures as SO10
SO11  Sign-off         make signoff again on commit 2c222d2                    as SO10
===== ================ ======================================================= ==========================

Core_clk figures are the own clock report (``make timing``) at the slow
corner, earliest to latest sink, SRAM clock pins included, on the calibrated
placement estimate after the tree step and on the global-route estimate after
global routing. The balance target of the stopped runs is the tree step's
own figure (FLW-0935), read with the flow's constraints, about 0.4 ns above
the own report's at the same sinks.

2 Measurement
=============

Run 15's routed database and sign-off's parasitics of it were not on this
machine, whose build cache started empty. The segments were therefore read on
C18 and G18, which repeat run 13's tree step and global route (C17: setup
-0.014 ns after the tree; G18 reads 3.719 ns at the latest sink, as run 13's
global route did). ``make clock-segments`` gives the delay of each segment of
the budget at the earliest and the latest sink of every subtree, a tap's
registers or a gate copy's. A segment ends at the output of its last buffer,
so each carries the wire after it, and the balance buffers and the gate count
their own arcs only. The ranges over the subtrees at the slow corner are given
below in ns, against the budget of the Floorplan and Clocking document,
section 6.4.

============ ======= =============== =============== ===============
Segment      Budget  C18, tree step  G18, global     C20, tree step
                                     route
============ ======= =============== =============== ===============
Pad          0.4     0.440           0.435           0.440
Trunk        0.8     1.010           0.912           0.832
H-tree       0.6     0.68 to 0.94    0.74 to 0.98    0.62 to 0.97
Balance      --      0.15 to 0.68    0.16 to 0.70    0.17 to 0.77
Clock gate   0.3     0.21 to 0.47    0.21 to 0.52    0.21 to 0.37
Leaves       0.7     0.26 to 0.85    0.28 to 1.06    0.26 to 0.73
Latest sink  3.5     3.506           3.719           3.210
============ ======= =============== =============== ===============

The H-tree row adds the three levels and the tap buffer. Without its balance
buffers, a tap's registers reach their clock at 2.55 to 2.92 ns in C18. The
latest sink of the tree step is a register of the ACS fence, whose 642
registers hang on one copy of the regenerator's gate: 0.47 ns in the gate,
which drives the root of a tree for all of them, and 0.76 to 0.85 ns in its
leaves. That subtree sets the balance target, and every other subtree gets
0.15 to 0.68 ns of delay buffers to meet it. Of the 0.71 ns by which the
latest sink passes the budget's 2.8 ns, 0.04 ns lie in the pad, 0.21 ns in
the trunk, 0.14 ns in the H-tree, 0.17 ns in the gate and 0.15 ns in the
fence's leaves. The earliest sinks are the clock pins of three symbol-buffer
macros, 2.11 to 2.21 ns, hung beside the H-tree's level-3 nodes, which drive
only gate copies and so counted as leaves. Global routing adds 0.21 ns at
the latest sink, a register of a regenerator copy whose leaf net was routed
long (1.06 ns of leaves).

3 Cause and Fix
===============

C20 changes four things.

- The H-tree's centre stands at the height of the north nodes, 2,136 um,
  instead of the core's centre. From the north-east pad this shortens the
  trunk from 2,524 to 2,013 um (three buffers instead of four) and the north
  branches alike, and lengthens only the south branches into the engine
  channel, whose taps carry the smallest leaf trees.
- The ACS fence's registers are cut along its longer side into five parts of
  at most 160, each under a gate copy of its own, and the five copies share
  one buffer at the fence's middle, fed from the input of the nearest tap.
  C19 hung the copies on the tap's input net directly: that net then carried
  the fence's length of wire, and the tap's own registers came 0.32 ns later.
- Each SRAM clock pin hangs on a copy of the nearest leaf buffer that drives
  registers, so it is balanced with the registers of its own tap. Where the
  macro's clock is gated, the leaves of every copy of the gate count.
- Each register whose D is driven straight from a macro output is moved in
  front of that pin before the tree is built (208 registers). The macros'
  read data arrives 7.4 to 7.6 ns after their clock at slow, so these paths
  lose the 1.3 ns of early clock that three macros had. The tree step's
  repair met them: the latest read-data path had 0.003 ns of slack after it.
  On G24's global routes, with the functional constraints at slow, the worst
  path from each macro's clock has the slack given below, so no pipeline
  register is needed.

  ================================ =========== =====================================
  Macros                           Slack (ns)  Worst endpoint
  ================================ =========== =====================================
  Symbol buffers, six              0.102 to    read_data_q of buffer 2, bank 1
                                   0.457
  Traceback 0 and 1                2.332,      traceback read_data
                                   3.217
  Channel memory                   1.404       channel_read_data[47], after logic
  ================================ =========== =====================================

At the tree step C20 meets both limits and both aims of 3.2 and 0.35 ns but
by 10 ps each: core_clk reaches its sinks from 2.850 to 3.210 ns at slow
(spread 0.360) and from 1.331 to 1.492 ns at fast (0.161). Setup reads
-0.098 ns and hold 0.120 ns at slow before global routing, against C18's
-0.014 and 0.154 ns.

4 Runs That Did Not Help
========================

C21 cut every gate share into compact parts of at most 96 registers and fed
each tap's copies from one buffer at their middle. The extra buffer cost
more than the smaller trees saved: the transform engine's gated subtrees in
the channel reached 3.44 ns at balance time, against 3.18 ns in C20. C22
added trunk and branch buffers only every 1,400 um: on the placement
estimate, whose clock wire has six times a routed trunk net's resistance,
every tap came later, and the target rose to 3.631 ns. Both were stopped in
the balance.

C23 was to place every gate copy beside the buffer that its clock comes from,
since a copy at the middle of its registers hangs up to 300 um of wire on
its tap's input net (the level-3 segment of the gated subtrees reads up to
0.75 ns in C20, against 0.14 to 0.24 ns for the taps). A later line of the
script set the copy's place back to the middle of its registers, so C23 ran
C20's tree again: every balance figure equalled C20's to the picosecond.
The idea ran again as part of C25 (section 5).

5 Global Routing
================

G20 gives core_clk 2.894 to 3.814 ns at slow, which misses both limits. The
trunk is faster than at the tree step (0.751 ns), but the south branches
took 0.63 to 0.72 ns, against 0.44 ns at the tree step, and two leaf nets of
the transform engine's gated trees in the channel 0.87 and 1.03 ns. The
branch net that crosses memory row 1 in one piece, from a repeater above the
row at 1,501 um to the node in the channel at 862 um, has global-route guides
of 2,534 um over a 645 um span. The gaps between the row's macros are 60 um
wide, and every wire between the engine channel and the north band passes
through them. G18's crossing, split by a repeater inside the gap, had 979 um
of guides over 388 um. Setup after the global route's repair reads -0.010
ns, hold 0.173 ns at slow and 0.050 ns at fast, with no overflow.

The clock-pin slew repair of global routing (``flow/clock_sink_buffers.tcl``)
puts a buffer at the middle of each group of sinks whose slew passes 0.2 ns
at slow, on a leaf net that global routing drew long. On C20 it buffered
five such groups, three of them on the transform engine's gated trees, and
the latest sink came down to 3.631 ns (G20b). C24 adds a buffer in each gap
at the row's mid-height, so that each net crosses only half the row. Its
south branches took 0.54 ns at global routing, against 0.72 ns in G20, and
the latest sink read 3.522 ns. Hold then read 0.002 ns at slow and -0.019 ns
at fast, because the slew buffers of global routing come after the stage's
own repair and move their sinks' clock. C25 placed every gate copy beside
the buffer that its clock comes from and moved the read registers with the
buffers that placement had put before them (320 registers and 217 buffers):
the gated trees' balance medians moved by less than 50 ps, setup read -0.202
ns after the global route's repair, and the latest sink 3.554 ns.

The figures of the global routes at both corners are given below, in ns.

====== ============================ ============================ =========== ===========
Run    core_clk slow (spread)       core_clk fast (spread)       Setup slow  Hold fast
====== ============================ ============================ =========== ===========
G18    2.111 to 3.719 (1.608)       0.914 to 1.727 (0.814)       -0.011      0.027
G20    2.894 to 3.814 (0.920)       not read                     -0.010      0.050
G20b   2.894 to 3.631 (0.737)       1.222 to 1.664 (0.443)       -0.010      0.050
G24    2.892 to 3.522 (0.630)       1.233 to 1.588 (0.355)       -0.065      -0.019
G25    2.918 to 3.554 (0.636)       1.236 to 1.550 (0.314)       -0.202      0.018
G26    2.809 to 3.282 (0.473)       1.184 to 1.424 (0.240)       0.024       0.023
====== ============================ ============================ =========== ===========

In G20, G20b, G24 and G25 the latest sink is u_fft_engine.u_butterfly/
upper_real_q[4], the register that was also the latest of runs 14 and 15.
It stands just above memory row 1, but the transform engine's gate has too
few registers above the row for a copy of its own there, so the register
joined a share below the row, and its leaf net crosses the row through a
gap (0.94 ns of leaves in G24). The next latest in G24 are a register of the
regenerator's label writer at 3.442 ns (0.87 ns of leaves) and one of the
engine's read addresses at 3.380 ns.

6 Release Build
===============

The release build is one ``make signoff`` in a clean clone with an empty
build folder, on the flow's pinned 15 threads. Its first start, on commit
577e251 (the tree of C20), built synthesis, the floorplan and placement in
32 minutes, with the same stage keys as S8 and P14, then the tree step and
global routing (G20b), and was stopped in detailed routing when the tree
changed. The same clone was then moved to commit eb6c6c8 and ``make signoff``
started again at 07:29. Its flow check found synthesis, the floorplan and
placement current and rebuilt everything from the tree step on. The tree of
eb6c6c8 is C24's, with two changes: a gate's register that has no larger
share on its own side of row 1 keeps its own tap, and hold is repaired again
after the slew buffers of global routing.

At the tree step (C26) core_clk reaches its sinks from 2.782 to 3.206 ns at
slow (spread 0.423) and from 1.304 to 1.480 ns at fast (0.176); setup reads
-0.061 ns and hold 0.176 ns at slow. On the global routes (G26) it reaches
them from 2.809 to 3.282 ns at slow (0.473) and from 1.184 to 1.424 ns at
fast (0.240), within both limits at both corners, with no overflow, setup
0.024 ns and hold 0.132 ns at slow and 0.023 ns at fast. The slew repair of
global routing buffered two sink groups, and the hold repair after it ran.
The transform engine's register of runs 14 to G25 now hangs on its own side
of row 1, and the latest sink is a register of tap 0, 0.77 ns of whose
3.28 ns are balance buffers. The aims of 3.2 ns and 0.35 ns at slow are met
by neither the tree step nor the global routes. scan_clk's rising edge reads
0.474 ns, and the other domains are as in run 15 (adc_dco 0.153 ns, conv_clk
0.021 and 0.056 ns, spi_sck 0.007 ns at slow). The tree step took 29
minutes and global routing 29, and detailed routing started at 08:32, 63
minutes after the restart.

Detailed routing took 46 minutes with its antenna repair and ended with 0
router markers. The first ECO round's clock report on the routed chip, with
the flow's extraction (sign-off's rules and cut resistances), gives the
first routed figures of the new tree:

======== ==== ====== ====================== ======================
Clock    Edge Sinks  Slow: first to last    Fast: first to last
                     (spread), ns           (spread), ns
======== ==== ====== ====================== ======================
core_clk rise 10,107 2.611 to 3.205 (0.594) 1.144 to 1.541 (0.397)
adc_dco  rise 537    1.203 to 1.353 (0.150) 0.498 to 0.572 (0.074)
adc_dco  fall 13     2.100 to 2.119 (0.019) 0.879 to 0.894 (0.016)
conv_clk rise 204    1.191 to 1.210 (0.019) 0.493 to 0.511 (0.018)
conv_clk fall 2      1.893 to 1.970 (0.078) 0.763 to 0.822 (0.059)
spi_sck  rise 82     1.399 to 1.405 (0.007) 0.573 to 0.578 (0.004)
scan_clk fall 16     3.682 to 3.917 (0.235) 1.587 to 1.651 (0.064)
======== ==== ====== ====================== ======================

Every domain meets both limits, and the round went on to its repair.
core_clk's spread at slow lies 6 ps under its limit: the earliest sink is
u_demodulator.u_capture/multiplier[0] at 2.611 ns and the latest a register
of the regenerator's label writer (u_position/data_carrier_b[10]) at 3.205
ns. Run 15's tree read 1.901 to 3.573 ns (1.671) on sign-off's parasitics
after its ECO rounds. The ECO rounds, the final database, the GDS and
sign-off of this build follow in sections 7 and 8.

The first ECO round then stopped in its design repair: the round held every
driver of a clock net, the clock gates among them, and a held cell's inputs
cannot be buffered (``RSZ-3006`` on net16759, whose load is
u_fft_clock_gate.u_cell/SCE). Commit eb10a60 holds only the buffers and
inverters that drive clock nets. The clone was moved to it and ``make
signoff`` started again at 09:34; its flow check kept every stage through
detailed routing by its key and repeats the ECO from its first round.

7 ECO Rounds, Final Database and GDS
====================================

The three ECO rounds of commit eb10a60 ran on R26 from 09:31 (E27, E27b and
E27c). Each round extracts its base in a session of its own, runs the own
clock report on it with the flow's extraction at both corners and stops on a
miss, and then repairs with every clock net and every buffer or inverter
that drives one held. Figures are the round's own, at slow, on its
extraction:

====== ================ ================ ======================= ======================= ===================================
Round  Before repair    After repair     core_clk at slow        core_clk at fast        Repair
       setup / hold, ns setup / hold, ns on the base, ns         on the base, ns
====== ================ ================ ======================= ======================= ===================================
E27    -0.87 / -0.06    0.06 / 0.05      2.611 to 3.205 (0.594)  1.144 to 1.541 (0.397)  103 cells resized, 87 buffers
                                                                                         in 247 nets, macro-pin buffers
E27b   -0.03 / 0.05     0.14 / 0.05      2.650 to 3.165 (0.515)  1.164 to 1.512 (0.348)  4 macro-pin buffers, 39 cells
                                                                                         resized, no hold miss
E27c   0.10 / 0.05      0.05 / 0.05      2.636 to 3.190 (0.555)  1.164 to 1.530 (0.366)  4 SRAM-output buffers, 1 hold
                                                                                         buffer
====== ================ ================ ======================= ======================= ===================================

TNS before the first round was -30.93 ns. The worst path of R26 ran from
u_regenerator.u_label_writer.u_position/data_carrier_b[1] (clock at 3.077
ns) to carrier_c[9] of the same unit (clock at 2.522 ns, 0.188 ns of
reconvergence credit): 0.555 ns of skew inside one unit, and a buf_4 driving
0.417 pF at the start of the data path. Slew reached 2.99 ns (limit 1.0) on
the 12-pin net of u_acs_array/path_metric[297], driven by an sdfrbpq_1 and
spanning 414 by 518 um with four antenna diodes of the router's repair.
G26 read setup 0.024 ns on the same placement and tree, so the global
route's repair did not see either. The cause of the difference was not
found; the first round repaired both.

Detailed routing after each round ended with 0 router markers. One antenna
net remained after R26 and after the first round, and none after the second
and third. The check after the third round, on its global-route parasitics,
read core_clk 2.809 to 3.351 ns at slow (0.543) and 1.184 to 1.507 ns at
fast (0.323) and passed.

Stage times of the release build on 15 threads: synthesis to placement 32
minutes, the tree step 30, global routing 31, detailed routing 49 with fill,
the first ECO round 29 (after its restart on eb10a60), the second 27, the
third 10, the clock and slack reports 4, the final database 11, the GDS 10
and the density check 11: about 4 hours from the empty folder to the
density check, without the restarts.

8 Sign-Off of the Release Build
===============================

The final database, the GDS with seal ring and fill, and the density check
were written by 11:09. The session then ended during sign-off, and ``make
signoff`` was started again on commit 76549fa, which differs from eb10a60 in
documents only: its flow check found every stage current, the RTL checks
(four-state reset, both feedback runs) ran beside it, and sign-off run SO10
took 64 minutes (LVS last, at 3,852 s), with the scan flush and the signal
layer check beside it. Its verdict:

::

    SIGNOFF OPEN richmond_chip (not signed off): 27 passed; open: mutants,
    routing; not applicable: frozen, rebuilt, levels, faults, record

The two open items are the rows of signoff/pending: the mutants (25 of 30
caught, the same five survivors) and the top_layer item of routing, which
counts the 53 bond pads on TopMetal2 as signal routing (run again here with
the same result). Every other check passes, electrical, slack, clocks, IR,
DRC and LVS among them.

The own clock report on SO10's database and parasitics (``make timing`` of
``make signoff``) passes in both modes at both corners:

======== ==== ====== ====================== ======================
Clock    Edge Sinks  Slow: first to last    Fast: first to last
                     (spread), ns           (spread), ns
======== ==== ====== ====================== ======================
core_clk rise 10,107 2.643 to 3.190 (0.546) 1.164 to 1.529 (0.366)
adc_dco  rise 537    1.204 to 1.356 (0.152) 0.499 to 0.575 (0.076)
adc_dco  fall 13     2.101 to 2.118 (0.017) 0.880 to 0.894 (0.014)
conv_clk rise 204    1.190 to 1.205 (0.016) 0.488 to 0.503 (0.015)
conv_clk fall 2      1.892 to 1.965 (0.073) 0.763 to 0.818 (0.055)
spi_sck  rise 82     1.397 to 1.406 (0.009) 0.569 to 0.578 (0.009)
scan_clk rise 10,930 2.643 to 3.190 (0.546) 1.164 to 1.529 (0.366)
scan_clk fall 16     3.682 to 3.911 (0.229) 1.588 to 1.647 (0.059)
======== ==== ====== ====================== ======================

Before (run 15, SO9, same report) core_clk read 1.901 to 3.573 ns (1.671)
at slow and 0.853 to 1.699 ns (0.845) at fast. The earliest sink at slow is
u_demodulator.u_capture/multiplier[0], no longer an SRAM clock pin, and the
latest u_regenerator.u_label_writer.u_position/data_carrier_b[10], a
register leaf of its tap with no ECO buffer before it. The report's budget
line reads pad 0.431 ns, trunk 0.508 ns and H-tree 1.066 to 1.513 ns over
the 16 taps at slow. The aims of 3.2 ns and 0.35 ns are not met at slow
(3.190 ns meets the first, 0.546 ns misses the second); both limits are met
with 0.31 ns and 0.054 ns to spare.

Sign-off's figures of SO10, at slow, typical and fast:

===================== ========================= =========================
Figure                func, ns                  shift, ns
===================== ========================= =========================
Setup                 0.100 / 2.647 / 2.758     5.551 / 9.018 / 10.825
Hold                  0.172 / 0.107 / 0.052     0.172 / 0.103 / 0.050
Recovery              2.636 / 5.248 / 5.869     12.595 / 13.611 / 14.143
Removal               0.863 / 0.443 / 0.208     2.389 / 1.392 / 0.841
===================== ========================= =========================

Setup at slow per domain: core_clk 0.100 ns (traceback trace_state[2] to
trace_state[1]), adc_dco 2.464, conv_clk 2.023, dac_dci 3.118 and spi_sck
5.526 ns. Clock-pin slew 109 ps at typical (limit 150). The lane table on
SO10's parasitics passes at both corners: worst ADC setup 2.964 ns and hold
2.428 ns at slow, spread 0.128 ns; DAC clock-to-out spread 0.775 ns at slow
and 0.292 ns at fast (limit 1.0; run 15: 0.740 and 0.280). The scan flush
passes on all 8 chains (10,911 flops), and the signal-layer check finds no
signal or clock wire above Metal5. Logic cells 91,957 (limit 99,000), placed
cells 111,527, cell area 1.705 mm2, signal wire 7.38 m with 803,480 vias,
power 122.2 mW at the workload (clock 40.7 mW, pads 32.4 mW), static IR
drop 0.66% (7.9 mV), die 10.569 mm2. Against run 15 the cell area grew by
6,200 um2 and the wire by 86 mm, mostly the gate copies, the fence buffers
and the moved read registers.

``--record`` wrote runs/signoff.csv from SO10: setup 0.100 ns (run 15:
0.116), hold 0.050 ns (0.046), power 122.2 mW (121.7).

The release run RL4 (``signoff run signoff/richmond_chip.toml --release
--out build/signoff/release``) ran alone in the same clone on commit
2b60fbc, which adds SO10's runs/signoff.csv, the lane table, the layout
picture and signoff/pending without its clock row. It took 66 minutes (LVS
at 3,967 s) and read:

::

    SIGNOFF FAIL richmond_chip (not signed off): 28 passed; failed: mutants,
    routing; not applicable: frozen, rebuilt, levels, faults

The record check passes (19 of 19 against SO10's runs/signoff.csv), and 98
of its 99 figures equal SO10's; the other is the bench's simulation time
(23.3 s against 26.1 s). The two failed items are the two rows of
signoff/pending, which the release bars do not accept. ``make handoff
HANDOFF_SIGNOFF=build/signoff/release`` then wrote every hand-off view from
RL4 in 51 seconds.

``make signoff`` was then run once more in the same clone on commit
2c222d2, whose changes after 2b60fbc are documents only (SO11). Its flow
check found every stage current; sign-off gave the verdict of SO10 (SIGNOFF
OPEN, 27 passed, open mutants and routing) in 65 minutes (LVS at 3,913 s),
its figures equal RL4's but for the bench's simulation time, its
``--record`` left runs/signoff.csv unchanged, and every own check passed
again with the same clock report (core_clk 2.643 to 3.190 ns at slow, 1.164
to 1.529 ns at fast).
