# richmond-ocr

richmond-ocr is the baseband of a single-chip DVB-T 2k and DAB+ Mode I
gap-filler repeater. It sits between a dual 12-bit ADC and a dual 12-bit DAC,
repeats the received signal after cancelling the repeater's own feedback, and
trains the canceller from a decision-directed replica of the donor signal. The
chip is one flat level, `richmond_chip`, on IHP SG13G2 at a core clock of
106.4 MHz, with nine SRAM macros and a pad ring.

![Placed design](doc/images/placed.png)

The picture shows the placed design of run P3 (pads, the six symbol-buffer
macros in two rows in the south, the traceback pair in the west, the channel
memory in the east, standard-cell rows and the top power grid).

## Status

The design is **not signed off**. The RTL, reference model, testbench,
constraints and the flow through placement and clock trees exist at full
size; global routing has not converged, and detailed routing, GDS and the full
sign-off run have not been run. The figures below
come from the commit that carries this README, except where a run names an
earlier one.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,147 ns DVB-T, 1,955 ns DAB | bench, test=workload and test=dab |
| Busiest symbol | 24,578 cycles | 22,910 cycles | bench, test=workload |
| Bench runs passing | 11 of 11 | 10 of 11 (feedback: largest-tap check) | signoff --only bench |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 89,152 | flow synthesis, run P4 |
| core_clk setup slack after placement, slow corner | -0.47 ns at placement, 0 at sign-off | -0.041 ns (P3), -0.903 ns on two decoder endpoints (P4) | place, runs P3 and P4 |
| Starting utilization, square outline | 52% | 52.5%, core 2,510 um square | floorplan, run P4 |
| core_clk setup and hold after the clock tree, slow corner | 0 ns | setup -0.209 ns; hold -2.771 ns on the scan inputs, -0.10 ns elsewhere | cts, run C6 |
| core_clk insertion from the pad, skew | 3.5 ns, 0.6 ns | 3.07 to 3.86 ns, 0.785 ns (slow) | cts, run C6 |
| DAC lanes against dac_dci after the tree | 0 ns | setup 3.28 ns, hold 1.57 ns (slow); 2.95, 2.63 ns (fast) | cts, run C6 |
| Global routing overflow | 0 | 570 gcell edges when stopped | grt, run G3 |
| ADC capture slack per lane, both corners | 0.5 ns setup and hold | fast-corner falling-edge hold -0.52 to -0.41 ns (preview, unbuilt tree) | lane table on P4 |
| DAC clock-to-out spread | 1.0 ns | 1.47 ns slow, 0.68 ns fast (preview, unbuilt tree) | lane table on P4 |
| Four-state reset check, scan flush of 8 chains | no unknown output, every chain returns | pass, pass | make xcheck, make scan-flush |
| Hold, setup after routing, IR drop, DRC, LVS | sign-off | not run | none |

What is closed and what is open, by work item:

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | Written (doc/) |
| Reference model and test vectors | Written; 18 self-checks pass |
| RTL of every unit at full size, TAPS = 8 | Written |
| Self-checking testbench, 11 runs | 10 pass; test=feedback misses its largest-tap check (tb/pending) |
| Constraints for func and shift | Written; `signoff --early` runs in CI |
| Flow through placement with scan stitching | Runs; core_clk misses the placement target |
| Own checks: four-state reset, scan flush, lane table | Written; the first two pass and run in CI, the lane table waits for the clock trees |
| Clock trees | Built with the stock builder; insertion and skew over budget, the specification's own trunk and H-tree not built |
| Global and detailed routing, GDS, full sign-off | Open: global routing overflows at two channel mouths above memory row 1 |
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

`make synth`, `make floorplan` and `make place` build the flow stages under
build/flow, each from the saved database of the stage before; `make picture`
redraws the layout picture.
