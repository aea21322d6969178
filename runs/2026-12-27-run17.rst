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

6 Final Database and Sign-Off
=============================

The final database was written at 03:57, and the GDS with seal ring and fill
and its density check followed. Sign-off run SO12 (``make signoff``'s
``signoff run --record``, commit 3e99cd0 in the clone) took about 64
minutes, with the scan flush, the signal-layer check and the MISO release
check beside it, and the lane table and the clock report on its database
and parasitics after it. Its verdict:

::

    SIGNOFF FAIL richmond_chip (not signed off): 26 passed; failed: clocks;
    open: mutants, routing; not applicable: frozen, rebuilt, levels,
    faults, record

The mutants (25 of 30, the survivors of run MB17) and the tool's top_layer
item are the two rows of signoff/pending that release 1.1 had. The new miss
is the clock-pin slew at typical: 205.23 ps against 150 ps at
u_reorder.stash_data[64], 11 of 10,942 clock pins over, all of them the
reorder registers behind the leaf buffer of gate copy 3 named in section 3.
The flow's clock-pin slew repair on the global routes adds a buffer only
above 0.2 ns at its own corner and found none on G27, and the routed nets
are longer. A buffer at those registers was not run: an ECO on the routed
chip would need the final database, the GDS and sign-off again, about two
hours, and the session did not have them. The row stands in signoff/pending
with its figure, as does the own clock report's skew.

Every other check passes: slack (42 items), electrical, antenna, IR, DRC (4
of 4), LVS, crossings (14 of 14 with the new handshake flags), sdc,
constrained and exceptions with the MISO multicycles, gate-level simulation
and equivalence. Sign-off's figures of SO12, at slow, typical and fast:

===================== ========================= =========================
Figure                func, ns                  shift, ns
===================== ========================= =========================
Setup                 0.001 / 2.682 / 2.744     5.924 / 9.255 / 10.982
Hold                  0.177 / 0.097 / 0.042     0.177 / 0.097 / 0.042
===================== ========================= =========================

Setup at slow per domain, from the flow's report on the same parasitics:
core_clk 0.001, adc_dco 2.516, conv_clk 3.115, dac_dci 2.652 and spi_sck
5.513 ns. Logic cells 92,677 (limit 99,000), placed cells 112,351, cell area
1.707 mm2, wire 7.11 m with 799,632 vias, power 122.0 mW, static IR drop
0.65% (7.8 mV), die 10.569 mm2.

The own clock report on SO12's database and parasitics fails at slow:

======== ==== ====== ====================== ======================
Clock    Edge Sinks  Slow: first to last    Fast: first to last
                     (spread), ns           (spread), ns
======== ==== ====== ====================== ======================
core_clk rise 10,123 2.351 to 3.001 (0.651) 1.032 to 1.410 (0.378)
adc_dco  rise 541    1.261 to 1.403 (0.142) 0.526 to 0.590 (0.064)
adc_dco  fall 13     2.156 to 2.167 (0.011) 0.909 to 0.914 (0.005)
conv_clk rise 210    1.071 to 1.200 (0.129) 0.445 to 0.508 (0.064)
conv_clk fall 2      1.528 to 1.964 (0.436) 0.619 to 0.824 (0.205)
spi_sck  rise 82     1.432 to 1.442 (0.010) 0.586 to 0.595 (0.009)
scan_clk fall 16     3.221 to 3.656 (0.436) 1.343 to 1.548 (0.205)
======== ==== ====== ====================== ======================

Release 1.1 (SO10) read core_clk 2.643 to 3.190 ns (0.546) at slow. The
lane table passes at both corners (doc/lanes.rst): worst ADC setup 3.016 ns
and hold 2.385 ns at slow, DAC clock-to-out spread 0.387 ns at slow and
0.128 ns at fast. The four-state reset check, the scan capture reset check,
the FIFO write-side reset check, both feedback runs, the scan flush (8
chains, 10,937 flops), the signal-layer check and the MISO release check
(78 ns allowed, 76.2 ns of slack at typical) pass.

7 What Failed or Went Unchecked
===============================

- core_clk skew at slow, 0.651 ns against 0.6, and clock-pin slew at
  typical, 205 ps against 150, both at gate copy 3 of the regenerator; no
  fix was run.
- Setup at slow is 0.001 ns, with no margin left.
- Placement's timing repair read the 100 ns MISO bound, not the final
  multicycle (section 2); no second placement was run to show that it makes
  no difference.
- No release run (``--release``) was made of run 17.
- The first two ECO rounds' bases read far below the previous repair's own
  figure, as in run 16; the cause was not looked into.
