.. ============================================================================
.. specification.rst    Design specification of the chip
.. ============================================================================

=====================================
richmond-ocr Design Specification
=====================================

1 Design
========

richmond-ocr is the baseband of a single-chip gap-filler for DVB-T 2k in 8 MHz
channels and DAB+ Mode I. It sits between a dual 12-bit ADC and a dual 12-bit
DAC. The repeat path decimates the ADC samples, subtracts the canceller's
estimate of the repeater's own feedback and interpolates the result back to the
DAC. The cancelled input is the on-air signal. A decision-directed loop
demodulates the same signal, regenerates a clean replica of the donor signal
and uses the per-carrier residual to adapt the canceller taps. The replica only
trains the canceller and is never transmitted.

The chip is one flat level, ``richmond_chip``, on IHP SG13G2 at a core clock
of 106.4 MHz, with about 33,000 instances, nine SRAM macros and a pad ring.
What is seen at the pins and registers is specified in the Interface
Specification; the floorplan, power grid and clock structure are in the
Floorplan Specification.

The rates follow from the two standards and are given below. The functional
mode is constrained at the DVB-T rates, which are the faster ones.

==================================== ==================== ====================
Quantity                             DVB-T 2k, 8 MHz      DAB+ Mode I
==================================== ==================== ====================
OFDM sample rate (capture)           9.142857 MS/s        2.048 MS/s
adc_dco, four times the OFDM rate    36.571 MHz           8.192 MHz
conv_clk, eight times the OFDM rate  73.143 MHz           16.384 MHz
Canceller sample rate                9.142857 MS/s        4.096 MS/s
core_clk cycles per canceller sample 11.64                25.98
Active carriers                      1,705 (1,512 data)   1,536
Guard interval                       64 to 512 samples    504 samples
Symbol length in core_clk cycles     24,578 to 29,792     132,584
==================================== ==================== ====================

TPS carriers are not decoded, and only non-hierarchical DVB-T is supported.

2 Units
=======

2.1 Hierarchy
-------------

The chip top holds the pads, the test clock multiplexers and the reset
synchronisers, and instantiates the core. The core's units are listed below
with their planned sizes. The canceller's tap count TAPS is the sizing
parameter, set at the first synthesis within 8 to 24.

======================== ============================== =========== ===========
Unit                     Modules                        Clock       Instances
======================== ============================== =========== ===========
Converter input          adc_port, sample_fifo          adc_dco     2,000
Converter output         dac_port, sample_fifo          conv_clk    1,500
Rate conversion          halfband_decimator,            core_clk    2,500
                         halfband_interpolator
Canceller                canceller                      core_clk    7,500
Transform engine         fft_engine, symbol_buffers     core_clk,   6,500
                                                        gated
Demodulator              demodulator, carrier_map       core_clk    5,500
Regenerator              regenerator, viterbi_decoder   gated       5,000
Adaptation and registers adaptation, spi_regs,          gated,      3,000
                         afc_modulator                  spi_sck
======================== ============================== =========== ===========

SRAMs, clock gates, clock multiplexers and synchronisers are reached only
through the wrappers sram_2p_1024x32, sram_1p_512x64, sram_1p_256x64,
clock_gate, clock_mux, sync_2ff and reset_sync. Shared sizes and codes stand
in richmond_pkg.

2.2 Repeat path
---------------

The stream routing depends on the standard, as listed below.

================= =============================== ===============================
Stage             DVB-T                           DAB
================= =============================== ===============================
Input FIFO out    18.286 MS/s, to the decimator   4.096 MS/s, to the canceller
27-tap decimator  Repeat path, 9.142857 MS/s out  Canceller output to capture only
Canceller         9.142857 MS/s, taps every       4.096 MS/s, taps every second
                  sample                          sample
Capture buffer    Canceller output before gain    Decimator output, 2.048 MS/s
27-tap            Repeat path, 18.286 MS/s out    Bypassed
interpolator
Output FIFO in    Interpolator output             Canceller output after gain
================= =============================== ===============================

The capture buffer takes the canceller's output before the transmit gain, so
that a muted repeater still receives, locks and trains, and a change of gain
does not rescale the captured carriers.

3 Data Flow and Symbol Schedule
===============================

3.1 Symbol buffers
------------------

Three buffers of 2,048 complex samples rotate roles at each symbol boundary,
from capture to demodulate to adapt and back to capture. The capture buffer is
named by the sequencer's rotation r; the demodulate buffer is (r + 2) mod 3
and the adapt buffer (r + 1) mod 3. Each buffer is two 2P macros. An address's
bank is the parity of its 11 bits and its macro row is bits 9 to 0, so the two
points of every radix-2 butterfly lie in different banks. Port A of each macro
writes and port B reads. A word holds a 6-bit label in bits 31 to 26 and
13-bit two's complement I and Q in bits 25 to 13 and 12 to 0. Every client
reads with a latency of three cycles, because the addresses are registered at
the macro pins and the read data is registered there too.

3.2 Capture and correlation
---------------------------

The capture writer starts each symbol at address 2,048 minus the guard length.
The guard samples therefore land on the addresses that the last useful samples
will overwrite, and the guard-interval correlator reads each word at least one
cycle before it is overwritten. This correlates r[n] with r[n-2048] with no
extra storage. At the end of the symbol the buffer holds the useful part in
natural order. During acquisition the capture buffer runs as a circular delay
line until the correlator has found the symbol timing. Acquisition also
settles the scattered-pilot phase and the interleaver's even or odd symbol by
correlating the boosted pilots at the four phases, so reception can lock on
any symbol.

3.3 Transform ordering
----------------------

The forward transform takes samples in natural order and leaves bin b at
address bitrev11(b). The inverse transform takes bin b at address bitrev11(b)
and leaves lag n at address n. DVB-T carrier k (0 to 1,704) lies in bin
(k - 852) mod 2048, and DAB carrier k (-768 to 768, without 0) in bin
k mod 2048.

3.4 Schedule
------------

The schedule of one DVB-T symbol period is given below in core_clk cycles from
the boundary. The adaptation steps run every second symbol.

=============================================== ============ ======== ===============
Step                                            Unit         Buffer   Cycles
=============================================== ============ ======== ===============
Forward transform                               Engine       Demod.   0 to 11,500
Residual pass                                   Adaptation   Adapt    0 to 2,100
Pilot pass, then data pass in deinterleaved     Demodulator  Demod.   11,500 to 21,600
order, at most one coded bit per cycle
Label writes, bit-masked, trailing the data     Regenerator  Demod.   to 22,100
pass
Inverse transform                               Engine       Adapt    11,500 to 23,000
Lag reads and tap update into the idle bank     Adaptation   Adapt    23,000 to 23,100
=============================================== ============ ======== ===============

A transform takes 11 stages of 1,024 butterflies plus the pipeline drain
between stages. The data pass runs below one coded bit per cycle at rates 5/6
and 7/8, because the traceback shares the two decision macros (at least 9,770
cycles at 64-QAM rate 7/8). The busiest period ends by cycle 23,200, inside
the shortest DVB-T symbol of 24,578 cycles (guard 1/32).

Symbol n is captured in period n, demodulated and regenerated in period n+1,
and its residual is processed in period n+2. The canceller switches to the
updated tap bank at the boundary that ends period n+2.

3.5 Labels and residual
-----------------------

In DVB-T a label holds the re-mapped constellation bits y0 to y(v-1) of the
carrier's regenerated point, with y0 in bit 0. Pilots and TPS carriers carry
no label; their kind and value come from the carrier map. The residual pass
reads each carrier's spectrum C[k] and label, forms E[k] = C[k] - H[k]X[k],
where X[k] is the re-mapped label or the known pilot value and H[k] the channel
estimate, and writes csgn(E[k]) conj(C[k]) back in place. The inverse
transform turns these products into the correlation with the repeated signal
at every lag. Each tap moves by the step mu in the direction of its lag's
correlation. TPS carriers contribute no product.

The trellis is not terminated at a symbol's end, so the decoder ends each
symbol with a truncated traceback from the best state and keeps its path
metrics for the next symbol. The reference model gives the extra label errors
that this leaves near a symbol's end.

In DAB the demodulator has no decoder behind it. It slices the DQPSK phase
against the previous symbol's carrier, forms the residual there, and stores
csgn(E[k]) in label bits 1 and 0, with bit 2 set where the carrier
contributes. The regenerator is then idle and clock-gated. The canceller's
taps sit on every second 4.096 MS/s sample, so their lags match those of the
2.048 MS/s correlation. The null symbol and the phase-reference symbol are not
used for adaptation.

4 Memories
==========

The nine macros are used as listed below. Every read is registered at the
macro's pins with no logic between, because the clock-to-output at the slow
corner takes most of the cycle (7.5 ns for the 2P macro, 6.4 and 5.2 ns for
the 1P ones, against 9.12 ns after uncertainty).

================== ================================= ===== ====================================
Role               Macro                             Count Contents
================== ================================= ===== ====================================
Symbol buffers     RM_IHPSG13_2P_1024x32_c2_bm_bist  6     Three buffers of two banks
Channel memory     RM_IHPSG13_1P_512x64_c2_bm_bist   1     DVB-T pilot-grid estimates or the
                                                           previous DAB symbol's carriers
Traceback          RM_IHPSG13_1P_256x64_c2_bm_bist   2     64 decision bits per trellis step,
                                                           512 steps in all
================== ================================= ===== ====================================

The channel memory holds in DVB-T the 569 pilot-grid estimates (every third
carrier) as overlapping triples. Word j holds grid points 2j, 2j+1 and 2j+2,
so one read gives both neighbours of any carrier (285 words). In DAB it holds
the previous symbol's 1,536 carriers, three to a word (512 words). Entry e sits
in bits 20e+19 to 20e as 10-bit I and Q. The adaptation unit borrows its read
port during the residual pass.

A_DLY and B_DLY are tied high and the BIST inputs are tied off. Every macro is
disabled while scan_en is high.

5 Clocks, Modes and Resets
==========================

5.1 Clocks
----------

The clocks are listed below. All are asynchronous to each other; adc_dco shares
a source with conv_clk but has an unknown phase.

========== ============================= =========== ============= ==============
Clock      Source                        Period (ns) Uncertainty,  Registers
                                                     setup / hold
========== ============================= =========== ============= ==============
core_clk   North-east pad                9.4         0.28 / 0.05   Core, macros
adc_dco    ADC, west pad                 27.34375    0.6 / 0.05    adc_port, both
                                                                   edges
conv_clk   Synthesizer, east pad         13.671875   0.4 / 0.05    dac_port
dac_dci    conv_clk divided by two from  27.34375    0.6 / 0.05    None
           its falling edge, forwarded
spi_sck    Host, north pad               100         2.0 / 0.05    SPI slave
scan_clk   Port core_clk, shift mode     50          0.28 / 0.05   Every register
========== ============================= =========== ============= ==============

The transform engine's butterfly, the regenerator and the adaptation unit run
on gated copies of core_clk. The gates take scan_en as their test enable. The
symbol buffers and their crossbar stay on the free-running clock, because
capture, demodulation and label writes use them while the butterfly is idle.

5.2 Modes
---------

In ``func``, test_mode and scan_en are 0 and both standards run. In ``shift``,
test_mode is 1, every register is clocked from the core_clk pad through the
clock_mux wrappers at 20 MHz, and the flops' resets follow rst_n directly.
scan_en is not held in shift, so the capture paths between the domains are
timed on scan_clk too.

5.3 Crossings
-------------

The crossings are listed below. Every bound on a crossing is at most 9.4 ns.

============== ============== =====================================================
From           To             Scheme
============== ============== =====================================================
adc_dco        core_clk       Asynchronous FIFO of 8 samples with Gray pointers
core_clk       conv_clk       Asynchronous FIFO of 8 samples with Gray pointers.
                              The read side starts once 2 samples are held
spi_sck        core_clk       Request toggle through a synchroniser, with address
                              and data held until the next frame
core_clk       spi_sck        Read data held stable, loaded at the end of the
                              turnaround by an acknowledge synchronised during it
core_clk       adc_dco,       Configuration changed only while the port is held in
               conv_clk       its soft reset
rst_n and      Every domain   Asynchronous assertion, synchronised release
soft resets
============== ============== =====================================================

5.4 Resets
----------

rst_n clears every domain. CTRL holds separate soft resets for the core
datapath, the ADC port and the DAC port. A reset on either side of a converter
FIFO clears both its pointers through synchronisers, writes are dropped until
both sides are out of reset, and the read side re-arms at 2 samples held after
every reset, underflow or overflow, setting a sticky event. This keeps the
repeat latency and the canceller's lags fixed across resets and converter
clock stops. Because a restart can still move the loop delay by a conv_clk
period against the taps, every FIFO re-arm and every core reset clears the
transmit gain to mute, and the host raises it again.

spi_sck runs only during frames, so the SPI slave's bit counter and shift
register are reset by spi_cs_n or rst_n, asserted and released asynchronously,
with the release timed against spi_sck like an input. The request toggle and
the held address and data are reset by rst_n alone, so raising spi_cs_n never
starts a second access. What each reset does and its minimum length are given
in the Interface Specification, section 5.

6 Budgets
=========

6.1 Repeat latency
------------------

The repeat latency from the ADC pins to the DAC pins is at most 3.0 us in both
standards. The budget is given below; each unit's section gives its measured
stage latency, and the testbench measures the total in a DVB-T and a DAB run.

========================================= =========== ==========
Stage                                     DVB-T (us)  DAB (us)
========================================= =========== ==========
DDR capture and DC removal                0.08        0.37
7-tap decimator                           0.14        0.49
Input FIFO                                0.06        0.10
27-tap decimator                          0.77        bypassed
Canceller                                 0.12        0.24
27-tap interpolator                       0.77        bypassed
Output FIFO, 2 samples held               0.11        0.49
7-tap interpolator                        0.14        0.49
Interleave, launch and pads               0.05        0.13
Total, against 3.0 us                     2.24        2.31
========================================= =========== ==========

6.2 Throughput
--------------

A transform takes at most 11,500 cycles. A 2k symbol at guard 1/8 lasts
26,813 cycles, which holds the forward transform every symbol and the inverse
transform every second symbol. The canceller takes one complex sample per
11.64 cycles in DVB-T and per 25.98 cycles in DAB. The busiest symbol period
must end inside 24,578 cycles.

6.3 Critical paths
------------------

The add-compare-select recursion makes one trellis step per cycle with 8-bit
modulo path metrics, and its 64 states are fenced in a compact region between
the traceback macros. The engine's twiddle multiply takes two pipeline stages
between the read and write registers. The SRAM read registers sit at the pins.

6.4 Port budgets
----------------

The ADC capture flops sit at their pads, with at least 0.5 ns of setup and
hold slack per lane at both corners and at most 1.0 ns of spread in pin-to-flop
data delay less DCO insertion. The DAC data launch on conv_clk rising and DCI
on its falling edge, through the same pad type, so the clock-to-out spread
stays within 1.0 ns. MOSI has 15 ns from its 35 ns input delay to the rising
edge, and MISO 15 ns from the falling edge to the host's 35 ns output delay.

7 Test
======

Full scan has 8 balanced chains stitched by placement. Falling-edge flops come
first in their chains. Chain 7 holds the adc_dco, conv_clk and spi_sck flops,
with a lockup latch (sg13g2_dllrq_1) wherever the functional clock changes, and
no chain ends on a synchroniser's first stage. The SRAMs are not scanned and
are disabled while scan_en is high. The clock gates take scan_en as their test
enable.

8 Requests on One Resource
==========================

Every pair of requests that can meet on one address or resource, and its
outcome, is listed below. Unit sections give the detail.

================================ ================================================
Requests                         Rule and outcome
================================ ================================================
Label write and data-pass read   The buffer port holds the label write one cycle;
on one word in one cycle         the read returns the old word, the write lands
                                 next
Capture write and correlator     The correlator reads the word at least one cycle
read on one word                 before the writer overwrites it
Transform and demodulator on the By schedule, never in one cycle; an assertion
demodulate buffer                checks it
Residual pass and inverse        By schedule, never in one cycle; an assertion
transform on the adapt buffer    checks it
Decision write and traceback     Shared by schedule on the two macros; the
read on one traceback macro      decoder stalls its input rather than lose a step
Host write to TX_GAIN and the    The hardware clear wins; the host writes again
hardware clear in one cycle
Event and read of EVENTS in one  The event stays set for the next read
cycle
Tap update and tap use           Updates go to the idle bank; the banks swap at a
                                 symbol boundary
================================ ================================================

9 Units
=======

.. include:: units/repeat_path.rst
.. include:: units/transform.rst
.. include:: units/demodulator.rst
.. include:: units/regenerator.rst
.. include:: units/viterbi.rst
.. include:: units/adaptation.rst
.. include:: units/spi_regs.rst
