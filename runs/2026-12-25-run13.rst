.. ============================================================================
.. 2026-12-25-run13.rst    Run 13 and the second ECO round
.. ============================================================================

=============================================
Run Record: Run 13 and the Second ECO Round
=============================================

1 Runs
======

Run 13 is ``make signoff FLOW_CORES=8`` from a clean clone of commit 686a9da,
which holds three fixes of sign-off run SO5's misses (section 2): the
functional-mode window of scan_in, the DAC lane stage's net names (commit
c901701) and the testbench's mode-change task. While detailed routing ran,
the clone was brought to commit a12e6dd, which changes only the ECO (its
scripts and the ``eco`` target of ``flow/flow.mk``) and documents. make runs
the ECO in a make of its own after detailed routing, so every stage of run 13
ran the scripts of a12e6dd, as a clean checkout of a12e6dd would. Every stage
ran on 8 threads.

The side runs below tried the changes on run 12's databases before they went
into run 13. They ran on 4 threads in copies of the repository at the working
tree of commit a12e6dd.

===== ==================================== ================================================ ===============================
Run   Input                                Change                                           Result
===== ==================================== ================================================ ===============================
gs    Run 12's synthesized netlist (SO5)   Testbench of commit 686a9da, test=dab, seed2     BENCH PASS (failed in SO5)
X1    Run 12's routed chip before the ECO  ECO round 1 with eco_electrical.tcl, repair      42 drivers sized up, 20 pin
      (5_3_route_base.odb)                 only, not routed                                 buffers, 4 clock buffers
X2    Run 12's routed chip after the ECO   ECO round 2, repair and detailed route           -0.494 to +0.040 ns on the
      (5_route.odb)                                                                         round's extraction
X2c   X2's routed chip                     Extraction and timing only                       Section 2.3
===== ==================================== ================================================ ===============================

2 Cause and Fix
===============

2.1 Scan Inputs in the Functional Mode
--------------------------------------

SO5 read functional-mode hold of -2.429 ns at the slow corner on seven
endpoints, each the first flop of a scan chain (scan_in[2] to
read_data_q[115]/SCD). The functional SDC timed scan_in from the pin at
0 ns, against chain heads clocked up to 3.5 ns later; in run 9b shift-mode
delay cells had covered this, and they were removed with the 5 to 10 ns
tester window. scan_in reaches only scan multiplexers that scan_en holds off,
and is static in the functional mode. The SDC and the configuration now time
it as changing 3.5 ns after the core_clk edge at the pins, past the latest
register clock that the tree may reach and well inside the 9.4 ns period, and
the flow's hold exceptions on scan_in are gone. At run 13's tree step the
functional hold at the slow corner reads 0.154 ns, all endpoints counted.

2.2 Gate-Level test=dab from One Random Start
---------------------------------------------

The failure at 782,733.3 ns of SO5's seed2 start is the mode change after
the channel filter's saturation check, which writes DAC_RESET while the DAC
model's window check was armed. The cause, the fix and side run gs are in
the Verification Plan, section 5.4.

2.3 Setup After the ECO
-----------------------

The ECO of run 12 met setup on its own extraction, and the routed chip then
missed by 0.331 ns on the flow's reading and 0.494 ns on sign-off's. Its log
shows why:

.. code-block:: text

   [INFO RSZ-0038] Inserted 71 buffers in 209 nets.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The repair reads the extracted parasitics of the routed nets, but a net that
it creates or splits has none, and the timer gives it no wire. Buffers of
design repair and hold repair, and cells that legalization moved (up to
198 um in X1), are therefore timed short until they are routed. SO5's worst
path runs through three such nets (fanout16920 305 fF, fanout9406 408 fF,
fanout8393 415 fF).

The ECO now runs in two rounds. The second extracts the first one's routed
chip afresh and, apart from design repair on nets still over a limit, only
resizes, so the nets it times are the routed ones. On run 12's routed chip
(X2) the second round's extraction read the same worst path and the same
figure as sign-off:

.. code-block:: text

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.494 | -0.6 | -0.9 | 8 | ...u_traceback/trace_state\[1\]$_DFFE_PN0P_/D
   final |  0 |  4 | 0 | 0 | 3 | +0.0% |  0.040 |  0.0 |  0.0 | 0 | ...u_traceback/trace_state\[1\]$_DFFE_PN0P_/D

Four cells were sized up and three pins swapped. After X2's detailed route
(0 markers, one antenna net left after three repair rounds) its chip was
extracted again (X2c): see section 3.

2.4 Slew and Capacitance
------------------------

In SO5 the traceback SRAMs' A_DIN pins took up to 0.935 ns against 0.595 ns.
Their nets run about 600 um from a drive-4 buffer to both macros; the ECO's
design repair listed them before and after its run and did not change them.
``flow/eco_electrical.tcl`` gives the driver behind every slew or capacitance
violator the next drive strength of its function, which changes no net and
keeps the extracted parasitics exact, and repeats while a pass changes
something. In the first round it then puts a drive-8 buffer at each macro
pin still over its limit (input slew or output capacitance) and after each
flip-flop output over its capacitance limit at its largest drive. X1 sized 42
drivers and added 20 such buffers: six A_DIN pins, thirteen B_DOUT and one
A_DOUT pin of the SRAMs, and the outputs of read_row_q[7] and read_row_q[8].

2.5 Clock-Pin Slew
------------------

The five clock pins over 150 ps at the typical corner in SO5 sat behind leaf
nets that routing had detoured. u_fft_engine.read_enable and two registers
beside it hang on clkbuf_4_11_0 of the FFT's fourth gate copy, 420 um away,
and read 498 ps through a net of 0.397 pF, about four times the capacitance
of its length. The first ECO round puts a drive-16 buffer at the centroid of
every group of register clock pins over 0.2 ns at the slow corner, on the
same leaf net; X1 placed four, on six pins.

3 Results
=========

Filled from run 13 as its stages end; see section 4 for what has not run.

4 Not Run
=========

Written at the end of the session.
