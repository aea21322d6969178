.. ============================================================================
.. 2026-12-31-run22.rst    Run 22, the eight-window DAB search laid out
.. ============================================================================

==============================================================
Run Record: Run 22, the Eight-Window DAB Search Laid Out
==============================================================

1 Purpose
=========

Commit de1ac76 changes the DAB acquisition of the capture writer. The
search used to take the symbol end from the first maximum of the sign metric
in the phase reference's window alone, and on some noise draws the top of
that metric peaks at its end, which starts the transform window about seven
samples late, where the DAB residual loses the donor and the canceller does
not train. The search now averages the peak positions of eight windows, the
phase reference and the seven data symbols after it (Demodulator, section
4.1). The change is a few registers and an adder in demod_capture, so the
chip must be laid out again, and run 22 is ``make signoff`` of that RTL with
the clock-tree mend of runs 20 and 21, whose flow content is unchanged since
commit e46585e. Run 21's build folder was gone at the start of this run,
and the RTL change reaches every stage in any case.

2 The DAB Search
================

The model of the search (``python3 -m model.acquisition``) runs the capture
writer's state machine on the reference model's capture, 250 noise draws of
each case at 30 dB SNR and each at the four decimation phases. The error of
the window start against the start exactly G/8 inside the guard is listed
below for the DAB case, positive late.

===============================  ======  ==========  ======  ==================
Search                           Count   Mean        RMS     Range
===============================  ======  ==========  ======  ==================
One window (before)              1,000   +0.07       1.65    -9.25 to +8.00
Eight windows (de1ac76)          1,000   +0.17       0.75    -2.75 to +2.25
One window, from every symbol    11,000  +0.11       1.86    -16.00 to +9.00
===============================  ======  ==========  ======  ==================

The one-window row comes from ``python3 -m model.acquisition --windows 1``
on the same draws. The DVB-T searches are
unchanged: their two peaks must agree within one sample, and none lands more
than 2.00 samples late (Demodulator, section 4.1).

The testbench's run dab_late (``make dab-late``) plays the noise draw of
seed 406, which peaks at the end of the flat top at the testbench's
decimation phase, and closes the repeater's loop after lock (Verification
Plan, section 5.8).

=============  ========  ===============  ==========================  ==============
RTL            Result    Window start     RESIDUAL_POWER, symbol      Largest tap
                                          2 to 6
=============  ========  ===============  ==========================  ==============
ece994a        Fail      +7.61 samples    2,408,956 to 2,406,066      tap 2, I 107
de1ac76        Pass      +0.62 samples    307,260 to 231,624 (0.754)  tap 2, I 1,216
=============  ========  ===============  ==========================  ==============

DAB now locks 12.11 symbol periods after the case starts instead of 5.12,
and the testbench's DAB LOCK limit is 15.0 periods (commit 9e08c8d).

3 Run
=====

Run 22 is ``make signoff`` in a fresh clone of commit de1ac76 with an empty
build folder, on 15 threads, started at 03:11. Commit 9e08c8d (the testbench,
the dab_late case and CI) was pulled into the clone at 04:29, during the tree
step, and commits 76a3459 and 723f7ef (the testbench's window monitor) at
04:41 and 05:05; they change no input of a flow stage. Stage times, from the
logs' times:

==========================  ============  ==========================================
Stage                       Time          Figures (flow's own reports)
==========================  ============  ==========================================
Synthesis and floorplan     4 min
Placement (P19)             40 min        core_clk setup -0.221 ns, hold 0.006 ns
                                          at slow
Tree step (C32)             68 min        setup -0.025 ns, hold 0.183 / 0.051 ns;
                                          core_clk 0.376 ns slow, 0.185 ns fast
==========================  ============  ==========================================

Placement reads -0.221 ns where run 21's read -0.030 ns on the RTL before
the change, so the placer's resizing left a worse path on this netlist; the
tree step's repair brings it to -0.025 ns.

The own checks of the RTL that ``make signoff`` starts beside the flow ran
on commit de1ac76. The four-state reset check, the scan capture reset check
(5 instances, 20 captures), the FIFO write-side reset check and the DVB-T
feedback run passed. The DAB feedback run failed with "BENCH FAIL
dab_feedback: no lock within 9969 us", because the testbench of that commit
still waited 8.0 symbol periods for a DAB lock, which the eight-window
search reaches after 12.11. Commit 9e08c8d mends the testbench, and on it
``make dab-feedback`` passes (RESIDUAL_POWER 685,687 to 541,897, 0.790, tap
3 leading with I 1,201).

4 Tree Step
===========

The tree step's own reports, on placement parasitics with propagated clocks,
are listed below against run 21's, the same flow on the RTL before the
change. Hold is given at slow and at fast.

======  ==========  ==============  ==============================  ==============================
Run     Setup, ns   Hold, ns        core_clk slow (spread), ns      core_clk fast (spread), ns
======  ==========  ==============  ==============================  ==============================
C31     -0.065      0.157 / 0.052   3.007 to 3.330 (0.323)          1.369 to 1.523 (0.154)
C32     -0.025      0.183 / 0.051   2.975 to 3.352 (0.376)          1.377 to 1.562 (0.185)
======  ==========  ==============  ==============================  ==============================

scan_clk's rising edge reads 2.975 to 3.365 ns at slow (0.389 ns) and every
other domain 0.494 ns or less (conv_clk's and scan_clk's falling edges, two
and 16 sinks), within the 0.6 ns limit.

5 State
=======

Global routing started at 05:03. Its first pass ended with no overflow on
Metal2 to Metal5 after 18 of the 30 extra iterations (7 min 27 s, 9,132,451
um of wire, 110,518 nets). The design repair on global-route parasitics then
found 428 slew, 4 fanout and 22 capacitance violations, resized 291
instances and inserted 529 buffers in 431 nets (441 s), and at 05:50, when
this record was written, the incremental route of those changes was still
running, with the setup repair on global-route parasitics, the clock-pin
slew buffers and the antenna repair after it. So G32's figures had not been
read. That incremental route had run 23 minutes by 06:00, longer than run
21's whole global-route stage (22 min), while its log repeated the
router's notes that it disabled the clock nets' non-default rule to reduce
congestion; the cause had not been read.

Detailed routing, the three ECO rounds, the final database, GDS, density
and sign-off with the own checks had not run. By run 21's stage times they
need four to five hours more, past the time at which this work had to
land. The run goes on in its build folder, whose stage keys let ``make
signoff`` on the same content resume from the last finished stage. Sign-off
has therefore read neither clock check on a chip of the current RTL: the
skew row of signoff/pending stands with run 19's 0.613 ns, the layout
picture stays run 19's, and the ECO rounds' setup repair, which did not
hold once routed in run 21 (Run Record: Run 21, section 5), is unchanged,
because no routed chip of this run has been read to mend it from.
