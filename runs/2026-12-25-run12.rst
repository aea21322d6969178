.. ============================================================================
.. 2026-12-25-run12.rst    Run 12, rtl-freeze-3 from a clean tree
.. ============================================================================

=======================================
Run Record: Run 12 on rtl-freeze-3
=======================================

1 Runs
======

Run 12 is ``make signoff FLOW_CORES=8`` from a clean clone of commit fdb6815
(RTL of commit 77719c9, tag rtl-freeze-3, with the closure flow of the Run Record: Closure Flow on
rtl-freeze-2). It stopped after the tree in the DAC lane stage (section 2.2).
The stage's verdict was changed in commit 4e18a24, the clone was brought to
that commit, and the chain went on from ``make dac-lanes`` on the tree step's
unchanged database, then ``make signoff``. Before sign-off started, the clone
was brought to commit 310b167, which changed only the testbench, the
verification plan and the open-item list, none of them an input of a flow
stage. Every stage ran on 8 threads, beside a CI run and bench runs.

===== ================ ================================================= ============================
Run   Stage            Change                                            Result
===== ================ ================================================= ============================
S6    Synthesis        rtl-freeze-3                                      51.88% starting utilization
P12   Placement        --                                                core_clk -0.025 ns
C16   Clock tree       Gated registers on the taps, fences under one     Balance target 3.630 ns
                       copy, 17 gate copies
L12   DAC lanes        Stage stopped at 0.635 ns against its 0.6 ns aim  Stopped (FLW-0983)
L12'  DAC lanes        Verdict against the specification's 1.0 ns        Spread 0.874 to 0.635 ns
G16   Global route     Calibrated parasitics                             0 overflow, core_clk 0.008 ns
                                                                         after repair
R16   Detailed route   --                                                0 violations
E16   ECO              Routed extraction per corner, sizing first        -0.880 to 0.053 ns on the
                                                                         flow's extraction
SO5   Sign-off         signoff run --record, whole                       SIGNOFF FAIL, section 3
===== ================ ================================================= ============================

2 Cause and Fix
===============

2.1 Clock Tree
--------------

The tree step placed 16 taps and cut the three clock gates into 17 copies.
The regenerator's original gate keeps the ACS fence (642 registers) under
one copy, and that subtree set the balance target:

.. code-block:: text

   [INFO FLW-0935] u_core/regen_clk: median 3.630 ns, 3.610 after balancing, target 3.630
   [INFO FLW-0935] clkbuf_tap_13_clk: median 2.926 ns, 3.576 after balancing, target 3.630
   [INFO FLW-0936] 92 delay buffers ahead of 35 subtrees

The taps without a gate reach their registers at 2.93 to 3.37 ns from the
pad, so 0.26 to 0.70 ns of delay was added to every other subtree to meet
the fence's. After global routing the latest register saw core_clk at
3.719 ns at the slow corner, over the 3.5 ns limit.

The own clock report counts the SRAM clock pins among the sinks. Three
symbol-buffer macros were hung on a buffer beside an H-tree node, which
counts as a leaf because it drives a clock-gate copy, so they see the clock
1.3 ns before the registers (u_buffer2_bank0 at 2.111 ns). Their read paths
use that time: at the tree step the read data of u_buffer0_bank0 had 1.228
ns of setup slack, against 0.409 ns on a macro clocked from a register leaf.
Moving them to a register leaf would close the skew item and cost the read
paths about 0.8 ns, so it was not done in this run.

2.2 DAC Lane Stage
------------------

The stage narrowed the DAC clock-to-out spread and then refused its own
result, which stopped ``make signoff``:

.. code-block:: text

   [INFO FLW-0981] before: spread slow 0.874/0.809, fast 0.356/0.324 ns (late/early)
   [INFO FLW-0981] after: spread slow 0.635/0.562, fast 0.232/0.204 ns (late/early)
   [ERROR FLW-0983] DAC lanes not balanced, 4_cts.odb left as it was

dac_dci leads the spread (7.060 ns against 6.424 to 6.547 ns on the lanes,
slow corner). The stage now keeps a result that narrows every spread inside
the specification's 1.0 ns and warns over its 0.6 ns aim.

2.3 Global Routing and ECO
--------------------------

Global routing ended with no overflow after 18 extra iterations (Metal2
34.3%, Metal3 31.2% of their resources). Its repair met setup on the
calibrated estimate (0.008 ns, 55 endpoints repaired). The routed chip read
-0.880 ns (TNS -32.5 ns) on the ECO's own extraction at the slow corner.
Sizing alone then met it:

.. code-block:: text

   [INFO RSZ-0099] Repairing 84 out of 84 (100.00%) violating endpoints...
       final |  0 |  41 |  0 |  0 |  13 |  +0.0% |  0.053 |  0.0 |  0.0 |  0 | u_core/u_symbol_buffers/read_data_q\[30\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 20 hold buffers.

The ECO's extraction wrote 44 lines for two pins of the DAC lane stage's
hold buffers that the timer could not find (STA-1652 on dac_lane_hold_16281
and dac_lane_hold_16282), so those two nets were timed without their
parasitics in the ECO.

3 Sign-Off
==========

Sign-off run SO5 (``signoff run --record``, whole, 64 minutes) read the
finished chip of run 12 and wrote runs/signoff.csv. Its verdict lines are listed below, shortened.

.. code-block:: text

   PASS  size, design, placement, antenna, bench, coverage, corners, grid,
         exceptions, constrained, sdc, macros
   ERROR rtl, structure, crossings, equiv, power, ir
         yosys exited with 1: final.v:116541: ERROR: Cannot add cell
         `\dac_lane_hold_16281' because a signal with the same name was
         already created
   FAIL  gatesim      11 of 13 items passed
         fail synth/test=dab: fails from seed2: BENCH FAIL dab: dac_d changed
         0.000 ns before a dac_dci edge at 782733.3 ns, after: [778.762 us]
         channel filter saturation ...
   FAIL  parasitics   0 of 3 items passed (dac_lane_hold_16281, _16282)
   FAIL  slack        38 of 43 items passed
         fail hold/func/slow_1p08V_125C: -2.4287 ns, scan_in[2] to
         u_core/u_symbol_buffers/read_data_q[115]/SCD; 7 of 22620 endpoints
         fail setup/func/slow_1p08V_125C: -0.49379 ns, trace_state[2] to
         trace_state[1]; 6 of 22659 endpoints miss, by 0.8596 ns in all
         fail pending/recovery/func/*: nothing fails under the pending row
   OPEN  electrical   9 of 19 items passed
   OPEN  clocks       17 of 19 items passed (slew 497.93 ps at typical)
   OPEN  mutants      1 of 2 items passed (25 of 30)
   OPEN  routing      5 of 6 items passed (top_layer)
   PASS  drc          4 of 4 items passed (kit's extra rules not run)
   PASS  lvs          27 of 27 items passed
   PASS  goals        3 of 3 items passed (die area 10.569 mm2)
   SIGNOFF FAIL richmond_chip (not signed off): 15 passed; failed: gatesim,
   equiv, rtl, structure, crossings, power, ir, parasitics, slack; open:
   mutants, routing, clocks, electrical

The DAC lane stage had named two hold buffers like their nets, because
insert_buffer numbers buffers and nets from one counter and the stage gave
both the same prefix. The layout netlist then declares a wire and a cell of
one name, which Yosys refuses, so every check that reads the final netlist
stopped, and the extraction left the two nets without parasitics. The flow
now names them apart (commit c901701). On a copy of the final database with
the two buffers renamed, and no other change, side runs of the same command
gave equiv 6 of 6 (``--only equiv``, out eq_out) and rtl, structure 7 of 7
and crossings 14 of 14 (``--only rtl,structure,crossings``, out eq_out2).

The functional-mode hold misses are the first flops of seven scan chains.
sign-off times scan_in in the functional mode from the pin at 0 ns, and the
chain heads are clocked about 3.5 ns after the pad, so 2.4 ns of delay is
missing. Run 9b had it from the shift-mode delay cells, which were removed
with the 5 to 10 ns tester window. Recovery at the ACS array now passes
(2.643 ns at the slow corner) through the array's own reset synchroniser.

The figures of run 9b (SO4) and run 12 (SO5) are compared below.

===================================== =============== ===============
Figure                                9b, SO4         12, SO5
===================================== =============== ===============
Setup, func, slow (ns)                -2.131          -0.494
Failing endpoints, TNS (ns)           106, -41.5      6, -0.86
Hold, func, slow / fast (ns)          0.119 / 0.037   -2.429 / -1.124
                                                      (scan_in only)
Recovery, func, slow (ns)             -0.176          2.643
Clock-pin slew, typical (ps)          433 on 27       498 on 5
Slew and capacitance pins, slow       30 and 34       16 and 13
gatesim                               24 of 24 pass   11 of 13 pass
===================================== =============== ===============

3.1 Own Checks
--------------

After SO5, ``make signoff`` ran the own checks on sign-off's database. The
four-state reset check passed. The scan flush stopped in Verilator on the
same name clash (``Instance has the same name as variable:
'dac_lane_hold_16281'``), and make stopped the own checks there, so the lane
table, the signal-layer check and the DAB feedback run were not reached. The
clock report then read sign-off's parasitics: core_clk reaches its sinks at
1.916 to 3.488 ns at the slow corner, inside the 3.5 ns limit, and 0.864 to
1.703 ns at the fast one, so the skew of 1.572 and 0.839 ns fails. The
earliest sink is the clock pin of u_buffer2_bank0, for the reason of section
2.1. ``make signoff`` ended with Error 1 after 334 minutes.

4 Not Run
=========

The hand-off views and the per-lane table were not made from run 12, and
the lane table, signal-layer check and DAB feedback run of ``make signoff``
were not reached (section 3.1).
A second ECO round on sign-off's parasitics was not run.
