.. ============================================================================
.. 2026-12-24-placement-timing.rst    Placed timing from -2.9 to -0.04 ns
.. ============================================================================

==========================================
Run Record: Placed Timing, Runs P1 to P3
==========================================

1 Runs
======

The flow was run through floorplan, global and detailed placement,
repair_design and repair_timing (``make place``, 4 threads), then timed at the
slow corner in both modes with ``flow/report_slack.tcl``. The worst slack per
clock is given below.

======== ========== ========== ========== ==========
Clock    P1 setup   P2 setup   P3 setup   P3 hold
======== ========== ========== ========== ==========
core_clk -2.888     -2.199     -0.041     -0.006
adc_dco  1.165      1.108      1.236      0.488
conv_clk 2.707      3.178      2.322      0.444
dac_dci  -2.386     -2.343     -2.171     8.186
spi_sck  6.991      7.505      7.222      0.393
scan_clk 6.623      7.306      8.279      -0.006
======== ========== ========== ========== ==========

2 Cause
=======

The failing core_clk endpoints of P1, grouped by the units at their two ends
(``scripts/triage_paths.py``), were almost all between units:

::

    -2.888     64  u_symbol_buffers -> u_demodulator
    -2.226    220  u_demodulator -> u_regenerator
    -2.026    208  u_demodulator -> u_symbol_buffers
    -1.932     58  u_input_fifo -> u_canceller
    -1.459     30  u_symbol_buffers -> u_adaptation
    -1.406     48  u_spi_regs -> u_demodulator

The worst path ran from the demodulator's read-address register through the
label-collision compare in symbol_buffers, across the die on a chain of
19 buf_1, into label_write_ready and back up the regenerator's stall chain to
the decoder's reorder registers (59 stages). Other paths carried buffer read
data or configuration bits from spi_regs straight into deep arithmetic of a
unit on the far side of the die.

3 Fix
=====

The RTL was changed so that every signal between units leaves and arrives at
a register: registered read address and enable from the demodulator, a
two-entry label queue in symbol_buffers whose collision check compares
registers only and whose ready is a register, a skid register in the
regenerator's label writer, read data and configuration registered on
arrival in the demodulator, the adaptation unit, the canceller and the
halfbands, a registered FIFO read side, split multiplies in the canceller and
the halfbands, and a shorter loop in the Viterbi traceback. The busiest
symbol grew from 22,904 to 22,910 cycles and the DVB-T repeat latency from
2,092 to 2,147 ns.

4 Result and What Stays Open
============================

P3 meets the placement target of -0.47 ns on core_clk with -0.041 ns; the
remaining misses are a few paths inside the adaptation unit, the decoder's
best-state search, the canceller and the butterfly (-0.01 to -0.04 ns).

The twelve dac_d outputs read about -2 ns against dac_dci in every run. They
are timed against the forwarded clock with ideal clocks, where the latency of
the DCI divider and its pad is not counted on the clock side but is on the
data side, so the figure is not a real miss. Timed on the P3 database with propagated
clocks (the conv_clk net still unbuffered), dac_d[0] meets setup by 3.03 ns and
hold by 1.62 ns against dac_dci; the lanes are read again once the conv_clk
tree is built. Hold after placement is read
with ideal clocks only. No run has reached the clock tree or routing, so the
overflow and DRC columns are empty.

5 Run P4
========

P4 places the RTL after the area reductions of the canceller, the halfbands
and the adaptation unit (Booth carry-save multipliers, a three-product
rotation). The logic cells fall from 96,509 to 89,152 and the core side from
2,540 to 2,510 um. core_clk reads -0.903 ns on two endpoints only, both in the
decoder's best-state search:

::

    -0.903      2  u_regenerator -> u_regenerator, ...u_best_state.candidate[4]/D
    -0.017      1  u_demodulator -> u_demodulator, ...u_channel_estimator/grid_index[5]/D

The path has six logic cells; most of its delay is four buf_1 cells driving
0.15 to 0.32 pF each from u_best_state.index across the metric array. The same
path read -0.021 ns in P3, so this is placement spread that repair_timing left,
not logic depth. It is left to the repair after the clock tree.
