.. ============================================================================
.. 2026-12-25-parasitic-calibration.rst    Flow parasitics against sign-off's
.. ============================================================================

=======================================
Run Record: Parasitic Calibration
=======================================

1 Data
======

The calibration reads run 9b of richmond_chip (P9, C12, G13, R4, E7) and the
parasitics of its sign-off run SO4. No layout was built for it. The flow's
estimates were made again on run 9b's databases with
``scripts/calibrate_parasitics.tcl``, one OpenROAD session for each database
and corner, and ``scripts/calibrate_parasitics.py`` compares them net by net
with sign-off's SPEF of the slow corner (1.08 V, 125 C). Its output for the
new settings is ``scripts/calibrate_parasitics.txt``.

The sample holds, for each of Metal2 to Metal5, the nets with at least 80%
of their routed wire on that layer, up to 150 drawn at random from each of
six length bins (5, 20, 50, 100, 200 and 500 um), so 467 to 802 nets a
layer. Every clock net (2,363) and every signal net with two pins or more
(105,207) form two further classes. A net is compared only where both SPEF
files give it the same pin count, which leaves out the nets that the ECO
changed after global routing. Capacitance is the net's total, coupling
included. Resistance and the worst Elmore delay from driver to sink (wire
capacitance only, since the files carry no pin loads) are compared on nets
of 100 um and more, where the wire counts for timing.

2 Cause
=======

Sign-off extracts with OpenRCX, the kit's rules and the technology LEF's cut
resistances, which are the same rules and cuts as the flow's. It then scales
capacitance by 1.12 at the slow corner, 1.0 at the typical one and 0.88 at
the fast one, and leaves resistance as extracted. The header of its slow SPEF
shows it:

::

    *C_UNIT 1.12 PF
    *R_UNIT 1 OHM

The flow's ``6_final.spef`` is therefore identical in every value to
sign-off's typical SPEF, and the ECO's ``5_4_eco_before.spef`` is the same
kind of file. Both are read at the slow and the fast corner alike, so the
flow reads 10.7% less capacitance than sign-off at the slow corner and 13.6%
more at the fast one. On the routed database before the ECO, the ECO's
parasitics gave core_clk -1.253 ns, and the same file scaled by 1.12 gave
-2.089 ns. The ECO worked against the smaller figure, and after it sign-off
read -2.131 ns.

The estimates come from the platform's ``setRC.tcl``, a fit to other
designs. Its Metal5 capacitance (0.086 fF/um) is less than half of the
routed 0.195 fF/um, its resistances of Metal2 and Metal3 (2.54 and
1.54 ohm/um) are several times the routed 0.44 ohm/um, and its cuts have
2 ohm where sign-off has 20. At global routing the errors partly cancel in
total capacitance, but not in delay: nets on Metal2 read three times
sign-off's wire delay and nets on Metal5 half of it.

3 Fix
=====

``flow/set_rc.tcl`` replaces the platform's file. It holds slow-corner
values per um for each layer (read by the global-route estimate), for signal
and clock wires (read by the placement estimate), and sign-off's cut
resistances, and scales capacitance by 0.893 at the typical corner and by
0.786 at the fast one, so that each corner follows sign-off's ratio to the
slow one. The layer values were fitted in two steps: routed values per um
first, then the ratio of sign-off to the estimate on the layer's sample,
capacitance from its total and resistance from the delay ratio over the
capacitance ratio. A third pass would change no layer value by more than
3%, and the clock wire values by up to 9%.

The values are listed below, in ohm and fF per um, with the routed values
of sign-off's slow SPEF for comparison.

========= ============== ============== ============== ============== ============== ==============
Setting   Platform R     Platform C     New R          New C          Routed R       Routed C
========= ============== ============== ============== ============== ============== ==============
Metal2    2.535          0.169          0.513          0.140          0.441          0.163
Metal3    1.543          0.183          0.414          0.188          0.443          0.195
Metal4    0.631          0.166          0.394          0.170          0.438          0.179
Metal5    0.684          0.086          0.371          0.195          0.442          0.195
Signal    2.073          0.173          0.901          0.204          0.444          0.190
Clock     2.486          0.145          2.723          0.144          0.447          0.160
Via1-4    2 ohm          --             20 ohm         --             20 ohm         --
========= ============== ============== ============== ============== ============== ==============

The layers' capacitance lies below the routed value because global routes
are longer than detailed ones. The signal resistance of the placement
estimate is twice the routed one, since Steiner trees have no vias and are
shorter than the routes.

The flow's extraction needs no new rules. ``adjust_rc -cc_factor 1.12
-gndc_factor 1.12`` after ``extract_parasitics`` gives sign-off's slow SPEF,
and ``adjust_rc`` with 0.88 its fast one. The factors count from the
extraction, not from the call before. Called before ``extract_parasitics``,
``adjust_rc`` changes nothing, so the final report's ``6_final.spef``, which
ORFS writes right after extraction, can't be corrected by a hook before it.

4 Results
=========

4.1 Parasitics
--------------

The table gives sign-off's value over the flow's, as the ratio of the sums
over each class, before (platform settings, flow extraction) and after
(``set_rc.tcl``, extraction with ``adjust_rc``). Delay is the Elmore delay
of nets of 100 um and more.

======== ========= ========= ========= ========= ========= ========= ========= =========
Class    Placement           Global route        Placement           Global route
         before              before              after               after
-------- ------------------- ------------------- ------------------- -------------------
\        C         Delay     C         Delay     C         Delay     C         Delay
======== ========= ========= ========= ========= ========= ========= ========= =========
Metal2   0.970     0.436     0.846     0.342     0.821     0.690     0.997     1.026
Metal3   1.160     0.423     1.009     0.470     0.982     0.735     1.003     0.986
Metal4   1.044     0.374     1.010     0.988     0.884     0.655     1.001     0.980
Metal5   1.161     0.402     2.020     1.830     0.983     0.722     1.001     0.972
Clock    1.060     1.049     0.877     0.793     0.958     1.046     0.806     0.750
Signal   1.181     0.578     0.981     0.834     1.000     0.986     0.952     1.001
======== ========= ========= ========= ========= ========= ========= ========= =========

The extraction read 1.120 in capacitance and 1.000 in resistance for every
class before, and 1.000 in both after. The scatter about these ratios, as
the rms of the logarithm of each net's ratio, changes little: after, it is
0.19 to 0.32 in capacitance and 0.40 to 0.53 in delay at placement, and 0.31
to 0.37 and 0.33 to 0.45 on the layer samples at global routing. It comes
from wire lengths, not from values per um, so no setting removes it. The placement estimate has one value for
every signal net, so nets that lie mostly on one layer read 0.66 to 0.74 of
sign-off's delay while all signal nets together read 0.99.

Clock nets read 0.81 in capacitance and 0.75 in delay at global routing.
Their routed capacitance per um is 0.160 fF against 0.190 for signal nets,
because the trunk rule spaces them out, and the global-route estimate takes
the layers' values for clock and signal nets alike.

4.2 Timing
----------

Worst setup slack per clock, in ns, is given below for the functional mode
at the slow corner. Placement is read with ideal clocks as the flow's
``slack`` target does, the rest with propagated clocks. "Before" rows at
placement and global routing are run 9b's own reports, the others were read
with ``flow/report_slack.tcl`` on run 9b's databases, sourcing
``set_rc.tcl``.

================================= ========= ========= ========= ========= ========= =========
Database and parasitics           core_clk  adc_dco   conv_clk  dac_dci   spi_sck   Hold
                                                                                    core_clk
================================= ========= ========= ========= ========= ========= =========
Placement, platform               0.038     1.258     2.846     -2.605    7.313     -0.002
Placement, set_rc                 -1.060    1.262     2.038     -2.701    7.508     -0.049
Global route, platform            0.016     0.026     1.749     2.677     2.248     0.053
Global route, set_rc              -1.118    0.126     2.065     2.809     2.321     -0.122
Routed before ECO, ECO's SPEF     -1.253    0.181     3.056     2.794     5.566     -0.024
Routed before ECO, SPEF x 1.12    -2.089    0.147     2.477     2.760     2.862     -0.060
Final, 6_final.spef               -1.382    0.179     3.056     2.793     5.573     0.082
Final, extraction with adjust_rc  -2.131    0.146     2.477     2.760     2.849     0.119
Final, sign-off's slow SPEF       -2.131    0.146     2.477     2.760     2.849     0.119
Sign-off SO4                      -2.131    0.146     2.477     2.760     5.322     0.119
================================= ========= ========= ========= ========= ========= =========

With ``adjust_rc`` the flow's final timing equals sign-off's on every clock
but spi_sck, where it also equals the flow's own reading of sign-off's SPEF.
The worst path in sign-off's setup report:

::

    Path Group: core_clk
         8  255.9272    1.6129    1.2108    6.2692 ^ fanout16260/X (sg13g2_buf_1)
                                           -2.1313   slack (VIOLATED)

At global routing the new settings move core_clk from +0.016 to -1.118 ns,
against -2.089 for the same netlist once routed. Along sign-off's worst
path, the traceback nets are longer after detailed routing than their global
routes: sign-off reads 240, 145 and 106 fF where the new estimate gives 184,
116 and 78 fF (fanout7529, wire3222, wire3396). The remaining 0.97 ns is
taken to be scatter of the kind given in section 4.1 on the nets that
matter; the worst path at global routing was not traced. At the fast corner, global
routing reads core_clk setup 4.320 ns and hold -0.042 ns with the new
settings, against 4.361 and 0.050 before. The hold figures at global
routing fall because the clock nets' estimate is too slow.

5 Settings for the Flow
=======================

The following changes make the flow use the calibration. They are not made
yet.

========================================= ==========================================================
File                                      Change
========================================= ==========================================================
``flow/config.mk``                        ``export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl``
``flow/eco_extract.tcl``                  After ``extract_parasitics``: ``adjust_rc`` 1.12 and
                                          ``write_spef 5_4_eco_before_slow.spef``, then
                                          ``adjust_rc`` 0.88 and ``5_4_eco_before_fast.spef``
``flow/eco.tcl``                          ``read_spef -corner slow`` and ``-corner fast`` of those
                                          two files
``flow/config.mk``                        ``export POST_FINAL_REPORT_TCL`` naming a hook that
                                          writes ``6_final_slow.spef`` and ``6_final_fast.spef``
                                          the same way
``flow/flow.mk`` (``timing``)             A SPEF per corner in place of the one TIMING_SPEF
Scripts that source the platform's file   ``source $::env(PROJECT_DIR)/flow/set_rc.tcl``
========================================= ==========================================================

The scripts that source the platform's ``setRC.tcl`` directly are
``flow/report_slack.tcl``, ``flow/report_clocks.tcl``, ``flow/eco.tcl``,
``flow/eco_route.tcl``, ``flow/shift_hold.tcl``, ``scripts/lane_table.tcl``
and ``scripts/triage_paths.tcl``. ORFS's own ``detail_place.tcl`` does so as
well, but detailed placement reads no parasitics.

6 Not Checked
=============

- The shift mode, and the typical corner in either mode, were not timed
  again. The fast corner was timed only at global routing.
- No stage was run again with the new settings, so their effect on repair at
  placement, the tree and global routing, and on the ECO, is not known. The
  stronger reading at global routing will make that repair work harder.
- The clock report and the lane table were not run with the corrected
  parasitics.
- The placement estimate was fitted on the final database's placement, not
  on ``3_place.odb``, so that every net could be compared.
- The spi_sck difference (2.849 against 5.322 ns) is the same with sign-off's
  own SPEF, so it lies in the report script, not in the parasitics. It was
  not traced.
- The clock nets' estimate at global routing stays 19% high in capacitance,
  and OpenROAD has no separate layer values for clock nets there.
