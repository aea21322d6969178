.. ============================================================================
.. 2026-12-29-run20.rst    Run 20, gate-copy pieces and far-register depth
.. ============================================================================

=====================================================================
Run Record: Run 20, Gate-Copy Pieces and Far-Register Depth
=====================================================================

1 Before
========

Two clock checks are the tests of this mend: sign-off's clock-pin slew at
typical (at most 150 ps, both modes) and the own clock report's core_clk
skew (at most 0.6 ns at slow and at fast). Before it they read:

- ``make signoff`` on commit f740984: clock-pin slew 362.82 ps at
  u_reorder.stash_data[54], 43 of 10,949 pins over, in both modes (the
  failing runs on that commit, not rebuilt here; Run Record: Run 19).
- Run 19, ``make signoff``'s flow on commit 9a63816, whose tree step moves
  registers far from their leaf buffer (Run Record: Run 19). Its flow
  finished the final database and GDS after the last session's commits.
  Sign-off run SO15 (``signoff run --only clocks`` on that chip, signoff
  1.6d) passes its clocks check, 19 of 19 items: clock-pin slew 85.317 ps
  at typical at u_adaptation/product_rotate_back_q, 0 of 10,949 pins over,
  in both modes. The own clock report (``make clock-check``) on SO15's
  database and parasitics fails: core_clk 2.526 to 3.139 ns at slow
  (0.613 ns), from u_adaptation/channel_read_enable to the label writer's
  carrier_c[3], and 1.075 to 1.478 ns (0.403) at fast; scan_clk's rising
  edge reads the same. SO16, ``signoff run --only routing`` on the same
  chip, reads OPEN: 5 of 6 items pass and only the tool's top_layer item
  of signoff/pending fails, as in SO5 to SO14. The rest of sign-off did
  not run on run 19. The layout picture of the README is this chip's.

2 Cause
=======

The trunk step (clock_trunk.tcl) gives each clock gate one copy for every
tap that has at least 16 of its registers nearest, and cuts a share of more
than 320 registers along its longer side. On this placement the
regenerator's share beside tap 0 held the label writer's registers below
traceback memory 0 (y 1,370 to 1,438 um) and the reorder area above
traceback memory 1 (y 1,952 to 2,130 um); the share beside tap 2 and two
of the adaptation unit's shares were cut the same way by the fence. Their
copies stood at the middle, in the ACS fence, and the tree builder hung
registers on leaf buffers there, 170 to 446 um from them. Run 19's
far-register repair then moved 78 registers and added 27 buffers, and the
buffers that hung on a leaf net gave their registers a buffer stage more
than their neighbours: carrier_c[3], the latest sink, sits behind one.

3 Mend
======

Commit 1ab06d8 changes two steps.

- The trunk step cuts each share into pieces at every strip free of its
  registers wider than 100 um, across y and then x. A piece of fewer than
  16 registers joins the nearest larger piece of its share. The piece
  nearest the tap stays on the tap's input net; every other piece gets its
  own copies on a branch (``clkbuf_piece_*``) from the nearest point of the
  H-tree's nets on its side of memory row 1, with a buffer at that point
  where it lies more than 200 um away. On this placement four pieces get
  branches: the regenerator's 109 registers below traceback memory 0 beside
  tap 0 and 121 beside tap 2, and the adaptation unit's 70 beside tap 8 and
  27 beside tap 2, all from the H-tree's crossings of row 1.
- The far-register repair keeps every register's number of buffers from
  its tree's root: a register moves only to a leaf of the same depth, a
  group's buffer hangs on the leaf buffer's input net or on the nearest net
  of that depth with room under the fanout limit of 8, and a group stays on
  its leaf where no such net has room.

4 Versions on One Placement
===========================

Run 20 is ``make signoff`` in an empty build folder on 15 threads. Its
synthesis, floorplan and placement (P17) ran from commit bb06919; their
stage keys equal those of commit 1ab06d8, whose changes reach the tree step
and later stages only, and P17 reads the same slack as run 19's P16, whose
stage keys it shares. Each version below is a tree step, C29 and C29b on
P16 in a copy of run 19's build folder, the others on P17. Figures at slow
unless named, on placement parasitics, from the flow's own reports:

======  ===============================================  ===============================================
Run     Version                                          Result
======  ===============================================  ===============================================
C29     Pieces; each further piece's branch starts at    The label writer's piece was the latest subtree
        the driver of the tap's input net, 1,280 um      (median 3.659 ns), and the balance target rose
        from it, with a repeater                         from 3.44 to 3.66 ns: core_clk 2.866 to 3.522
                                                         (0.656), insertion over 3.5 ns; global route
                                                         G29 2.934 to 3.545 (0.611), setup -0.529
C29b    Branch from the nearest point of any H-tree      That piece took its branch from tap 4's input
        net                                              net in the engine channel, across row 1, at
                                                         2.66 ns: median 4.090 ns; stopped in balancing
C30a    Nearest point on the piece's side of row 1       2.742 to 3.375 (0.632); earliest carrier_c[10]
                                                         behind clkbuf_far_3 on gate copy 9's own net
                                                         (0.74 ns ahead of the copy's median), latest
                                                         buffer_word_q[11] behind clkbuf_far_2 on a leaf
                                                         net; stopped in global routing
C30b    As C30a, far buffers at their leaf's depth       Stopped: no net at the depth of the adaptation
                                                         gate's first level had room (FLW-0925)
C30c    As C30b; a group with no such net stays on its   3.019 to 3.309 (0.290); fast 1.362 to 1.515
        leaf (commit 1ab06d8)                            (0.152); setup -0.015, hold 0.052 at fast
======  ===============================================  ===============================================

C30c moves 15 far registers to nearer leaves, moves 1 leaf buffer to its
registers and adds 13 buffers; 10 groups of 1 to 5 registers stay on their
leaves. The balance put 164 delay buffers ahead of 42 subtrees, to a target
of 3.511 ns set by the regenerator's copy on tap 4, which run 19 also had
latest. The own clock-pin slew listing on C30c's database (typical cells,
placement parasitics) reads 107 ps at u_dac_port/dac_dci and under 90 ps at
every other of 10,964 register clock pins.

5 Global Route of C30c and the Taps' Pieces
===========================================

C30c's global route (G30c) has no overflow, setup -0.002 ns and hold
0.175 ns at slow and 0.055 ns at fast (after the stage's repair), against
-0.152 ns of setup on run 19's G28d. Its core_clk spread grew to 2.920 to
3.469 ns at slow (0.549) and 1.261 to 1.483 ns at fast (0.223):

- The latest sink, the symbol buffers' write_word_q[51], stands below the
  channel memory (2,355, 1,395 um) and hung on tap 10's leaf tree, whose
  buffers ran from the tap above the macro to it: five buffer levels below
  the tap and 3.469 ns, 0.30 ns of it from the buffer at the macro's upper
  edge (2,453, 1,652 um) to the leaf buffer below it. The trunk step had
  cut the gates' shares into pieces but not the taps' own registers.
- The earliest, the label writer's next_block_start[2] (2.920 ns), hangs
  under the regenerator's copy on tap 4, the subtree that set the balance
  target at the tree step. Its clock comes down the H-tree's south branch
  through the gap, the engine channel and the tap's input net, about
  2,000 um from the level-1 node, and reaches the gate at 2.176 ns on the
  global routes against 2.727 ns on placement parasitics after C30c's
  trunk step, before the tree builder.

Commit e46585e cuts each tap's own registers into pieces as well, with the
same procedures as the gates' shares: the piece nearest the tap stays on
it, every other piece gets a branch from the nearest H-tree point on its
side of memory row 1, and the branch's net joins the tree builder's taps
and the balance. On this placement that gives 85 registers of tap 2 south
of the fence and 23 of tap 10 below the channel memory their own branches,
whose buffers see the clock at 1.97 to 2.00 ns on placement parasitics,
against 2.01 to 2.13 ns at the north taps' buffers. Run 20 was stopped in
detailed routing and went on from the tree step with it (C30d, section 6).

6 Tree Step and Global Route of Commit e46585e
==============================================

Figures from the flow's own reports, tree step on placement parasitics and
global route on its estimate:

======  ============  ==========  ==============  ==============================  ==============================
Run     Stage         Setup, ns   Hold, ns        core_clk slow (spread), ns      core_clk fast (spread), ns
======  ============  ==========  ==============  ==============================  ==============================
C30c    Tree step     -0.015      0.196 / 0.052   3.019 to 3.309 (0.290)          1.362 to 1.515 (0.152)
G30c    Global route  -0.002      0.175 / 0.055   2.920 to 3.469 (0.549)          1.261 to 1.483 (0.223)
C30d    Tree step     -0.065      0.157 / 0.052   3.007 to 3.330 (0.323)          1.369 to 1.523 (0.154)
G30d    Global route  -0.515      0.176 / 0.051   2.953 to 3.401 (0.448)          1.282 to 1.445 (0.163)
======  ============  ==========  ==============  ==============================  ==============================

Hold is given at slow and at fast. C30d moves 17 far registers to nearer
leaves, moves 1 leaf buffer and adds 9 buffers; the balance put 177 delay
buffers ahead of 44 subtrees, to a target of 3.527 ns set again by the
regenerator's copy on tap 4. G30d has no overflow. Its latest sink at slow
is the output FIFO's memory_q[5][15] (3.401 ns), no longer a register
across a macro from its tap; its earliest is still the label writer's
next_block_start[2] under the copy on tap 4 (2.953 ns). The global-route
stage's own repair ended at 0.015 ns of setup on its estimate, while the
report that follows it reads -0.515 ns; run 19's G28d read -0.152 ns there
and its first ECO round repaired -0.68 ns on the routed chip to 0.05 ns.

The own clock-pin slew listing on G30d's database (typical cells, global
route estimate) reads 101 ps at u_dac_port/dac_dci and under 90 ps at every
other of 10,964 register clock pins; run 19's G28d read 101 ps there too.

For comparison, run 19 read core_clk 0.515 ns at slow at global route
(G28d), 0.606 ns routed before its ECO rounds (R28d) and 0.613 ns on
sign-off's parasitics of its finished chip (SO15).

7 State
=======

Run 20 went on from G30d into detailed routing with the flow of commit
e46585e. Its routing, ECO rounds, final database and sign-off had not
ended when this record was written, so neither clock check has been read
by sign-off on the mended flow, and the skew row of signoff/pending stands
with run 19's figure. Its build folder was lost before the next session,
and run 21 repeated the run from an empty build folder (Run Record: Run
21).
