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

The design is **not signed off**. The RTL, reference model, testbench,
constraints and the flow to a routed database and its merged GDS exist at
full size. The routed chip (run R1, RTL of commit c4f45a6, flow of commit
1ba1a81) misses core_clk setup, the clock insertion and skew, and the ADC
lanes' shift-mode hold; its GDS has no seal ring or fill, and no whole
sign-off run on it has been recorded. The figures below come from the runs
named in their rows (runs/), as of commit fd74bca and the commit that
carries this README.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,147 ns DVB-T, 1,955 ns DAB | bench, test=workload and test=dab |
| Busiest symbol | 24,578 cycles | 22,910 cycles | bench, test=workload |
| Bench runs passing | 11 of 11 | 10 of 11 (feedback: largest-tap check) | signoff --only bench |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 89,152 | flow synthesis, run P4 |
| Starting utilization, square outline | 52% | 52.5%, core 2,510 um square | floorplan, runs P4 and P6 |
| core_clk setup after placement, slow corner | -0.47 ns | -1.517 ns on the best-state select (fixed in the RTL since) | place, run P6 |
| core_clk setup after the tree, slow corner | 0 ns | -0.554 ns | cts, runs C7 and T1 |
| core_clk insertion from the pad, skew, slow | 3.5 ns, 0.6 ns | stock tree 3.01 to 3.66 ns, 0.647 ns (C7); own trunk and H-tree 2.90 to 3.60 ns, 0.706 ns (T1) | cts |
| Global routing overflow | 0 | 0 gcell edges | grt, run G4 |
| Detailed routing violations | 0 | 0 | route, run R1 |
| core_clk setup and hold after routing, slow | 0 ns | setup -5.204 ns, hold 0.104 ns (global-route parasitics) | run R1 |
| Shift-mode hold, slow | 0 ns | -1.850 ns on the ADC lanes | run R1 |
| DAC lanes against dac_dci after routing, slow | 0 ns | setup 3.145 ns, hold 1.413 ns | run R1 |
| ADC capture slack per lane, both corners | 0.5 ns setup and hold | not read from extracted timing | none |
| Four-state reset check, scan flush of 8 chains | no unknown output, every chain returns | pass, pass | make xcheck, make scan-flush |
| Setup and hold on extracted parasitics, IR drop, DRC, LVS, density | sign-off | not recorded | none |

What is closed and what is open, by work item:

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | Written (doc/) |
| Reference model and test vectors | Written; 18 self-checks pass |
| RTL of every unit at full size, TAPS = 8 | Written; not frozen |
| Self-checking testbench, 11 runs | 10 pass; test=feedback misses its largest-tap check (tb/pending) |
| Constraints for func and shift | Written; `signoff --early` runs in CI |
| Flow through placement with scan stitching | Runs on the floorplan of doc/floorplan.rst |
| Clock trees | Stock tree and the own trunk and H-tree both run; neither meets insertion and skew; `make timing` fails on them |
| Shift-mode hold | Repaired by its own stage except the ADC lanes, which need an earlier scan clock at the ADC port |
| Global and detailed routing | Clean (runs G4, R1); core_clk misses setup by 5.2 ns after global routing |
| Seal ring, fill, whole sign-off run, lane table on extracted timing | Open |
| Mutants and coverage in CI | Open: the bench does not yet pass every run |
| Area near the planned 33,000 instances | Open: about three times larger (Run Records) |
| DAB residual, DAB loop gain outside the ensemble | Open (Design Review S1, S2) |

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
signoff/richmond_chip.toml --only lock,design,bench`, the flow through global
placement with the macro, supply, constraint (`signoff run --early`),
floorplan and scan checks, the four-state reset simulation and the scan flush
of the placed netlist. Each own check also runs on a bad input that it must
reject. It ends with a line `ci: N passed, N failed`. Mutants and coverage are
not in it yet, because `signoff` runs them only once every bench run passes.

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; richmond_chip is the top |
| tb/ | Chip testbench; tb/pending lists its misses |
| model/ | Reference model and vector generator (`make model`, `make vectors`) |
| tests/cases/ | Stimulus files written by the model; floorplan_bad for the check |
| flow/ | Constraints, flow settings, hooks and the floorplan generator |
| signoff/ | Sign-off configuration and the locked limits |
| scripts/ | CI driver, floorplan check, path triage, layout picture |
| doc/ | Specification, interface, integration notes, floorplan, verification, review, model |
| runs/ | Run table and run records |

`make synth`, `make floorplan`, `make place`, `make cts` (with the shift-mode
hold repair), `make grt`, `make route` and `make final` build the flow stages
under build/flow, each from the saved database of the stage before; `make
timing` reads slack, clock insertion and skew of a stage, and `make picture`
redraws the layout picture.
