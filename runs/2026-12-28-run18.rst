.. ============================================================================
.. 2026-12-28-run18.rst    Run 18, transmit hold ECO on run 17
.. ============================================================================

===========================================================
Run Record: Run 18, the Transmit Hold ECO on Run 17's Chip
===========================================================

1 Changes
=========

Run 18 is an ECO on the routed chip of run 17 (Run Record: Run 17). It
carries one RTL mend and one clock tree repair.

- The canceller holds its gain at 0 after every hardware re-arm until it has
  taken a new input sample and transmitted 63 more (commit 20dd9e9, Repeat
  Path, section 6.7). Before it, samples that stalled ahead of the gain when
  adc_dco stopped or ADC_RESET was held left at whatever TX_GAIN the host
  wrote while the path was stopped. The bench's adc_stop and resets runs
  gained a case each in which the host does so. On the RTL before the mend
  (commit d1664c9) those four runs fail, with 135 and 23 nonzero DAC words
  after an adc_dco restart (DVB-T, DAB) and 123 and 9 after an ADC reset's
  release, and with it all 12 runs pass.
- Run 17's chip missed the core_clk skew limit at slow (0.651 ns, SO12) and
  the clock-pin slew limit at typical (205 ps at 11 pins), both under the
  regenerator's gate copy 3. Five of its 32 leaf buffers, 5_16, 5_18 and
  5_26 to 5_28, stand 190 to 500 um from their registers.

The RTL change adds seven registers and their logic, so it cannot be a
metal-only change, and a new run from synthesis takes about six hours. The
ECO was therefore made by hand on run 17's chip after its third ECO round
(5_route.odb of its build folder, commit 3e99cd0), as ``make patch-hold``
(flow/patch_hold.tcl, scripts/patch_hold.mk). The script and its make file
stay in the tree for that chip only, outside the flow's stages and CI.

2 Edit
======

The edit adds what synthesis of the current RTL gives for the hold, in
function, and names the seven registers as synthesis does, so that
sign-off's equivalence check pairs them with the synthesized netlist:

- hold_wait_q and hold_count_q[0..5] as scan flip-flops beside the
  canceller's tx_load_q, each on the nearest canceller leaf of core_clk
  with room under the fanout limit of 8, with one new buffer each for the
  datapath reset and scan_en;
- 35 gates, the count's logic and one gate in front of each of the nine gain
  registers' D inputs, the hold shared by two buffers;
- the seven registers in scan chain 4 ahead of tx_load_q, whose chain
  report now gives 1,374 registers.

Legalization moved the new cells by up to 41 um. The clock tree repair took
five attempts, each a run of ``make patch-hold`` from run 17's chip, read on
the flow's own extraction of the routed chip (eco_extract.tcl, ``make
timing`` and a clock-pin slew listing at typical on the slow extraction,
which read 227 ps where sign-off read 205 ps on the same chip):

=====  ============================================  ===========================================
Run    Clock edit                                    Result
=====  ============================================  ===========================================
E29a   Leaf buffers 5_16 and 5_18 moved to their     Legalization put both buffers back by 190
       registers; then their eleven registers        and 229 um. With the registers moved,
       moved to the nearest other leaves of gate     core_clk 2.352 to 2.890 ns at slow
       copy 3 with room (4 to 51 um) and the two     (0.538), but 205 ps of slew at typical
       buffers removed (commit 8c92f30)              remained (SO13, section 4): the slew pins
                                                     were on leaves 5_26 to 5_28, not 5_16
                                                     and 5_18
E29b   All five leaves' registers moved to the       Leaf 5_24 took carrier_c[4], 309 um from
       nearest other leaf with room                  its buffer; routed afresh on Metal2 and
                                                     Metal3 (1,093 um, 818 um before, mostly
                                                     Metal4 and Metal5), it gave 247 ps at
                                                     typical at its seven registers. Hold at
                                                     fast -0.01 ns on a scan path. Stopped
                                                     after the density check
E29c   As E29b, but a register moves only to a       The net above it, clock_trunk rule, grew
       leaf within 200 um; carrier_c[4] keeps leaf   by about 400 um: 0.37 ns of slew at the
       5_26, whose buffer moved to it, out of the    sibling leaves' inputs at fast, core_clk
       ACS array's fence                             2.352 to 2.936 ns at slow (0.585), hold
                                                     -0.126 ns at fast on the scan path
                                                     end_step[6] to end_step[9]. Stopped in
                                                     the density check
E29d   As E29c, with leaf buffer 5_26 in place,      core_clk 2.352 to 2.887 ns at slow
       and the flow's third ECO round after it       (0.535), 1.033 to 1.334 ns at fast
                                                     (0.301), but the 5_26 route runs around
                                                     the traceback SRAM (974 um for 383 um),
                                                     178 ps at carrier_c[4] on the own
                                                     listing. Stopped in the round's routing
E29e   As E29d, with a buffer (sg13g2_buf_4)         See section 3
       beside carrier_c[4] on leaf 5_26
=====  ============================================  ===========================================

Three findings set the final edit. The leaf buffers belong to the fence of
the ACS array, where clock tree synthesis placed them, so legalization keeps
them inside it whatever location the edit gives (E29a); this, and not full
rows, is what sent them back. The global router routes a leaf clock net on
the signal layers, so a long leaf net that the ECO routes afresh loses the
upper layers that the tree step's routing gave it (E29b). A leaf buffer that
moves far lengthens the trunk-rule net above it and slows its sibling leaves
(E29c).

In E29e, 25 registers of leaves 5_16, 5_18, 5_26, 5_27 and 5_28 moved to
leaves 5_2, 5_3, 5_4, 5_6, 5_10, 5_11, 5_19, 5_20 and 5_29 to 5_31, 4 to 154
um from their new buffers. carrier_c[4] kept leaf 5_26, now behind a new
sg13g2_buf_4 beside it. The antenna diode of leaf 5_28 followed read_step[1]
to leaf 5_29. Four leaf buffers were removed, with the dummy loads of the
five leaves and one dummy load of each target leaf that reached 8 loads. The
edit touched 600 nets and removed 555 routed wires. The moved registers make
leaves 5_29 to 5_31 later, so ``make patch-hold`` now runs the flow's third
ECO round on the patched chip (eco.tcl, ECO_ROUND=3: sizing to 0.05 ns of
setup margin, macro-output buffers and hold repair to 0.05 ns, clock nets
held). It repaired 7 setup endpoints by sizing and added one hold buffer,
touched 532 nets and removed 530 routed wires.

3 Routed Chip
=============

``make patch-hold`` ran at commit b76ba9e on 15 threads, from run 17's
chip (the build folder of its ``make signoff`` at commit 3e99cd0), from
the times of its logs: the edit and its detailed routing took about 32
minutes, the ECO round 21, the final database 6 and the GDS with seal ring,
fill and density check 33. Detailed
routing ended with 0 markers and 0 antenna violations after the edit and
after the round. The routed chip reads as below against run 17's final chip,
on sign-off's parasitics for both (SO12 and SO14); the E29e column before
the round is the flow's own extraction.

=================== ============================ ============================ ============================
Figure              Run 17 (SO12)                E29e before the round        E29e final (SO14)
=================== ============================ ============================ ============================
core_clk, slow      2.351 to 3.001 ns (0.651)    2.352 to 2.926 ns (0.574)    2.352 to 2.914 ns (0.562)
core_clk, fast      1.032 to 1.410 ns (0.378)    1.033 to 1.342 ns (0.309)    1.033 to 1.334 ns (0.301)
Clock-pin slew, typ 205.23 ps, 11 pins over      149 ps (own listing)         136.03 ps, 0 of 10,949 over
Setup, slow         0.001 ns                     0.00 ns (round's figure)     0.020 ns
Hold, fast          0.042 ns                     0.01 ns (round's figure)     0.042 ns (shift), 0.052 (func)
=================== ============================ ============================ ============================

The earliest core_clk sink stays u_demodulator.u_channel_estimator/
estimate[15]. The worst clock-pin slew is now u_symbol_buffers/read_row_q[52]
on a core_clk leaf that the ECO did not touch (136 ps at typical in SO14;
run 17's chip read the same pin below the 11 that were over).

4 Sign-Off
==========

SO14 is ``make patch-signoff PATCH_WORK=build/patch5/flow
PATCH_OUT=build/signoff/patch5`` at commit b76ba9e: sign-off with --record,
the own checks of ``make signoff`` beside it, then the lane table and the
clock report on sign-off's database and parasitics. Sign-off gave SIGNOFF
FAIL with 26 checks passed, failed clocks and open mutants and routing. The
clocks check failed on one item only: the pending row of the clock-pin
slew, which sign-off asks to remove because nothing fails under it (136.03
ps at typical, 0 of 10,949 pins over, in both modes). The row and the row of
the own clock report left signoff/pending at commit 4ac4df3, so that the two
rows of release 1.1 stand alone: the mutants (25 of 30 against 26, control
14 of 20, the same five survivors as SO12) and the tool's top_layer item
(53 bond pads on TopMetal2).

Every other check passed: setup 0.020 / 2.682 / 2.741 ns and hold 0.177 /
0.097 / 0.052 ns in func at slow, typical and fast; shift setup 5.924 /
9.255 / 10.982 ns and hold 0.177 / 0.097 / 0.042 ns; electrical 19 of 19,
equiv 6 of 6, gatesim 24 of 24, drc 4 of 4, lvs 27 of 27, crossings 14 of
14; 92,390 logic cells; 122.0 mW at the workload and 0.65% of static drop.
The own checks passed: four-state reset, scan capture reset, FIFO
write-side reset, both feedback runs, the scan flush (8 chains, chain 4 with
1,374 registers), signal layers, MISO release (76.2 ns of slack at typical)
and the lane table at both corners (doc/lanes.rst). The clock report passes
in every domain at both corners in both modes.

SO13, the same target on E29a at commit 8c92f30, gave SIGNOFF OPEN with 26
checks passed: the clocks check with 205.17 ps of slew at typical at 11 of
10,949 pins (stash_data[64], stash_data[0], out_flag, stash_last[0] and
read_step[1] on leaf 5_28, carrier_c[4] and write_step[2, 3, 5, 6] on leaf
5_26, pass_count[7] on leaf 5_27) under the slew row, and the own clock
report at core_clk 2.352 to 2.890 ns at slow (0.538).

RL5 is the release run, ``signoff run signoff/richmond_chip.toml -D
work=build/patch5/flow --release`` on commit 4ac4df3 (SO14's commit with the
two rows removed), on the same chip. It gives SIGNOFF FAIL with 28 checks
passed and mutants and routing failed, the two items that stay open, as RL4
did for release 1.1; its clocks check passes with the same 136.03 ps. The
hand-off views were written by ``make handoff FLOW_WORK=build/patch5/flow
HANDOFF_SIGNOFF=build/signoff/release`` from RL5's database and parasitics
(and once before from SO14's).

5 What Failed or Went Unchecked
===============================

- Four of the five attempts missed, for the reasons in section 2. E29b,
  E29c and E29d were judged on the flow's own extraction and listing and
  stopped without sign-off.
- The clock-pin slew listing on the flow's slow extraction read about 10%
  above sign-off's typical figure on E29a (227 against 205 ps); it served
  only to rank attempts.
- Setup at slow is 0.020 ns, on the symbol buffers' write_enable_q[1] as in
  run 17, and the core_clk skew at slow leaves 38 ps to the limit.
- The ECO was checked against the RTL only through sign-off's equivalence
  check and gate-level simulation of the final netlist; the hand edit has no
  test of its own.
- ``make patch-hold`` needs run 17's build folder; it cannot run from a
  clean checkout, and CI does not run it.
