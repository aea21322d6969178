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
S1   The pilot-interpolated channel estimate Serious  DVB-T fixed: the residual subtracts a     Reference model (cases,
     absorbs the feedback echo, so the                17-point frequency-smoothed estimate      absorption); adaptation
     residual cannot train the canceller              (echo kept at +0.2 dB, against -22 to     unit test; test=feedback
     (model: echo kept at -25 dB in DVB-T,            -34 dB); every tap lag must lie beyond    (RESIDUAL_POWER falls
     -26 dB in DAB)                                   the smoothing, so BULK_DELAY >= 19.       31%). DAB stays open
                                                      DAB open: an absolute reference needs
                                                      the phase-reference table on chip
S2   In DAB only the 7-tap halfbands filter  Serious  Open. In the model the loop oscillates    Reference model (cases,
     the loop, and the taps' response                 outside the ensemble above a feedback     outside); no chip test
     repeats every 2.048 MHz, so outside the          path gain of about 0.5 (1.35 on the
     ensemble the loop can oscillate for an           tap grid). A channel filter on the DAB
     off-grid delay                                   repeat path is not built; the limit is
                                                      stated for integrators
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

The serious findings of the first review were checked again on the routed
chip or its final netlist. Sign-off's gatesim check runs every bench run on
the synthesized and on the final netlist, from three random starts and from
all ones. The run that covers each finding and its result are listed below,
from the whole sign-off run SO4 on run 9b (RTL tag rtl-freeze-2).

==== ================================================ ==========================================
ID   Run on the routed chip or its netlist            Result
==== ================================================ ==========================================
R1   gatesim, test=dab and test=workload, final       Pass; repeat latency 2,147 ns DVB-T and
     netlist                                          1,955 ns DAB on the RTL bench
R2   gatesim, test=workload and test=dab, final       Pass
     netlist
R3   gatesim, test=workload and test=rate56, final    Pass. The wrappers' collision assertions
     netlist                                          exist only in the RTL bench
R4   gatesim, test=spi, final netlist                 Pass
R5   gatesim, test=guard32, final netlist             Pass; 22,910 cycles on the RTL bench
R6   gatesim, test=resets, test=reset_sweep and       Pass
     test=adc_stop, both standards, final netlist
R7   gatesim, test=feedback, final netlist            Pass from all four starts on both
                                                      netlists. On E3 it failed from one
                                                      random start, a fault in the symbol
                                                      capture's fill label, now changed
R8   electrical, every corner, routed chip            23 of 24 outside pins within their
                                                      tables. u_pad_spi_miso carries 10.25 pF,
                                                      the board's 10 pF and its own pin,
                                                      against 10 pF (open item)
R9   sdc, routed chip                                 Pass
R10  structure and placement figures, routed chip     89,669 logic cells against the cap of
                                                      99,000; 51.4% starting utilization
==== ================================================ ==========================================
