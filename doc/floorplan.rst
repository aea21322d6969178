.. ============================================================================
.. floorplan.rst    Floorplan, pad ring, power grid, clocks and routing
.. ============================================================================

========================================
richmond-ocr Floorplan Specification
========================================

1 Outline
=========

The chip is one flat level on a square die with a pad ring. The core is
sized from the synthesized netlist at a starting utilization of 52%, counted
as standard cells and macros over the core area. The side is

  side = sqrt((A_cells + A_scan + A_macros) / 0.52)

rounded to the nearest multiple of 30.24 um, which is a whole number of
sites (0.48 um) and of rows (3.78 um). A_cells leaves out the buffers that
synthesis inserts and the floorplan removes, and A_scan is the growth of
every flip-flop into its scan twin, which the floorplan step performs.

The figures of the synthesis of run 12 (commit 77719c9, tag rtl-freeze-3) are given below. They are written to
``build/flow/outline.mk`` by ``flow/floorplan.py outline`` before every
floorplan run.

=================================== ===============
Quantity                            Value
=================================== ===============
Cells without 7,326 buffers         1.2670 mm2
Scan twins of 10,935 flip-flops     0.1587 mm2
Nine SRAM macros                    1.9215 mm2
Core side                           2,540.16 um
Starting utilization                51.88 %
Die side                            3,251 um
=================================== ===============

The ring around the core is 355 um wide on each side: 70 um of seal-ring
offset, a 70 um bond pad, the 180 um I/O cell and 35 um for the core ring.
The core origin is moved to the site grid at (355.20, 355.32), and the die
side is rounded up to a whole micron so that every gap in the pad rows takes
whole fillers.

The outline is fixed at RTL freeze. From then on the side is given to the
floorplan step as ``make floorplan CORE_SIDE=2540.16``, and the utilization
is held to 52% within 1.5 points by the floorplan check (section 10).

2 Regions
=========

The repeat path runs west to east across the north band, close to the ADC
and DAC pads. The macros sit in the south, so the only long wires to them
carry the capture stream, the demodulator's pipelined reads and the tap
update. The regions are listed below in core coordinates from the south-west
corner.

================ ======================== ===============================================
Region           Position (um)            Contents
================ ======================== ===============================================
Memory row 0     y 0 to 385.37            Bank 0 of buffers 0, 1 and 2, pins north
Engine channel   y 385.37 to 627.48       fft_engine, buffer crossbar and read registers
Memory row 1     y 627.48 to 1,012.85     Bank 1 of each buffer, pins south
Decoder block    x 72.00, y 1,092.42 to   Traceback macros face to face, ACS array
                 1,577.86                 fenced between them
Channel memory   x 1,682.40, y 1,092.42   512x64 macro, pins north, demodulator above
North band       y 1,580 to the top       adc_port at the west pads, halfband stages,
                                          canceller and adaptation, spi_regs under the
                                          SPI pads, dac_port at the east pads
================ ======================== ===============================================

The decoder block and the channel memory stand 80 um above memory row 1,
where the architecture places them 20 um above it (y 1,030 to 1,500). The
two channels between the banks of row 1 open at x 866.93 to 926.88 um and
1,612.37 to 1,672.32 um. The lower traceback macro ends with its halo at
the first channel's west edge, and the channel memory starts with its halo
at the second channel's east edge, so that nets coming up either channel go
on north without turning. Both macros stood 150 um in from the core's edges
before, in front of the mouths, and every such net turned in the strip above
memory row 1. With a 20 um strip, global routing left 570 overflowing gcell
edges at the two mouths (run G3). With 80 um it converged, but detoured about
1,300 nets, clock leaves among them, and the routed chip missed setup by
2.64 ns (run E3). Soft placement blockages carry the two channels on to the
decoder block. The decoder block keeps its height of 485 um, so the fence
keeps its density, and the north band, 930 um high, is still higher than the
architecture's 800 um, because the core is larger.

3 Macros
========

``flow/floorplan.py place`` finds the macros by master and instance path and
writes the placement script that the macro placement step sources. The
placement of each macro is given below.

==================================== ======================= ======= =================================
Instance path contains               Master                  Orient  Position
==================================== ======================= ======= =================================
u_buffer{0,1,2}_bank0                2P_1024x32_c2_bm_bist   MX      Row 0, flush with the south edge
u_buffer{0,1,2}_bank1                2P_1024x32_c2_bm_bist   R0      Row 1, above its bank 0
u_regenerator .. u_traceback0        1P_256x64_c2_bm_bist    MX      Decoder block, lower
u_regenerator .. u_traceback1        1P_256x64_c2_bm_bist    R0      Decoder block, upper
u_demodulator .. u_channel_memory    1P_512x64_c2_bm_bist    MX      East of the second channel
==================================== ======================= ======= =================================

The two rows are centred in x with 60 um between banks. Every macro has a
10 um halo, and the rows are cut 10 um short of every macro, so no cell can
be placed in a keep-out. Soft placement blockages cover the four 60 um
channels between banks, because logic placed there blocks the routes into the
channel mouths. The clock tree and repair buffers may still use them.

The ACS array (``u_acs_array`` under the regenerator) is held in an
exclusive fence between the traceback macros, together with the ties and
buffers of the two traceback wrappers (``u_traceback0`` and ``u_traceback1``)
and the 128 traceback read registers (``read_data``), which sat north of the
upper macro before and sent every read bit across it.
The macros' pins face into the fence, and ties kept out of it were placed
beyond the macros, so that each of their nets crossed a macro where no
vertical track is free. The fence spans the whole rows between the halos and
runs the macros' length, and further east where its cells need it for a
density of 40% by cell area. At the latest synthesis it holds 9,347
instances in 1,334.4 by 223.0 um. Note that the global placer counts
93,275 um2 of fixed area in any region, wherever the region lies, and sees
the array's cells about 15% larger than their Liberty area, so it reports
the fence at 70%. Buffers that repair inserts into the array join the fence
before each detailed placement.

4 Pad Ring
==========

Each side has one row of pads between the corner cells, 2,611 um long at the
current die. Signal pads abut one another. Every gap next to a supply pad
gets an equal share of the spare row length in whole microns, because some
supply pads break the kit's rules where they abut another pad. I/O fillers
fill the gaps, and bond pads sit outside the I/O cells. The pad order of
each side is given below, from south to north on the west and east sides and
from west to east on the north and south sides.

====== =============================================================================
Side   Pads
====== =============================================================================
West   VSS, VDD, IOVSS, IOVDD twice, adc_d[0] to adc_d[5], adc_dco, adc_d[6] to
       adc_d[11], the last flush with the north-west corner
East   VSS, VDD, IOVSS, IOVDD twice, dac_d[0] to dac_d[5], dac_dci, conv_clk,
       dac_d[6] to dac_d[11], the last flush with the north-east corner
North  VSS, VDD, IOVSS, IOVDD, rst_n, spi_cs_n, spi_sck, spi_mosi, spi_miso, irq_n,
       afc_out, VSS, VDD, IOVSS, IOVDD, core_clk flush with the north-east corner
South  VSS, VDD, IOVSS, IOVDD, test_mode, scan_en, scan_in[0] to scan_in[7],
       scan_out[0] to scan_out[7], VSS, VDD, IOVSS, IOVDD
====== =============================================================================

The supply pads on the west and east sides all lie south of the converter
lanes. At the current die the ADC lanes face core y 1,506 to 2,546 and the
DAC lanes core y 1,426 to 2,546. The channel memory ends at y 1,283.76,
below every DAC lane. The upper traceback macro reaches y 1,577.86 with 62
um to the west edge, so the capture registers of the lowest ADC lanes stand
beside it or just above it.

5 Power Grid
============

VDD and VSS reach the core from eight pads of each on the four sides. The
grid layers are listed below.

========================= =========== ========== ========= ====================================
Layer                     Direction   Width      Pitch     Use
========================= =========== ========== ========= ====================================
Metal1                    horizontal  0.44 um    3.78 um   Cell rails
TopMetal1                 vertical    4.0 um     75.6 um   Core stripes, via stacks to Metal1
TopMetal2                 horizontal  4.0 um     75.6 um   Core stripes
TopMetal1 and TopMetal2   ring        10.0 um    13 um     Core ring, 5 um from the core,
                                                           joined to every supply pad
Metal5                    horizontal  2.0 um     40 um     SRAM grid over each macro
========================= =========== ========== ========= ====================================

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run north-south on
Metal4. The Metal5 stripes cross them with vias and reach TopMetal1 above.
A VDD and a VSS stripe stand 20 um apart, so about 42 Metal5 tracks between
them stay free for the signals that cross the macros. Signals route on
Metal2 to Metal5, and only Metal5 crosses an SRAM.

6 Clocks
========

6.1 Sources
-----------

core_clk enters at the north-east pad. The test multiplexers
``u_adc_clock_mux``, ``u_conv_clock_mux`` and ``u_spi_clock_mux`` beside the
top's pads select the core_clk pad's clock for the converter and SPI domains
when test_mode is 1. The reset synchronisers pass rst_n straight through in
the same mode. Three clock gates (sg13g2_slgcp_1) drive the transform
engine's butterfly and twiddle logic, the regenerator and the adaptation
unit. The falling-edge registers of the converter and SPI domains sit behind
an inverter each.

6.2 Tree
--------

The core_clk tree has its own trunk and H-tree (``flow/clock_trunk.tcl``),
and the tree builder makes only the leaf trees below its taps. The trunk runs
from the north-east pad through sg13g2_buf_16 buffers at most 700 um apart
to the H-tree's centre, which stands at the core's centre line in x and at
the height of the north nodes in y (2,136 um on the placement of run 16).
From the pad, every step north of the core's centre shortens the trunk and
the north branches alike and lengthens only the south branches, whose taps
carry the smallest leaf trees: the trunk is 2,013 um with three buffers,
against 2,524 um with four at the core's centre. A four-level H-tree below
it ends in 16 taps, eight in the north band and eight in the engine channel,
which it reaches through the gaps between the row-1 macros. The gaps are
60 um wide and carry every north-south wire of the engine channel, so each
south branch has a buffer in its gap at the row's mid-height: crossing the
whole row in one net, a branch was routed over 2,534 um for a 645 um span.
Every register takes the nearest tap on its own side of memory row 1, so
that no leaf tree crosses the macros. A tap's registers are cut into pieces
like a gate's share (below): the piece nearest to the tap stays on it, and
every other piece gets a branch of its own whose net the tree builder
treats as a tap's. On the placement of run 20 these are 85 registers of tap
2 south of the fence and 23 of tap 10 below the channel memory, whose leaf
tree had crossed the macro to them. Each clock gate is copied once for every tap that has at
least 16 of its registers nearest, once more for every further piece of
such a share (below), and once more for every further 320
registers of such a piece, cut along its longer side. A gate's registers
with no such share on their own side of row 1 keep their own tap all the
same. A share is cut into pieces at every strip free of its registers that
is wider than 100 um, across y and then across x, so that registers on
either side of a memory or of the ACS fence never come under one copy; a
piece of fewer than 16 registers joins the nearest larger piece of its
share. The piece nearest to the tap takes its clock from the net that feeds
the tap, beside the tap's own buffer. Every other piece gets a branch of its
own (``clkbuf_piece_*``) from the nearest point of the H-tree's nets on its
side of row 1, with a buffer at that point where it lies more than 200 um
away. On the placement of run 20 the regenerator's registers below
traceback memory 0 form two such pieces (109 and 121 registers) and the
adaptation unit's two more (70 and 27), all branched from the H-tree's
crossings of row 1. Without the pieces, one share held registers on both
sides of the traceback memories and the fence, its copies stood in the
fence, and the tree builder hung registers on leaf buffers up to 446 um
away (run 19). The ACS
fence's registers are cut along the fence's longer side into parts of at
most 160, each under a copy of its own, and those copies share one buffer
at the fence's middle (``clkbuf_fence_*``), fed from the input of the tap
nearest to it. With one gate per
unit on a branch of its own, the regenerator's tree spread over the west half
of the north band, six buffer levels deep, and its registers saw the clock
from 3.37 to 3.82 ns (run 9b, sign-off's parasitics), where a tap's registers
saw it 0.7 ns after the tap. Under one copy, the fence's 642 registers had
the latest tree of all and set the balance target (run 12). The clock
multiplexers' test inputs hang on
branches of their own from the corner. The adc_dco, conv_clk and spi_sck
trees start at their multiplexers beside the pads and stay local. With
``CLOCK_TRUNK=0`` the tree builder draws the whole core_clk tree itself, as in
the first routed run. The settings are given below.

=========================== =========================================
Setting                     Value
=========================== =========================================
Buffers                     sg13g2_buf_2, _4, _8 and _16
Trunk and H-tree buffers    sg13g2_buf_16, at most 700 um apart
Leaf clusters               at most 8 sinks within 60 um
Non-default rule            none from the tree builder
Trunk rule                  clock_trunk, twice the width and spacing
                            of every layer, on every net that drives
                            only buffers
Trunk layers                Metal4 and Metal5 at global routing
=========================== =========================================

The leaves stay within the fanout limit of 8 that the kit's Liberty sets on
every pin, clock pins included. Above the leaves the tree builder drove up to
18 buffers from one (run 9b), so every tree buffer with more than 8 loads
gets its loads split along x into groups of at most 8, each behind a buffer
of the same size (``clksplit_*``), before the balance. The trunk rule is set after timing repair,
because repair can stop on a net that carries one.

6.3 SRAMs, Fences and Balance
-----------------------------

The tree step in ``flow/clock_tree_pre.tcl`` and
``flow/clock_tree_post.tcl`` adds the following to the stock tree:

- Each register whose D is driven straight from a macro output is moved in
  front of that pin, beyond the halo, before the tree is built
  (``flow/read_registers.tcl``). The macros' read data leaves 7.4 to 7.6 ns
  after their clock at the slow corner, so that register must stand at the
  pin once the macro's clock is balanced with the registers.
- The SRAM clock pins are taken off their nets before the tree is built,
  because the tree builder would give the macros a tree of their own. Each
  macro then gets a leaf buffer of its own (``clkbuf_sram_*``), a copy of the
  nearest leaf that drives registers, driven from the same branch and placed
  in the first row in front of the pins. A buffer beside an H-tree node that
  drives only gate copies is no such leaf: three macros hung there saw the
  clock 1.3 ns before the registers up to run 15. Where a macro's clock is
  gated, the leaves of every copy of the gate count.
- The ACS fence is taken down while the tree is built and set up again,
  after the balance below, with the clock and delay buffers inside it. The
  legalizer keeps every cell outside a group out of its region, so the
  leaves of the ACS array would otherwise stand outside the fence, on
  average 160 um and at most 385 um from their registers.
- Each register more than 150 um from its leaf buffer moves to the nearest
  leaf of the same tree and depth that has room under the fanout limit and
  whose buffer lies within 150 um of it. The others get a buffer beside
  them (``clkbuf_far_*``), driven from the leaf buffer's input net or the
  nearest net of the same depth with room, and stay on their leaf where no
  such net has room, so that every register keeps the number of buffers
  between it and the tree's root. On run 20's first tree step a buffer hung
  on a gate copy's own net made its registers the earliest core_clk sinks,
  0.74 ns ahead of the copy's median, and one hung on a leaf net the latest.
- The taps' register trees and the gated trees of core_clk are balanced at
  the slow corner. Each one whose median arrival lies more than 80 ps ahead
  of the latest is given sg13g2_buf_4 buffers ahead of its root
  (``clkdelay_*``).

The SDC is then read again with ``::clock_tree_built`` set, which propagates
every clock, and setup and hold are repaired at both corners with a hold
margin of 0.05 ns. Two groups of paths are left out of this repair. With
both corners loaded in one session, the latency of the forwarded dac_dci
mixes them, and the DAC lanes read short where each corner alone meets. The
scan inputs are timed from the pin with no delay against a capture clock
about 3.5 ns later, and the hold repair would spend its iterations on them.

6.4 Insertion and Skew
----------------------

Insertion counts from the clock's port, so the pad is part of it, and is
read at every register, latch and SRAM clock pin with one corner loaded at a
time (``make timing``). Registers behind an inverter are listed on their
own, because the input pad delays a falling edge by up to 0.7 ns more than a
rising one at the slow corner. The budget of core_clk at the slow corner is
given below.

=================== ===========
Segment             Budget (ns)
=================== ===========
Pad                 0.4
Trunk               0.8
H-tree              0.6
Clock gate          0.3
Leaves              0.7
Total, limit 3.5    2.8
=================== ===========

Run 16 read the delay of each segment at the earliest and latest sink of
every tap and gate copy (``make clock-segments``, Run Record: Run 16, section
2). On run 13's tree the latest sink passed the total by 0.71 ns at the tree
step: 0.04 ns in the pad, 0.21 ns in the trunk (1.01 ns), 0.14 ns in the
H-tree, and 0.17 and 0.15 ns in the gate and leaves of the ACS fence's
gated tree, which set the balance target. Every other subtree then took
0.15 to 0.68 ns of delay buffers to meet it. The tree of section 6.2 takes
0.83 ns in the trunk and 0.75 ns on the global routes.

The skew target is 0.3 ns in each domain, against a limit of 0.6 ns. The
figures of run 7 after the tree are given below for both trees, on the same
placement (runs C8 and C9), read with placement parasitics.

======== ================ ====================== ======================
Clock    Tree             Slow: first to last    Fast: first to last
                          (spread), ns           (spread), ns
======== ================ ====================== ======================
core_clk own trunk (C8)   2.789 to 3.404 (0.615) 1.371 to 1.677 (0.307)
core_clk stock (C9)       2.878 to 3.518 (0.640) 1.406 to 1.808 (0.402)
scan_clk own trunk (C8)   2.020 to 3.404 (1.384) 0.952 to 1.677 (0.725)
scan_clk stock (C9)       2.591 to 3.518 (0.927) 1.371 to 1.808 (0.437)
======== ================ ====================== ======================

The own trunk meets the insertion limit and misses skew by 15 ps at the slow
corner. The stock tree misses both. In shift mode every register runs on
scan_clk, and the converter and SPI registers, whose trees start at the
multiplexers beside their pads, come up to 1.4 ns ahead of the core's. Balancing
them made the ADC lanes' shift-mode hold harder while the tester drove the
inputs at the edge. With the tester window of section 6.5 the test legs of
the multiplexers can be delayed alone, and the functional legs stay as they
are.

The routed chip of run 15 (release 1.0) gives the figures below, read by the
own clock report on sign-off's database and parasitics of sign-off run SO9,
with the SRAM clock pins and every register counted as sinks.

======== ==== ====== ====================== ======================
Clock    Edge Sinks  Slow: first to last    Fast: first to last
                     (spread), ns           (spread), ns
======== ==== ====== ====================== ======================
core_clk rise 10,107 1.901 to 3.573 (1.671) 0.853 to 1.699 (0.845)
adc_dco  rise 537    1.204 to 1.357 (0.153) 0.498 to 0.576 (0.078)
adc_dco  fall 13     2.102 to 2.119 (0.017) 0.880 to 0.894 (0.014)
conv_clk rise 204    1.182 to 1.203 (0.021) 0.482 to 0.502 (0.020)
conv_clk fall 2      1.864 to 1.965 (0.101) 0.754 to 0.820 (0.066)
spi_sck  rise 82     1.440 to 1.451 (0.010) 0.588 to 0.596 (0.008)
scan_clk fall 16     3.794 to 4.046 (0.251) 1.635 to 1.702 (0.067)
======== ==== ====== ====================== ======================

core_clk misses both limits, and scan_clk's rising edge, which reaches the
same sinks, follows it. The earliest sinks are the clock pins of three
symbol-buffer macros hung beside an H-tree node, whose read paths use the
early clock, and the latest at the slow corner is a register behind a clock
buffer that the first ECO round added for slew (Run Record: Run 14, Stage
Keys and Macro Buffers). Run 14 read 3.566 ns and 1.665 ns at the slow
corner; the third ECO round routed the trunk-rule nets afresh again. Every
other domain meets both limits.

The tree of section 6.2 gives the core_clk figures below at the tree step
and on the global routes, read by the own clock report on the calibrated
estimates, and on the routed chip.

====== ==================== ====================== ======================
Run    Stage                Slow: first to last    Fast: first to last
                            (spread), ns           (spread), ns
====== ==================== ====================== ======================
C26    Tree step            2.782 to 3.206 (0.423) 1.304 to 1.480 (0.176)
G26    Global route         2.809 to 3.282 (0.473) 1.184 to 1.424 (0.240)
R26    Routed, before ECO   2.611 to 3.205 (0.594) 1.144 to 1.541 (0.397)
SO10   Signed-off database  2.643 to 3.190 (0.546) 1.164 to 1.529 (0.366)
====== ==================== ====================== ======================

All four meet the limits, and none meets the skew aim of 0.35 ns at slow.
The latest sink on the global routes is a register of tap 0, behind 0.77 ns
of balance buffers. R26 is read on the flow's extraction of the routed chip
by the first ECO round, and SO10 on the database and parasitics of sign-off
run SO10, after the three ECO rounds of run 16 (Run Record: Run 16, sections
7 and 8). On SO10 every other domain meets both limits too: adc_dco 0.152
and 0.076 ns rising, conv_clk 0.016 and 0.073 ns, spi_sck 0.009 ns and
scan_clk falling 0.229 ns at slow, and the shift mode's scan_clk rising
edge reads as core_clk. The earliest sink is now a register
(u_demodulator.u_capture/multiplier[0]), not an SRAM clock pin, and the
latest a register leaf of the label writer with no ECO buffer before it.

6.5 Tester Inputs in Shift Mode
-------------------------------

In shift mode the tester forces every input 5 to 10 ns after the scan clock's
edge at the pins and strobes the outputs 10 ns before the next edge. The
5 ns cover the scan clock's insertion (at most 3.7 ns at the slow corner), so
the ADC lanes and rst_n reach their registers after the clock with margin and
need no delay for test. The shift-mode stage (``flow/shift_hold.tcl``) only
repairs hold with the shift constraints loaded alone, and the lanes keep
their functional setup margin and spread.

Up to run 9b, under a tester window that started at the edge, that stage put
sg13g2_buf_1 cells on the pad outputs of adc_d and rst_n until their hold and
removal slack reached 0.35 and 0.8 ns at the slow corner. Those cells are
gone.

7 Routing
=========

Signals route on Metal2 to Metal5. The SRAMs block Metal1 to Metal4, so only
Metal5 crosses them, between the stripes of the SRAM grid. Clock nets keep to
Metal4 and Metal5 at global routing. The routing tracks lie on the cells'
grid, 0.48 um across and 0.42 um up on Metal1 to Metal5
(``flow/make_tracks.tcl``), where the platform's own tracks miss the pins.

Global routing holds back part of each layer's capacity for detailed
routing, because a crowded Metal2 slows detailed routing far more than the
same demand on the upper layers. The settings are made in
``flow/global_route_pre.tcl`` rather than at the floorplan, where the placer
would read them too. They are given below.

========= =========== =====================
Layer     Direction   Capacity held back
========= =========== =====================
Metal2    vertical    55 %
Metal3    horizontal  35 %
Metal4    vertical    10 %
Metal5    horizontal  10 %
========= =========== =====================

After global routing and its incremental repair, ``repair_antennas`` runs with
a ratio margin of 30% (``flow/global_route_post.tcl``), so that the longer
nets of detailed routing leave no fault. The stock repair without a margin
is switched off.

Global routing finishes without overflow since the decoder block and the
channel memory stand 80 um above memory row 1 and the traceback read
registers are fenced (run G4, section 2). Before, the router stopped at 570
overflowing gcell edges at the two channel mouths, whose tops those macros
closed 19 um above the row. With the frozen RTL and the earlier capacities
of 65, 50 and 15%, a handful of edges in the 80 um strip above memory row 1
stayed over by one track (run G5). The capacities above end at none within
30 extra iterations (run 8). The grt target fails on any overflow left in the
stage's last congestion report, so detailed routing never starts from one.

With the macros in front of the channel mouths, the strip forced detours.
About 1,300 nets of more than 200 um ran over twice their bounding box at
global routing, among them leaf clock nets, which Metal4 and Metal5 alone
serve poorly there, and core_clk spread by 1.2 ns against 0.62 ns after the
tree (run 8). With the mouths open (section 2), global routing ends without
overflow after 9 to 12 extra iterations in under two minutes, the spread at
global routing is 0.76 to 1.03 ns, and setup reads -0.15 to +0.02 ns there
(runs G12 and G13).

After detailed routing, ``make eco`` extracts the routed chip in a session
of its own, repairs slew, setup and hold on those parasitics, and writes the
database. Detailed routing on the saved database rewrites the wires of nets
with the trunk rule, and in run E1 296 of them came out open, so the ECO also
routes every net with the trunk rule afresh from new guides (run E3). The
changed nets are then routed in a session of their own
(``flow/eco_route.tcl``). Where the router stops with DRT-1231 on a pin
without access point, which can happen on a net that the ECO did not touch
(run E4), it does nothing more in that session (run E5). make eco then starts
a new session that first unroutes those pins' nets, up to four times.

The ECO runs in two rounds (``make eco``) and a third (``make eco3``).
Design repair times each buffer it adds with no wire (EST-0027) until that
buffer is routed, so the first round
read +0.053 ns where the same chip, once routed, read -0.494 ns at sign-off
(run 12, SO5). The first round repairs slew, capacitance, setup and hold and
may buffer; it gives the drivers of the remaining slew and capacitance
violators the next drive strength (``flow/eco_electrical.tcl``), puts a
buffer at each macro input whose slew passes 80% of its limit at the slow or
fast corner and at each flip-flop output over its capacitance limit at its
largest drive. Up to run 15 it also put a clock buffer at the centroid of
clock sinks over 0.2 ns of slew at the slow corner, and one of those
buffers made the latest sink of runs 14 and 15. That repair now runs on the
global routes, before detailed routing (``flow/clock_sink_buffers.tcl``,
followed by a hold repair), and every ECO round holds each clock net and its
driver, and stops before its repair where the clock report on its extracted
base misses a limit. The margin on macro inputs is there because a
sized driver's net is routed again after the repair, and because the typical
corner, which the ECO does not time, has a limit closer to the slew (run 13's
A_DIN[44] pins). The second round reads the first one's routed chip,
extracted afresh, resizes and buffers only macro inputs, with the buffer at
the pin, so the nets it times are the routed ones apart from those short
pin nets. The first round runs its
design repair again after the setup repair, whose buffers and clones can
leave a net over the fanout limit. On run 12's routed chip the second
round's extraction read the setup miss as sign-off did, -0.494 ns at
trace_state[1] (side run X2); with a design repair of its own it then split
a net with a drive-2 buffer that routing gave 0.364 pF, and the routed result
read -0.75 ns (X2c), so the second round no longer runs one (Run Record:
Run 13 and the Second ECO Round).

A third round, the stage ``make eco3``, reads the second round's routed chip,
extracted afresh, and puts a drive-8 buffer at each macro output whose load
passes 93% of its capacitance limit at the slow or fast corner, besides the
second round's buffers at macro inputs. It then repairs setup by sizing only,
to a margin of 0.05 ns, and repairs hold. The second round's rerouting had
moved wires beside one SRAM output's net, which then read 65.1 fF against 64
(run 14), and the flow's extraction reads such pins up to about 1% off
sign-off's. On run 14's chip the rule picked ten SRAM outputs (Run Record:
Run 15, Macro-Output Buffers and the Release Runs).

8 Constraints
=============

8.1 Modes and Clocks
--------------------

``flow/richmond_chip_func.sdc`` holds test_mode and scan_en at 0 and
defines core_clk, adc_dco, conv_clk and spi_sck on their ports, with dac_dci
as a clock generated on its output port from conv_clk's falling edge.
``flow/richmond_chip_shift.sdc`` holds test_mode at 1 and defines scan_clk
at 50 ns on the core_clk port. scan_en has no case value in shift, so capture
cycles between the functional domains are timed on scan_clk. Both files set
5% early and late derates on cells and nets, the specification's
uncertainties, a drive-4 buffer on every input and 10 pF on every output.
Before the clock tree, clock pins take a slew of 0.15 ns.

The flow itself reads ``flow/richmond_chip_flow.sdc``, which is the
functional file with scan_en left free. Held constant, the scan enable net of
about ten thousand loads would never be buffered, and the shift paths would
get no hold repair.

8.2 Port Budgets
----------------

Every port has a pad, so its delays count from the clock at the pin. The
budgets are given below.

=================== =========== ============ ============ ===================================
Ports               Clock       Min (ns)     Max (ns)     Relation
=================== =========== ============ ============ ===================================
adc_d[11:0]         adc_dco     3.5          10.171875    Input, both edges, from the
                                                          opposite edge
dac_d[11:0]         dac_dci     -3.0         3.0          Output, both edges
spi_mosi, spi_cs_n  spi_sck     0.0          35.0         Input, from the falling edge
spi_miso            spi_sck     0.0          35.0         Output, to the rising edge
scan_in[7:0]        core_clk    3.5          3.5          Input, static in func
All inputs, shift   scan_clk    5.0          10.0         Input
All outputs, shift  scan_clk    0.0          10.0         Output
=================== =========== ============ ============ ===================================

8.3 Exceptions
--------------

Each exception of the functional mode and its reason are listed below. The
shift mode has none.

========================================== ==================================================
Exception                                  Reason
========================================== ==================================================
set_max_delay 9.4 -ignore_clock_latency    Crossings through Gray-coded FIFOs, synchronisers
and set_false_path -hold between core_clk  and held data, bounded to one core_clk period
and each of adc_dco, conv_clk, spi_sck
set_max_delay 9.4 -ignore_clock_latency    Scan links of chain 7 between port domains,
and set_false_path -hold from adc_dco to   through lockup latches, which the flip-flops
conv_clk and from conv_clk to adc_dco and  time even while scan_en is low
spi_sck
set_max_delay 9.4 and set_false_path       rst_n is asynchronous
-hold from rst_n
set_max_delay 9.4 and set_false_path       irq_n and afc_out are read without a clock, and
-hold to irq_n, afc_out, scan_out[7:0]     the scan outputs are unused in this mode
set_multicycle_path 8 (hold 7) from        The MISO pad enable follows spi_cs_n directly,
spi_cs_n to spi_miso                       and the host samples MISO from the seventeenth
                                           rising edge of a frame
========================================== ==================================================

9 Scan
======

Every flip-flop is swapped for its scan twin at the end of the floorplan
step, before the power grid, which the kit's scan_replace does not survive.
``flow/scan_stitch.tcl`` then builds 8 chains from a quick initial placement:

- Chain 7 holds every register of adc_dco, conv_clk and spi_sck, topped up
  with the northernmost core_clk registers to the common length.
- The other core_clk registers are cut into seven stripes from west to east,
  one chain each, ordered in a serpentine through 40 um bands.
- Falling-edge registers come first in every chain. The rising part starts
  in the domain where the falling part ends, so every change of domain joins
  like edges.
- A lockup latch (sg13g2_dllrq_1, RESET_B tied high, gated by the launching
  register's clock) sits at every change of domain.
- No chain ends on a synchroniser's first stage.

scan_in[n] feeds chain n and scan_out[n] takes its last register. scan_en
drives every scan enable, the clock gates' test enables and the SRAM
disables.

10 Flow and Checks
==================

The flow runs OpenROAD-flow-scripts with ``flow/config.mk`` and the hooks in
``flow/``. The make targets of ``flow/flow.mk`` are listed below. Each stage
starts from the database that the stage before saved.

A stage records a key of its inputs once its database is written
(``scripts/flow_keys.py``, under ``build/flow/keys``). The key covers the key
of the stage before, the content of the files that the stage reads from the
checkout, the tool versions and the thread count, and every stage target
first runs ``flow-check``. That removes the record and the results of the
first stage whose key has changed, and of every stage after it, so a new
checkout over a kept build folder repeats only the stages that its changes
reach, whatever the files' dates. ``make flow-keys`` lists each stage's key
and whether its record is current. The recipes in the make files are not
part of the keys, so a change to a stage's recipe raises that stage's
revision in ``scripts/flow_keys.py``.

==================== ===========================================================
Target               Action
==================== ===========================================================
synth                Synthesis to ``1_synth.odb``
floorplan            Outline, pad ring, macros, scan replacement, power grid
place                Global and detailed placement, repair_design and
                     repair_timing, then the slack report; leaves
                     ``3_place.odb`` for the clock tree
cts                  Clock trees, SRAM leaves, balance, repair with
                     propagated clocks at both corners, then ``timing``
grt                  Global routing, incremental repair, antenna repair, then
                     ``timing``
route                Detailed routing and fill, saved as
                     ``5_3_route_base.odb``
eco                  The first two ECO rounds on extracted parasitics of the
                     routed chip (section 7), then ``timing``
eco3                 The third ECO round, buffers at macro outputs near their
                     capacitance limit (section 7), then ``timing``
final                Final database, netlist and merged GDS
slack                Worst setup and hold slack per clock and mode, slow
                     corner, ideal clocks
timing               For ``FLOW_STAGE`` (``4_cts`` by default): worst slack per
                     clock, mode and corner, clock insertion and spread per
                     clock and edge, and the DAC lanes against dac_dci, each
                     corner in a session of its own
early                ``signoff run --early`` on the placed database
check-floorplan      Floorplan and scan targets of the placed database
check-floorplan-bad  The floorplan check must fail on
                     ``tests/cases/floorplan_bad``
ci-place             Global placement, then macro legality, supply
                     connections, the early sign-off run and both floorplan
                     checks
==================== ===========================================================

``scripts/check_floorplan.py`` fails when the starting utilization lies
outside 52% +- 1.5 points, the core or die is not square within 0.5 um, a
macro leaves its region or orientation, a macro lacks its 10 um halo, a
channel between banks lacks its soft blockage, the ACS fence is missing, a
pad is on the wrong side or out of the order of ``flow/pad_ring.tcl``, the
flow routes signals outside Metal2 to Metal5, or the chains are not eight,
complete, balanced within 10% and ordered as in section 9.
