# richmond-ocr

richmond-ocr is the baseband of a single-chip DVB-T 2k and DAB+ Mode I
gap-filler repeater. It sits between a dual 12-bit ADC and a dual 12-bit DAC,
repeats the received signal after cancelling the repeater's own feedback, and
trains the canceller from a decision-directed replica of the donor signal. The
chip is one flat level, `richmond_chip`, on IHP SG13G2 at a core clock of
106.4 MHz, with nine SRAM macros and a pad ring.

![Routed design](doc/images/routed.png)

The picture shows the finished chip of run 17, the build of the current RTL (`make picture` on its 6_final.odb; pads, the six symbol-buffer
macros in two rows in the south, the traceback pair in the west, the channel
memory in the east, the standard-cell rows, the top power grid and the
signal wires).

## Status

The RTL has changed since release 1.1. Commits 2dde640 and d1664c9 mend
four faults: samples received before a FIFO re-arm were transmitted after it
(the interpolator behind the gain now clears on a hardware mute, a re-arm
drops every word written before it began, and the DAC port clears on the
output FIFO's re-arm), the ACS array's reset synchroniser took scan_en
instead of test_mode for its bypass, a FIFO write-side reset cleared memory
and pointer that the read side could still sample (writes now stop on a
write clock edge and the pointer returns to zero through a handshake), and
the spi_cs_n to spi_miso multicycle of eight periods also covered the
release of MISO (now given 78 ns at the pins, within the 100 ns minimum high
time of spi_cs_n). Each mend has a test that fails on the RTL
before it: the restart cases of the bench's resets and adc_stop runs, and
the own checks scan-reset, fifo-reset and miso-release. On this RTL the
bench passes 12 of 12 runs, coverage passes and the mutants reach 25 of 30
and 14 of 20 (run MB17, the same miss as before). Run 17, `make signoff` of
this RTL from an empty build folder, has its final database (three ECO
rounds, setup 0.09 ns and hold 0.05 ns at slow on the last round's own
extraction) and its GDS with seal ring and fill; its sign-off had not ended
at this commit. Its core_clk misses the skew limit at slow: 2.351 to 3.019 ns
(0.668 against 0.6) on the last round's base, 2.352 to 2.988 ns (0.637) on
the routed chip, and 1.032 to 1.424 ns (0.391) at fast (Run Record: Run 17,
sections 4 and 5). So **the layout and sign-off figures in the table below
are those of release 1.1, on the RTL of commit 77719c9, and not of the
current RTL**; rows marked MB17 are of the current RTL.

Release 1.1 is commit 2b60fbc. It is **not signed off**: sign-off gives
SIGNOFF OPEN with 27 checks passed and only the two items of signoff/pending
open, the mutants (a listed miss) and the tool's top_layer item, and the
release run on that commit, RL4, gives SIGNOFF FAIL on the same two items
(28 checks passed, the record check among them), since the release bars
allow no open item. Every own check of `make signoff` passes, the clock
report among them: core_clk reaches its sinks from 2.643 to 3.190 ns at
slow (skew 0.546 ns) and from 1.164 to 1.529 ns at fast (0.366 ns), within
the limits of 3.5 and 0.6 ns, where release 1.0 read 1.901 to 3.573 ns
(1.671 ns). The aims of 3.2 ns and 0.35 ns at slow that run 16 set for the
tree step and the global routes were met at neither (3.206 and 0.423 ns,
3.282 and 0.473 ns); the signed-off chip is within the insertion aim and
not within the skew aim.

Release 1.1 is run 16 (Run Record: Run 16, the core_clk Tree at Its
Causes): the tree measured segment by segment and changed at its causes,
namely the H-tree's centre at the height of the north nodes, the ACS
fence's registers under five gate copies on a buffer of their own, every
SRAM clock on a register leaf of its own tap, the read-data registers at
their macro's output pins, a buffer in each gap of memory row 1 on the south
branches, a gate's registers kept on their own side of row 1, clock-pin slew
repaired on the global routes, and ECO rounds that hold every clock net and
stop when the clock report on their extracted base misses a limit. The RTL
is unchanged, frozen at commit 77719c9 (tag `rtl-freeze-3`), which adds to
`rtl-freeze-2` (a22fedd) and `rtl-freeze` (9e72586) the DAB residual against
the carrier phase rebuilt from the phase-reference symbol, the DAB channel
filter on the repeat path, the re-encoder's start state and a reset
synchroniser of the ACS array's own.

Its figures come from one `make signoff` in a clean clone with an empty
build folder on the flow's pinned 15 threads. It started on commit eb6c6c8;
when its first ECO round stopped on a held clock gate, the clone moved to
commit eb10a60 (the ECO's hold list) and resumed from its stage keys, and
when the session ended during sign-off it resumed again on commit 76549fa
(documents only), where sign-off run SO10 and the own checks ran. No stage
key was written by hand and no build folder was copied in. The release run
RL4 (`signoff run signoff/richmond_chip.toml --release`) ran alone on
commit 2b60fbc in the same clone; that commit adds SO10's runs/signoff.csv,
the lane table, the layout picture and signoff/pending without the clock
row. Later commits change documents only, and `make signoff` in the same
clone on the later commit 2c222d2 (run SO11) gave the same verdict, the same
figures and own checks, and an unchanged runs/signoff.csv.

Release 1.0 is commit 10f7387 (tag `v1.0` where the repository carries
tags): run 15, release run RL3 on commit 26ae734, SIGNOFF FAIL on the same
two items, with the clock report failing on core_clk insertion and skew.

The table gives release 1.1's figures: the release run RL4 on commit
2b60fbc, 98 of whose 99 figures equal those of sign-off run SO10 on commit
76549fa (the other is the bench's simulation time), and the own checks of
the `make signoff` that ran SO10, except where a row names another run.
The CI time comes from the CI run on commit bd1749d (a fresh clone, CI=true,
empty HOME, beside run 17's flow: 11 passed, 0 failed); the later commits
change documents only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,146.98 ns DVB-T, 2,199.49 ns DAB | MB17 bench, test=workload and test=dab (the same in RL4) |
| Busiest symbol | 24,578 cycles | 22,910 cycles DVB-T, 15,012 DAB | MB17 bench (the same in RL4) |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12, 18 of 18 items, with the restart cases | MB17 bench |
| Line and branch coverage | 90%, 90% | 97.5%, 93.9%, no exclusion | MB17 coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 25 of 30 (5 unobservable at the pins), 14 of 20; release 1.1: 25 of 30, 15 of 20 | MB17 mutants; RL4 |
| DAB canceller trains on a closed loop | residual falls, tap at the loop delay leads | pass | make dab-feedback in make signoff, run 16 |
| DVB-T canceller trains at the largest path gain, 0.31 (-10.2 dB) | residual falls, taps at the loop delay lead | pass at the worst loop delay; the failing case at 0.9 loses lock | make dvbt-feedback in make signoff, run 16; dvbt-feedback-bad in CI |
| CI time, `.ci/run` | 20 min (aim) | 16.3 min on commit bd1749d beside run 17's GDS and density steps (11 passed, 0 failed); 21.1 min on commit 73808f2 beside its routing; 12.0 min on commit beab7ab alone on the machine | CI runs, Verification Plan, section 5.7 |
| Setup, func, slow / typical / fast | 0 ns | 0.100 / 2.647 / 2.758 ns | RL4 slack |
| Hold, func, slow / typical / fast | 0 ns | 0.172 / 0.107 / 0.052 ns | RL4 slack |
| Setup and hold, shift, slow / typical / fast | 0 ns | setup 5.551 / 9.018 / 10.825 ns, hold 0.172 / 0.103 / 0.050 ns | RL4 slack |
| Recovery and removal, func, slow / typical / fast | 0 ns | recovery 2.636 / 5.248 / 5.869 ns, removal 0.863 / 0.443 / 0.208 ns | RL4 slack |
| Recovery and removal, shift, slow / typical / fast | 0 ns | recovery 12.595 / 13.611 / 14.143 ns, removal 2.389 / 1.392 / 0.841 ns | RL4 slack |
| Clock-pin slew, typical | 150 ps | 109 ps | RL4 clocks |
| Slew, capacitance and fanout limits | 0 pins | pass at every corner | RL4 electrical |
| Netlist checks (rtl, structure, crossings, equiv), power, IR drop, parasitics | pass | pass | RL4 |
| Gate-level simulation | every run, every start | pass, synthesized and final netlists | RL4 gatesim |
| DRC (main rules, density, own latch-up deck), LVS | clean | pass (4 of 4), pass (27 of 27); the kit's extra rules not run | RL4 drc, lvs |
| Die area goal | 10,772,000 um2 | 10,569,000 um2 | RL4 goals |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 91,957 | RL4 size |
| Power at the workload, static IR drop | -- | 122.2 mW; 7.9 mV (0.66%) | RL4 power, ir |
| Starting utilization, square outline | 52% within 1.5 | 51.88%, core 2,540.16 um square, die 3,251 um | floorplan, runs 12 and 13 |
| Global-route overflow | 0 | 0 | grt, run 16 (G26) |
| core_clk insertion from the pad, skew, slow / fast | 3.5 ns, 0.6 ns | 2.643 to 3.190 ns slow, 1.164 to 1.529 ns fast; skew 0.546 / 0.366 ns (earliest u_demodulator.u_capture/multiplier[0], latest the label writer's data_carrier_b[10]); release 1.0: 1.901 to 3.573 ns, 1.671 / 0.845 ns | make timing on SO10's parasitics, run 16; SO9 for release 1.0 |
| core_clk of run 16, tree step / global route / routed | aim 3.2 ns and 0.35 ns | tree step 2.782 to 3.206 ns (0.423) slow, 1.304 to 1.480 ns (0.176) fast; global route 2.809 to 3.282 ns (0.473), 1.184 to 1.424 ns (0.240); routed, before the ECO, 2.611 to 3.205 ns (0.594), 1.144 to 1.541 ns (0.397) | make timing, runs C26, G26 and R26 (Run Record: Run 16) |
| Other clock domains, spread slow / fast | 0.6 ns | adc_dco 0.152 / 0.076, conv_clk 0.073 / 0.055 (falling), spi_sck 0.009 / 0.009, scan_clk falling 0.229 / 0.059 ns | make timing on SO10's parasitics, run 16 |
| DAC clock-to-out spread, ADC lanes | 1.0 ns; ADC slack 0.5 ns | DAC 0.775 ns slow, 0.292 ns fast; ADC worst setup 2.964 ns, hold 2.428 ns, spread 0.128 ns (slow); doc/lanes.rst | lane table on SO10's parasitics, run 16 |
| Own checks of make signoff | pass | four-state reset, both feedback runs, scan flush (8 chains, 10,911 flops), signal layers, lane table (both corners) and the clock report (both modes, both corners) pass | make signoff, run 16 |
| Router markers, antenna nets | 0 | 0 markers after detailed routing and after each ECO round; 1 antenna net after R26 and after the first round, 0 after the second and third; sign-off's antenna check passes | route and ECO rounds E27 to E27c, SO10 antenna |
| Stage times, 15 threads | -- | synthesis to placement 32 min, tree 30, global route 31, detailed route 49, ECO rounds 29, 27 and 10, final 11, GDS 10, density 11, sign-off 64 | run 16 (Run Record: Run 16, sections 6 to 8) |

What is closed and what is open, by work item:

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | Written (doc/); the integration notes cover pinout, supplies, loads, pin timing per mode, resets, SPI, feedback gain per standard, latency, scan and the hand-off views |
| Reference model and test vectors | Written; 32 self-checks pass, the DVB-T largest feedback path gain among them |
| RTL of every unit at full size, TAPS = 8 | Frozen at commit 77719c9 (tag `rtl-freeze-3`) for release 1.1; changed at commits 2dde640 and d1664c9 by the four mends above |
| Self-checking testbench, 12 runs and the two feedback runs | All pass on the RTL, with the restart cases in the resets and adc_stop runs (Verification Plan, section 4.2); the bench took 46 s of wall time in MB17 on a loaded machine |
| Own checks of the mends | scan-reset, fifo-reset and miso-release pass, and each fails on its bad input and on the RTL or constraints before the mend (Own Checks, sections 7.7 to 7.9) |
| Coverage and mutants in CI | Coverage passes; mutants miss at 25 of 30 against 26 (signoff/pending, with the reason for each survivor) |
| Layout and sign-off of the current RTL | Open: run 17 is laid out to its final database and GDS; core_clk misses the skew limit at slow (0.668 ns on the last ECO round's base); its sign-off had not ended at this commit |
| Constraints for func and shift, crossing entries | Written, with the 5 to 10 ns tester window and the 9 pF MISO load |
| Scan, 8 chains with lockup latches | Stitched by placement; the own flush passes |
| Clock trees | Closed in run 16: core_clk and every other domain within insertion and skew at both corners on sign-off's parasitics (SO10); the skew aim of 0.35 ns is not met |
| DAC lanes | Own stage balances the 13 launch flops' clock-to-out |
| Global and detailed routing, ECO, final GDS | Run 16 routed with 0 markers, three ECO rounds, each checking the clock report first, and the finished GDS |
| Seal ring and fill | make finish-gds; density in sign-off |
| Whole sign-off run on the routed chip | SO10 on run 16: SIGNOFF OPEN, 27 passed, open only the mutants and the tool's top_layer item, each in signoff/pending |
| Latch-up | The kit's extra rules are left out (sign-off's setting for over 10,000 cells, and their latch-up part did not end in 180 minutes); the own deck signoff/rules/latchup.drc checks LU.a to LU.d1 in sign-off's drc |
| Hand-off views, per-lane table | doc/lanes.rst from run 16 (SO10); `make handoff HANDOFF_SIGNOFF=build/signoff/release` wrote every view from the release run RL4 in 51 s |
| Release 1.1 | Commit 2b60fbc, not signed off: SO10 OPEN and RL4 FAIL on the two listed items |
| Release 1.0 | Commit 10f7387 (tag `v1.0`), not signed off. The release run RL3 on commit 26ae734 (run 15's chip) gives SIGNOFF FAIL on the two open items, mutants and top_layer, and the clock report fails |
| Area near the planned 33,000 instances | Open: about three times larger (Run Records) |

`signoff` counts the 53 bond pads on TopMetal2 as signal routing above
Metal5. That item stands in signoff/pending as a fault of the tool (run again
on signoff 1.6d in SO9, SO10 and the release runs RL2 to RL4 with the same result), and the own check `make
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
dvbt-feedback`), the flow through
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

After `make signoff`, `make handoff` writes the hand-off views under
build/handoff (`HANDOFF_SIGNOFF=build/signoff/release` takes them from a
release run's output instead): the GDS with seal ring and fill, an abstract LEF, Liberty at
the slow, typical and fast corners, the netlist, SPEF per corner from
sign-off's extraction and the SDC of both modes. `make lane-doc
LANE_RUN=RUN LANE_COMMIT=COMMIT` writes the per-lane table doc/lanes.rst
from the last lane-table run.
