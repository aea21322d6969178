.. ============================================================================
.. 2026-12-24-first-synthesis.rst    First synthesis and the choice of TAPS
.. ============================================================================

==========================================
Run Record: First Synthesis and TAPS
==========================================

1 Purpose
=========

The first synthesis of the whole chip at its planned sizes counts the logic
cells, so that the canceller's tap count TAPS (8 to 24) can be set to bring the
total nearest the planned 33,000 instances.

2 Runs
======

Two counts were taken, as listed below. The first is a flat Yosys synthesis
with the typical library and ``abc -D 9400``, the second the flow's own
synthesis (hierarchical, area script, ABC buffers removed) read by
``signoff run --only size``.

======================= ====== ============ ============= =============== ==========
Synthesis               TAPS   Logic cells  All cells     Standard-cell   Registers
                                                          area (mm2)
======================= ====== ============ ============= =============== ==========
Yosys, flat, abc -D     16     81,629       81,629        1.23            10,111
Flow synthesis          8      95,018       102,495       1.25            9,724
======================= ====== ============ ============= =============== ==========

The flow's count came after the adaptation unit had gained its smoothed
residual (3,925 to 11,297 cells in its own synthesis), so the two rows differ
by more than TAPS.

3 Findings
==========

The canceller costs about 1,190 cells a tap on a base of about 4,000, so TAPS
at the lowest accepted value of 8 brings the total nearest 33,000. Even so the
chip synthesises to about three times the planned instance count. The kit has
no full-adder, half-adder or enable flip-flop cells, so every adder bit costs
about five cells and every held register bit a flip-flop and a multiplexer.
The largest units in the flow's synthesis are the canceller (18,048 cells with
its multiply-accumulate unit), the Viterbi decoder (12,976), the demodulator
(19,226 with its carrier map), the adaptation unit (13,868 with its residual
pass) and the two long halfbands (13,601).

The size check allows 1.5 times the locked ``cells`` of 66,000, that is 99,000
logic cells, so the flow's count of 95,018 passes with 4% margin. Timing fixes
that add registers eat into that margin, and the count is kept under watch in
the run table.

4 Decision
==========

TAPS is 8 (richmond_pkg). Area reduction of the largest units is left open;
it is listed in the README.
