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
                  sample                          sample, channel filter ahead
                                                  of the gain
Capture buffer    Canceller output before gain    Decimator output, 2.048 MS/s,
                                                  of the cancelled sample
27-tap            Repeat path, 18.286 MS/s out    Bypassed
interpolator
Output FIFO in    Interpolator output             Canceller output after gain
================= =============================== ===============================

The capture buffer takes the canceller's output before the transmit gain, so
that a muted repeater still receives, locks and trains, and a change of gain
does not rescale the captured carriers. In DAB the channel filter of section
2.3 lies between the cancel subtraction and the transmit gain, so the
transmitted-signal history and the output carry filtered samples, while the
capture branch takes the unfiltered cancelled sample, as in DVB-T.

2.3 Feedback path gain and DAB channel filter
---------------------------------------------

In DVB-T the 27-tap halfband stages bound the loop. The canceller's response
repeats every 9.142857 MHz, so between the outermost carrier (3.804 MHz) and
the canceller's Nyquist frequency (4.571 MHz) the taps do not follow the
feedback path, while each 27-tap stage still passes at least half the
amplitude there.

The largest feedback path gain that the canceller handles in DVB-T is 0.31
(-10.2 dB from the DAC pins to the ADC pins at TX_GAIN 256), with TAPS 8. At
that gain the loop gain outside the band stays at or below 0.50, a margin of
6 dB, for every loop delay in the tap window, with the taps at the fixed
point of the update over the 1,688 carriers that give a product. In DVB-T
that fixed point is the least-squares fit. The worst loop gains at a feedback
path gain of 1.0 are given below against the offset of the loop delay from
the tap grid, over every loop delay in the tap window of TAPS 8 at
BULK_DELAY 19 (tap lags 22 to 29 canceller samples), in steps of 1/16 of a
sample. The in-band columns hold the largest mismatch between the feedback
path and the taps over the carriers. The figures depend only on where the
loop delay lies in the window, so every BULK_DELAY from 19 on gives the same.

=============== =============== =============== =============== ===============
Offset (taps)   Inner, in band  Inner, outside  Ends, in band   Ends, outside
=============== =============== =============== =============== ===============
0               0.03            0.79            0.03            0.75
0.25            0.15            0.98            0.31            1.45
0.5             0.21            0.76            0.38            1.51
0.75            0.15            0.98            0.31            1.45
Any             0.21            0.98            0.38            1.57
=============== =============== =============== =============== ===============

The worst loop gain, 1.57, lies at the canceller's Nyquist frequency and at a
loop delay of 28.38 canceller samples (3.10 us, a feedback path of 0.89 us),
and the first tap interval mirrors it at 22.63 samples. The loop gain
therefore reaches one at a path gain of 0.64 and 0.50 at 0.318, and the
stated 0.31 leaves it at 0.49. Near 4.571 MHz the 27-tap interpolator also
passes its images at about half amplitude, and the 27-tap decimator folds
them back. With the images added the worst loop gain over the window is
1.50, so the path gain of 0.31 holds for the sampled loop as well. The
figures hold for TAPS 8. With 16 taps the worst loop gain is 5.41, which
allows a path gain of only 0.09.

In DAB only the 7-tap halfbands bound the loop, and the canceller's response
repeats every 2.048 MHz, so between the ensemble edge (768 kHz) and 2.048 MHz
the taps do not match the feedback path. With the taps fitted over the
ensemble and the loop delay off the tap grid, the loop gain there reaches
3.1 times the feedback path gain (TAPS 8). A 9-tap low-pass at the canceller
rate lowers it to 1.1 times the path gain.

The largest feedback path gain that the canceller handles in DAB is 0.45
(-6.9 dB from the DAC pins to the ADC pins at TX_GAIN 256), with TAPS 8. At
that gain the loop gain outside the ensemble stays at or below 0.50, a margin
of 6 dB, for every loop delay in the tap window, with the taps at the fixed
point of the update over all 1,536 carriers. The worst loop delays lie in the
first tap interval, where the taps fit the feedback path worst in the
ensemble too, and the worst frequency lies near 950 kHz. The filter already
attenuates by about 6 dB there, and a filter of nine taps at 4.096 MS/s cannot
make its transition band narrower than the 180 kHz from the ensemble edge,
so the filter was kept and the path gain lowered. Its coefficients, with
unity 256 and c[0] applied to the newest sample, are given below. The filter
is not minimum-phase in the strict sense, because rounding leaves its zero
pair at +-1.565 MHz at a radius of 1.005, which has no effect on its use.

====== ====== ====== ====== ====== ====== ====== ====== ======
c[0]   c[1]   c[2]   c[3]   c[4]   c[5]   c[6]   c[7]   c[8]
====== ====== ====== ====== ====== ====== ====== ====== ======
81     108    80     10     -32    -19    14     29     -15
====== ====== ====== ====== ====== ====== ====== ====== ======

Each output, in I and in Q separately, is

.. code-block:: text

   t[i]  = (c[i] x[n-i] + 32) >> 6
   y[n]  = sat14((t[0] + t[1] + ... + t[8] + 2) >> 2)

where x is the 14-bit cancelled sample and each product is exact. This is the
rounding of the canceller's multiply-accumulate unit with a tap of 64 c[i],
which may therefore compute the eight older products in its idle slots (a DAB
sample period has 25.98 cycles and a sweep takes 9). The transmit gain then
applies to y, and the capture branch takes x[n] in both standards. Samples
before the first sample after reset count as zero. In DVB-T the filter is
bypassed, y[n] = x[n].

The response is given below. The group delay is in us at 4.096 MS/s.

================ ============== ================
Frequency (MHz)  Response (dB)  Group delay (us)
================ ============== ================
0                0.00           0.231
0.384            -0.73          0.151
0.768            -0.76          0.602
0.900            -3.69          0.695
1.024            -10.31         0.741
1.100            -20.54         0.652
1.500            -20.09         0.962
2.000            -23.00         0.875
================ ============== ================

The ripple over the ensemble is 0.77 dB and the mean group delay there is
0.279 us.

The taps weight the filtered history, while the residual pass correlates the
residual with the unfiltered capture, so each DAB product carries the
filter's response at its carrier. Its phase reaches 77 degrees at the
ensemble edge. This is less than a quarter turn, so every product still
moves the taps towards the feedback path and the update converges, but its
fixed point is the fit weighted by the filter's response, not the
least-squares fit. A delay in the capture branch would change no product,
because the residual and the carriers it is correlated with come from the
same capture, so the capture is not delayed. Turning each product back by
the filter's phase would raise the largest path gain to 0.59 and lower the
settled echo by about 3 dB, at the cost of a fourth operation of the
rotation multiplier per carrier. It is not done, because the path gain and
echo stated here are met without it.

The worst loop gains outside the ensemble at a feedback path gain of 1.0 are
given below against the offset of the loop delay from the tap grid, over
every loop delay in the tap window of TAPS 8 at BULK_DELAY 4 (tap lags 12 to
26 canceller samples), in steps of 1/16 of a sample. The inner intervals
hold the loop delays at least one tap spacing inside the window, and the
end intervals the first and the last tap interval.

=============== =============== =============== =============== ===============
Offset (taps)   Inner, without  Inner, with     Ends, without   Ends, with
                filter          filter          filter          filter
=============== =============== =============== =============== ===============
0               0.74            0.14            0.75            0.14
0.25            1.47            0.40            2.57            0.95
0.5             2.01            0.53            3.07            1.07
0.75            1.39            0.35            1.94            0.64
Any             2.01            0.53            3.12            1.11
=============== =============== =============== =============== ===============

The worst loop gain, 1.11, lies at a loop delay of 12.81 canceller samples
(3.13 us, a feedback path of 0.78 us), so the loop gain reaches one at a path
gain of 0.90 and 0.50 at 0.45. The figures hold for TAPS 8. With 16 taps the
fitted taps swing far outside the ensemble, and the filter keeps the loop
gain below one only up to a path gain of 0.15 (0.49 over the inner
intervals), so a change of TAPS needs this table to be worked again.

A standard change takes effect only while CTRL.CORE_RESET is held, and the
core reset clears the filter's eight older samples, so the filter never mixes
samples of the two standards. A FIFO re-arm does not clear them. The
filter's samples start from zero after the reset, so the first eight outputs
are a partial sum.

The added functions of the DAB changes are budgeted below. Combinational
cells are counted as three times a textbook gate estimate, because the kit
has no full-adder or enable-flop cells, at the design's mean of 9.1 um2, and
flip-flops as scan flip-flops of 68.9 um2.

================================ ========== ========== ========== ==============
Function                         Flip-flops Other      Area (um2) Unit
                                            cells
================================ ========== ========== ========== ==============
Channel filter, its sample line  232        3,140      44,600     canceller
of seven older samples, output
register and sequencing
Phase reference table, quarter   4          855        8,060      demodulator
turns and write-back rotation
DAB residual pass: rotation      31         2,070      21,000     adaptation
table, ramp angle, wider window
sum, shift and sequencing
Total                            267        6,065      73,700
================================ ========== ========== ========== ==============

The filter's flip-flops are the sample line (7 x 28), the output register
(2 x 15) and 6 of sequencing, because its older sum stays in the first
multiply-accumulate unit's accumulator. Its textbook estimate of 1,046
gates covers the line's choice between shift and rotation (196), the newest
product 81 x[n] with its rounding as two 21-bit adders per part (420), the
final 20-bit sum (200), the saturation (40), the selection into the output
register (60), the operand and coefficient selection of the
multiply-accumulate unit (90) and the sequencing (40). The total of 6,332
cells takes the count from 89,669 to about 96,000 against the size check of
99,000, and 73,700 um2 takes the starting utilization of the fixed core
(2,540.16 um square) from 51.41% to about 52.55%, inside the floorplan
check's band that ends at 53.5%.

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

The transmitter's convolutional code runs on across symbols, and the last
bits of the symbol before are not decoded. The re-encoder therefore starts
each symbol in the state from which the decoded path enters the symbol's
first trellis step, never in the zero state. The decoder hands this state
over with the symbol's first decoded bit. A label at the start of a symbol is
then wrong only where the decoded path is wrong.

In DAB the demodulator has no decoder behind it, and the regenerator is idle
and clock-gated. The residual is formed against a donor-only channel, as in
DVB-T. A residual against the previous symbol's carrier would hold no
feedback, because the same channel, feedback included, multiplies both
symbols. The demodulator therefore rebuilds the absolute phase Z[k] of every
carrier from the phase reference symbol and the decisions after it, and the
channel memory keeps the carrier's channel C[k]/Z[k] in place of the previous
carrier. Each symbol's phase is sliced directly against that channel, so no
phase state is stored. The canceller's taps sit on every second 4.096 MS/s
sample, so their lags match those of the 2.048 MS/s correlation. The null
symbol and the phase reference symbol are not used for adaptation.

DAB carrier c runs from 0 to 1,535 in frequency order (k = c - 768 below the
centre, c - 767 above). Every data symbol's phase is an odd or an even number
of eighth turns for all its carriers, so Z[k] = exp(j pi (2q + p) / 4), where
q is the carrier's quarter turn (0 to 3) and p is the symbol's parity, 0 for
the phase reference and alternating after it. The channel memory holds
S = V (-j)^q with V = sat10(C >> e), that is C/Z turned by p eighth turns, and
the sequencer keeps p of the stored symbol in one flip-flop (f). The carrier
pass handles each carrier as follows.

1. Operands a = sat127(floor(3C / 2^(e+2) + 1/2)) and
   b = sat127(floor(3S / 4 + 1/2)), as the DVB-T equalizer rounds them, with
   ties rounded up and sat127 limiting to -127..+127, and D = a conj(b).
2. On the phase reference, q is the table value of section 3.5.1. On a data
   symbol, q = (Q(D) + f) mod 4, where Q(D) is 0, 1, 2 and 3 for (Re D >= 0,
   Im D >= 0), (Re D < 0, Im D >= 0), (Re D < 0, Im D < 0) and (Re D >= 0,
   Im D < 0).
3. The entry S' = V (-j)^q is written back: (I, Q) is (VI, VQ), (VQ, -VI),
   (-VI, -VQ) or (-VQ, VI) for q = 0 to 3, and a negated -512 gives 511.
4. The label takes q in bits 1 and 0, and bit 2 is set when the symbol is a
   data symbol and the reference is valid, on every carrier.

f is cleared by the phase reference's pass and toggles at the end of each
data symbol's pass. The reference becomes valid with the pass of a phase
reference symbol, and rst_n, the datapath reset, acquire and timing_lost
clear it. After acquisition, which tracks from symbol 10 of a frame, no label
contributes until the next frame's phase reference has been processed, up to
77 symbol periods later. Passes before that write entries with arbitrary
quarter turns, which the phase reference overwrites.

The residual of symbol n is formed in period n+2, when the channel memory
still holds symbol n's entries, because the carrier pass of symbol n+1 waits
for residual_done. The residual pass smooths the entries across frequency and
forms E' = 48 C - 3 T j^q = 48 E for every carrier, as given below, and writes
csgn(E') conj(3C) / 8 where label bit 2 is set and 0 elsewhere.
RESIDUAL_POWER counts the same carriers with the power input of DVB-T,
min(255, floor(\|E'\| / 2^9)) for each part.

.. code-block:: text

   a[c]   = ((63 k + 4) >> 3) mod 256
   W[c]   = (R(a[c]), R(a[c] - 64))                       table value, I and Q
   D[c]   = (S[c] W[c]) >> 6                              each part
   w[c]   = min(max(c - 128, 0), 1280)
   U[c]   = sum of D[m] for m = w[c] to w[c] + 255        each part
   M[c]   = clip((U[c] + 128) >> 8, -1024, 1023)          each part
   T[c]   = sat20(((M[c] conj(W[c])) << e) >> 3)          each part
   E'[c]  = 48 C[c] - 3 T[c] j^q

The ramp a[c] removes the G/8 = 63 samples by which the transform window
starts inside the guard (Demodulator, section 4.1), in 1/256 of a cycle. R is
a quarter-wave table of round(64 sqrt(2) cos(2 pi o / 256)) for o = 0 to 64,
extended by R(x) = R(128 - x) negated for x mod 128 above 64 and negated again
for x mod 256 from 128 on. Its amplitude squared is 2^13, so T equals 16 times
the smoothed channel in LSB of C with no other scaling. The products are
exact, j^q turns T by quarter turns, and 3T and 48C reuse the DVB-T weights
(3T is the interpolation of weight r = 0) and raised spectrum. The formats
are listed below.

======================= ========================================== ==========
Quantity                Format                                     Bits
======================= ========================================== ==========
Channel entry S         C (-j)^q >> e, saturated                   10 + 10
Table value W           -91 to 91                                  8 + 8
Derotated entry D       (S W) >> 6                                 12 + 12
Window sum U            256 entries                                20 + 20
Mean M                  Clipped                                    11 + 11
Smoothed estimate T     LSB of C with four fractional bits,        20 + 20
                        saturated
Residual E'             48 C - 3 T j^q                             23 + 23
======================= ========================================== ==========

The window of 256 carriers (256 kHz) keeps 70% of an echo's amplitude at
2.9 us and between 78% and 122% from 3.9 us on, and it removes the donor's
main path with a residual floor near -29 dB at 30 dB SNR on the carriers
whose window is centred on them. Every DAB tap lag must lie beyond about
2.9 us (BULK_DELAY 4 or more, whose first tap lag is 12 canceller samples),
or its tap sees too little of its echo and drifts.

The 128 carriers at each edge share the clamped window of the first or the
last 256 carriers, which is not centred on them, so a phase slope that the
window timing leaves stays in their residual, and the floor over all
carriers rises to -24.9 dB with the window half a sample off. They give a
product all the same, because a carrier that gives none keeps its echo on
air. The settled echo with a feedback path of 0.3 at 2.24 us, TAPS 8 and MU 1
(symbols 150 to 159) is given below against the start of the transform
window, in samples earlier than the G/8 that the ramp derotates, with every
carrier contributing and, for comparison, carriers 128 to 1,407 alone.

=============== ========== ========== ========== ========== ========== ==========
Window start    Every      Every      Every      128 to     128 to     128 to
(samples)       carrier,   carrier,   carrier,   1,407,     1,407,     1,407,
                ensemble   +-640 kHz  edges      ensemble   +-640 kHz  edges
                (dB)       (dB)       (dB)       (dB)       (dB)       (dB)
=============== ========== ========== ========== ========== ========== ==========
-2.5            -18.2      -26.4      -11.0      -20.8      -26.8      -14.1
-1.5            -21.5      -30.8      -14.1      -25.4      -34.6      -18.1
-0.5            -30.7      -43.8      -23.1      -27.7      -37.9      -20.2
+0.5            -34.4      -38.2      -28.5      -28.2      -37.9      -20.8
+1.5            -31.4      -36.6      -24.9      -24.3      -31.4      -17.3
=============== ========== ========== ========== ========== ========== ==========

With TAPS 16 and the window at -0.5 the echo is -26.9 dB over the ensemble
and -19.2 dB at the edges, against -21.3 and -13.6 dB with the edge carriers
left out. The DAB echo therefore needs the transform window within about one
sample of the derotated advance. A window that starts 1.5 samples late
raises the echo by 9 dB with every carrier contributing and by 2 dB without
the edges.

The pass reads the word of each carrier once, three cycles apart. A warm-up
adds entries 0 to 255, and then each carrier takes three operations of the
rotation multiplier: the entry entering the window (c + 127, for c from 129
to 1,408), the entry leaving it (c - 129) and the rotation back of T[c]. The
channel memory is read once for every three entries of each stream. The pass
takes 4,916 cycles and runs beside the forward transform (11,495 cycles), so
the DAB schedule is unchanged: the carrier pass ends at 14,578 cycles and the
lag pass at 23,090.

A DQPSK decision error turns the rebuilt phase of its carrier by a quarter
turn until the next phase reference, so that carrier's residual is wrong for
the rest of the frame. At a symbol error rate s, about 76 s of the carriers
are wrong by a frame's end. Their products carry the sign of a residual near
the carrier's own size, which acts as noise in the correlation.

3.5.1 DAB phase reference
~~~~~~~~~~~~~~~~~~~~~~~~~

The phase reference follows ETSI EN 300 401, "Radio Broadcasting Systems;
Digital Audio Broadcasting (DAB) to mobile, portable and fixed receivers",
section 14.3.2: carrier k has the phase (pi/2) (h[i][k - k'] + n) with k',
i and n from the table for transmission mode I. Carrier c lies in run
s = c >> 5 of 32 carriers, at j = c mod 32, and its quarter turn is
q = (h[i][j] + n) mod 4. Each row of h repeats after 16 values, so
h[i][j mod 16] may be used. The rows of h are given below.

==== ===============================================
i    h[i][0] to h[i][15]
==== ===============================================
0    0 2 0 0 0 0 1 1 2 0 0 0 2 2 1 1
1    0 3 2 3 0 1 3 0 2 1 2 3 2 3 3 0
2    0 0 0 2 0 2 1 3 2 2 0 2 2 0 1 3
3    0 1 2 1 0 3 3 2 2 3 2 1 2 1 3 2
==== ===============================================

The row i of run s is s mod 4 for s from 0 to 23 and (-s) mod 4 for s from
24 to 47. The offsets n of runs 0 to 47 are given below, eight to a line.

========== =================================
Runs       n
========== =================================
0 to 7     1 2 0 1 3 2 2 3
8 to 15    2 1 2 3 1 2 3 3
16 to 23   2 2 2 1 1 3 1 2
24 to 31   3 1 1 1 2 2 1 0
32 to 39   2 2 3 3 0 2 1 3
40 to 47   3 3 3 0 3 0 1 1
========== =================================

The typed tables are checked by properties that a typing error would break.
Each 16-value row has a periodic autocorrelation of exactly 16 at shift 0,
0 at every even shift and 4 at every odd shift. The symbol's peak-to-average
power ratio, with the useful part taken at four times the sample rate, is
8.69 dB, lower than for each of 40 random choices of the offsets n (9.84 dB
at best, 11.34 dB on average), and its aperiodic autocorrelation stays 22.4 dB
below the peak beyond a lag of 8 samples.

3.6 Supported donor delay spread
--------------------------------

The smoothing that removes the feedback from the channel estimate also
removes the donor's own paths at the same delays, so what it leaves of a
donor path stays in the residual as if it were feedback. The smoothing
allows a donor delay spread of 0.6 us in both standards, because a second
donor path as strong as the first and within 0.6 us of it leaves at most
-28 dB of its power in the residual, below the residual floor. The part of a path of
relative amplitude A at delay t that stays in the residual is given below, in
dB relative to A^2.

=========== ================================ ================================
Delay (us)  DVB-T, 17-point boxcar (dB)      DAB, 256-carrier boxcar (dB)
=========== ================================ ================================
0.25        -45.5                            -43.4
0.5         -33.5                            -31.5
0.7         -27.7                            -25.7
1.0         -21.6                            -19.6
1.5         -14.8                            -12.9
2.0         -10.2                            -8.4
3.0         -4.3                             -2.8
=========== ================================ ================================

A longer spread raises the residual floor by these amounts and slows the
convergence. A donor path whose delay lies in the tap window also correlates
with the repeated signal at that lag, and its tap adapts towards it. No cheap
mechanism separates a late donor path from feedback at the same delay, so a
site whose donor has paths more than 0.6 us apart is outside this
specification.

Within the 0.6 us, a second path of nearly the strength of the first cuts
deep notches into the donor's spectrum, and the labels of the faded carriers
are wrong. Each wrong label leaves a residual near the size of its carrier,
which raises the residual floor and slows the convergence. The strength of
the second path is therefore limited as given below, so that at most 1% of
the labels are wrong. The limits were worked in the reference model with
the second path at 0.5 us, at 30 dB SNR and with the feedback path open
(DVB-T at guard 1/4).

========= ==================================== ==============================
Standard  Mode                                 Second path, relative to the
                                               strongest
========= ==================================== ==============================
DVB-T     Rate 1/2 or 2/3, every constellation As strong (0 dB)
DVB-T     Rate 3/4 or 5/6, every constellation 6 dB weaker or more
DVB-T     Rate 7/8, 16-QAM or 64-QAM           6 dB weaker or more
DVB-T     Rate 7/8, QPSK                       10 dB weaker or more
DAB       Mode I                               3 dB weaker or more
========= ==================================== ==============================

A DAB decision error turns its carrier until the next phase reference, so in
DAB the limit also bounds the carriers that a frame loses. With two equal
paths 0.5 us apart and a notch at the centre, 2% of the DQPSK decisions per
symbol are wrong and the residual rises to -16.6 dB, while at 3 dB weaker
none are.

The reference model works a donor of 0.7 at 0 us and 1.0 at 5 us, with a
feedback path of 0.3 at 2.24 us and MU 1 (DVB-T at guard 1/4, so that the
window's G/8 advance of 64 samples keeps the earlier path inside it). The
power means over symbols 100 to 109 (DVB-T) and 140 to 149 (DAB) are given
below.

=========== ======================= ============ ==============
Standard    Donor                   Echo (dB)    Residual (dB)
=========== ======================= ============ ==============
DVB-T       One path                -34.7        -26.1
DVB-T       1.0 at 0.5 us added     -24.1        -16.1
DVB-T       1.0 at 5 us added       -13.8        -5.9
DAB         One path                -26.9        -24.6
DAB         1.0 at 0.5 us added     -26.3        -23.4
DAB         1.0 at 5 us added       -14.5        -3.9
=========== ======================= ============ ==============

With the 5 us path the canceller does not converge in either standard, and
the echo stays within 4.1 dB of its level without a canceller (-10.4 dB).
The DVB-T donor with 1.0 at 0.5 us lies outside the limit for 64-QAM rate
7/8, where about 19% of its labels are wrong, and the echo settles 10 dB
above that of one path. The DAB runs use TAPS 16 and the window half a
sample late.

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
                                                           DAB channel C/Z of each carrier
Traceback          RM_IHPSG13_1P_256x64_c2_bm_bist   2     64 decision bits per trellis step,
                                                           512 steps in all
================== ================================= ===== ====================================

The channel memory holds in DVB-T the 569 pilot-grid estimates (every third
carrier) as overlapping triples. Word j holds grid points 2j, 2j+1 and 2j+2,
so one read gives both neighbours of any carrier (285 words). In DAB it holds
the channel S = C (-j)^q >> e of the last processed symbol's 1,536 carriers
(section 3.5), three to a word: carrier c sits in word c / 3 (rounded down),
entry c mod 3 (512 words). Entry n sits in bits 20n+19 to 20n as 10-bit I in
the upper and Q in the lower ten bits. The adaptation unit borrows its read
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

The path metrics of the Viterbi decoder take the datapath reset through a
second reset synchroniser placed beside them in the add-compare-select array,
so that their recovery paths start inside the array's fence. They leave reset
on the second regenerator clock edge after the rest of the datapath. This is
harmless, because the decoder takes its first trellis step no earlier than the
third edge (its input is refused in the first cycle after reset), and the data
pass first runs in the symbol after acquisition. The synchroniser is bypassed
while test_mode is 1, as every other reset synchroniser is, so in test the
path metrics follow rst_n whatever scan_en is.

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
The DAB channel filter's row is its mean group delay over the ensemble
(0.279 us) and two core_clk cycles for the newest product and the rounding.
Its group delay reaches 0.60 us at the ensemble edge, so the budget still
holds there (2.93 us). The testbench measures 2,199.5 ns in DAB with the
filter (run ci_try), against 1,955 ns without it.

========================================= =========== ==========
Stage                                     DVB-T (us)  DAB (us)
========================================= =========== ==========
DDR capture and DC removal                0.08        0.37
7-tap decimator                           0.14        0.49
Input FIFO                                0.06        0.10
27-tap decimator                          0.77        bypassed
Canceller                                 0.12        0.24
DAB channel filter, mean group delay      --          0.30
27-tap interpolator                       0.77        bypassed
Output FIFO, 2 samples held               0.11        0.49
7-tap interpolator                        0.14        0.49
Interleave, launch and pads               0.05        0.13
Total, against 3.0 us                     2.24        2.61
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
