.. ============================================================================
.. own_checks.rst    Own checks beside sign-off
.. ============================================================================

7 Own Checks
============

The checks of the project cover what the sign-off command does not
measure: a four-state simulation of the chip through reset, the reset
synchronisers in scan capture, the converter FIFOs through write-side
resets, a flush of every scan chain in shift mode, the per-lane timing table
of the converter ports, the layer check of the routed wires, the SPI MISO
release constraint, the DAB feedback run of the testbench, which is too long
for the sign-off bench (Verification Plan, section 4.4), and the DVB-T
feedback run at the largest path gain (Verification Plan, section 4.5).
``make checks`` runs them all and fails on any miss, and ``make checks-bad``
shows every one of them except the DAB feedback run failing on a bad
input. The DAB feedback run was seen to fail on the RTL of commit a22fedd (tag rtl-freeze-2)
(Verification Plan, section 5.6), and has no failing case of its own in
``checks-bad``. The rules are in ``scripts/checks.mk`` and the work files in
``build/checks``.

The targets are listed below.

===================== ============================================ ===============================
Target                Input                                        Fails when
===================== ============================================ ===============================
``xcheck``            RTL                                          A control output or the MISO
                                                                   pad enable is X or Z from 1 us
                                                                   after rst_n rises
``scan-flush``        Database ``CHECK_ODB``, chain report         A chain does not return its
                      ``SCAN_REPORT``                              pattern after exactly its
                                                                   length, or a scan flip-flop is
                                                                   on no reported chain
``lane-table``        Database ``LANE_ODB``, functional SDC,       A lane misses a limit of
                      SPEF per corner once routed                  section 7.3 at either corner
``signal-layers``     Database ``CHECK_ODB``                       A signal or clock wire or via
                                                                   lies above Metal5
``dab-feedback``      RTL and testbench of design.json             The testbench's DAB feedback
                                                                   run does not end in BENCH PASS
``dvbt-feedback``     RTL and testbench of design.json             The testbench's DVB-T feedback
                                                                   run at the largest path gain
                                                                   does not end in BENCH PASS
``scan-reset``        RTL                                          A reset synchroniser's output
                                                                   falls in scan capture with
                                                                   test_mode and rst_n at 1
``fifo-reset``        RTL of ``sample_fifo``                       A write-side reset changes
                                                                   state that the read side can
                                                                   still sample, or a word taken
                                                                   was not written whole
``miso-release``      Database ``CHECK_ODB``, functional SDC       The rising edge of spi_cs_n is
                                                                   allowed 100 ns or more to
                                                                   spi_miso, or the falling edge
                                                                   less than 100 ns
``xcheck-bad``        ``tests/cases/xcheck_bad``                   irq_n is not reported unknown
``scan-reset-bad``    ``tests/cases/scan_reset_bad``               The ACS array's synchroniser is
                                                                   not reported, or another is
``fifo-reset-bad``    ``tests/cases/fifo_reset_bad``               Both FIFOs are not reported
``miso-release-bad``  ``tests/cases/miso_release_bad``             The release is not reported
``scan-flush-bad``    ``tests/cases/scan_flush_bad``               Chain 3 is not reported broken,
                                                                   or another chain is
``lane-table-bad``    ``tests/cases/lane_table_bad``               adc_d[7] and dac_d[5] are not
                                                                   both named
``dvbt-feedback-bad`` The bench of ``dvbt-feedback``, path gain    The run ends in BENCH PASS, or
                      0.9                                          fails without losing lock
===================== ============================================ ===============================

``CHECK_ODB`` and ``SCAN_REPORT`` default to the placed database and the
chain report of ``build/flow``. After routing, ``make signoff`` gives the
lane table sign-off's own database (``LANE_ODB``) and its extracted
parasitics of the two corners (``LANE_SPEF_slow`` and ``LANE_SPEF_fast``),
so the table reads the parasitics that sign-off times with. ``make timing``
takes ``TIMING_ODB`` and ``TIMING_SPEF_slow`` and ``TIMING_SPEF_fast`` in the
same way for the clock report.

7.1 Four-state Reset Check
--------------------------

The testbench ``scripts/xcheck/xcheck_tb.sv`` instantiates
``richmond_chip`` and runs in Icarus Verilog. Icarus reads neither the
unpacked array parameters nor the concurrent assertions of the RTL, so slang
elaborates the RTL inside Yosys, which writes it out as processes and
assignments after ``proc`` and ``bwmuxmap``, with no optimisation. The kit
cells in the RTL (pads, the clock multiplexer and the clock gate) and the
SRAMs are simulated from the PDK's Verilog models, the SRAMs with
``FUNCTIONAL`` defined. Note that Yosys turns every ``if`` into a
multiplexer, so an unknown condition gives an unknown result where the RTL
would take the ``else`` branch. The check is therefore as pessimistic as a
gate netlist.

The run follows the steps below. Every clock runs from time zero at its
functional period, and test_mode and scan_en are 0.

============== ================================================================
Time (us)      Step
============== ================================================================
0 to 0.2       rst_n high, every register unknown
0.2 to 1.2     rst_n low
2.2            Checking starts, 1 us after rst_n rises
3.2            Write IRQ_ENABLE to all ones, then CTRL to 0, which releases
               the three soft resets
8.6 to 18.6    Datapath, DAC port and afc_out running with ADC words changing
18.6           Read ID, then read EVENTS
32.2           End
============== ================================================================

The outputs below are sampled on both edges of core_clk from the start of
checking to the end. A sample that is X or Z fails the run.

========================== =====================================================
Signal                     Sampled
========================== =====================================================
dac_dci                    Always
irq_n                      Always
afc_out                    Always
scan_out[7:0]              Always, with test_mode 0
MISO pad enable            Always (``spi_miso_enable``, the pad's c2p_en)
spi_miso                   While spi_cs_n is low
========================== =====================================================

The failing case is ``tests/cases/xcheck_bad/irq_enable_no_reset.patch``,
which moves IRQ_ENABLE into a register without reset. ``make xcheck-bad``
applies it to a copy of the RTL, and the run must report irq_n unknown
between checking start and the write of IRQ_ENABLE.

7.2 Scan Flush
--------------

OpenROAD writes the stitched netlist from the database with
``write_verilog``, and ``scripts/scan_flush/scan_flush.py`` takes the chain
lengths from the flow's ``scan_chains.rpt``. The script first counts the
flip-flops with a scan input in the netlist, and fails unless the chains of
the report hold them all. Cells are modelled from the PDK's Liberty by
Yosys's ``read_liberty``, without delays. Liberty import leaves out the two
statetable clock gates, so ``scripts/scan_flush/clock_gates.v`` models
sg13g2_lgcp_1 and sg13g2_slgcp_1 as a latch open while CLK is low. The SRAMs
are empty boxes, which is sufficient because scan_en holds them idle, and
pads without logic (bond pads, corners, fillers) are empty modules. The
netlist is built with Verilator 5 (``--binary --timing``) and starts from
random register values. Icarus with the PDK's Verilog cell models was not
used, because on this kit those models are reported to lose bits behind a
clock tree until Q has a delay.

The chip is held in shift mode with test_mode and scan_en at 1, rst_n is
pulsed once, and core_clk runs at 20 MHz while the functional clock inputs
stay low. scan_in changes and scan_out is sampled a quarter period before
each rising edge. A bit then returns at scan_out exactly as many cycles later
as its chain has flip-flops, whether the chain starts with falling-edge
registers or not, and lockup latches add no cycle. Each chain receives a
pseudo-random sequence of its own, and the last 256 bits, sent after the
longest chain has filled, are compared. On a miss the run prints the delay
at which the pattern does return, if there is one.

The failing case is ``tests/cases/scan_flush_bad/break_chain.tcl``, which
runs in the session that writes the netlist. It walks chain 3 from its scan
input pad to the 600th register and feeds that register's scan input from
its own output. Chain 3 must fail and the other seven must pass.

7.3 Lane Table
--------------

``scripts/lane_table.tcl`` runs in OpenROAD once for each corner (slow
1.08 V 125 C and fast 1.32 V -40 C), with that corner's cell, pad and SRAM
Liberty alone. It reads the functional SDC with the clock tree marked as
built, so every clock is propagated. The SDC narrows the ADC window to
3.5 ns to hold the 0.5 ns margin, so the script restates the ADC input
delays for the 4.0 ns of valid data on each side of a DCO edge that the
Interface Specification (section 2.3) gives. The DAC window of 3.0 ns is the
SDC's own. On a placed database the parasitics are estimated from placement
and the table is headed as a preview, because the clock nets are not yet
buffered. A routed database needs the extracted SPEF of the corner, and the
run fails without it.

Each ADC lane has a rising-edge capture (I) and a falling-edge capture (Q),
and each is listed with the columns below.

=============== ================================================================
Column          Content
=============== ================================================================
setup, hold     Worst slack against adc_dco at the 4.0 ns window (ns)
data_late       Pin-to-flop data delay of the setup analysis
clk_early       DCO insertion at the capture flop in the setup analysis
data_early      Pin-to-flop data delay of the hold analysis
clk_late        DCO insertion at the capture flop in the hold analysis
skew_late       data_late less clk_late
skew_early      data_early less clk_early
=============== ================================================================

Each DAC lane is listed with its setup and hold slack against dac_dci, its
clock-to-out from the launching conv_clk edge to its pin (late and early),
and its offset from dac_dci. The clock-to-out of dac_dci is the latency of
the forwarded clock at its pin. The DAC slack is listed and not judged,
because the sign-off timing check holds it to the same window.

The limits below are judged at both corners.

=================================================== ==========
Rule                                                Limit
=================================================== ==========
Setup and hold slack, every ADC lane and edge        0.5 ns min
ADC skew spread across lanes, per edge, late and     1.0 ns max
early
DAC clock-to-out spread across lanes and dac_dci,    1.0 ns max
late and early
=================================================== ==========

The rising and falling captures are compared separately, because each edge
has its own insertion. The failing case is
``tests/cases/lane_table_bad/late_lanes.sdc``, read after the project SDC at
the slow corner. It makes adc_d[7] arrive 10 ns late and loads dac_d[5] with
40 pF, and both lanes must be named in the failures.

Each report is headed by the limits it judged, and each DAC row and dac_dci
carry the load at the pin (``load_pf``). ``make lane-doc LANE_RUN=RUN
LANE_COMMIT=COMMIT`` writes the per-lane datasheet ``doc/lanes.rst`` from the
two reports of the last lane-table run with ``scripts/lane_doc.py``. The
script stops without writing on a missing report, section or row, on a line
it cannot parse, and where its own verdict differs from the report's.

7.4 Results
-----------

The checks were run on the placed database of the current flow
(``3_6_place_repair_timing.odb``, 10,534 scan flip-flops), with 2 threads
each on a shared machine. The results are given below.

================== ========= ========== ===============================================
Check              Result    Time (s)   Notes
================== ========= ========== ===============================================
xcheck             Pass      11         6,383 samples, 3,745 of them with spi_cs_n low
scan-flush         Pass      76         8 chains of 1,316 and 1,317 registers, 74 s of
                                        it the Verilator build
lane-table         Fail      35         Preview, both corners. Slow: hold misses on
                                        all 24 ADC captures (-3.5 to -5.8 ns) and a
                                        DAC spread of 1.47 ns. Fast: hold under
                                        0.5 ns on all 24 ADC captures (-0.52 to
                                        0.12 ns)
xcheck-bad         Fails     10         irq_n unknown in 1,061 samples
scan-flush-bad     Fails     74         Chain 3 does not return its pattern, 121 of
                                        256 bits differ
lane-table-bad     Fails     21         adc_d[7] rising-edge setup -0.22 ns, DAC
                                        spread 5.25 ns up to dac_d[5]
================== ========= ========== ===============================================

The lane table's misses come from the unbuffered adc_dco and conv_clk nets
of the placed database. The DCO insertion at the capture flops reads 7.0 to
10.2 ns at the slow corner and 3.5 to 4.7 ns at the fast corner, against a
data delay from pin to flop of 0.1 to 1.0 ns, so the data changes at the
flop before the clock edge arrives. At the fast corner a lane keeps 0.5 ns
of hold slack only with a DCO insertion of about 3.5 ns or less at its
falling-edge flop. The spread across lanes is small at both corners (at most
0.11 ns at the fast corner), and the DAC spread is led by dac_dci, whose
latency (10.19 ns late at the slow corner) exceeds the lanes' clock-to-out
(8.73 to 8.93 ns). None of these figures stands for the built tree.

7.5 Not Run
-----------

The lane table has not been run with extracted parasitics, and the scan
flush not on a netlist with a clock tree, since no database has been routed.
Capture cycles in scan mode are simulated only for the reset synchronisers
(section 7.7), and the four-state check covers one reset sequence in the
functional mode only.

7.6 Latch-up Deck
-----------------

The kit's latch-up rules belong to its extra rules, which run flat on one
thread and did not end within 180 minutes on this die. The own deck
``signoff/rules/latchup.drc`` checks the same five rules with the kit's
values. Sign-off runs it from the ``own`` list of its ``[decks]`` table and
reports every rule with markers as ``own/latchup/RULE``. ``make latchup``
runs it alone on ``LATCHUP_GDS`` (by default
``build/flow/gds/richmond_chip.gds``) and writes ``latchup.lyrdb``,
``latchup.log`` and ``markers.txt`` to ``build/checks/latchup``. The target
fails on any marker, and also when KLayout stops or a rule is missing from
the report.

The rules are listed below.

======== =========== ==========================================================
Rule     Limit (um)  Marked
======== =========== ==========================================================
LU.a     20          P+Activ in the well farther from an NWell tie than the
                     limit, measured along the NWell, except under Recog:diode
LU.c     6           Part of a butted NWell tie (N+ sharing an edge with P+ in
                     the well) beyond the limit from the contacts of the P+
                     beside it, unless the part carries a contact of its own
LU.c1    6           The same for a butted substrate tie (P+ beside N+
                     outside the well)
LU.d     6           NWell tie Activ without GatPoly beyond the limit from a
                     contact on it
LU.d1    6           Substrate tie Activ that is not butted, beyond the limit
                     from a contact on it
======== =========== ==========================================================

The layers are derived as in the kit. Activ is n-type unless pSD or
nSD:block covers it and nSD does not, and the well is NWell or PWell:block.
An NWell tie is N+ Activ in NWell, outside SalBlock, that carries a contact.
Uncontacted N+ within the extent of a pSD shape counts as a tie too, because
it is mostly a tie butted to a P+ source. For LU.c to LU.d1 the distance is
measured along the Activ with GatPoly removed.

Reach is grown in steps of 0.6 um along the NWell and 0.21 um along the
Activ. Neither step is longer than the minimum NWell or Activ space (NW.b,
Act.b), so reach never crosses into another well or Activ. Most ties are
reached within the first 3 um (LU.a) or 1.05 um (the other rules), and only
the area within the full reach of what is still open is grown further. The
deck runs flat in tiles of 500 um with a border of 25 um on 4 threads, and
needs about 8 GB on this die. A marker that crosses a tile line can be
reported in two parts.

The deck differs from the kit in three points. The kit exempts bipolar,
varicap, Schottky and SCR devices by their text labels. The deck reads no
labels and stops with an error when TRANS, nBuLay or Recog:esd is drawn,
so such a layout fails instead of being misjudged. The chip draws none of
these layers. Every reach ends at exactly the limit, whereas the kit's 29
steps of 0.21 um reach 6.09 um. The P+ or N+ that feeds a butted tie is
taken from the same side of the well edge as the tie.

The failing case is written by ``tests/cases/latchup_bad/make_gds.py``, which
``make latchup-bad`` runs into ``build/checks/latchup_bad``, so no GDS is kept
in the repository. It holds one structure for each rule, listed below, and
the target passes only if every rule marks its structure.

================================================ ======= ====================
Structure                                        Rule    Marker, x (um)
================================================ ======= ====================
40 um P+ strip in NWell, tap at its left end     LU.a    23 to 45
28 um NWell tap, one contact at its left end     LU.d    7.46 to 29
28 um substrate tie, one contact at its left end LU.d1   7.46 to 29
18 um N+ tie butted to a PMOS source             LU.c    0 to 12.5
18 um P+ tie butted to an NMOS source            LU.c1   0 to 12.5
================================================ ======= ====================

The deck was run on the finished GDS of run R1 (seal ring and fill, 238 MB)
and on smaller inputs, with 4 threads on a shared machine. The kit's own
deck was run on the smaller inputs alone, flat on one thread. The results
are given below.

============================== =========== ======================= =============
Input                          Time        LU.a, c, c1, d, d1      Kit
============================== =========== ======================= =============
R1, whole die                  15 min 27 s 0, 0, 0, 0, 0           Not run
Failing case                   3 s         1, 1, 1, 1, 1           Same markers
R1, 300 um clip                33 s        0, 0, 0, 0, 0           0 markers
R1, 800 um clip                90 s        27, 0, 0, 0, 0          Not finished
Kit's standard cells           4 s         0, 0, 0, 0, 0           0 markers
============================== =========== ======================= =============

The 300 um clip (x 450 to 750 um, y 140 to 440 um) holds a pad, core rows
and an SRAM corner, and lies inside the 800 um clip (x 400 to 1200 um,
y 140 to 940 um). The 27 LU.a markers of the
800 um clip lie along its upper edge, where the cut separates P+ from the
tap of its row, and are not on the die. The kit's run on that clip was
stopped after 29 minutes, so it is compared with nothing. In the failing
case the kit marks the same places, except that its four 6 um markers end
0.09 um nearer the contacts. The standard cells were placed each alone,
all 84 of the kit's library, with a row of 30 of each fill cell.

Through sign-off, with R1's GDS and ``--only drc``, the deck ran in 14 min
40 s and gave ``own/latchup`` (5 rules ran) and no rule item. The same run on
the failing case, renamed to the chip's top cell, gave the five failing items
``own/latchup/LU.a`` to ``own/latchup/LU.d1``. Both runs then stopped at the
kit's decks, because no final database of R1 is kept, so the kit's main
rules were not run on R1 here.

The standard cells cannot break these rules in rows either. Every cell,
sg13g2_fill_1 and sg13g2_fill_2 included, has its NWell tap and substrate
tie along the rails. No P+ lies more than 2 um from the tap of its cell
(sg13g2_xor2_1), and no rail Activ more than 2.1 um from a contact of its
cell (sg13g2_a21oi_1). The N+ finger of the fill cells touches the
substrate rail, which makes that rail a butted tie. LU.c1 checks it, and
the rail contacts cover it. The own Activ and GatPoly fill is drawn on
Activ:filler and GatPoly:filler, which the rules do not read, so it cannot
break them.

7.7 Scan Capture Reset Check
----------------------------

In shift mode test_mode is 1 and every register's reset must follow rst_n
directly, whatever scan_en does between shift and capture.
``scripts/scan_reset/scan_reset.sh`` elaborates the chip as the four-state
check does and lists every instance of ``reset_sync`` from a second pass that
keeps the hierarchy, and the run fails if it finds none or if the list and
the flat netlist disagree. The testbench holds test_mode and rst_n at 1 and
every clock gate's enable at 1, as a shift can leave it. For each
synchroniser and each of the four states of its two flops, deposited as a
shift could leave them, scan_en falls, one capture pulse is given on the
core_clk pin, and scan_en rises again. Any synchroniser output at 0 or
unknown in that time fails the run, which ends in ``SCAN RESET PASS`` with the
number of synchronisers and captures.

The failing case ``tests/cases/scan_reset_bad/acs_bypass_on_scan_en.patch``
selects the bypass of the ACS array's synchroniser with scan_en again. The
path metrics' reset must then be reported low both when scan_en falls (both
flops at 0) and after the capture pulse (first flop 0, second 1), and no
other synchroniser may be reported.

7.8 FIFO Write-Side Reset Check
-------------------------------

``scripts/fifo_reset/fifo_reset.sh`` builds ``sample_fifo`` alone in
Verilator with its assertion, twice: with a 27.34375 ns write clock and a
9.4 ns read clock that requests in every cycle, as the input FIFO runs, and
with a 9.4 ns write clock and a 13.671875 ns read clock that requests every
fourth cycle, as the output FIFO runs. Words are written at 18.286 MS/s,
each one unique. Each of 300 trials per FIFO asserts write_rst_n at a random
phase of the write clock, holds it for 1 to 1.5 us and releases it on a
write clock edge.

From the assertion until the read side's registered copy of write_active is
0, the memory and the Gray write pointer must not change, except that the
first write clock edge may still write one whole word at the pointer and
advance the pointer by one step. A simulation without delays cannot show a
reset that lands in the middle of a read clock edge, so this is the property
that it checks. A scoreboard also requires every word taken to be a written
word, in write order, or zero, and every trial to take at least 20 words
after the release. The run ends in ``FIFO RESET PASS``.

The failing case ``tests/cases/fifo_reset_bad/write_reset_clears_memory.patch``
clears the memory and the write pointer asynchronously with write_rst_n, and
both FIFOs must be reported.

7.9 MISO Release Constraint Check
---------------------------------

``scripts/miso_release.tcl`` reads the placed or final database in OpenROAD
with the typical corner's Liberty and the functional SDC, and takes the
worst path from each edge of spi_cs_n to spi_miso. The time allowed from pin
to pin is the path's required time at the output less its arrival at the
input. The rising edge, which releases MISO, must be allowed less than the
100 ns minimum high time of spi_cs_n (the constraints give it 78 ns), and the
falling edge at least 100 ns, the multicycle of the MISO enable. Both paths
must meet timing. The failing case
``tests/cases/miso_release_bad/both_edges.patch`` applies the eight-period
multicycle to both edges, and the release must be reported (678 ns
allowed).
