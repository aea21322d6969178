# richmond-ocr

richmond-ocr is the baseband of a single-chip DVB-T 2k and DAB+ Mode I
gap-filler repeater. It sits between a dual 12-bit ADC and a dual 12-bit DAC,
repeats the received signal after cancelling the repeater's own feedback, and
trains the canceller from a decision-directed replica of the donor signal. The
chip is one flat level, `richmond_chip`, on IHP SG13G2 at a core clock of
106.4 MHz, with nine SRAM macros and a pad ring.

![Routed design](doc/images/routed.png)

The picture shows the finished chip of run 16, the release build of release 1.1 (`make picture` on its 6_final.odb; pads, the six symbol-buffer
macros in two rows in the south, the traceback pair in the west, the channel
memory in the east, the standard-cell rows, the top power grid and the
signal wires).

## Status

Release 1.0 is commit 10f7387, tagged `v1.0` where the repository carries
tags. It is **not signed off**: its release run RL3 passes 28 checks, the
lock among them, and gives SIGNOFF FAIL on the two open items of
signoff/pending (the mutants and the tool's top_layer
item), and the own clock report fails on core_clk insertion and skew. The
RTL is frozen at commit 77719c9 (tag `rtl-freeze-3`), which adds to
`rtl-freeze-2` (a22fedd) and `rtl-freeze` (9e72586) the DAB residual against
the carrier phase rebuilt from the phase-reference symbol, the DAB channel
filter on the repeat path, the re-encoder's start state and a reset
synchroniser of the ACS array's own.

Release 1.1 is in progress. Its core_clk tree is changed at the causes that
run 16 measured segment by segment (Run Record: Run 16, the core_clk Tree at
Its Causes): the H-tree's centre at the height of the north nodes, the ACS
fence's registers under five gate copies on a buffer of their own, every
SRAM clock on a register leaf of its own tap, the read-data registers at
their macro's output pins, a buffer in each gap of memory row 1 on the south
branches, a gate's registers kept on their own side of row 1, clock-pin slew
repaired on the global routes, and the ECO rounds holding every clock net
and stopping where the clock report on their extracted base misses a limit.
The RTL is unchanged. The release build, one `make signoff` in a clean clone
of commit eb6c6c8 with an empty build folder on 15 threads, read core_clk
from 2.809 to 3.282 ns at slow (spread 0.473) and from 1.184 to 1.424 ns at
fast (0.240) on its global routes (run G26), within the limits of 3.5 and
0.6 ns, against 2.111 to 3.719 ns (1.608) for run 15's tree on the same
placement (G18). Setup reads 0.024 ns and hold 0.132 and 0.023 ns there. On
the routed chip (R26, 0 router markers), with the flow's extraction, the
first ECO round's clock report read core_clk from 2.611 to 3.205 ns at slow
(spread 0.594, 6 ps inside the limit) and from 1.144 to 1.541 ns at fast
(0.397), and every other domain within both limits. The aim of 0.35 ns skew
is not met. The first ECO round then stopped on a clock gate that it held
(Run Record: Run 16, section 6); commit eb10a60 holds only clock buffers and
inverters, and the build, moved to that commit, kept its stages through
detailed routing by their keys and was repeating the ECO when this README
was written. A later session resumes it from its stage keys, and release
1.1's figures, sign-off's among them, will come from it.

The table gives release 1.0's figures: the release run RL3 on commit 26ae734
(run 15's chip, flow of commit 1607f43) and the own checks of sign-off run
SO9 on the same chip, except where a row names another run. The CI time
comes from the CI run on commit eb6c6c8 (8 passed, 0 failed), whose code
the later commits carry unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,146.98 ns DVB-T, 2,199.49 ns DAB | RL3 bench, test=workload and test=dab |
| Busiest symbol | 24,578 cycles | 22,910 cycles DVB-T, 15,012 DAB | RL3 bench, test=workload and test=dab |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12, 18 of 18 items | RL3 bench |
| Line and branch coverage | 90%, 90% | 97.4%, 93.8%, no exclusion | RL3 coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 25 of 30 (5 unobservable at the pins), 15 of 20 | RL3 mutants, as h_mut_so2 and SO5 to SO9 |
| DAB canceller trains on a closed loop | residual falls, tap at the loop delay leads | pass | make dab-feedback in make signoff, run 15 |
| DVB-T canceller trains at the largest path gain, 0.31 (-10.2 dB) | residual falls, taps at the loop delay lead | pass at the worst loop delay; the failing case at 0.9 loses lock | make dvbt-feedback and dvbt-feedback-bad, commit 5ec521a |
| CI time, `.ci/run` | 20 min (aim) | 14.8 min on commit eb6c6c8 beside the release build; 12 min on 6 cores beside a flow run, 51 min before; bench CPU 23.5 s (40.6 s before) | CI run, Verification Plan, section 5.7 |
| Setup, func, slow / typical / fast | 0 ns | 0.116 / 2.648 / 2.759 ns | RL3 slack, run 15 |
| Hold, func, slow / typical / fast | 0 ns | 0.154 / 0.102 / 0.046 ns | RL3 slack, run 15 |
| Setup and hold, shift, slow / typical / fast | 0 ns | setup 5.506 / 8.988 / 10.803 ns, hold 0.154 / 0.102 / 0.046 ns | RL3 slack, run 15 |
| Recovery and removal, func, slow / typical / fast | 0 ns | recovery 2.873 / 5.350 / 5.848 ns, removal 0.808 / 0.411 / 0.186 ns | RL3 slack, run 15 |
| Clock-pin slew, typical | 150 ps | 107 ps | RL3 clocks, run 15 |
| Slew, capacitance and fanout limits | 0 pins | pass at every corner (SO7: B_DOUT[9] of symbol buffer 2, bank 1, 65.12 fF against 64) | RL3 electrical, run 15 |
| Netlist checks (rtl, structure, crossings, equiv), power, IR drop, parasitics | pass | pass | RL3, run 15 |
| Gate-level simulation | every run, every start | pass, synthesized and final netlists | RL3 gatesim, run 15 |
| DRC (main rules, density, own latch-up deck), LVS | clean | pass (4 of 4), pass (27 of 27); the kit's extra rules not run | RL3 drc, lvs, run 15 |
| Die area goal | 10,772,000 um2 | 10,569,000 um2 | RL3 goals, run 15 |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 91,957 | RL3 size, run 15 |
| Power at the workload, static IR drop | -- | 121.7 mW; 7.9 mV (0.65%) | RL3 power, ir, run 15 |
| Starting utilization, square outline | 52% within 1.5 | 51.88%, core 2,540.16 um square, die 3,251 um | floorplan, runs 12 and 13 |
| Global-route overflow | 0 | 0 | grt, run 13 (G17), used by runs 14 and 15 |
| core_clk insertion from the pad, skew, slow / fast | 3.5 ns, 0.6 ns | 1.901 to 3.573 ns slow, 0.853 to 1.699 ns fast; skew 1.671 / 0.845 ns (earliest the SRAM u_buffer2_bank0 clock pin, latest at slow the register behind an ECO clock buffer); run 14: 3.566 ns, 1.665 / 0.855 ns | make timing on SO9's parasitics, run 15 |
| core_clk of the release-1.1 tree, tree step / global route / routed | 3.5 ns, 0.6 ns; aim 3.2 ns and 0.35 ns | tree step 2.782 to 3.206 ns (0.423) slow, 1.304 to 1.480 ns (0.176) fast; global route 2.809 to 3.282 ns (0.473) slow, 1.184 to 1.424 ns (0.240) fast; routed, before the ECO, 2.611 to 3.205 ns (0.594) slow, 1.144 to 1.541 ns (0.397) fast | make timing in the release build, runs C26 and G26; ECO round 1's clock report on R26 with the flow's extraction (Run Record: Run 16) |
| Other clock domains, spread slow / fast | 0.6 ns | adc_dco 0.153 / 0.078, conv_clk 0.101 / 0.066, spi_sck 0.010 / 0.008, scan_clk falling 0.251 / 0.067 ns | make timing on SO9's parasitics, run 15 |
| DAC clock-to-out spread, ADC lanes | 1.0 ns; ADC slack 0.5 ns | DAC 0.740 ns slow, 0.280 ns fast; ADC worst setup 2.965 ns, hold 2.427 ns, spread 0.128 ns (slow); doc/lanes.rst | lane table on SO9's parasitics, run 15 |
| Own checks of make signoff | pass | four-state reset, scan flush (8 chains, 10,911 flops), lane table (both corners), signal layers and the DAB feedback run pass; the clock report fails on core_clk insertion and skew (rows above) | make signoff, run 15 |
| Router markers, antenna nets | 0 | 0 and 0 after each ECO round | eco and eco3, runs 14 and 15 (E18, E18b, E19) |

What is closed and what is open, by work item:

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | Written (doc/); the integration notes cover pinout, supplies, loads, pin timing per mode, resets, SPI, feedback gain per standard, latency, scan and the hand-off views |
| Reference model and test vectors | Written; 32 self-checks pass, the DVB-T largest feedback path gain among them |
| RTL of every unit at full size, TAPS = 8 | Frozen at commit 77719c9 (tag `rtl-freeze-3`) |
| Self-checking testbench, 12 runs and the two feedback runs | All pass on the RTL; the bench takes 23.5 s of CPU |
| Coverage and mutants in CI | Coverage passes; mutants miss at 25 of 30 against 26 (signoff/pending, with the reason for each survivor) |
| Constraints for func and shift, crossing entries | Written, with the 5 to 10 ns tester window and the 9 pF MISO load |
| Scan, 8 chains with lockup latches | Stitched by placement; the own flush passes |
| Clock trees | Own trunk and H-tree with gate copies per tap. Runs 13 to 15 shared one tree and missed insertion and skew after routing. Run 16 measured the tree by segment and changed it at its causes; the release build's global routes and its routed chip meet both limits at both corners (G26; R26 with the flow's extraction, skew 6 ps inside), and sign-off's figure is still to come (signoff/pending) |
| DAC lanes | Own stage balances the 13 launch flops' clock-to-out |
| Global and detailed routing, ECO, final GDS | Run 13 routed; run 14 repeated the two-round ECO with buffers at macro inputs; run 15 added the third round with buffers at SRAM outputs and reached the finished GDS |
| Seal ring and fill | make finish-gds; density in sign-off |
| Whole sign-off run on the routed chip | SO9 on run 15: electrical passes; open are the mutants and the tool's top_layer item, each in signoff/pending (SO9's verdict read FAIL on the electrical row that the list then still held) |
| Latch-up | The kit's extra rules are left out (sign-off's setting for over 10,000 cells, and their latch-up part did not end in 180 minutes); the own deck signoff/rules/latchup.drc checks LU.a to LU.d1 in sign-off's drc |
| Hand-off views, per-lane table | doc/lanes.rst from run 15 (SO9); `make handoff HANDOFF_SIGNOFF=build/signoff/release` wrote every view from the release run RL3 |
| Release 1.0 | Commit 10f7387 (tag `v1.0`), not signed off. The release run RL3 on commit 26ae734 (run 15's chip) gives SIGNOFF FAIL on the two open items, mutants and top_layer; the earlier release run RL2 on commit fdfc1ce (run 14's chip) failed on electrical too. The tag's commit differs from 26ae734 only in documents and in the wording of signoff/pending |
| Release 1.1 | Open: the release build (`make signoff` on a clean checkout with an empty build folder) started on commit eb6c6c8, runs on eb10a60 and resumes from its stage keys; it had passed detailed routing (R26) and no sign-off figure of it exists yet |
| Area near the planned 33,000 instances | Open: about three times larger (Run Records) |

`signoff` counts the 53 bond pads on TopMetal2 as signal routing above
Metal5. That item stands in signoff/pending as a fault of the tool (run again
on signoff 1.6d in SO9, RL2 and RL3 with the same result), and the own check `make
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
the scan flush of the placed netlist and the own latch-up deck on its failing
case. The checks run side by side, each with its log under build/ci. Each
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
(`make rtl-checks`: four-state reset and both feedback runs) beside the
flow, then the whole sign-off with the scan flush and the signal-layer check
beside it, and then the lane table and the clock report on sign-off's
database and parasitics. A run that stops resumes from its stage keys.

After `make signoff`, `make handoff` writes the hand-off views under
build/handoff (`HANDOFF_SIGNOFF=build/signoff/release` takes them from a
release run's output instead): the GDS with seal ring and fill, an abstract LEF, Liberty at
the slow, typical and fast corners, the netlist, SPEF per corner from
sign-off's extraction and the SDC of both modes. `make lane-doc
LANE_RUN=RUN LANE_COMMIT=COMMIT` writes the per-lane table doc/lanes.rst
from the last lane-table run.
