.. ============================================================================
.. 2026-12-27-run17.rst    Run 17, the restart and reset mends laid out
.. ============================================================================

==========================================================
Run Record: Run 17, the Restart and Reset Mends Laid Out
==========================================================

1 Changes
=========

Run 17 lays out the RTL and constraints of four mends made after release
1.1. The RTL of release 1.1 (commit 77719c9) transmitted samples received
before a FIFO re-arm after it, let the ACS array's reset synchroniser take
scan_en for its bypass, and let a FIFO write-side reset change memory and
pointer that the read side could still sample. The functional constraints
gave the release of MISO the eight-period multicycle of its enable.

- A hardware re-arm also clears the 27-tap interpolator for four cycles, a
  re-arm drops every word counted when it began, and the DAC port clears its
  history and launch registers on the output FIFO's re-arm (commit 2dde640).
- The ACS array's synchroniser takes test_mode (commit 2dde640).
- A write-side reset stops writes on the next write clock edge and leaves the
  memory and pointer alone, and the pointer returns to zero through a
  handshake with the read side (commits 2dde640 and d1664c9).
- The MISO enable keeps its multicycle on the falling edge of spi_cs_n only,
  and the release gets two spi_sck periods, 78 ns from pin to pin
  (commit 73808f2). A first form, a 100 ns maximum delay (commit 2dde640),
  failed the locked bound of 9.4 ns on set_max_delay in sign-off's early
  run.

Each mend has a test that fails on the RTL or constraints before it: the
restart cases of the bench's resets and adc_stop runs (Verification Plan,
section 4.2), and the own checks scan-reset, fifo-reset and miso-release
(Own Checks, sections 7.7 to 7.9). The flow itself is that of run 16,
unchanged. No ECO script or metal change was written for the database of
release 1.1, so none is left over: every ECO round is a stage of the flow.

2 Build
=======

The build is one ``make signoff`` in a clean clone with an empty build
folder, on the flow's pinned 15 threads. A first start on commit 2dde640 was
stopped in placement when the FIFO's write enable changed (commit d1664c9);
its folder was emptied and ``make signoff`` started again on commit 512d305
at 23:23. At 00:06, while placement's timing repair ran, the clone was moved
to commit 73808f2, whose only change to the flow's inputs is the MISO
release constraint in the functional SDC. That file is an input of the tree
step's key, which had not yet run, so the tree step and every stage after it
read the final constraints. Placement's timing repair read the 100 ns
maximum delay in their place. The path has 26.2 ns of slack under the one
and 76.2 ns under the other at typical, so the repair, which works only on
violating paths, would not differ, but this was not shown by a second
placement.

3 Stages
========

The stages and their figures are given below. Slack is at slow, func mode,
on core_clk, in ns; clock figures are the flow's own report at slow.

====== ============== ========= ======== ============================== ======================
Run    Stage          Setup     Hold     core_clk at slow (spread), ns  Note
====== ============== ========= ======== ============================== ======================
P15    Placement      -0.035    -0.013   --                             ideal clocks
C27    Tree step      -0.024    0.105    2.621 to 3.015 (0.394)         placement parasitics
G27    Global route   0.000     0.170    2.590 to 3.229 (0.640)         limit 0.6 missed
R27    Detailed       --        --       2.352 to 2.988 (0.637)         extracted, limit missed
====== ============== ========= ======== ============================== ======================

At the tree step core_clk reaches its sinks from 2.621 to 3.015 ns at slow
(0.394) and from 1.182 to 1.398 ns at fast (0.216), against 2.782 to 3.206
ns (0.423) and 1.304 to 1.480 ns (0.176) in run 16. On the global routes the
spread at slow grows to 0.640 ns, over the limit of 0.6 ns, and the report
says so (FAIL at slow, core_clk and scan_clk); at fast it reads 1.102 to
1.422 ns (0.320). The flow reports this stage and goes on, as it did in run
16, and the ECO rounds check the routed chip again before they repair.

The segment report on the global routes (``make clock-segments``) puts the
latest sinks under the regenerator's gate copy 3: the reorder buffer's
stash_count[0] at 3.229 ns and its neighbours, behind a leaf buffer at 3.164
ns whose five registers lie about 190 um away, and the traceback1 SRAM at
3.122 ns. The copy's leaves take 0.85 to 0.96 ns, where the other gate
copies' take about 0.51 ns. The earliest sink is tap 15's
(u_symbol_buffers/write_word_q[95] at 2.590 ns), which has no balance
buffer. The balance step (FLW-0935) had left copy 3 at a median of 3.267 ns
against its target of 3.203 ns on placement parasitics, because the balance
buffers of its tap came first and the step only adds delay. Without copy 3's
reorder registers the spread would be 0.532 ns.

4 Routed Chip
=============

Detailed routing took 77 minutes, 31 of them in the first pass and the rest
in the antenna repair, which began with 77 violating nets and left 2 after
its fifth pass (run 16: one). The first ECO round's extraction of the routed
chip (sign-off's rules and cut resistances) gives the clock report below.

======== ==== ====== ====================== ======================
Clock    Edge Sinks  Slow: first to last    Fast: first to last
                     (spread), ns           (spread), ns
======== ==== ====== ====================== ======================
core_clk rise 10,123 2.352 to 2.988 (0.637) 1.031 to 1.402 (0.371)
adc_dco  rise 541    1.261 to 1.403 (0.141) 0.526 to 0.590 (0.064)
adc_dco  fall 13     2.158 to 2.168 (0.010) 0.911 to 0.915 (0.004)
conv_clk rise 210    1.072 to 1.199 (0.128) 0.445 to 0.505 (0.060)
conv_clk fall 2      1.529 to 1.965 (0.436) 0.619 to 0.824 (0.205)
spi_sck  rise 82     1.417 to 1.427 (0.010) 0.580 to 0.588 (0.008)
scan_clk fall 16     3.221 to 3.657 (0.436) 1.343 to 1.548 (0.205)
======== ==== ====== ====================== ======================

core_clk misses the skew limit at slow by 37 ps, from
u_demodulator.u_channel_estimator/estimate[15] to the reorder buffer's
stash_count[0] under gate copy 3, the same latest sink as on the global
routes. Insertion is well within 3.5 ns at both corners, and fast is within
both limits. The conv_clk falling edge, the dac_dci register and a scan
lockup latch, spreads by 0.436 ns against 0.073 ns in run 16, within its
limit.

The ECO rounds held every clock net and stopped on a clock miss of their
base, so this round stopped before its repair and left no chip to sign off.
Commit 3e99cd0 lets the rounds write the report and go on, since they cannot
mend a clock miss, and ``make signoff`` was started again in the same clone
at 02:22; its flow check kept every stage through detailed routing by its
key. The miss stays a miss of the clock report that ``make signoff`` runs
on the final chip.

A fix at the cause was not tried in this run. The balance step only adds
delay and places each gate's tree after its tap's balance, so a gate copy
that its tap's buffers push past the target stays late. Measuring the gated
trees again after the taps' balance, and giving the tap a buffer less where
its gate copy then lies over the target, would address gate copy 3, whose
leaf buffer over the reorder registers is itself reached at 3.164 ns on the
global routes. It changes the tree step and needs a run from there.

5 ECO Rounds
============

The three ECO rounds ran on R27 from 02:22. Each round extracts its base in
a session of its own, writes the own clock report on it at both corners,
and repairs with every clock net and every buffer or inverter that drives
one held. Figures are the round's own, at slow, on its extraction:

====== ================ ================ ======================= ======================= ===================================
Round  Before repair    After repair     core_clk at slow        core_clk at fast        Repair
       setup / hold, ns setup / hold, ns on the base, ns         on the base, ns
====== ================ ================ ======================= ======================= ===================================
E28    -0.68 / 0.02     0.05 / 0.05      2.352 to 2.988 (0.637)  1.031 to 1.402 (0.371)  116 cells resized, 77 buffers in
                                                                                         207 nets, 26 upsized, 7 hold
                                                                                         buffers
E28b   -0.95 / 0.04     0.15 / 0.05      2.351 to 2.992 (0.641)  1.032 to 1.404 (0.372)  25 cells upsized, 2 hold buffers
E28c   0.02 / 0.04      0.09 / 0.05      2.351 to 3.019 (0.668)  1.032 to 1.424 (0.391)  2 drivers upsized, 2 macro-pin
                                                                                         buffers, 1 hold buffer
====== ================ ================ ======================= ======================= ===================================

The latest sink stays the reorder buffer's stash_count[0] and the earliest
u_demodulator.u_channel_estimator/estimate[15] in every round. The rounds
hold the clock nets but route afresh the nets of the trunk rule, and the
latest sink moved 31 ps later over the three. As in run 16, the first two
rounds' figures before repair lie far below what the previous repair read
on its own estimate (-0.68 ns on R27 after G27's 0.000, and -0.95 ns after
E28's 0.05), and the cause was not looked into here.
