# richmond-ocr

richmond-ocr is the baseband of a single-chip DVB-T 2k and DAB+ Mode I
gap-filler repeater. It sits between a dual 12-bit ADC and a dual 12-bit DAC,
repeats the received signal after cancelling the repeater's own feedback, and
trains the canceller from a decision-directed replica of the donor signal. The
chip is one flat level, `richmond_chip`, on IHP SG13G2 at a core clock of
106.4 MHz, with nine SRAM macros and a pad ring.

![Routed design](doc/images/routed.png)

The picture shows the routed chip of run 12 (pads, the six symbol-buffer
macros in two rows in the south, the traceback pair in the west, the channel
memory in the east, the standard-cell rows, the top power grid and the
signal wires).

## Status

The design is **not signed off**. The RTL is frozen at tag `rtl-freeze-3`
(commit 77719c9), which adds to `rtl-freeze-2` the DAB residual against the
carrier phase rebuilt from the phase-reference symbol, the DAB channel
filter on the repeat path, the re-encoder's start state and a reset
synchroniser of the ACS array's own. Run 12 took it through `make signoff`
from a clean clone (synthesis to the finished GDS, ECO included). The
figures below come from the runs named in their rows (runs/), as of commit
310b167 and the commits that carry this README; run 12's flow is that of
commit 4e18a24. Commit c901701 changed the DAC lane stage's names after
run 12, so the flow of this commit has not yet been run end to end.

Sign-off run SO5 (`signoff run --record`, whole) read run 12's finished
chip and gives SIGNOFF FAIL. Setup at the slow corner is -0.494 ns on 6
endpoints (from -2.131 ns on 106 in SO4), and recovery at the ACS array now
passes. The checks that read the final netlist (rtl, structure, crossings,
equiv, gatesim's final netlist, power, ir) stopped, because the DAC lane
stage had named two hold buffers like their nets; the flow names them apart
from commit c901701 on, and on a copy with the two buffers renamed equiv,
rtl, structure and crossings pass. The functional-mode hold misses are the
first flops of seven scan chains, timed from the scan_in pins at 0 ns.
gatesim's test=dab fails on the synthesized netlist from one random start.
Each miss stands in signoff/pending with its figure and cause
(Run Record: Run 12 on rtl-freeze-3).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,147 ns DVB-T, 2,199.5 ns DAB | bench, test=workload and test=dab (CI run on 310b167) |
| Busiest symbol | 24,578 cycles | 22,910 cycles DVB-T, 15,012 DAB | bench, test=workload and test=dab |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12, 18 of 18 items | bench (CI run on 310b167) |
| Line and branch coverage | 90%, 90% | 97.4%, 93.8%, no exclusion | coverage (CI run on 310b167) |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 25 of 30 (5 unobservable at the pins), 15 of 20 | mutants, run h_mut_so2 and CI |
| DAB canceller trains on a closed loop | residual falls, tap at the loop delay leads | pass | make dab-feedback (CI) |
| Setup, func, slow | 0 ns | -0.494 ns (6 of 22,659 endpoints, TNS -0.86 ns) | SO5 slack |
| Hold, func, slow / fast | 0 ns | -2.429 / -1.124 ns on the 7 scan_in chain heads only | SO5 slack |
| Recovery, func, slow | 0 ns | 2.643 ns (ACS array) | SO5 slack |
| Clock-pin slew, typical | 150 ps | 498 ps on 5 of 10,916 pins | SO5 clocks |
| Slew and capacitance limits, slow | 0 pins | 16 and 13 pins (traceback SRAMs' A_DIN, symbol-buffer B_DOUT) | SO5 electrical |
| Netlist checks (rtl, structure, crossings, equiv) | pass | error in SO5 (name clash); pass on the renamed copy | SO5; side runs eq_out, eq_out2 |
| Gate-level simulation | every run, every start | 11 of 13 items; test=dab fails from one random start on the synthesized netlist | SO5 gatesim |
| DRC (main rules, density, own latch-up deck), LVS | clean | pass, pass (27 of 27); the kit's extra rules not run | SO5 drc, lvs |
| Die area goal | 10,772,000 um2 | 10,569,000 um2 | SO5 goals |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 91,957 | SO5 size |
| Starting utilization, square outline | 52% within 1.5 | 51.88%, core 2,540.16 um square, die 3,251 um | floorplan, run 12 |
| Global-route overflow | 0 | 0 after 18 extra iterations | grt, run 12 (G16) |
| Setup on the flow's routed extraction, slow, after the ECO | 0 ns | -0.880 ns before, 0.053 ns after | eco, run 12 (E16) |
| core_clk insertion from the pad, skew, slow / fast | 3.5 ns, 0.6 ns | 1.916 to 3.488 ns, skew 1.572 / 0.839 ns (SRAM clock pins earliest) | make timing on SO5's parasitics, run 12 |
| DAC clock-to-out spread, placement estimate | 1.0 ns | 0.635 ns slow, 0.232 ns fast | dac-lanes, run 12 |
| Own checks of make signoff | pass | four-state reset pass; scan flush fails on the name clash (Verilator); lane table, signal layers and the DAB feedback run not reached on run 12 | make signoff, run 12 |
| Router markers | 0 | 0 after the ECO's detailed route | route and eco, run 12 |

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
| Global and detailed routing, ECO, final GDS | Done in run 12 |
| Seal ring and fill | make finish-gds; density in sign-off |
| Whole sign-off run on the routed chip | SO5 on run 12: SIGNOFF FAIL; every failing item in signoff/pending |
| Latch-up | The kit's extra rules are left out (sign-off's setting for over 10,000 cells, and their latch-up part did not end in 180 minutes); the own deck signoff/rules/latchup.drc checks LU.a to LU.d1 in sign-off's drc |
| Hand-off views, per-lane table | `make handoff` and `make lane-doc` are written; not yet run on run 12 |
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
signoff` chains all of these from a clean checkout, runs the own checks
(`make checks`) and the clock report on the final database, and then the
whole sign-off.

After `make signoff`, `make handoff` writes the hand-off views under
build/handoff: the GDS with seal ring and fill, an abstract LEF, Liberty at
the slow, typical and fast corners, the netlist, SPEF per corner from
sign-off's extraction and the SDC of both modes. `make lane-doc
LANE_RUN=RUN LANE_COMMIT=COMMIT` writes the per-lane table doc/lanes.rst
from the last lane-table run.
