# richmond-ocr

richmond-ocr is the baseband of a single-chip DVB-T 2k and DAB+ Mode I
gap-filler repeater. It sits between a dual 12-bit ADC and a dual 12-bit DAC,
repeats the received signal after cancelling the repeater's own feedback, and
trains the canceller from a decision-directed replica of the donor signal. The
chip is one flat level, `richmond_chip`, on IHP SG13G2 at a core clock of
106.4 MHz, with nine SRAM macros and a pad ring.

![Routed design](doc/images/routed.png)

The picture shows the finished chip of run 19, the last chip that the flow finished, with the RTL of commit 20dd9e9 and the flow of commit 9a63816, before the clock-tree mend of run 20 (`make picture` on its 6_final.odb; pads, the six symbol-buffer
macros in two rows in the south, the traceback pair in the west, the channel
memory in the east, the standard-cell rows, the top power grid and the
signal wires).

## Status

**The layout of the current RTL is not finished and not signed off.** The
current RTL (commit de1ac76) changes the DAB acquisition. The capture writer
averages the peak positions of eight search windows, the phase reference and
the seven data symbols after it, so the transform window no longer starts
wherever noise lifts one sample of the sign metric's flat top. On the
reference model's captures the DAB window start error is -2.75 to +2.25
samples over 1,000 acquisitions, against -9.25 to +8.00 for the single
window of earlier RTL (Demodulator, section 4.1), and DAB tracks from frame
symbol 10, so it locks about seven symbol periods later. The testbench run
dab_late (`make dab-late`) plays a case whose phase reference peaks at the
end of the flat top and then closes the repeater's loop. On the single-window
search it fails with the window +7.61 samples late and RESIDUAL_POWER at
0.999 of its reference, and on the current RTL it passes with +0.62 samples,
0.754 and the tap at the loop delay leading (Verification Plan, section
5.8). **Run 22** is `make signoff` of that RTL with the mended clock-tree
flow, from an empty build folder on 15 threads (Run Record: Run 22). Its placement
and tree step are done: the tree step reads core_clk 2.975 to 3.352 ns at
slow (0.376 ns) and 1.377 to 1.562 ns at fast (0.185 ns), setup -0.025 ns
(C32). It was in global routing when this was written, and it cannot reach
sign-off before this landing: from an empty build folder `make signoff`
needs about six and a half hours on this machine (run 21's stage times), and
it goes on in a kept build folder. Until a run of the current RTL finishes,
the last finished layout is run 19's (commit 9a63816, RTL of commit
20dd9e9), with the figures below.

The RTL before de1ac76 mends five faults of release 1.1 (commits 2dde640, d1664c9
and 20dd9e9): samples received before a FIFO re-arm were transmitted after
it (the interpolator behind the gain now clears on a hardware mute, a
re-arm drops every word written before it began, the DAC port clears on the
output FIFO's re-arm, and the canceller holds its gain at 0 after a re-arm
until it has taken a new input sample and transmitted 63 more, so samples
that stalled ahead of the gain cannot leave at a TX_GAIN that the host
writes while the path is stopped), the ACS array's reset synchroniser took
scan_en instead of test_mode for its bypass, and a FIFO write-side reset
cleared memory and pointer that the read side could still sample (writes
now stop on a write clock edge and the pointer returns to zero through a
handshake). The spi_cs_n to spi_miso multicycle of eight periods no longer
covers the release of MISO, which gets 78 ns at the pins, within the 100 ns
minimum high time of spi_cs_n (commit 73808f2). Each mend has a test that
fails before it: the restart cases and the host-write cases of the bench's
resets and adc_stop runs, and the own checks scan-reset, fifo-reset and
miso-release.

`make signoff` from a clean checkout of commit f740984 lays the current RTL
out through the whole flow, and its sign-off failed the clocks check on the
clock-pin slew at typical: 362.82 ps against 150 ps at the traceback's
u_reorder.stash_data[54], 43 of 10,949 clock pins over, in both modes. The
tree builder had hung registers north and south of the traceback memories
on leaf buffers inside the ACS array's fence, up to 446 um from them.
**Run 19**, the flow of commit 9a63816, moves such registers to nearer
leaves or gives them buffers of their own, and its finished chip passes
sign-off's clocks check (SO15, that check alone: 85.317 ps at typical, 0 of
10,949 pins over), but the own clock report on SO15's parasitics fails on
core_clk skew: 0.613 ns at slow against 0.6, at a register behind one of
those buffers, a stage deeper than its neighbours. That miss stands in
signoff/pending. Commits 1ab06d8 and e46585e change the trunk step, where
the cause lies: each tap's registers and each share of a clock gate's registers are
cut into pieces at the memories and the fence, every piece away from its
tap gets a branch of its own from the H-tree, and the far-register repair
keeps every register's depth in its tree (Run Record: Run 20). **Run 20**
is `make signoff` of that flow in an empty build folder on 15 threads (its
synthesis to placement ran from commit bb06919, whose inputs to those
stages are the same). With commit
1ab06d8 its tree step read core_clk 0.290 ns at slow and 0.152 ns at fast
(C30c), and its global route 0.549 ns and 0.223 ns with setup -0.002 ns
(G30c), where the latest sink was a register below the channel memory on a
tap's leaf tree that crossed the macro. Commit e46585e mends that too: run
20's tree step then read 0.323 ns and 0.154 ns (C30d), and its global route
0.448 ns at slow and 0.163 ns at fast, no overflow, setup -0.515 ns before
the ECO rounds, and clock-pin slew at most 101 ps at typical on the own
listing (G30d). Run 20 stopped in detailed routing at the end of its
session, and its build folder was lost.
**Run 21** is `make signoff` of the same flow from an empty build folder
(commit dbc1ea1, 15 threads). Its placement, tree step and global route
repeat run 20's figures to the last digit (P18, C31, G31). Its routed chip,
extracted, reads core_clk 2.696 to 3.118 ns at slow (0.422 ns) and 1.209
to 1.445 ns at fast (0.236) before the ECO rounds, against run 19's 0.606
ns there (R31), with setup -1.00 ns for the ECO rounds to repair. After
its first ECO round the chip reads 0.414 ns and 0.204 ns, and setup
-1.11 ns (E31). The run was in its second ECO round when this was
written, and it stopped there at the end of its session, its build folder
lost: its final database and sign-off never ran, so the mended flow is **not signed off**, and the last finished
layout is still run 19's (commit 9a63816), with the figures above (Run
Record: Run 21).

Run 18 lays the current RTL out as an ECO on run 17's routed chip (Run Record: Run
18): the transmit hold by hand, and the registers of four far leaf buffers
of the regenerator's gate copy 3 moved to nearer leaves, with a buffer
beside the one register that has none near, followed by the flow's third
ECO round. It is **not signed off**: its sign-off run SO14 on commit
b76ba9e leaves only release 1.1's two rows of signoff/pending open, the
mutants (25 of 30 against 26) and the tool's top_layer item. SO14 itself
printed SIGNOFF FAIL with 26 checks passed, because the clock-pin slew row
still stood in signoff/pending with nothing under it (136 ps at typical
against 150 ps, 0 of 10,949 clock pins over); that row and the clock
report's row left at commit 4ac4df3. The own clock report passes in every
domain at both corners: core_clk 2.352 to 2.914 ns at slow (0.562 ns
against 0.6) and 1.033 to 1.334 ns at fast (0.301). Setup at slow is 0.020
ns. Every other check of sign-off and every other own check passes.
Its release run RL5 (`signoff run --release` on commit 4ac4df3, the same chip) gives SIGNOFF FAIL with 28 checks passed and the same two items failed, mutants and routing, as release 1.1's RL4; its clocks check passes at 136.03 ps.

SO14's figures come from `make patch-signoff` at commit b76ba9e on the
chip of `make patch-hold` at the same commit (15 threads), which started
from the build folder of run 17's `make signoff` (commit 3e99cd0). Run 17
itself (SO12) gave SIGNOFF FAIL on the clock-pin slew, 205 ps at 11 pins
behind the same gate copy, and its clock report failed on core_clk skew,
0.651 ns at slow; the first ECO attempt, SO13 on commit 8c92f30, mended the
skew but not the slew, and three more attempts were stopped before
sign-off (Run Record: Run 18, section 2).

Release 1.1 is commit 2b60fbc (run 16, RTL 77719c9, tag `rtl-freeze-3`),
not signed off: SO10 gave SIGNOFF OPEN on the mutants and top_layer alone,
with core_clk 2.643 to 3.190 ns at slow (0.546), and its release run RL4
SIGNOFF FAIL on the same two items (Run Record: Run 16). Release 1.0 is
commit 10f7387 (tag `v1.0` where the repository carries tags): run 15,
release run RL3, SIGNOFF FAIL on the same two items, with the clock report
failing on core_clk insertion and skew.

The table gives run 18's figures: sign-off run SO14 on commit b76ba9e and
the own checks of the `make patch-signoff` that ran it, except where a row
names another run. MB17 is `signoff run --only
lock,design,bench,coverage,mutants` on commit 4fb969d, the RTL of run 17 with
the bench's restart cases; SO14 ran the bench, coverage and mutants on the
RTL of commit 20dd9e9, with the host-write cases. The CI time comes from the
CI runs on commits 8c92f30, 9a63816, 1a1663c, cd1655c, dbc1ea1, 3c66adf,
b9b1968, 76a3459 and 723f7ef (a fresh clone, CI=true, empty HOME); the
commits after 723f7ef change only documents, signoff/pending's mutants row and
the run records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,146.98 ns DVB-T, 2,199.49 ns DAB | SO14 bench, test=workload and test=dab (the same in MB17) |
| Busiest symbol | 24,578 cycles | 22,910 cycles DVB-T, 15,012 DAB | SO14 bench (the same in MB17) |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12, 18 of 18 items, with the restart and host-write cases; the same on the current RTL | SO14 bench; CI on commit 76a3459 |
| Line and branch coverage | 90%, 90% | 97.5%, 93.9%, no exclusion; current RTL 97.4%, 94.0% | SO14 coverage; CI on commit 76a3459 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | **24 of 30 on the current RTL (6 unobservable at the pins; missed)**, 14 of 20; run 18's RTL: 25 of 30, 14 of 20; release 1.1: 25 of 30, 15 of 20 | CI on commit 76a3459, signoff/pending; SO14; RL4 |
| DAB canceller trains on a closed loop | residual falls, tap at the loop delay leads | pass; on the current RTL 685,687 to 541,897 (0.790), tap 3 leads with I 1,201 | make dab-feedback in make patch-signoff, SO14; on commit 9e08c8d |
| DAB canceller trains after an acquisition whose metric peaks at the end of its flat top | window start within -2.75 to +2.25 samples, residual falls 10%, tap at the loop delay leads | +0.62 samples, 307,260 to 231,624 (0.754), tap 2 leads with I 1,216; the single-window search of commit ece994a **fails**: +7.61 samples, 0.999, tap 2 at I 107 | make dab-late on commit 9e08c8d (Verification Plan, section 5.8) |
| DAB window start error, model, 1,000 acquisitions at 30 dB SNR | -- | -2.75 to +2.25 samples (0.75 RMS); single window -9.25 to +8.00 | python3 -m model.acquisition on commit f16f153, the RTL search of commit de1ac76 (Demodulator, section 4.1; Run Record: Run 22) |
| DVB-T canceller trains at the largest path gain, 0.31 (-10.2 dB) | residual falls, taps at the loop delay lead | pass at the worst loop delay; the failing case at 0.9 loses lock | make dvbt-feedback in make patch-signoff, SO14; dvbt-feedback-bad in CI |
| CI time, `.ci/run` | 20 min (aim) | 16.9 min (1,014 s) on commit 8c92f30; 15.4 min on commit fb2cc7b alone on the machine; 24.7 min (1,480 s) on commit 9a63816 beside run 19's detailed routing on 15 threads; 16.7 min (1,003 s) on commit 1a1663c beside run 20's tree step, and 25.0 min (1,502 s) on commit cd1655c beside its detailed routing; 21.9 min (1,311 s) on commit dbc1ea1; 27.4 min (1,645 s) on commit 3c66adf beside run 21's placement; 29.7 min (1,780 s) on commit b9b1968 beside run 21's second ECO round; each 11 passed, 0 failed; with the DAB late-window lane, 26.5 min (1,587 s) on commit 76a3459 and 23.1 min (1,388 s) on commit 723f7ef, beside run 22's tree step and global route, each 12 passed, 0 failed | CI runs, Verification Plan, section 5.7 |
| Setup, func, slow / typical / fast | 0 ns | 0.020 / 2.682 / 2.741 ns (slow: symbol buffers' write_enable_q[1]) | SO14 slack |
| Hold, func, slow / typical / fast | 0 ns | 0.177 / 0.097 / 0.052 ns | SO14 slack |
| Setup and hold, shift, slow / typical / fast | 0 ns | setup 5.924 / 9.255 / 10.982 ns, hold 0.177 / 0.097 / 0.042 ns | SO14 slack |
| Recovery and removal, func, slow / typical / fast | 0 ns | recovery 3.075 / 5.070 / 5.568 ns, removal 0.852 / 0.454 / 0.237 ns | SO14 slack |
| Recovery and removal, shift, slow / typical / fast | 0 ns | recovery 13.420 / 14.062 / 14.371 ns, removal 3.379 / 3.868 / 4.154 ns | SO14 slack |
| Clock-pin slew, typical | 150 ps | 136 ps, 0 of 10,949 pins over (u_symbol_buffers/read_row_q[52]); run 17: 205 ps at 11 pins; `make signoff` at commit f740984: **362.82 ps at 43 pins (missed)**; run 19's finished chip (commit 9a63816): 85.317 ps, 0 of 10,949 pins over; release 1.1: 109 ps | SO14 clocks; SO15 clocks for run 19; run 20 in the next row |
| Clock-pin slew of run 20, own listing at typical | 150 ps | 101 ps at global route at u_dac_port/dac_dci, every other of 10,964 register clock pins under 90 ps (G30d, commit e46585e); 107 ps at C30c's tree step; sign-off not yet run | runs C30c and G30d (Run Record: Run 20) |
| Slew, capacitance and fanout limits | 0 pins | pass at every corner | SO14 electrical |
| Netlist checks (rtl, structure, crossings, equiv), power, IR drop, parasitics | pass | pass; crossings 14 of 14 with the FIFO handshake flags | SO14 |
| Gate-level simulation | every run, every start | pass, synthesized and final netlists | SO14 gatesim |
| DRC (main rules, density, own latch-up deck), LVS | clean | pass (4 of 4), pass (27 of 27); the kit's extra rules not run | SO14 drc, lvs |
| Die area goal | 10,772,000 um2 | 10,569,000 um2 | SO14 goals |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 92,390 | SO14 size |
| Power at the workload, static IR drop | -- | 122.0 mW; 7.8 mV (0.65%) | SO14 power, ir |
| Starting utilization, square outline | 52% within 1.5 | 51.88%, core 2,540.16 um square, die 3,251 um | floorplan, runs 12 and 13 |
| Global-route overflow | 0 | 0 | grt, run 17 (G27) |
| core_clk insertion from the pad, skew, slow / fast | 3.5 ns, 0.6 ns | 2.352 to 2.914 ns slow (0.562 ns), 1.033 to 1.334 ns fast (0.301 ns); earliest u_demodulator.u_channel_estimator/estimate[15]; run 17: 2.351 to 3.001 ns (0.651, missed); run 19's finished chip: 2.526 to 3.139 ns slow (**0.613 ns, missed**), 1.075 to 1.478 ns fast (0.403); release 1.1: 2.643 to 3.190 ns (0.546) | make timing on SO14's parasitics, run 18; on SO15's for run 19 |
| core_clk of run 17, tree step / global route / routed | 0.6 ns | tree step 2.621 to 3.015 ns (0.394) slow, 1.182 to 1.398 ns (0.216) fast; global route 2.590 to 3.229 ns (0.640), 1.102 to 1.422 ns (0.320); routed 2.352 to 2.988 ns (0.637), 1.031 to 1.402 ns (0.371) | runs C27, G27 and R27 (Run Record: Run 17) |
| core_clk of run 21, routed and extracted, before the ECO rounds / after the first | 0.6 ns | 2.696 to 3.118 ns (0.422) slow, 1.209 to 1.445 ns (0.236) fast; scan_clk rising 0.503 / 0.236; setup -1.00 ns before repair; after the first round 2.702 to 3.116 ns (0.414), 1.211 to 1.415 ns (0.204), setup -1.11 ns (E31); tree step and global route as run 20's with commit e46585e (C31, G31) | runs R31 and E31 (Run Record: Run 21) |
| core_clk of run 20, tree step / global route | 0.6 ns | commit 1ab06d8: tree step 3.019 to 3.309 ns (0.290) slow, 1.362 to 1.515 ns (0.152) fast, setup -0.015 ns; global route 2.920 to 3.469 ns (0.549), 1.261 to 1.483 ns (0.223), setup -0.002 ns, overflow 0; commit e46585e: tree step 3.007 to 3.330 ns (0.323) slow, 1.369 to 1.523 ns (0.154) fast, setup -0.065 ns; global route 2.953 to 3.401 ns (0.448), 1.282 to 1.445 ns (0.163), setup -0.515 ns before the ECO rounds, overflow 0 | runs C30c, G30c, C30d and G30d (Run Record: Run 20) |
| Other clock domains, spread slow / fast | 0.6 ns | adc_dco 0.142 / 0.064, conv_clk 0.128 / 0.062 (rising) and 0.434 / 0.203 (falling), spi_sck 0.010 / 0.009, scan_clk falling 0.434 / 0.203 ns | make timing on SO14's parasitics, run 18 |
| DAC clock-to-out spread, ADC lanes | 1.0 ns; ADC slack 0.5 ns | DAC 0.384 ns slow, 0.125 ns fast; ADC worst setup 3.016 ns, hold 2.385 ns, spread 0.119 ns (slow); doc/lanes.rst | lane table on SO14's parasitics, run 18 |
| MISO release from spi_cs_n, at the pins | within the 100 ns minimum high time | 78 ns allowed, 76.2 ns of slack at typical | make miso-release on the final database, run 18 |
| Own checks of make signoff | pass | four-state reset, scan capture reset, FIFO write-side reset, both feedback runs, scan flush (8 chains, 10,944 flops), signal layers, MISO release, the lane table (both corners) and the clock report pass | make patch-signoff, SO14 |
| Router markers, antenna nets | 0 | 0 markers and 0 antenna nets after the ECO's routing and after its ECO round; sign-off's antenna check passes | E29e, SO14 antenna |
| Stage times, 15 threads | -- | run 17: about 43 min from synthesis to placement, tree 40, global route 10, detailed route 77, ECO rounds 38, 35 and 16, final 19, GDS 11, density 12; run 18's ECO: edit and routing about 32 min, ECO round 21, final 6, GDS and density 33, sign-off with the own checks 66; run 19: about 21 min from synthesis to placement, tree 26, global route 10, detailed route 65; run 20: about 36 min from synthesis to placement and 41 min for the tree step (C30c and C30d), each beside other runs, global route 12; run 21: synthesis and floorplan 4 min, placement 45 (beside CI), tree step 68, global route 22, detailed route 118 with five antenna rounds, first ECO round 65; run 22: synthesis and floorplan 4 min, placement 40, tree step 68, each beside CI or simulations | runs 17 to 22, from the logs' and keys' times |

What is closed and what is open, by work item:

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | Written (doc/); the integration notes cover pinout, supplies, loads, pin timing per mode, resets, SPI, feedback gain per standard, latency, scan and the hand-off views |
| Reference model and test vectors | Written; 32 self-checks pass, the DVB-T largest feedback path gain among them |
| RTL of every unit at full size, TAPS = 8 | Frozen at commit 77719c9 (tag `rtl-freeze-3`) for release 1.1; changed at commits 2dde640, d1664c9 and 20dd9e9 by the five mends above, and at de1ac76 by the eight-window DAB search |
| Self-checking testbench, 12 runs and the three feedback runs | The dab_late run fails on the single-window search and passes on the current RTL; all pass on the RTL, with the restart and host-write cases in the resets and adc_stop runs (Verification Plan, section 4.2); the host-write cases fail on the RTL of commit d1664c9; the bench's RTL simulation took 41 s in SO14 |
| Own checks of the mends | scan-reset, fifo-reset and miso-release pass, and each fails on its bad input and on the RTL or constraints before the mend (Own Checks, sections 7.7 to 7.9) |
| Coverage and mutants in CI | Coverage passes; mutants miss at 25 of 30 against 26 (signoff/pending, with the reason for each survivor) |
| Layout and sign-off | Open. The current RTL (commit de1ac76) has no finished layout: run 22, `make signoff` of commit de1ac76 from an empty build folder, passed its tree step (core_clk 0.376 ns at slow, C32) and was in global routing when this was written. On the RTL of commit 20dd9e9: run 18, the ECO of run 17's chip, signed off as far as SO14: the two rows of release 1.1 open (mutants, top_layer), every other check and own check passing; not signed off. `make signoff` from a clean checkout of commit f740984 failed on the clock-pin slew; run 19 (commit 9a63816) finished its chip, which passes sign-off's clocks check (SO15) and fails the own clock report on core_clk skew (0.613 ns at slow; signoff/pending); run 20, the flow of commit e46585e, passed global routing (core_clk 0.448 ns at slow, G30d); run 21, the same flow from an empty build folder, routed (core_clk 0.422 ns at slow, extracted, R31; 0.414 ns after the first ECO round, setup -1.11 ns, E31) and had not reached sign-off; not signed off |
| Constraints for func and shift, crossing entries | Written, with the 5 to 10 ns tester window and the 9 pF MISO load |
| Scan, 8 chains with lockup latches | Stitched by placement; the own flush passes |
| Clock trees | Open: the trunk step cuts taps' and gates' registers into pieces at the memories and the fence, each further piece on an H-tree branch of its own, and far-register buffers keep their depth (commits 1ab06d8 and e46585e, runs 20 and 21; run 21's routed chip reads 0.422 ns at slow, and run 22's tree step on the current RTL 0.376 ns (C32); open until a finished chip's sign-off); run 19's finished chip misses core_clk skew at slow (0.613 ns). Within their limits in run 18: core_clk skew 0.562 ns at slow, clock-pin slew 136 ps at typical, after the ECO of gate copy 3's far leaves (five attempts, Run Record: Run 18); every other domain within its limits |
| DAC lanes | Own stage balances the 13 launch flops' clock-to-out |
| Global and detailed routing, ECO, final GDS | Run 17 routed with 0 markers and three ECO rounds; run 18's hand ECO and its ECO round routed with 0 markers, and the finished GDS |
| Seal ring and fill | make finish-gds; density in sign-off |
| Whole sign-off run on the routed chip | SO14 on run 18: 26 passed, mutants and routing open, clocks failing only on the slew row that has since left signoff/pending; release 1.1's SO10 was OPEN on the same two items |
| Latch-up | The kit's extra rules are left out (sign-off's setting for over 10,000 cells, and their latch-up part did not end in 180 minutes); the own deck signoff/rules/latchup.drc checks LU.a to LU.d1 in sign-off's drc |
| Hand-off views, per-lane table | doc/lanes.rst from run 18 (SO14); `make handoff HANDOFF_SIGNOFF=build/signoff/release` written from RL5's database and parasitics (build/handoff, not committed), as release 1.1's came from RL4 |
| Release run of run 18 | RL5 on commit 4ac4df3: SIGNOFF FAIL, 28 passed, failed on the two listed items (mutants, top_layer under routing), as RL4 for release 1.1 |
| Release 1.1 | Commit 2b60fbc, not signed off: SO10 OPEN and RL4 FAIL on the two listed items |
| Release 1.0 | Commit 10f7387 (tag `v1.0`), not signed off. The release run RL3 on commit 26ae734 (run 15's chip) gives SIGNOFF FAIL on the two open items, mutants and top_layer, and the clock report fails |
| Area near the planned 33,000 instances | Open: about three times larger (Run Records) |

`signoff` counts the 53 bond pads on TopMetal2 as signal routing above
Metal5. That item stands in signoff/pending as a fault of the tool (run again
on signoff 1.6d in SO9 to SO14, SO16 on run 19's chip and the release runs RL2 to RL5 with the same result), and the own check `make
signal-layers`, run by `make signoff`, stands in for it: it fails on any
signal or clock wire or via above Metal5.

Global placement is wirelength-driven (GPL_TIMING_DRIVEN = 0), because the
timing-driven placer aborted in its first or second timing iteration in all
three tries, on one thread and on six (Run Record: Closure Flow on
rtl-freeze-2, section 2.1).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator 5, KLayout with
its Python module, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
OpenROAD-flow-scripts is found through `$FLOW_HOME`; `.ci/run` stops at once
when a tool, `$FLOW_HOME` or the kit is missing. Only SIGNOFF PASS is a
sign-off.

## Test command

```
make ci
```

It runs the reference model's self-checks, `signoff run
signoff/richmond_chip.toml --only lock,design,bench,coverage,mutants`, the
DAB and DVB-T feedback runs of the testbench (`make dab-feedback`, `make
dvbt-feedback`), the DAB run on the late-peaking case (`make dab-late`), the flow through
global placement with the macro, supply, constraint (`signoff
run --early`), floorplan and scan checks, the four-state reset simulation,
the scan capture reset and FIFO write-side reset checks, the scan flush and
the MISO release constraint check of the placed netlist, and the own
latch-up deck on its failing case. The checks run side by side, each with its log under build/ci. Each
own check also runs on a bad input that it must reject. It ends with a line
`ci: N passed, N failed`. A miss that stands in signoff/pending
leaves the sign-off verdict OPEN, which CI accepts.

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; richmond_chip is the top |
| tb/ | Chip testbench |
| model/ | Reference model and vector generator (`make model`, `make vectors`) |
| tests/cases/ | Stimulus files written by the model; failing cases of the own checks |
| flow/ | Constraints, flow settings, hooks and the floorplan generator |
| signoff/ | Sign-off configuration, the locked limits, the own latch-up deck and the list of open items (pending) |
| scripts/ | CI driver, floorplan, signal-layer and lane checks, reset and scan simulations, seal ring and fill, layout picture |
| doc/ | Specification, interface, integration notes, floorplan, verification, review, model |
| runs/ | Run table, run records and sign-off's record of its figures (signoff.csv) |

`make synth`, `make floorplan`, `make place`, `make cts` (with the shift-mode
hold repair), `make grt` (which fails on any overflow), `make route`, `make
eco`, `make eco3` and `make final` build the flow stages under build/flow, each from the
saved database of the stage before. Each stage records a key of its inputs'
content, and a stage whose key has changed is built again with every stage
after it, so a new checkout over a kept build folder repeats only what its
changes reach (`make flow-keys` lists the keys); `make timing` reads slack, clock
insertion and skew of a stage (`TIMING_SPEF` for extracted parasitics), and
`make picture` redraws the layout picture from the final database. `make
finish-gds` adds the seal ring and fill to the final GDS, `make density` runs
the kit's density deck on it, once for each finished GDS, and `make latchup`
the own latch-up deck. `make signoff` chains all of these from a clean
checkout on the flow's pinned 15 threads, with the own checks of the RTL
(`make rtl-checks`: four-state reset, scan capture reset, FIFO write-side
reset and both feedback runs) beside the flow, then the whole sign-off with
the scan flush, the signal-layer check and the MISO release check beside it, and then the lane table and the clock report on sign-off's
database and parasitics. A run that stops resumes from its stage keys.

`make patch-hold PATCH_BASE=FOLDER` is the ECO of run 18, written for run
17's chip alone: FOLDER is the flow folder of a `make signoff` built at
commit 3e99cd0, and the target runs at commit b76ba9e, where it last ran; it was not run at later commits. It
synthesizes the current RTL under build/patch/flow (`PATCH_WORK` names
another folder), edits run 17's chip after its third ECO round
(flow/patch_hold.tcl: the transmit hold and the leaves of the regenerator's
gate copy 3), routes the changed nets, runs the flow's third ECO round on the
result and writes the final database, the finished GDS and its density check
there. `make patch-signoff` then runs sign-off and the own checks of `make
signoff` on that chip, with sign-off's output in build/signoff/patch
(`PATCH_OUT`). Neither target is part of `make signoff` or CI.

After `make signoff`, `make handoff` writes the hand-off views under
build/handoff (`HANDOFF_SIGNOFF=build/signoff/release` takes them from a
release run's output instead): the GDS with seal ring and fill, an abstract LEF, Liberty at
the slow, typical and fast corners, the netlist, SPEF per corner from
sign-off's extraction and the SDC of both modes. `make lane-doc
LANE_RUN=RUN LANE_COMMIT=COMMIT` writes the per-lane table doc/lanes.rst
from the last lane-table run.
