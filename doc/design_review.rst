.. ============================================================================
.. design_review.rst    Review findings, fixes and covering tests
.. ============================================================================

===============================
richmond-ocr Design Review
===============================

1 Findings on the First Plan
============================

The architecture was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
budgets. Each finding is listed below with its failing case, severity, the fix
or the reason for none, and the test or run that covers it. Run names are the
testbench's runs (Verification Plan) or the sign-off checks.

==== ======================================= ======== ========================================= ==========================
ID   Failing case                            Severity Fix                                       Covered by
==== ======================================= ======== ========================================= ==========================
R1   DAB repeat latency of 10.5 us, because  Serious  Long halfbands on core_clk, bypassed in   test=dab, test=workload
     the 2.35 us DVB-T chain scales to the            DAB on the repeat path; DAB canceller     (FIGURE
     2.048 MS/s rate                                  at 4.096 MS/s; goal over every run        repeat_latency_ns)
R2   Buffer macros stop with the engine's    Serious  symbol_buffers on the ungated clock;      test=workload, test=dab
     clock gate while capture and                     only the butterfly is gated               (capture across idle
     demodulation still use them                                                                engine periods)
R3   Label write and data-pass read meet on  Serious  Buffer port compares the addresses and    Assertion in every
     one word 1,260 times a symbol at                 holds a colliding label write one cycle   sram_2p_1024x32 wrapper,
     64-QAM                                                                                     test=workload (64-QAM
                                                                                                rate 7/8)
R4   Second SPI access when spi_cs_n rises;  Serious  spi_cs_n or rst_n resets only the bit     test=spi
     first frame after rst_n loses two bits           counter and shift register, released
                                                      asynchronously; rst_n alone resets the
                                                      request toggle and held data
R5   Busiest-symbol goal of 26,800 cycles    Serious  Goal of 24,578 cycles (guard 1/32)        test=guard32 (FIGURE
     above the shortest symbol                                                                  symbol_cycles)
R6   FIFO fill not restored after a reset of Serious  Reset on either side clears both          test=resets,
     one side, so the latency and the tap             pointers; read side re-arms at 2 held     test=adc_stop
     lags shift                                       after any reset, underflow or overflow
R7   No way to start with loop gain above    Serious  Transmit gain from mute to unity ahead    test=feedback
     one: the echo grows before any tap               of history and output; residual power
     update                                           status
R8   10 pF board load beyond the output      Serious  Each output pad's outside pin under       Sign-off electrical
     pads' Liberty limits                             timing.macro_pin, inside the pads'        check, whole run
                                                      tables
R9   Functional outputs without a load       Serious  Functional catch-all load of 10 pF in     signoff run --early
                                                      the limits                                (sdc)
R10  Cell ceiling twice the planned size     Serious  None: TAPS is set at the first synthesis  First synthesis in
                                                      and the floorplan check holds 52%         Run Records; floorplan
                                                      starting utilization                      check in CI
R11  Last 96 trellis steps of a symbol need  Minor    Truncated traceback from the best state;  Reference model, label
     the next symbol's bits                           the model states the extra label errors   error rate by position
R12  Data pass slower than one bit per cycle Minor    Schedule corrected, still inside 24,578   test=workload (64-QAM
     at rates 5/6 and 7/8                                                                       rate 7/8)
R13  TPS carriers without a replica          Minor    They contribute no product                Reference model residual
R14  DAB null and phase-reference symbols    Minor    Neither is used for adaptation            test=dab
     give random labels
R15  West and east pad rows overflow         Minor    Supply pads south of the lanes; decoder   Floorplan check in CI
                                                      and channel memory 150 um in from the
                                                      edges
R16  ADC window allows zero slack            Minor    Limits time 3.5 ns each side              signoff run --early
                                                                                                (sdc), per-lane table
R17  No goal on insertion and skew           Minor    None in the tool; an own script measures  Clock report in make
                                                      insertion from the pad and skew per       signoff
                                                      domain at both corners
==== ======================================= ======== ========================================= ==========================

2 Findings of the Second Review
===============================

A second reading of the architecture raised the cases below. Each was worked through
the reference model and, where the design exists, the RTL and its tests.

==== ======================================= ======== ========================================= ==========================
ID   Failing case                            Severity Fix or status                             Covered by
==== ======================================= ======== ========================================= ==========================
S1   The pilot-interpolated channel estimate Serious  Fixed in both standards. DVB-T: the       Reference model (cases,
     absorbs the feedback echo, so the                residual subtracts a 17-point             absorption); adaptation
     residual cannot train the canceller              frequency-smoothed estimate (echo kept    unit test; test=feedback
     (model: echo kept at -25 dB in DVB-T,            at +0.2 dB, against -22 to -34 dB), and   (RESIDUAL_POWER falls
     -26 dB in DAB)                                   every tap lag must lie beyond the         31%); test=dab_feedback
                                                      smoothing, so BULK_DELAY >= 19. DAB       (make dab-feedback, in CI)
                                                      (tag rtl-freeze-3): each carrier's
                                                      absolute phase is rebuilt from the
                                                      phase-reference symbol and the
                                                      decisions after it, C/Z is kept in the
                                                      channel memory and smoothed as in DVB-T
S2   In DAB only the 7-tap halfbands filter  Serious  Fixed in tag rtl-freeze-3: a 9-tap        Reference model (loop
     the loop, and the taps' response                 channel filter on the DAB repeat path     gain, filter fixed
     repeats every 2.048 MHz, so outside the          keeps the loop gain below one outside     point); no chip test
     ensemble the loop can oscillate for an           the ensemble up to a feedback path gain   drives the loop outside
     off-grid delay                                   of 0.45, the largest that the             the ensemble
                                                      specification lets the canceller handle
                                                      in DAB; DAB latency 2,199.5 ns
S3   Nothing finds the scattered-pilot       Serious  Acquisition correlates the boosted        Demodulator unit harness,
     phase or the interleaver's even or odd           pilots at the four phases and sets the    locks from symbols 0 to 3;
     symbol, so three of four start times             modulo-4 symbol counter (48 of 48 right   test=workload
     give random labels                               in the model)
S4   A muted repeater captured zeros, so it  Serious  The capture buffer takes the canceller's  test=feedback (locks at
     could never lock or train                        output before the transmit gain           mute, then ramps)
S5   A FIFO restart can move the loop delay  Serious  Every FIFO re-arm and core reset clears   test=resets, test=adc_stop,
     by up to an output sample while the              TX_GAIN to mute and sets EVENTS.MUTED;    test=reset_sweep
     trained taps stay at full gain                   the host raises the gain again
S6   Scan capture between clock domains is   Serious  The shift-mode constraints hold only      Sign-off slack in shift
     timed in neither mode                            test_mode; scan_en is left free, so       mode on the routed chip
                                                      capture paths are timed on scan_clk       (SO3): setup passes; ADC
                                                                                                lanes' hold and rst_n
                                                                                                removal miss
==== ======================================= ======== ========================================= ==========================

3 Findings on the Routed Chip
=============================

The serious findings of both reviews were checked again on the final routed
chip or its final netlist. Sign-off's gatesim check runs every bench run on
the synthesized and on the final netlist, from three random starts and from
all ones. The run that covers each finding and its result are listed below,
from the whole sign-off run SO9 on run 15 (RTL tag rtl-freeze-3), whose
checks the release run RL3 repeated on the same chip.

==== ================================================ ==========================================
ID   Run on the routed chip or its netlist            Result
==== ================================================ ==========================================
R1   gatesim, test=dab and test=workload, final       Pass; repeat latency 2,146.98 ns DVB-T and
     netlist                                          2,199.49 ns DAB on the RTL bench
R2   gatesim, test=workload and test=dab, final       Pass
     netlist
R3   gatesim, test=workload and test=rate56, final    Pass. The wrappers' collision assertions
     netlist                                          exist only in the RTL bench
R4   gatesim, test=spi, final netlist                 Pass
R5   gatesim, test=guard32, final netlist             Pass; 22,910 cycles on the RTL bench
R6   gatesim, test=resets, test=reset_sweep and       Pass
     test=adc_stop, both standards, final netlist
R7   gatesim, test=feedback, final netlist            Pass from all four starts on both
                                                      netlists
R8   electrical, every corner, routed chip            Pass; every outside pin within its
                                                      table, spi_miso into 9 pF included
R9   sdc, routed chip                                 Pass
R10  size and placement figures, routed chip          91,957 logic cells against the cap of
                                                      99,000; 51.88% starting utilization
S1   make dab-feedback on the RTL; gatesim,           Pass; the DAB feedback run's residual
     test=feedback, final netlist                     falls and the tap at the loop delay
                                                      leads (own check of make signoff)
S4   gatesim, test=feedback, final netlist            Pass
S5   gatesim, test=resets, test=adc_stop and          Pass
     test=reset_sweep, final netlist
S6   slack, shift mode, every corner, routed chip     Pass; setup 5.506 ns and hold 0.046 ns
                                                      worst
==== ================================================ ==========================================

S2 and S3 rest on the Reference Model and the demodulator's unit harness, and
no chip run adds to them. The findings of section 4 are covered by the
Reference Model and by the runs listed there, which SO9's bench and gatesim
checks repeat on the final design.


4 Review of the Closure-Stage Changes
=====================================

The DAB residual against the rebuilt carrier phase and the DAB channel filter
were reviewed by working cases through the Design Specification and the
Reference Model, with short scripts that fit the taps as the update fits them
and sweep the loop delay over the whole tap window, run the DAB loop in the
time domain and closed with adaptation (echo by band, capture delay removed,
products turned back by the filter's phase), count the labels lost on a
two-path donor and compare the model's quarter turns with the specification's
operands. The findings are listed below.

==== ======================================= ======== ========================================= ==========================
ID   Failing case                            Severity Fix or reason for none                    Covered by
==== ======================================= ======== ========================================= ==========================
D1   DAB carriers below c = 128 and above    Serious  Every carrier now contributes (D2). The   Reference model, loop gain
     1,407 give no product, so the update             table of section 2.3 is worked again over over the whole tap window
     fits the taps over +-640 kHz only.               every loop delay of the tap window in     with the taps of the
     Fitted there (TAPS 8, path gain 1.0),            steps of 1/16 sample, with the taps at    contributing carriers, and
     the loop gain outside the ensemble               the update's fixed point over all         a closed-loop DAB run at
     reaches 0.56 over the loop delays of             carriers. It reaches 1.11 at path gain    path gain 1.0 and 3.82 us
     section 2.3 and 1.34 at a loop delay of          1.0 in the first tap interval, so the
     25.25 canceller samples (feedback path           largest DAB path gain is lowered to 0.45
     3.82 us). The model's loop with those            (loop gain 0.50). The filter is kept,
     taps oscillates outside the ensemble             because the worst frequency lies near 950
     (strongest line at 868 kHz) with the             kHz
     DAC saturated. With the +-768 kHz fit
     of section 2.3, loop delays in the
     first and last tap intervals, which its
     sweep leaves out, still give 0.85 (1.4
     dB), not 0.46
D2   The same 256 edge carriers keep their   Serious  Label bit 2 is set on every carrier once  Reference model,
     echo on air. With feedback 0.3 at 2.24           the reference is valid. With TAPS 8 the   closed-loop DAB run with
     us and TAPS 8 the echo after 160                 echo settles at -30.7 dB over the         the echo given per band,
     symbols is -38.6 dB over +-640 kHz and           ensemble and -23.1 dB at the edges (-26.9 test=dab
     -21.0 dB on the edge carriers (-39.0             and -19.2 dB with TAPS 16). Section 3.5
     and -13.5 dB with TAPS 16). This is the          gives the echo against the window start.
     DAB floor near -21 dB that the                   A window 1.5 samples late raises it to
     Reference Model leaves unexplained               -21.5 dB
D3   The residual and the carriers it is     Minor    The capture delay and its statement are   Reference model,
     correlated with both come from the               removed. The product rotation is not      closed-loop DAB run,
     capture, so the one-sample capture               added, and section 2.3 says why: the      adaptation unit test of
     delay changes no product. The model              filter's phase stays below a quarter      the DAB products
     without it gives the same echo within            turn, and the stated path gain and echo
     0.4 dB. The update still carries the             are met without it (0.59 and about 3 dB
     filter's phase, up to 77 degrees at the          less echo with it)
     ensemble edge, not 10. Turning each
     product back by that phase lowers the
     echo from -18.4 to -20.7 dB (symbols 40
     to 49) and from -21.2 to -22.7 dB (140
     to 149)
D4   The Adaptation section was not changed. Serious  The Interface Specification, section 2.5, Adaptation unit test
     It still takes DAB residual signs from           gives the DAB passband gain (-0.77 to 0   against model vectors of
     label bits 0 and 1, which now hold q,            dB) and the filter's group delay. The DAB DAB products and
     gives RESIDUAL_POWER 0 in DAB, ends              parts of the Adaptation section are       RESIDUAL_POWER, test=dab
     every pass at cycle 2,089 and states             rewritten from section 3.5 with the RTL
     that the chip has no phase reference
     table, against section 3.5 (E' from T,
     RESIDUAL_POWER counted, 4,916 cycles).
     The Interface Specification, section
     2.5, still promises unity passband
     gain, where the DAB filter has 0.77 dB
     of ripple
D5   Section 3.6 supports 0.6 us in both     Serious  Section 3.6 limits the second path's      Reference model, two-path
     standards, but a donor of 0.7 at 0 us            strength within 0.6 us, from the label    case at each constellation
     and 1.0 at 0.5 us gives about 300 wrong          errors of a two-path case (at most 1%     and code rate
     labels of 1,512 per DVB-T symbol                 wrong): equal paths at rates 1/2 and 2/3,
     (64-QAM rate 7/8, 30 dB, feedback                6 dB weaker at 3/4 to 7/8, 10 dB at QPSK
     open), so the residual is -16 dB and             rate 7/8, and 3 dB weaker in DAB
     the closed loop holds the echo at -24.1
     dB against -34.7 dB for one path. The
     smoothing figures leave the decoder out
D6   The model forms the operand a as        Minor    The model forms a = sat127(floor(3C /     Demodulator unit harness
     round(C / 2^(e+2)), where section 3.5            2^(e+2) + 1/2)) as section 3.5 and the    with tie operands at low
     gives sat127(round(3C / 2^(e+2))). On a          equalizer do. The tie rule is stated      SNR, labels against the
     donor at 10 dB SNR the quarter turns of          there and in the Demodulator section, and model
     the two differ on 7 carriers of the              section 4 names the entry index n
     first data symbol and on 79 by the
     twentieth, because a turned decision
     stays to the next phase reference.
     round has no tie rule, and one negative
     entry part in eight is a tie in
     round(3S / 4). In section 4, e names
     both the gain exponent and the entry
D7   The filter is called minimum-phase, but Minor    Corrected. The filter is no longer called Self-checks of the
     its zero pair at +-1.565 MHz lies at             minimum-phase, the DAB lag rule reads     Reference Model
     radius 1.0047. BULK_DELAY 5 and 2.9 us           BULK_DELAY 4 or more (first tap lag 12
     in section 3.5 follow the model's lag            samples), and section 3.5.1 cites the 40
     numbering, while the Repeat Path                 offset sets of the self-check
     section puts the first DAB lag of
     BULK_DELAY 5 at 14 samples (3.42 us).
     Section 3.5.1 cites 400 random offset
     sets where the self-check tries 40
D8   The filter's row holds 1,416 other      Minor    Recounted by the rule: 232 flip-flops and Trial synthesis of the
     cells. By the section's own rule the             3,140 other cells for the filter, about   canceller, floorplan check
     hold multiplexers of its 252 sample              96,000 cells and 52.55% in all, inside    in CI
     flops (no enable flops in the kit), the          both checks
     product 81 x[n] as two adders per part,
     the final sum and the saturation alone
     come to about 2,500, so the totals are
     near 95,500 cells and 52.6%
==== ======================================= ======== ========================================= ==========================

The following were worked and hold. The specification's loop gain table (0.74,
1.35 and 1.87 without the filter, 0.14, 0.34 and 0.46 with it) and the filter's
response and group delay are reproduced, and the image through the 7-tap stages
changes the worst loop gain by less than 0.001. The DAB latency is 2.61 us by
the budget and 2.64 us by the model's stage table with the mean group delay,
2.93 and 2.96 us with the 0.60 us of the ensemble edge, and about 2.25 us from
the measured 1,955 ns, while DVB-T is unchanged at 2.24 us (2.21 us by the
model's table). The channel memory holds 1,536 entries in 512 words with one
read and three masked writes per word in the carrier pass, and the DAB period
ends at 23,090 of 132,584 cycles while the DVB-T schedule is unchanged. The
formats of section 3.5 hold their worst cases (D within 12 bits, U within 20, T
saturating only beyond 2^19, E' within 23), and the filter's sum needs its
sat14. A standard change is refused outside the three soft resets, the core
reset clears the filter and no label contributes before a phase reference after
rst_n, the datapath reset, acquire or timing_lost. A decision error turns its
carrier until the next phase reference, at most 75 data symbols. The cell and
area totals of section 2.3 (94,377 cells, 52.42%) add up, and the phase
reference table gives a peak-to-average ratio of 8.69 dB and a sidelobe of
-22.4 dB. With a donor path at 5 us neither standard converges, as section 3.6
states.

The findings of the earlier review of the same changes are restated below.

==== ======================================= ======== ========================================= ==========================
ID   Failing case                            Severity Fix or reason for none                    Covered by
==== ======================================= ======== ========================================= ==========================
C1   Dropping top_layer from the limits      Serious  top_layer stays at Metal5 and its item    Own layer check in make
     would relax a requirement and leave a            stays a tool row, with the own layer      signoff
     clock trunk moved onto TopMetal1                 check standing in
     unchecked, because every port is a bond
     pad on TopMetal2
C2   The smoothing also strips the donor's   Serious  The specification states the supported    Reference model, two-path
     own late paths. A donor of 0.7 at 0 us           donor delay spread (section 3.6), and the case
     and 1.0 at 5 us leaves the late path in          model works the two-path donor in both
     the residual, and a tap adapts towards           standards
     it in both standards
C3   No fixed filter holds the loop gain     Serious  The specification states the largest DAB  Reference model, loop gain
     below one for every feedback gain. Half          feedback gain, the filter is sized for it across the band, DAB
     a tap off the grid the uncancelled loop          with margin, and its group delay is a row repeat latency (test=dab)
     near 1.024 MHz grows with the gain, and          of the latency budget
     the filter's delay grows with its
     attenuation
C4   The frozen outline leaves about 0.6% of Serious  Each added function is budgeted in cells  Floorplan check in CI,
     utilization for the added functions, so          and area first, the channel C/Z replaces  die_area_um2 goal
     the channel rebuild could take the               the previous carrier so no phase state is
     start past the floorplan band                    added, and the die goal admits one more
                                                      core step of 30.24 um
C5   DAB facts, among them the idle and      Minor    Moved back to the DAB paragraph           Reading of section 3.5
     clock-gated regenerator, were placed in
     the DVB-T paragraph of section 3.5
==== ======================================= ======== ========================================= ==========================
