.. ============================================================================
.. 2026-12-29-run19.rst    Run 19, far registers of the clock tree
.. ============================================================================

=====================================================
Run Record: Run 19, Far Registers of the Clock Tree
=====================================================

1 Cause
=======

``make signoff`` on commit f740984, from a clean checkout, lays out the
current RTL (commit 20dd9e9, with the transmit hold) through the whole flow.
Sign-off then fails its clocks check on the clock-pin slew at typical:
362.82 ps against 150 ps at u_reorder.stash_data[54], 43 of 10,949 clock
pins over, in both modes. That chip was not built here; the figures are
those of the failing runs on commit f740984.

Run 19 builds the same RTL with the same flow from an empty build folder on
15 threads and reads the tree step's database. The tree builder hangs
registers on leaf buffers far from them wherever a gate copy's registers lie
on both sides of the memories in the west: the reorder buffer and collect
registers of the traceback north of traceback memory 1 (y 1,950 to 2,130
um), the ACS array's fence between the two traceback memories (y 1,580 to
1,803 um) and the label writer south of traceback memory 0. Leaf buffers of
the regenerator's gate copies 1 and 2 stood in the ACS fence, 170 to 446 um
from registers in the reorder area, and stash_data[54] ended 762 um from the
buffer that the tree step's first version gave it. Run 17's chip had the
same fault under gate copy 3 (205 ps at 11 pins, Run Record: Run 17).

2 Tree Step
===========

The tree step (clock_tree_post.tcl, section Far registers) now takes every
register more than 150 um from its leaf buffer to the nearest other leaf of
the same tree with room under the fanout limit of 8 and within 150 um. The
registers that find none stay in groups of registers within 100 um of the
group's first one. A leaf that drives nothing else moves its buffer to its
first group, without its dummy loads; every other group gets a buffer of the
leaf's size at its middle. Four versions ran on placement P16, each a tree
step of its own:

======  ===========================================  =================================================
Run     Version                                      Result (core_clk at slow, placement parasitics)
======  ===========================================  =================================================
C28     One buffer at the middle of all of a          2.844 to 3.355 ns (0.511); stash_data[54] 762 um
        leaf's remaining far registers, on the        from its new buffer; stopped
        leaf net
C28b    Groups as above, each buffer (buf_4) on the   2.844 to 3.414 ns (0.571): a buffer stage more
        leaf net                                      for every group; stopped
C28c    Groups; a leaf's buffer moves to its first    2.842 to 3.355 ns (0.513); routed as R28c
        group; other groups on the leaf buffer's
        input net where it has room, else on the
        leaf net
C28d    As C28c, but a group whose leaf buffer's      2.793 to 3.241 ns (0.448); the flow of commit
        input net is full hangs on the net of the     listed in section 5
        same tree with room nearest to it
======  ===========================================  =================================================

In C28c and C28d, 78 registers moved to nearer leaves, 31 leaf buffers moved
to their registers, 27 buffers were added beside far registers and 6 leaf
buffers were left with only dummy loads and removed. In C28c the latest
core_clk sink at global route was a label writer register whose group hung
on the net of a leaf buffer that had moved to the reorder area, 918 um away
(carrier_c[3] and bin_d[7] of u_position); C28d gives such groups the
nearest net with room.

3 Global Route and Routed Chip
==============================

Figures at slow unless named, flow's own reports (``make timing`` and the
clock report); clock-pin slew is the own listing at the typical corner,
placement or global-route estimate, or the flow's slow extraction with
typical cells, which read about 10% above sign-off's typical figure on run
18:

======  =================  ==========  ==========  ================================  =========================  ==========================
Run     Stage              Setup, ns   Hold, ns    core_clk slow (spread), ns        core_clk fast (spread), ns Worst clock-pin slew, typ
======  =================  ==========  ==========  ================================  =========================  ==========================
C28c    Tree step          -0.038      0.061 fast  2.842 to 3.355 (0.513)            1.312 to 1.601 (0.289)     --
G28c    Global route       -0.826      0.012 fast  2.897 to 3.633 (0.736), FAIL      1.220 to 1.623 (0.403)     101 ps (dac_dci)
R28c    Routed, extracted  --          --          2.602 to 3.369 (0.767), FAIL      1.143 to 1.586 (0.443)     91 ps (dac_dci), 0 of
                                                                                                                10,964 pins over 100 ps
C28d    Tree step          -0.038      0.061 fast  2.793 to 3.241 (0.448)            1.235 to 1.529 (0.293)     --
G28d    Global route       -0.152      0.014 fast  2.844 to 3.359 (0.515)            1.166 to 1.495 (0.329)     101 ps (dac_dci)
R28d    Routed, extracted  -0.68       -0.02       2.523 to 3.129 (0.606), FAIL      1.075 to 1.474 (0.399)     91 ps (dac_dci), 0 of
                                                                                                                10,964 pins over 100 ps
======  =================  ==========  ==========  ================================  =========================  ==========================

The global route's clock-pin slew repair (over 0.2 ns at slow) added no
buffer in either run. R28c's and R28d's figures come from the first ECO
round's extraction of the routed chip (5_3_route_base.odb), R28d's slack
from that round's own report before its repair (hold at slow and fast
together). R28c's flow was stopped there, since its core_clk skew missed
the limit of 0.6 ns by far, with the latest sink bin_d[7] behind the 918 um
net of section 2. Both routed with 0 router markers. The clock-pin slew that
failed sign-off is gone on both routed chips: no register clock pin reads
over 100 ps on the own listing. R28d's core_clk spread reads 0.606 ns at
slow, 6 ps over the limit of the own clock report, from
u_adaptation/channel_read_enable (2.523 ns) to the label writer's
carrier_c[3] (3.129 ns).

4 Times
=======

From the logs, 15 threads: synthesis to placement about 21 minutes, the
tree step 26, global routing 10, detailed routing 65 (R28c) and 49 (R28d).

5 State
=======

The flow of commit 9a63816 is C28d's. Its run went on from G28d as
``make signoff`` and had finished its first ECO round (E30) when this
record was written; its later rounds, final database, GDS, density check and
sign-off had not ended. E30 repaired setup at slow from -0.68 to 0.05 ns
and hold from -0.02 to 0.05 ns (the round's own figures, with 73 buffers at
pins, 1,376 nets touched) and routed with 0 markers. On the second round's
extraction of E30's chip, core_clk spreads 2.526 to 3.177 ns at slow
(0.652) and 1.075 to 1.508 ns at fast (0.433), with the same earliest and
latest sinks as R28d. So:

- The clock-pin slew at typical is mended on the routed chip on the own
  listing only (91 ps at most); sign-off has not read it.
- core_clk's spread at slow is 0.606 ns on the routed chip before the ECO
  rounds and 0.652 ns after the first, over the own clock report's 0.6 ns.
  In run 17 the rounds moved the latest sink 31 ps later; in run 18 the
  spread read 0.574 ns on the flow's extraction before its last round and
  0.562 ns on sign-off's parasitics of the final chip. Unless the later
  rounds or sign-off's parasitics bring it under the limit, the clock report
  of ``make signoff`` fails on it, and that miss stands with its figure.
- The latest sink, the label writer's carrier_c[3], sits behind
  clkbuf_far_12, which hangs on the net of leaf 5_10 of gate copy 2 after
  that leaf's buffer moved to its registers beside it: a buffer stage more
  than its neighbours. The far-register step does not let a moved leaf take
  far registers of the leaves after it, whose groups then get buffers of
  their own. A version that lets it (the moved leaf's new place counts) ran on
  P16 as C28e: 168 far registers moved to nearer leaves, 23 leaf buffers
  to their registers, 16 buffers added and 14 leaves removed; core_clk 2.793
  to 3.241 ns at slow (0.448, as C28d) and 1.235 to 1.478 ns at fast (0.243,
  against 0.293), setup -0.064 ns at slow, on placement parasitics. Its
  global routing had not ended when this record was written, and it is not
  in the flow.
- The comments of clock_tree_post.tcl were reworded after C28d's tree step
  had run and before commit 9a63816; no line of code changed, and the
  build folder's keys of the tree step and global routing were recorded
  again for the committed file, so that the run goes on from them.
- The tree step's setup at slow (-0.038 ns) and the first round's -0.68 ns
  before repair are of the same order as run 17's (-0.024 and -0.68 ns).

Run 19 later finished its ECO rounds, final database and GDS. Sign-off's
clocks check alone (SO15) and the own clock report on its parasitics read
that chip: clock-pin slew 85.317 ps at typical, passing, and core_clk
0.613 ns at slow, failing (Run Record: Run 20, section 1).
