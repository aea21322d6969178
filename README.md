# richmond-ocr

richmond-ocr is the baseband of a single-chip DVB-T 2k and DAB+ Mode I
gap-filler repeater. It sits between a dual 12-bit ADC and a dual 12-bit DAC,
repeats the received signal after cancelling the repeater's own feedback, and
trains the canceller from a decision-directed replica of the donor signal. The
chip is one flat level, `richmond_chip`, on IHP SG13G2 at a core clock of
106.4 MHz, with nine SRAM macros and a pad ring.

![Routed design](doc/images/routed.png)

The picture shows the routed chip of run 9b (pads, the six symbol-buffer
macros in two rows in the south, the traceback pair in the west, the channel
memory in the east, the standard-cell rows, the top power grid and the
signal wires). The two channels between the upper row's macros now open
straight to the north.

## Status

The design is **not signed off**. The RTL was frozen at tag `rtl-freeze`
(commit 9e72586) and changed once since, for a failing test: the symbol
capture zeroes the label of the last delay-line fill sample, which was formed
from an SRAM read register's power-up content and made gate-level
simulation of test=feedback fail from one random start (Verification Plan,
section 5.4). That RTL is tagged `rtl-freeze-2` (commit a22fedd). It is
synthesized, placed on a floorplan whose macros leave both channel mouths
open, routed without global-route overflow, repaired on extracted
parasitics, finished with seal ring and fill, and a whole `signoff run` has
run on it (SO4, on run 9b, SIGNOFF FAIL, with gatesim failing only on an open-item row that had become stale). Setup at the slow corner, recovery
at the ACS array, electrical limits, clock-pin slew, mutants and the tool's
top_layer item are open, each in signoff/pending with its figure. The
figures below come from the runs named in their rows (runs/), as of commit
3b43529 and the commits that carry this README.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repeat latency, ADC pins to DAC pins | 3,000 ns | 2,147 ns DVB-T, 1,955 ns DAB | bench, test=workload and test=dab |
| Busiest symbol | 24,578 cycles | 22,910 cycles | bench, test=workload |
| Bench runs passing, RTL and both netlists | 12 of 12, every start | 12 of 12; gatesim 24 of 24 items | SO4 bench, gatesim |
| Line and branch coverage | 90%, 90% | 98.7%, 96.4%, no exclusion | SO4 coverage |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 24 of 30, 18 of 20 | SO4 mutants |
| Logic cells, buffers and ties aside | 99,000 (1.5 x 66,000) | 89,669 | SO4 structure |
| Starting utilization, square outline | 52% | 51.4%, core 2,540.16 um square, die 3,251 um | floorplan, run P9 |
| Global-route overflow | 0 | 0 after 9 extra iterations | grt, run G13 |
| Setup, func, slow / typical / fast | 0 ns | -2.131 / 1.226 / 1.823 ns (106 endpoints at slow, TNS -41.5 ns) | SO4 slack |
| Hold, func, slow / typical / fast | 0 ns | 0.119 / 0.065 / 0.037 ns | SO4 slack |
| Recovery, func, slow | 0 ns | -0.176 ns (16 endpoints at the ACS array) | SO4 slack |
| Setup, hold and removal, shift, worst corner | 0 ns | setup 8.426 ns; hold 0.027 ns and removal 0.102 ns (fast) | SO4 slack |
| core_clk insertion from the pad, skew, slow | 3.5 ns, 0.6 ns | 2.456 to 3.673 ns, 1.217 ns | make timing on 9b, flow extraction |
| scan_clk skew, slow | 0.6 ns | 2.186 ns | make timing on 9b, flow extraction |
| Clock-pin slew, typical | 150 ps | 433 ps on 27 of 10,674 pins | SO4 clocks |
| Router markers, opens | 0, 0 | 0, 0 | SO4 routing |
| DRC markers (main rules, density, own latch-up deck) | 0 | 0 (1,152 Pad.fR markers at the bond pads not counted by the tool; the kit's extra rules not run) | SO4 drc |
| LVS | clean | pass, 27 of 27 items | SO4 lvs |
| Static IR drop, power | 3% | 0.69% (8.2 mV), 119.9 mW | SO4 ir, power |
| ADC lanes, DAC clock-to-out spread, extracted | windows, 1.0 ns | ADC pass (worst setup 0.679 ns); DAC spread 1.035 ns slow (fail), 0.429 ns fast | make lane-table on 9b |
| Four-state reset check, scan flush of 8 chains | no unknown output, every chain returns | pass, pass | make xcheck, make scan-flush on 9b |

What is closed and what is open, by work item:

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | Written (doc/) |
| Reference model and test vectors | Written; 19 self-checks pass |
| RTL of every unit at full size, TAPS = 8 | Frozen at tag `rtl-freeze-2` (one reasoned change after `rtl-freeze`) |
| Self-checking testbench, 12 runs | All pass on the RTL and, from all ones and three random starts, on both netlists of run 9b; a bit-exact model of the DVB-T repeat path checks the DAC words after every tap commit |
| Coverage and mutants in CI | In CI; coverage passes, mutants miss at 24 of 30 (signoff/pending) |
| Constraints for func and shift, crossing entries | Written; the crossings check passes on the routed netlist |
| Scan, 8 chains with lockup latches | Stitched by placement; the own flush passes on the final netlist |
| Clock trees | Own trunk and H-tree; insertion and skew miss (table above) |
| Shift-mode hold and removal | Own stage with buffers on the ADC lanes and rst_n; passes in SO4 |
| Global and detailed routing, ECO, final GDS | Done (runs G13, R4, E7, F4); a second ECO round (E8) was started at the end of the session |
| Seal ring and fill | make finish-gds; density passes in sign-off |
| Whole sign-off run on the routed chip | SO4: SIGNOFF FAIL; failing items in signoff/pending |
| Latch-up | The kit's extra rules are left out (sign-off's setting for over 10,000 cells, and their latch-up part did not end in 180 minutes); the own deck signoff/rules/latchup.drc checks LU.a to LU.d1 in sign-off's drc |
| Hand-off views | `make handoff` writes GDS, LEF, Liberty per corner, netlist, SPEF and SDC; run on E3 only |
| Area near the planned 33,000 instances | Open: about three times larger (Run Records) |
| DAB residual, DAB loop gain outside the ensemble | Open (Design Review S1, S2) |

`signoff` counts the 53 bond pads on TopMetal2 as signal routing above
Metal5. That item stands in signoff/pending as a fault of the tool (run again
on signoff 1.6d with the same result), and the own check `make
signal-layers` stands in for it: it finds no signal wire or via above Metal5
on run 9b.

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
`make picture` redraws the layout picture from the final database, and
`make handoff` writes the hand-off views of the final database. `make
finish-gds` adds the seal ring and fill to the final GDS, `make density` runs
the kit's density deck on it and `make latchup` the own latch-up deck. `make
signoff` chains all of these from a clean checkout, runs the own checks
(`make checks`) and the clock report on the final database, and then the
whole sign-off.
