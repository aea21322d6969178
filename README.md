# richmond-ocr

richmond-ocr is the baseband of a single-chip DVB-T 2k and DAB+ Mode I
gap-filler repeater. It sits between a dual 12-bit ADC and a dual 12-bit DAC,
repeats the received signal after cancelling the repeater's own feedback, and
trains the canceller from a decision-directed replica of the donor signal. The
chip is one flat level, `richmond_chip`, on IHP SG13G2 at a core clock of
106.4 MHz, with nine SRAM macros and a pad ring.

![Routed design](doc/images/routed.png)

The picture shows the finished chip of run 13 (`make picture` on its 6_final.odb; pads, the six symbol-buffer
macros in two rows in the south, the traceback pair in the west, the channel
memory in the east, the standard-cell rows, the top power grid and the
signal wires).

## Status

The design is **not signed off**. The RTL is frozen at tag `rtl-freeze-3`
(commit 77719c9), which adds to `rtl-freeze-2` the DAB residual against the
carrier phase rebuilt from the phase-reference symbol, the DAB channel
filter on the repeat path, the re-encoder's start state and a reset
synchroniser of the ACS array's own.

Run 13 is `make signoff` from a clean clone of commit 686a9da, whose ECO was
brought to the flow of commit d6dd320 before the ECO ran (Run Record: Run 13
and the Second ECO Round). It holds the fixes of sign-off run SO5's misses
on run 12: scan_in timed 3.5 ns after the core_clk edge in the functional
mode, in which it is static; the DAC lane stage's nets named apart from its
buffers; the testbench's mode change disarming the DAC window check before
DAC_RESET (gatesim test=dab from seed2); and an ECO in two rounds, the
second on the first one's routed chip extracted afresh, with sized-up
drivers, buffers at macro pins and clock buffers at detoured clock sinks. At
this commit run 13 had reached the finished GDS, and its sign-off run SO6
had not ended: the sign-off figures below are still SO5's on run 12, and
run 13's are the flow's extraction of its routed chip (E17c), which read
SO5's worst path at SO5's figure on run 12. Figures name their run; this
README's figures are as of commit d6dd320 and the commits that carry it.

Sign-off run SO5 (`signoff run --record`, whole) read run 12's finished
chip and gives SIGNOFF FAIL; each of its misses stands in signoff/pending
with its figure, cause and the fix now in the flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,147 ns DVB-T, 2,199.5 ns DAB | bench, test=workload and test=dab (CI run on d6dd320) |
| Busiest symbol | 24,578 cycles | 22,910 cycles DVB-T, 15,012 DAB | bench, test=workload and test=dab (CI run on d6dd320) |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12, 18 of 18 items | bench (CI run on d6dd320) |
| Line and branch coverage | 90%, 90% | 97.4%, 93.8%, no exclusion | coverage (CI run on d6dd320) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 25 of 30 (5 unobservable at the pins), 15 of 20 | mutants, run h_mut_so2 and CI run on d6dd320 |
| DAB canceller trains on a closed loop | residual falls, tap at the loop delay leads | pass | make dab-feedback (CI run on d6dd320) |
| Setup, func, slow | 0 ns | SO5: -0.494 ns (6 of 22,659 endpoints); run 13 on the flow's extraction: +0.01 ns | SO5 slack; E17c |
| Hold, func, slow / fast | 0 ns | SO5: -2.429 / -1.124 ns on the 7 scan_in chain heads only; run 13, all endpoints, flow's extraction: +0.04 ns | SO5 slack; E17c |
| Recovery, func, slow | 0 ns | 2.643 ns (ACS array) | SO5 slack |
| Clock-pin slew, typical | 150 ps | SO5: 498 ps on 5 of 10,916 pins; run 13: no register clock pin over 200 ps at slow (flow's extraction) | SO5 clocks; E17c |
| Slew and capacitance limits | 0 pins | SO5: 16 and 13 pins at slow; run 13, flow's extraction: 3 macro pins over the fast corner's slew limit (A_DIN[44] of both traceback macros 0.43 ns, B_ADDR[8] 0.39 ns, against 0.38), none over capacitance | SO5 electrical; E17c |
| Netlist checks (rtl, structure, crossings, equiv) | pass | error in SO5 (name clash, fixed for run 13); pass on the renamed copy of run 12 | SO5; side runs eq_out, eq_out2 |
| Gate-level simulation | every run, every start | SO5: 11 of 13 items; test=dab from seed2 failed at a bench race, which passes with the fixed bench on the same netlist | SO5 gatesim; side run gs |
| DRC (main rules, density, own latch-up deck), LVS | clean | pass, pass (27 of 27); the kit's extra rules not run | SO5 drc, lvs |
| Die area goal | 10,772,000 um2 | 10,569,000 um2 | SO5 goals |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 91,957 (run 13's netlist is run 12's byte for byte) | SO5 size |
| Starting utilization, square outline | 52% within 1.5 | 51.88%, core 2,540.16 um square, die 3,251 um | floorplan, runs 12 and 13 |
| Global-route overflow | 0 | 0 | grt, run 13 (G17) |
| core_clk insertion from the pad, skew, slow / fast | 3.5 ns, 0.6 ns | 1.916 to 3.488 ns, skew 1.572 / 0.839 ns (SRAM clock pins earliest) | make timing on SO5's parasitics, run 12 |
| DAC clock-to-out spread, placement estimate | 1.0 ns | 0.635 ns slow, 0.232 ns fast | dac-lanes, runs 12 and 13 |
| Own checks of make signoff | pass | run 12: four-state reset pass; scan flush fails on the name clash; lane table, signal layers and the DAB feedback run not reached. Run 13: not yet run | make signoff, run 12 |
| Router markers, antenna nets | 0 | 0 and 0 after the second ECO round | eco, run 13 (E17b) |

What is closed and what is open, by work item:

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | Written (doc/); the integration notes cover pinout, supplies, loads, pin timing per mode, resets, SPI, feedback gain per standard, latency, scan and the hand-off views |
| Reference model and test vectors | Written; 31 self-checks pass |
| RTL of every unit at full size, TAPS = 8 | Frozen at tag `rtl-freeze-3` |
| Self-checking testbench, 12 runs and the DAB feedback run | All pass on the RTL |
| Coverage and mutants in CI | Coverage passes; mutants miss at 25 of 30 against 26 (signoff/pending, with the reason for each survivor) |
| Constraints for func and shift, crossing entries | Written, with the 5 to 10 ns tester window and the 9 pF MISO load |
| Scan, 8 chains with lockup latches | Stitched by placement; the own flush passes |
| Clock trees | Own trunk and H-tree with gate copies per tap; insertion and skew miss (table above and signoff/pending) |
| DAC lanes | Own stage balances the 13 launch flops' clock-to-out |
| Global and detailed routing, ECO, final GDS | Done in run 12; run 13 with the two-round ECO reached the finished GDS |
| Seal ring and fill | make finish-gds; density in sign-off |
| Whole sign-off run on the routed chip | SO5 on run 12: SIGNOFF FAIL; every failing item in signoff/pending. SO6 on run 13 had not ended at this commit |
| Latch-up | The kit's extra rules are left out (sign-off's setting for over 10,000 cells, and their latch-up part did not end in 180 minutes); the own deck signoff/rules/latchup.drc checks LU.a to LU.d1 in sign-off's drc |
| Hand-off views, per-lane table | `make handoff` and `make lane-doc` are written; not yet run |
| Release 1.0 | Open: no sign-off of the final design yet |
| Area near the planned 33,000 instances | Open: about three times larger (Run Records) |

`signoff` counts the 53 bond pads on TopMetal2 as signal routing above
Metal5. That item stands in signoff/pending as a fault of the tool (run again
on signoff 1.6d with the same result), and the own check `make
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
Only SIGNOFF PASS is a sign-off.

## Test command

```
make ci
```

It runs the reference model's self-checks, `signoff run
signoff/richmond_chip.toml --only lock,design,bench,coverage,mutants`, the
DAB feedback run of the testbench (`make dab-feedback`), the flow through
global placement with the macro, supply, constraint (`signoff
run --early`), floorplan and scan checks, the four-state reset simulation,
the scan flush of the placed netlist and the own latch-up deck on its failing
case. Each own check also runs on a bad input that it must reject. It ends
with a line `ci: N passed, N failed`. A miss that stands in signoff/pending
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
hold repair), `make grt` (which fails on any overflow), `make route` (with
`make eco`) and `make final` build the flow stages under build/flow, each
from the saved database of the stage before; `make timing` reads slack, clock
insertion and skew of a stage (`TIMING_SPEF` for extracted parasitics), and
`make picture` redraws the layout picture from the final database. `make
finish-gds` adds the seal ring and fill to the final GDS, `make density` runs
the kit's density deck on it and `make latchup` the own latch-up deck. `make
signoff` chains all of these from a clean checkout, runs the whole
sign-off, and then the own checks (`make checks`) and the clock report on
sign-off's database and parasitics.

After `make signoff`, `make handoff` writes the hand-off views under
build/handoff: the GDS with seal ring and fill, an abstract LEF, Liberty at
the slow, typical and fast corners, the netlist, SPEF per corner from
sign-off's extraction and the SDC of both modes. `make lane-doc
LANE_RUN=RUN LANE_COMMIT=COMMIT` writes the per-lane table doc/lanes.rst
from the last lane-table run.
