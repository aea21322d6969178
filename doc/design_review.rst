.. ============================================================================
.. design_review.rst    Review findings, fixes and covering tests
.. ============================================================================

===============================
richmond-ocr Design Review
===============================

1 Findings on the First Plan
============================

The plan was reviewed against the requirements by working concrete cases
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
