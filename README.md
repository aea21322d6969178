# richmond-ocr

richmond-ocr is the baseband of a single-chip DVB-T 2k and DAB+ Mode I
gap-filler repeater. It sits between a dual 12-bit ADC and a dual 12-bit DAC,
repeats the received signal after cancelling the repeater's own feedback, and
trains the canceller from a decision-directed replica of the donor signal. The
chip is one flat level, `richmond_chip`, on IHP SG13G2 at a core clock of
106.4 MHz, with nine SRAM macros and a pad ring.

![Routed design](doc/images/placed.png)

The picture shows the routed chip of run R1 (pads, the six symbol-buffer
macros in two rows in the south, the traceback pair in the west, the channel
memory in the east, the standard-cell rows, the top power grid and the
signal wires).

## Status

The design is **not signed off**. The RTL is frozen at tag `rtl-freeze`
(commit 9e72586), and from there it changes only for a reason from a report,
a review finding or a failing test. The testbench passes all 11 runs on it,
and coverage and mutants run in CI. The frozen RTL has been synthesized,
placed and given its clock trees (runs S2, P7, C8, C9). Its global routing
ends with a few overflowing edges at the channel mouths after an hour of
extra iterations (G5), and the runs that accept them (G6, G7) had not ended
when these figures were taken. The only routed chip is run R1, of the RTL
before the freeze (commit c4f45a6). The figures below come from the runs
named in their rows (runs/), as of commit fe08d24 and the commits that carry
this README.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,147 ns DVB-T, 1,955 ns DAB | bench, test=workload and test=dab |
| Busiest symbol | 24,578 cycles | 22,910 cycles | bench, test=workload |
| Bench runs passing | 11 of 11 | 11 of 11 | signoff --only bench |
| Line and branch coverage | 90%, 90% | 97.9%, 95.9%, no exclusion | signoff --only coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 21 of 30, 18 of 20 | signoff --only mutants |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 89,610 | flow synthesis, run S2 |
| Starting utilization, square outline | 52% | 51.4%, core 2,540.16 um square, die 3,251 um | floorplan, run P7 |
| core_clk setup after placement, slow corner | -0.47 ns | -0.001 ns (shift mode 8.029 ns) | place, run P7 |
| core_clk setup and hold after the tree, slow | 0 ns | own trunk -0.770, 0.050 ns; stock tree -0.008, 0.078 ns | cts, runs C8 and C9 |
| core_clk insertion from the pad, skew, slow | 3.5 ns, 0.6 ns | own trunk 2.79 to 3.40 ns, 0.615 ns; stock tree 2.88 to 3.52 ns, 0.640 ns | cts, runs C8 and C9 |
| scan_clk skew, slow | 0.6 ns | 1.384 ns (own trunk), 0.927 ns (stock tree) | cts, runs C8 and C9 |
| ADC lanes after the tree, slow | 0 ns | functional setup +0.010 ns, shift hold 0.21 to 0.37 ns (fast: -0.13 ns) | cts, run C8 |
| Global routing overflow | 0 | 3 gcell edges after five rounds, 62 min | grt, run G5 |
| Detailed routing violations | 0 | 0 | route, run R1 (RTL before the freeze) |
| Setup on extracted parasitics, slow | 0 ns | -4.40 ns; recovery -2.03 ns | sign-off on R1 |
| LVS, static IR drop (3%) | clean | pass, pass | sign-off on R1 |
| DRC | clean | did not end: the kit's latch-up rules, run flat on one thread, passed the 180 min time-out; Pad.fR and TM2.bR marked at the pads | sign-off on R1 (no seal ring, no fill) |
| Density after seal ring and fill | kit's deck | passes, no marker; Metal2 35.55% against 35% (F0 with the kit's metal fill alone: 26.9%) | make density on R1, run F1 |
| DAC clock-to-out spread, extracted, slow | 1.0 ns | 1.293 ns (every lane keeps its window) | make lane-table on R1 |
| Four-state reset check, scan flush of 8 chains | no unknown output, every chain returns | pass, pass | make xcheck, make scan-flush |

What is closed and what is open, by work item:

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | Written (doc/) |
| Reference model and test vectors | Written; 19 self-checks pass |
| RTL of every unit at full size, TAPS = 8 | Frozen at tag `rtl-freeze` |
| Self-checking testbench, 11 runs | All pass; RESIDUAL_POWER, DAC offset, FREQUENCY_ERROR and afc_out checked against the model and the specification |
| Coverage and mutants in CI | In CI; coverage passes, mutants miss (signoff/pending) |
| Constraints for func and shift, crossing entries | Written; the crossings check passes on R1's netlist |
| Flow through placement with scan stitching | Runs on the floorplan of doc/floorplan.rst |
| Clock trees | Own trunk and stock tree both run; neither meets skew, the stock tree misses insertion by 18 ps |
| Shift-mode hold | Own stage with the ADC lane delay; the lanes conflict with functional ADC setup |
| Global routing of the frozen RTL | Open: a few edges of overflow at the channel mouths |
| Detailed routing, ECO, final GDS of the frozen RTL | Open |
| Seal ring and fill | make finish-gds; the kit's density deck passes on R1's GDS (run F1); the rest of the DRC deck has not ended on a filled chip |
| Whole sign-off run on the routed chip | Open: R1's checks are listed in signoff/pending with their figures |
| Hand-off views | Not started |
| Area near the planned 33,000 instances | Open: about three times larger (Run Records) |
| DAB residual, DAB loop gain outside the ensemble | Open (Design Review S1, S2) |

`signoff` counts the 53 bond pads on TopMetal2 as signal routing above
Metal5. That item stands in signoff/pending as a fault of the tool, and the
own check `make signal-layers` stands in for it: it finds no signal wire or
via above Metal5 on R1.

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
flow through global placement with the macro, supply, constraint (`signoff
run --early`), floorplan and scan checks, the four-state reset simulation and
the scan flush of the placed netlist. Each own check also runs on a bad input
that it must reject. It ends with a line `ci: N passed, N failed`. A miss that
stands in signoff/pending leaves the sign-off verdict OPEN, which
CI accepts.

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; richmond_chip is the top |
| tb/ | Chip testbench |
| model/ | Reference model and vector generator (`make model`, `make vectors`) |
| tests/cases/ | Stimulus files written by the model; floorplan_bad for the check |
| flow/ | Constraints, flow settings, hooks and the floorplan generator |
| signoff/ | Sign-off configuration, the locked limits and the list of open items (pending) |
| scripts/ | CI driver, floorplan, signal-layer and lane checks, reset and scan simulations, seal ring and fill, layout picture |
| doc/ | Specification, interface, integration notes, floorplan, verification, review, model |
| runs/ | Run table and run records |

`make synth`, `make floorplan`, `make place`, `make cts` (with the shift-mode
hold repair), `make grt`, `make route` (with `make eco`) and `make final`
build the flow stages under build/flow, each from the saved database of the
stage before; `make timing` reads slack, clock insertion and skew of a stage,
and `make picture` redraws the layout picture. `make finish-gds` adds the
seal ring and fill to the final GDS and `make density` runs the kit's density
deck on it. `make signoff` chains all of these from a clean checkout, runs
the own checks (`make checks`) on the final database and then the whole
sign-off.
