.. ============================================================================
.. 2026-12-24-first-route.rst    Floorplan change and first routed chip
.. ============================================================================

==========================================
Run Record: Floorplan Change and Routing
==========================================

1 Runs
======

Every run below used the RTL of commit c4f45a6, synthesized for run P4, and
the flow of commit 1ba1a81 in the folder build/run6, at 8 threads (10 for
global and detailed routing). T1 is a tree-step trial of the own trunk and
H-tree (commit fd74bca) on P6's placement, at 4 threads. The runs are
listed below.

===== ======= ========================================================= ==========
Run   Start   Change                                                    Wall time
===== ======= ========================================================= ==========
P6    S1      Decoder block and channel memory 80 um above memory row   about 9 min
              1, traceback read registers in the ACS fence
C7    P6      Stock tree as C6, then the shift-mode hold repair         about 8 min
G4    C7      Global routing, incremental repair, antenna repair        23 min
R1    G4      Detailed routing, antenna repair, filler cells, final     about 2 h
              database and merged GDS
T1    P6      Own trunk and H-tree (third trial)                        about 10 min
===== ======= ========================================================= ==========

2 Cause and Fix
===============

2.1 Channel Mouths
------------------

G3 had stopped at 570 overflowing gcell edges at the mouths of the two
channels between the banks of memory row 1. The channels open at core x 852
to 912 um and 1,598 to 1,658 um, right under the lower traceback macro and
the channel memory, which stood 19 um above the row. P6 moves both up to core
y 1,092.42 and extends the soft blockages of the channels to them, and the
ACS fence takes in the 128 traceback read registers, which G3 had placed
north of the upper macro. The fence is 1,334.4 by 223.0 um at 40%. G4
converged without overflow in its second round of extra iterations:

::

    Total          4374907        990814           22.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 9111657 um
    [INFO GRT-0303] Global routing runtime = 00:09:59

2.2 Shift-Mode Hold
-------------------

C7's functional repair leaves the shift mode untouched, and the tester
inputs, timed from the pin with no delay against a scan clock about 3 ns
later, missed hold by up to 2.78 ns. The stage ``make shift-hold`` loads the
shift constraints alone and repairs hold at both corners. A first pass
repaired every input, added about 4 ns to each ADC lane and broke the
functional ADC setup (2.438 to -1.497 ns), so the ADC lanes are left out.
The second pass inserted 125 hold buffers and left the ADC lanes at -2.33 ns
in shift mode. These lanes need a scan clock that reaches the ADC port
earlier, which is not built.

2.3 Routing
-----------

R1's detailed routing ended without a violation after 25 minutes. Antenna
repair then found 48 violations, inserted 62 diodes, and the second routing
also ended clean:

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 7086576 um.
    Total number of vias = 774750.

2.4 Timing after Global Routing
-------------------------------

The flow's repair after global routing ended at -0.963 ns on dac_d[11],
which is the forwarded-clock artifact of a session with both corners loaded.
Read one corner at a time with global-route parasitics, core_clk misses by
5.20 ns. The worst net, ``u_core/demod_read_data[11]`` from the demodulate
read select in the engine channel to the demodulator, carries 0.779 pF on a
sg13g2_nand3_1 (slew 10.6 ns), about four times the wire of a direct route.
The tap update registers of the adaptation unit follow at -3.3 ns. How the
repair session saw these paths was not traced. A repair of these nets, in
the flow after global routing or as an ECO on the routed database, was not
run.

2.5 Best-State Select
---------------------

P6 missed by 1.52 ns (ideal clocks) on ``u_best_state.candidate``, the
64-way select of path metrics that spread over the whole ACS fence, as P4
had (-0.903 ns). The select is now two registered 8-way stages (commit
fd74bca). No run has used that RTL yet.

3 Results
=========

The figures below are read at the slow corner, with propagated clocks after
the tree, one corner per session. C7 and T1 use placement parasitics, G4 and
R1 global-route parasitics. No figure rests on extracted parasitics.

============================= ========== ========== ========== ==========
Figure                        P6         C7         T1         G4, R1
============================= ========== ========== ========== ==========
core_clk setup (ns)           -1.517     -0.554     -0.554     -5.204
core_clk hold (ns)            0.012      0.056      0.053      0.104
scan_clk hold, shift (ns)     0.012      -2.326     -1.862     -1.850
adc_dco setup (ns)            1.220      2.438      --         2.426
DAC lanes setup / hold (ns)   --         3.166 /    3.169 /    3.145 /
                                         1.476      1.476      1.413
core_clk insertion (ns)       --         3.011 to   2.897 to   2.721 to
                                         3.658      3.603      4.095
core_clk skew (ns)            --         0.647      0.706      1.374
Overflow, DRC (detailed)      --         --         --         0, 0
============================= ========== ========== ========== ==========

In G4 and R1 the latest core_clk sink is ``u_adaptation/buffer_word_q[16]``
at 4.095 ns; after global routing the gated adaptation tree runs 0.4 ns
later than it did after the tree step. The insertion and skew check of
``make timing`` fails on C7, T1, G4 and R1.

3.1 Sign-off Run on R1
----------------------

``signoff run signoff/richmond_chip.toml -D work=build/run6`` was started on
R1's final database and GDS. It had not finished when this record was
written. Its function checks (bench, mutants, coverage) compiled a work tree
that held an uncommitted change of the tap update and do not count. The
checks that had ended read:

::

    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 55 s
    FAIL  crossings    3 of 4 items passed, 160 s
            fail unlisted/func: 1632 crossings with no [[crossing]] entry: rst_n
            (asynchronous) to u_adc_reset_sync.stage2_q (adc_dco), ...
    PASS  equiv        6 of 6 items passed, 206 s
            note: compared only with scan_en = 0
    PASS  antenna      1 of 1 items passed, 474 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the
            inputs of bondpad_70x70, sg13g2_IOPadOut16mA, sg13g2_IOPadTriOut16mA

Later checks read (shortened):

::

    PASS  grid, placement, parasitics, corners, power, macros, constrained,
          exceptions, sdc
    FAIL  gatesim      20 of 22 items passed (test=feedback, as on RTL)
    FAIL  electrical   1 of 19 items passed
            fail slew/func/slow_1p08V_125C: 366 pins over; worst
            u_core/u_demodulator.read_data_q[11]$_DFF_PN0_/D 10.55 ns
    FAIL  slack        34 of 42 items passed
            fail recovery/func/slow_1p08V_125C: -2.0287 ns, datapath reset
            to the ACS path metrics; 237 of 10534 endpoints miss
            fail setup/func/slow_1p08V_125C: -4.3986 ns, demod_select[0] to
            u_demodulator.read_data_q[11]; 257 of 21889 endpoints miss
    FAIL  clocks       15 of 19 items passed
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.5977 ns (at most 0.5)
            fail slew/func/typ_1p20V_25C: 1216.1 ps (at most 150); 18 pins over
    FAIL  routing      5 of 6 items passed
            fail top_layer: 53 nets above Metal5: adc_d[0] on TopMetal2 ...
    note: exceptions at flow/richmond_chip_func.sdc:127 and 128 need the
          project's proof or assertion

The classes of failure seen so far are: crossings without entries, setup
and recovery on long nets after routing (the same nets as section 2.4, and
the datapath reset fan-out), slew and capacitance on those nets, clock slew
on the late adaptation tree, the pad-to-core wires of the ADC lanes and
others routed on TopMetal2, and the multicycle and false paths of the
functional constraints that have no testbench assertion yet. DRC, LVS and
IR drop had not ended.

The crossings check fails because the configuration lists no crossing: the
Gray-pointer FIFOs, the reset synchronisers, the SPI request toggle and the
held read data all need their [[crossing]] entries. The tool's drafts also
name crossings without a scheme (the FIFO memories into their read data, the
SPI read hold into the shift register, MODE bit 8 into the ADC port's DC
registers), which must each be shown to be held stable or be mended. None of
these is in signoff/pending yet.

4 Open
======

- The core_clk setup miss after global routing (section 2.4), and the
  insertion and skew, which neither tree meets.
- The ADC lanes' shift-mode hold (section 2.2).
- R1's GDS has no seal ring or fill. A whole ``signoff`` run on R1 was
  started; its function checks read a work tree that held an uncommitted
  change of the tap update, so only its layout checks stand for R1.
- RTL freeze has not been made: the tap update and the best-state select
  change after these runs.
