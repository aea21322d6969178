.. ============================================================================
.. 2026-12-24-clock-tree-route.rst    Clock trees and global routing
.. ============================================================================

==============================================
Run Record: Clock Trees and Global Routing
==============================================

1 Runs
======

Every run used the RTL of commit c4f45a6, which is also the RTL of c566de0.
It was synthesized once (79 s) and placed with ``make floorplan
CORE_SIDE=2509.92`` and ``make place`` at 6 threads, with the routing tracks
of ``flow/make_tracks.tcl``. C1 started from the placed database of run P3
instead. The tree step (``make cts``) and global routing (``make grt``) each
start from the database that the stage before saved. Trials ran the same
step at 2 threads in a folder of their own. The runs are listed below.

===== ======= ======================================================= ===========
Run   Start   Change                                                  Wall time
===== ======= ======================================================= ===========
P4    c4f45a6 Placement with the routing tracks on the cell grid      5 min 14 s
C1    P3      Stock tree, buffers every 150 um, SRAM pins joined to   trial
              the nearest leaf, no repair
C2    P4      Buffers every 300 um, no repair                         trial
C3    P4      SRAM leaves of their own, ACS fence taken down for the  6 min 43 s
              tree, balance of the gated trees, repair at both
              corners
G1    C3      Global routing                                          stopped
C4    P4      As C3, DAC lanes and scan inputs left out of the        stopped
              repair, fence set up after the balance
P5    P4      Traceback wrappers' ties and buffers in the ACS fence   5 min 6 s
C5    P5      Tree step of C4                                         4 min 53 s
G2    C5      Global routing                                          stopped
C6    P5      SRAM leaf buffers in front of the pins                  5 min 0 s
G3    C6      Global routing                                          stopped
===== ======= ======================================================= ===========

Wall times of the tree step include the timing reports of ``make timing``.
No global route left the router's overflow iterations: G1 was stopped after
about 55 of them (26 min, while a trial shared the machine), G2 after 15
(6 min, 3 of them in pin access) and G3 after 70 (25 min), for lack of time.
None reached the incremental repair or the antenna repair, so no
global-route database, timing or antenna figure exists.

2 Cause and Fix
===============

2.1 Tree Depth
--------------

C1 put up to twenty buffers between the pad and a leaf, one every 150 um
along each branch of the H-tree, and core_clk reached its registers 2.87 to
4.61 ns after the pad at the slow corner. The tool's lines for the register
tree were:

::

    [INFO CTS-0021]  Distance between buffers: 3 units (150 um).
    [INFO CTS-0019]  Total number of sinks after clustering: 1015.

With buffers every 300 um (C2) the insertion fell to 2.64 to 3.75 ns.

2.2 SRAM Clock Pins
-------------------

C1 joined each SRAM clock pin to the nearest register leaf. A leaf of eight
registers and two SRAM pins took 0.68 ns, against about 0.13 ns for the
others, and its registers were the latest of the tree. From C3 on each
macro gets a leaf buffer of its own, a copy of the nearest leaf driven from
the same branch. In C5 the two traceback buffers still stood 132 and 366 um
from their pins, beyond the upper macro, because their pins face into the
ACS fence and the buffers did not belong to it. C6 places them in the first
row in front of the pins, where the fence takes them in, 14 and 16 um from
their pins.

2.3 ACS Fence
-------------

In C2 none of the 3,280 clock cells lay inside the ACS fence. The 512 ACS
registers were on average 162 um and at most 385 um from their leaf buffer,
and the legalizer moved one buffer 302.6 um. An inclusive region during the
tree changed nothing, because the legalizer keeps every cell outside a group
out of its region. The fence is now taken down for the tree and set up again
after it with the clock buffers inside: 299 of them in C3, where the
traceback leaves came within 92 and 55 um of their pins (363 and 134 um
before) and the largest move was 62.8 um.

2.4 Balance of the Gated Trees
------------------------------

The tree builder balanced the three gated trees only coarsely against the
register tree. In C2 the median arrivals at the slow corner were 2.82 ns for
the register tree, 2.89 for the transform engine, 3.23 for the regenerator
and 3.38 for the adaptation unit. Buffers ahead of the early roots brought
them to 3.35, 3.40, 3.71 and 3.33 ns in C3. The regenerator overshot because
its delay buffers stood in the fence and were pushed out of it. From C4 on
the fence is set up after the balance, and a tree is padded only while it
lies more than 80 ps ahead. C5 read:

::

    [INFO FLW-0935] core_clk_core_regs: median 3.292 ns, 3.701 after balancing, target 3.699
    [INFO FLW-0935] u_core/fft_clk: median 3.249 ns, 3.624 after balancing, target 3.699
    [INFO FLW-0935] u_core/regen_clk: median 3.506 ns, 3.641 after balancing, target 3.699

The medians read in the flow's session, with both corners loaded, lie about
0.45 ns above those of a session with the slow corner alone. Only their
differences are used.

2.5 DAC Lanes in the Repair
---------------------------

With both corners loaded in the repair session, the latency of the
forwarded dac_dci mixes them. C3's repair read the DAC lanes 0.80 ns short
for setup and 2.27 ns short for hold, stopped on them and left core_clk at
-0.135 ns:

::

    final |  0 |  24 |  4 |  0 |  8 | +0.0% | -0.802 | -8.3 | -8.3 | 13 | dac_d[11]
    [WARNING RSZ-0062] Unable to repair all setup violations.

Each corner alone had 3.36 and 2.94 ns of setup slack and 1.20 and 2.49 ns of
hold slack on the lanes. From C4 on the lanes are false paths during the
repair only, and C4's setup repair ended at +0.013 ns with no failing
endpoint.

2.6 Scan Inputs in the Hold Repair
----------------------------------

The scan inputs are timed from the pin with no delay, against a capture clock
about 3.5 ns later. C4's hold repair spent over 1,600 iterations on them
without a buffer and was stopped:

::

    1640 | 0 | 0 | 0 | +0.1% | -2.715 | -30.404 | u_core/u_symbol_buffers/read_row_q[39]$_DFF_PN0_/SCD

C3, which did not leave them out, had closed them to -0.105 ns at the slow
corner. From C5 on their hold is left out of the repair, and eight scan
inputs now miss hold by up to 2.77 ns (section 4).

2.7 Global-Route Overflow
-------------------------

The overflow of G1 lay almost entirely in gcells with no capacity at all
(97% after 5 extra iterations), over the upper traceback macro at x 700 to
800 um and 1,100 to 1,200 um, and at the mouths of the channels between the
buffer banks of memory row 1. Over a macro only Metal5, which runs
horizontally, is free, so a net that crosses a macro vertically has no
track. The nets were of three kinds:

- Ties of the traceback macros' constant pins, such as ``u_macro_459``
  (sg13g2_tielo) at (1048, 1874) um for A_BIST_DIN[42] at (1050, 1735) um.
  The pins face into the exclusive ACS fence, so the 412 ties and about 45
  buffers and gates of the two wrappers were placed beyond the macros. P5
  puts them in the fence.
- The traceback read data, such as memory_read_data[100] from A_DOUT[36] at
  (976, 1735) um to its register at (973, 1880) um, north of the upper
  macro. The traceback logic holds 3,069 instances and 47,015 um2; in the
  fence at 40% it would need 1,934 um of length, where 1,415 um fit before
  the channel memory. It is not moved.
- Nets that come up the channel between buffer banks 1 and 2, such as
  adapt_read_data[31] from (1873, 871) to (1905, 1502) um. The channel
  memory closes the channel's mouth 19 um above memory row 1.

Clock branches crossed macros as well, such as the regenerator branch from
(908, 1869) to (877, 1710) um. The overflow by iteration is given below, in
gcell edges summed over both directions.

================ ========== ========== ========== ===========
Run              Iter. 5    Iter. 10   Iter. 15   Iter. 25
================ ========== ========== ========== ===========
G1 (C3)          not kept   17,553     not kept   8,390
G2 (C5)          42,779     12,217     7,127      not reached
G3 (C6)          77,493     8,805      11,900     not kept
G3, third round  16,497     570        not        not
                                       reached    reached
================ ========== ========== ========== ===========

After 15 iterations G2 had 90 overflowing edges left over the traceback
macros, and 5,600 at the mouth of the channel between banks 1 and 2, which
the ties did not cause. Each run switches off the trunk rule on one clock
net after each round of 30 iterations and starts again:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_1__leaf_u_core\/adapt_clk

G3 was stopped at iteration 13 of its third round. At iteration 10 its 570
overflowing edges lay only at the mouths of the channels between banks 0
and 1 (x 1,200 um) and banks 1 and 2 (x 1,900 um), 1,300 to 1,400 um up, and
at iteration 20 of its second round 3,400 of 5,919 still lay over the upper
traceback macro. Whether it would have converged is not known.

3 Results
=========

The figures below were read with ``make timing``, each corner alone, on
placement parasitics, with propagated clocks after the tree. P4 and P5 are
read with ideal clocks.

=========================== ========== ========== ========== ==========
Figure                      P4         C3         P5         C5
=========================== ========== ========== ========== ==========
core_clk setup, slow (ns)   -0.903     -0.135     -0.017     -0.210
core_clk hold, slow (ns)    0.001      -0.105     -0.008     -2.771
core_clk hold, fast (ns)    --         -0.096     --         -1.578
scan_clk hold, slow (ns)    0.001      -2.535     -0.008     -2.771
scan_clk hold, fast (ns)    --         -1.480     --         -1.578
DAC setup, slow/fast (ns)   -2.071     3.361      -2.007     3.277
                            /--        /2.944     /--        /2.950
DAC hold, slow/fast (ns)    8.124/--   1.200      8.145/--   1.568
                                       /2.490                /2.633
core_clk insertion, slow    --         3.162 to   --         3.069 to
(ns)                                   3.939                 3.855
core_clk skew, slow/fast    --         0.777      --         0.785
(ns)                                   /0.542                /0.613
=========================== ========== ========== ========== ==========

In C5 the core_clk hold misses are the eight scan inputs (section 2.6); the
worst register or macro hold is -0.10 ns at the A_DIN pins of
u_buffer0_bank0. The setup miss is one butterfly register,
``lower_imag_q[11]``. The shift mode misses hold on the tester inputs: adc_d
at -2.53 ns and rst_n to the reset synchronisers at -1.11 ns (C3, removal),
both timed from the pin with no delay. The other clocks meet at both
corners: adc_dco, conv_clk and spi_sck by 0.12 ns of hold or more.

C6 gave the same figures as C5 to within 1 ps: setup -0.209 ns, the same
insertion and skew, and the same lanes. Its legalization after repair still
moved one cell 207.6 um, which was not traced.


4 Open
======

- core_clk insertion is 3.86 ns at the slow corner, against 3.5, and the
  skew 0.79 and 0.61 ns, against 0.6. The specification's own trunk and H-tree are not
  built. The pad and the wire to the register tree's root take 1.05 ns.
- Global routing has not finished without overflow. The channel memory and
  the decoder block stand 19 um above memory row 1 and close the channels
  between the banks. Raising both by about 50 um, or moving the traceback read logic into the
  fence at a higher density, is a floorplan change against the region table
  of the specification and was not made.
- The scan inputs and, in shift mode, the tester inputs miss hold by up to
  2.8 ns, because their budgets count from the pin with no delay. Either the
  budgets follow the tree or the repair delays them, as C3's did.
- The trunk layers of Metal4 and Metal5 are set with ``set_routing_layers
  -clock``. Whether the router keeps leaf nets off that range was not
  checked, because no global route finished.
- Antenna repair, detailed routing, extraction and ``signoff`` on these
  databases were not run. Detailed routing was not started, because global
  routing left overflow. ``make ci-place`` was not run after the change of
  the fence; ``make check-floorplan`` passed on P5 (171 targets met).
