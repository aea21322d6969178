.. ============================================================================
.. model.rst    Reference model, its figures and the stimulus files
.. ============================================================================

=================================
richmond-ocr Reference Model
=================================

1 Model
=======

1.1 Scope
---------

The reference model describes the repeat path and the decision loop of
richmond-ocr at the sample rate. It is written in Python with numpy alone and
lives in ``model/``. Word widths follow the specification where it gives them,
and the model rounds and saturates there. It is not cycle accurate. Register,
FIFO and pad delays enter the repeat latency as counted estimates, and the
symbol schedule is counted from the steps' lengths.

The modules are listed below.

======================== =====================================================
Module                   Contents
======================== =====================================================
``standards.py``         Rates, guard intervals and symbol lengths
``dvbt.py``              DVB-T 2k carriers, pilots, TPS, interleavers, mapping
``dab.py``               DAB Mode I symbols and DQPSK slicing
``fec.py``               K=7 code, puncturing, Viterbi decoder with block traceback
``transform.py``         Fixed-point radix-2 transform of the engine
``ofdm.py``              OFDM modulation at the ADC rate, noise, fractional delay
``signals.py``           Donor signals at -12 dBFS
``repeat_path.py``       DC removal, halfbands, canceller, DAC, latency, closed loop
``receiver.py``          Correlator, channel estimate, demodulation, residual, update
``closed_loop.py``       Repeater with feedback path and adaptation, symbol by symbol
``figures.py``           Figures of sections 2 to 5
``cases.py``             Cases of section 6
``make_vectors.py``      Stimulus files of section 7
``selftest.py``          Self-checks
``halfband.py``          Halfband design and coefficient writer, imported here
======================== =====================================================

1.2 Running
-----------

Every command is run from the repository root. The run times below were taken
on one core with ``OMP_NUM_THREADS=1``.

=================================== ======================================== ========
Command                             Result                                   Time
=================================== ======================================== ========
``python3 -m model.selftest``       19 self-checks, ends with "N passed,     35 s
                                    N failed", exit 1 on a failure
``python3 -m model.make_vectors``   Rewrites ``tests/cases/``                29 s
``python3 -m model.figures``        All figures of sections 2 to 5           2 min 40 s
``python3 -m model.figures NAME``   One of latency, transform, depth,        0.2 s to
                                    position, cycles, convergence, step      1 min 20 s
``python3 -m model.cases``          All cases of section 6                   1 min
``python3 -m model.cases NAME``     One of absorption, outside, sequencer,   4 to 25 s
                                    restart
=================================== ======================================== ========

The self-checks are a plain script and need no test runner. One of them
regenerates the stimulus files in a temporary folder and compares them with
the committed ones byte for byte.

2 Repeat Path
=============

2.1 Stages
----------

The model runs the repeat path in blocks of ADC samples. Each stage is listed
below with its rate in the two standards.

============================ ================ ================ ==================================
Stage                        DVB-T (MS/s)     DAB (MS/s)       Model
============================ ================ ================ ==================================
ADC words                    36.571           8.192            12-bit, saturated
DC removal                   36.571           8.192            dc += 2^-16 (x - dc), y = x - dc
7-tap decimator              36.571 to 18.286 8.192 to 4.096   Outputs on odd inputs, 14-bit
27-tap decimator             18.286 to 9.143  4.096 to 2.048   DAB: capture branch only
Canceller                    9.143            4.096            Section 2.3
27-tap interpolator          9.143 to 18.286  bypassed         14-bit
7-tap interpolator           18.286 to 36.571 4.096 to 8.192   14-bit
DAC words                    36.571           8.192            12-bit, I then Q on conv_clk
Capture                      9.143            2.048            13-bit, before the transmit gain
============================ ================ ================ ==================================

One LSB is one ADC LSB throughout. The donor enters at -12 dBFS, a complex RMS
of 516 LSB, so the capture words also sit near 516 LSB RMS. The halfband
coefficients come from the design function of ``model/halfband.py`` (7 taps
with unity at 2^9, 27 taps with unity at 2^14).

2.2 Repeat latency
------------------

The repeat latency from the ADC pins to the DAC pins is given below for each
stage of the specification's budget. The exact part is the group delay of the
linear-phase halfbands ((N - 1)/2 samples at the stage's faster rate) and the
FIFO fill of 2 samples. The estimated part counts registers, synchronisers and
pads: 3 adc_dco periods for capture and DC removal, one for each decimator
output and FIFO write, 3 core_clk cycles for the input FIFO read, 8 core_clk
cycles for a 27-tap stage, ceil(TAPS / ceil(TAPS/8)) + 4 = 12 core_clk cycles
for the canceller, 2 conv_clk cycles each for the output FIFO synchroniser,
the 7-tap interpolator and the launch, and 5 ns for the pads.

============================== ========= ========= ========= ========= =========
Stage                          DVB-T     DVB-T     DAB       DAB       Unit
                               exact     estimate  exact     estimate
============================== ========= ========= ========= ========= =========
DDR capture and DC removal     0.0       82.0      0.0       366.2     ns
7-tap decimator                82.0      27.3      366.2     122.1     ns
Input FIFO                     0.0       55.5      0.0       150.3     ns
27-tap decimator               710.9     75.2      bypassed            ns
Canceller                      0.0       112.8     0.0       112.8     ns
27-tap interpolator            710.9     75.2      bypassed            ns
Output FIFO, 2 samples held    109.4     27.3      488.3     122.1     ns
7-tap interpolator             82.0      27.3      366.2     122.1     ns
Interleave, launch and pads    0.0       32.3      0.0       127.1     ns
Total                          1,695.3   515.1     1,220.7   1,122.5   ns
============================== ========= ========= ========= ========= =========

The repeat latency is therefore 2,210 ns in DVB-T and 2,343 ns in DAB,
against 3,000 ns. The sample-rate model itself delays a band-limited signal by
55.000 ADC samples in DVB-T and 5.001 in DAB, as expected, because it indexes
each decimated sample at its even input, one input sample before it is
computed. Run with ``python3 -m model.figures latency``.

2.3 Canceller
-------------

The canceller subtracts the taps' estimate from each input sample, saturates
to 14 bits and applies the transmit gain, in steps of 1/256, ahead of the
transmitted-signal history and the output. Taps are rounded to 2^-14, so unity
is 0x4000. The lags are given below in canceller samples, counted from the
sample being cancelled.

================ ============================ ===================================
Standard         Lag of tap i                 Correlation lag that updates it
================ ============================ ===================================
DVB-T            BULK_DELAY + 1 + i           BULK_DELAY + 1 + i (9.143 MS/s)
DAB              2 (BULK_DELAY + 1 + i)       BULK_DELAY + 1 + i (2.048 MS/s)
================ ============================ ===================================

The correlation u at lag m is the inverse transform of csgn(E[k]) conj(3C[k])
/ 8, the circular correlation of the signed residual with the captured signal
delayed by m samples. The product is formed as the chip forms it, on the
chip's 13-bit spectrum word. That word is twice the model's, because the chip
captures in path LSB (two to an ADC LSB), so the correlation has the chip's
size (about 556 LSB at the loop delay in the testbench's feedback case, with
the taps at zero). Each part of a tap, a 16-bit word with unity 2^14, then
moves by round(u / 2^(MU + 1)) with u the same part of its lag's correlation,
ties rounded away from zero, and saturates. This is the chip's arithmetic bit
for bit. The update of symbol n is applied at the boundary that ends symbol
n+2.

3 Decision Loop
===============

3.1 DVB-T demodulation
----------------------

The guard-interval correlator forms the sum of r[n] conj(r[n + 2048]) over a
guard-long window, takes the peak of its magnitude less half the window
energy, folded over the symbols seen, and reports the frequency error as
-angle / 2 pi in carrier spacings. The transform output is read at carrier k
from bin (k - 852) mod 2048. Each pilot estimate C[k] / (4/3)(1 - 2 w_k) is
kept in the channel memory as 10-bit I and Q in steps of 4 LSB at grid point
k/3, so the grid holds the newest pilot of the last four symbols. H is the
linear interpolation between grid points. The equalised carrier C / H feeds a
max-log soft demapper weighted by \|H\|^2, whose output is scaled to 2 steps
per constellation level, normalised by the mean \|H\|^2 and saturated to 4 bits
(-7 to +7). Symbol and bit deinterleaving, depuncturing and the decoder follow.
The decoded bits are re-encoded from the previous symbol's last six bits,
re-punctured, re-interleaved and re-mapped into the labels. The option
``encoder_restart`` starts the re-encoder from the zero state in every
symbol instead, as the chip's regenerator does.

A few values let a testbench check its own tables against the model. The
pilot reference w_k of carriers 0 to 23 reads 111111111110000000001100,
the symbol interleaver's H(q) starts 0, 1024, 16, 1025, 128, 1056, 2, 1280,
and the 64-QAM point of label bits y0 to y5 = 000000 lies at (7 + 7j) / sqrt(42).

The choices that the specification leaves open are settled below.

==================================== ============================================
Quantity                             Value
==================================== ============================================
Forward transform scaling            Halve on stages 0, 2, 4, 6 and 8 (output is
                                     the DFT / 32)
Inverse transform scaling            Halve on every stage (output is the DFT / 2048)
Twiddles                             16-bit, round(2^15 e^-j2pi k/2048), saturated
Soft bits                            4-bit, -7 to +7
Traceback depth                      128 steps
Bits decoded per regular traceback   192
Channel memory entry                 10-bit I and Q, LSB of 4
==================================== ============================================

3.2 Transform scaling
---------------------

The transform is an in-place decimation-in-frequency radix-2 engine that
rounds and saturates every stage's outputs to 13 bits. Its SQNR against the
exact transform of the same 13-bit input is given below, over the 1,705 active
carriers of eight captured 64-QAM symbols. The second level stands for a
6 dB rise of the capture, for example from an uncancelled feedback path.

=============================== =========== ======== ========== ==========
Forward schedule                Level (dB)  SQNR     Saturated  Peak word
                                            (dB)     words
=============================== =========== ======== ========== ==========
One shift per stage             0           22.7     0          1,004
Shifts on stages 0,2,4,6,8      0           49.6     0          1,561
Shifts on stages 0,2,4,6,8,10   0           48.7     0          1,561
Shifts on stages 0,2,4,6        0           50.7     0          2,383
One shift per stage             +6          28.4     0          2,004
Shifts on stages 0,2,4,6,8      +6          55.5     0          3,098
Shifts on stages 0,2,4,6,8,10   +6          54.6     0          3,098
Shifts on stages 0,2,4,6        +6          31.0     688        4,096
=============================== =========== ======== ========== ==========

One shift per stage throws away about 27 dB, because the signal halves while
the rounding noise of each stage stays. Five shifts on alternate stages keep
49.6 dB at the nominal level and 2.4 dB of headroom above +6 dB. The inverse
transform of the residual products csgn(E) conj(3C) / 8, on the chip's
spectrum words, keeps 25.6 dB with one shift per stage and cannot overflow.
The tap step is proportional to the correlation, so this rounding reaches the
taps, but it lies 25.6 dB below the spread that the residual itself gives the
correlation. Run with
``python3 -m model.figures transform``.

3.3 Traceback depth
-------------------

The decoder makes one trellis step per soft pair and keeps its path metrics
from one call to the next. Every 192 steps it traces back depth + 192 steps
from the best state and emits the oldest 192 bits, and at the end of a symbol
it traces back from the best state and emits the rest. Depth plus two blocks
must fit the 512 steps of the two decision macros. The bit error rate before
the symbol's last 512 steps is given below for 64-QAM rate 7/8 at 19 dB
Es/N0, over 96 symbols of AWGN, with the decoding run on across symbols.

======= ======= ================ ================ ===============================
Depth   Block   Bit error rate   Depth 480        Decision-memory bound (cycles)
======= ======= ================ ================ ===============================
64      224     0.005527         0.005100         9,058
96      192     0.005326         0.005100         9,858
96      208     0.005459         0.005100         9,714
128     192     0.005134         0.005100         10,498
160     176     0.005109         0.005100         11,458
======= ======= ================ ================ ===============================

A depth of 128 with blocks of 192 is within 1% of a 480-step traceback, where
96 leaves 4 to 7% more errors (the statistical spread is about 2%). The extra
640 cycles do not move the end of the busiest symbol (section 4). Run with
``python3 -m model.figures depth``.

3.4 Label errors against position
---------------------------------

The decoded bit error rate against the trellis step within a symbol is given
below for 64-QAM rate 7/8 at 19 dB, depth 128, over 192 symbols. Truncated is
the specification's decoder. Continuous lets the traceback run on into the
next symbol. Even only feeds the decoder every second symbol, with path metrics
left from two periods earlier and the re-encoder started from the state its
first traceback ends in, as when the data pass runs on even symbols alone.

=============== =========== ============ ===========
Trellis steps   Truncated   Continuous   Even only
=============== =========== ============ ===========
0 to 31         0.00521     0.00521      0.18197
32 to 63        0.00439     0.00439      0.07161
64 to 127       0.00220     0.00220      0.02360
128 to 255      0.00822     0.00834      0.00863
256 to 1983     0.00600     0.00607      0.00700
1984 to 3968    0.00579     0.00603      0.00620
3969 to 5952    0.00525     0.00529      0.00488
5953 to 7425    0.00607     0.00601      0.00667
7426 to 7681    0.00480     0.00480      0.00557
7682 to 7809    0.00399     0.00399      0.00326
7810 to 7873    0.00448     0.00423      0.00521
7874 to 7905    0.02344     0.00765      0.01465
7906 to 7937    0.08659     0.00326      0.08366
=============== =========== ============ ===========

The truncated traceback adds errors in the last 64 steps only. Re-encoded,
re-interleaved and re-mapped, this gives the label error rates per data
carrier below.

=================== ==================
Decoding            Label error rate
=================== ==================
Truncated           0.00975
Continuous          0.00870
Even only           0.01083
=================== ==================

The truncation therefore costs 0.00104 labels per carrier (12% more label
errors) at 19 dB, and feeding even symbols alone costs another 0.00108. Run
with ``python3 -m model.figures position``.

3.5 DAB
-------

Each data symbol is sliced against the previous symbol's carrier, X[k] =
csgn(C[k] conj(P[k])) / sqrt(2), and the residual is E[k] = C[k] - P[k]X[k],
where P is the previous symbol as the channel memory keeps it (10-bit I and
Q, LSB of 4). The null symbol clears P, the phase-reference symbol loads it,
and neither produces a residual. The first data symbol is sliced against the
phase reference and adapts.

4 Symbol Schedule
=================

The busiest DVB-T symbol, one that adapts, is counted below for 64-QAM rate
7/8 with the settled decoder. The transform takes 11 stages of 1,024
butterflies and a 21-cycle drain. The pilot pass reads the 176 pilots of one
phase. The data pass takes the larger of one coded bit per cycle and the
decision macros' capacity of two accesses per cycle for 7,938 writes and
the regular traceback reads, plus the final traceback of 258 steps, which
reads one step per cycle. The label writes of the last block, 295 coded bits,
trail it.

=============================== ========= ========
Step                            Start     End
=============================== ========= ========
Forward transform               0         11,495
Residual pass                   0         2,100
Pilot pass                      11,495    11,692
Data pass                       11,692    22,319
Label writes, last block        22,319    22,634
Inverse transform               11,495    22,990
Lag reads and tap update        22,990    23,090
=============================== ========= ========

The busiest symbol ends at cycle 23,090, which leaves 3,723 cycles at guard
1/8 (26,813) and 1,488 at guard 1/32 (24,578). The inverse transform, not the
decoder, sets the end. With a depth of 96 and blocks of 208 the data pass ends
at 21,527. A DAB symbol (132,584 cycles) ends its last step at about 26,750,
counted the same way. Run with ``python3 -m model.figures cycles``.

5 Canceller Convergence
=======================

The closed loop runs the repeat path with a feedback path from the DAC pins
to the ADC pins of gain 0.3 and delay 2.24 us, so the echo reaches the
canceller 4.45 us (DVB-T) or 4.58 us (DAB) after the sample that caused it.
The donor is 64-QAM rate 7/8 at guard 1/8 (DVB-T) or DAB Mode I, at 30 dB.
TX_GAIN is 0 for four symbols while the correlator locks, then rises by 16 each
symbol to 256. MU is 1. BULK_DELAY is 30 in DVB-T and 5 in
DAB. Echo is the uncancelled feedback power against the signal, computed from
the known path and the taps in use. Without a canceller it is -10.4 dB.
Residual is the mean residual power against the carrier power, which the chip
reports in RESIDUAL_POWER. Both are power means over ten symbols.

The DVB-T run is given below for the specification's residual against the
linearly interpolated estimate and for a residual against an estimate smoothed
by a 17-point boxcar on the pilot grid (section 6.1).

======== ======== ============ ============ ============ ============
Symbol   TX_GAIN  Interpolated Interpolated 17-point     17-point
                  echo (dB)    residual     echo (dB)    residual
                               (dB)                      (dB)
======== ======== ============ ============ ============ ============
10       112      -13.8        -26.1        -14.5        -15.1
20       256      -11.6        -28.2        -13.7        -14.0
40       256      -11.9        -26.7        -19.7        -19.2
60       256      -12.2        -28.1        -30.0        -27.0
80       256      -12.5        -27.8        -33.1        -28.3
100      256      -12.7        -27.6        -34.8        -28.7
120      256      -13.0        -27.9        -36.1        -29.1
150      256      -13.3        -28.1        -37.6        -29.1
======== ======== ============ ============ ============ ============

The DAB run is given below for the residual against the previous symbol and
against the previous symbol smoothed by a 2 us delay window.

======== ======== ============ ============ ============ ============
Symbol   TX_GAIN  Previous     Previous     Smoothed     Smoothed
                  echo (dB)    residual     echo (dB)    residual
                               (dB)                      (dB)
======== ======== ============ ============ ============ ============
10       112      -14.3        -26.5        -16.7        -16.7
20       256      -12.3        -26.9        -19.7        -19.8
40       256      -12.3        -27.0        -31.2        -28.7
80       256      -12.4        -27.0        -36.1        -29.4
120      256      -12.5        -26.9        -38.4        -29.6
150      256      -12.5        -26.9        -39.8        -29.7
======== ======== ============ ============ ============ ============

With the specification's residual the canceller does not converge in either
standard. The echo stays within 3.5 dB of its level without a canceller, and
the residual power stays at the noise floor whatever the echo, so it cannot
serve as a status. With the smoothed residual the DVB-T echo falls to -26 dB
in about 55 symbols (14 ms) and the DAB echo to -29 dB in about 30 symbols
(37 ms), and the residual power follows the echo down to its floor near
-29 dB. Below the floor the echo goes on falling, more slowly, because the
step shrinks with the correlation at the tap lags. Run with
``python3 -m model.figures convergence``.

The step size against the residual floor is given below for the testbench's
feedback case, with eight taps on lags 33 to 40, the loop delay at 37.2
samples on tap 4, TX_GAIN raised by 128 per symbol, adaptation from symbol 8
and the 17-point boxcar. The echo is a power mean over ten symbols.

======== ============ ============ ============
Symbol   30 dB SNR,   45 dB SNR,   45 dB SNR,
         MU 0 (dB)    MU 0 (dB)    MU 1 (dB)
======== ============ ============ ============
10       -12.1        -12.1        -11.2
20       -16.7        -16.8        -13.1
30       -24.2        -24.6        -15.5
40       -28.6        -28.1        -18.6
60       -30.9        -30.5        -27.3
80       -33.8        -32.6        -28.6
110      -38.3        -34.2        -31.0
======== ============ ============ ============

The residual and the correlation at the loop delay from symbol 70 on are given
below.

=================== ============== ====================================
Run                 Residual (dB)  RMS correlation at the loop delay
                                   (LSB)
=================== ============== ====================================
30 dB SNR, MU 0     -28.6          30
45 dB SNR, MU 0     -32.6          288
45 dB SNR, MU 1     -29.9          53
=================== ============== ====================================

At 30 dB SNR MU 0 settles, and the correlation at the loop delay falls to its
noise. At 45 dB SNR the lower residual raises the gain of the sign-error
update, and at MU 0 the taps keep swinging around the solution, so the
correlation at the loop delay stays large and the echo falls more slowly. MU 1
removes the swing but starts more slowly. Run with
``python3 -m model.figures step``.

6 Cases
=======

6.1 Feedback echo in the residual
---------------------------------

The feedback path of gain 0.3 and 2.24 us is closed with the taps at zero and
TX_GAIN at 256, and the same donor and noise are run again without it. The
echo kept is the power of the residual's change against the change in the
received carriers. The correlation peak is the largest magnitude at the tap
lags against the RMS of lags 200 to 1,799. The DVB-T results are given below,
for the echo at 4.45 us and, with a path of 0.03 us, at 2.24 us.

=============================== ============ ============ ============ ============
Estimate used for the residual  4.45 us:     4.45 us:     2.24 us:     2.24 us:
                                echo kept    correlation  echo kept    correlation
                                (dB)         peak (dB)    (dB)         peak (dB)
=============================== ============ ============ ============ ============
Linear interpolation            -25.2        9.1          -25.6        6.6
Boxcar of 9 grid points         -6.8         33.2         -15.4        25.5
Boxcar of 17 grid points        -0.7         34.9         -7.3         31.2
Boxcar of 33 grid points        1.1          34.9         -0.9         33.2
Delay window of 1 us            0.1          34.9         -0.0         33.3
Delay window of 2 us            0.0          34.9         -1.6         34.0
=============================== ============ ============ ============ ============

The pilot-interpolated estimate absorbs the echo. Pilots every third carrier
resolve delays up to 74.7 us, and the ripple of a 4.45 us echo spans 50
carriers, so linear interpolation follows it and only 1/330 of its power is
left in the residual. The DAB results against the previous symbol are given
below.

=============================== ============ ============
Reference used for the residual Echo kept    Correlation
                                (dB)         peak (dB)
=============================== ============ ============
Previous symbol                 -26.4        5.9
Delay window of 0.65 us         1.2          40.2
Delay window of 2 us            -0.1         41.1
Boxcar of 219 carriers          -0.7         40.9
=============================== ============ ============

A static echo is the same in the previous symbol, so the DAB residual keeps
only its noise. To show the echo, H must be smoothed across frequency so that
it passes the donor's own delay spread and stops the loop delay. On the DVB-T
pilot grid a boxcar of M points has its first null at 1 / (3 M Df), so 17
points (51 carriers) null 4.45 us and 33 points null 2.24 us. Equalisation
keeps the interpolated estimate, and only the residual pass uses the smoothed
one. Every tap lag must lie beyond the delays that the smoothing passes, or
that tap cannot be observed and drifts. In the DAB runs BULK_DELAY 1 (first
lag 0.98 us) settled 3 dB worse than BULK_DELAY 5 (2.9 us). DAB also needs an
absolute reference to smooth, because the previous symbol carries its own
DQPSK phase. The model tracks it from the phase-reference symbol through the
decisions, so the chip would need the standard's phase-reference table. A
donor with echoes inside the tap span, or beyond the smoothing's passband, is
seen as feedback. Run with ``python3 -m model.cases absorption``.

6.2 DAB loop gain outside the ensemble
--------------------------------------

In DAB only the two 7-tap halfbands bound the loop, and the taps 0.488 us
apart give the canceller a response that repeats every 2.048 MHz. At 1.3 MHz
it equals the response at -0.748 MHz, inside the ensemble, where the taps
match the feedback path. The loop gain of the converged taps (least squares
over +-768 kHz, BULK_DELAY 5) is given below.

=============================== ======== ========= ========== ========== ========== ===========
Feedback delay                  Loop     Off the   In-band    1.3 MHz,   1.3 MHz,   Path gain
                                (us)     grid      (dB)       no taps    taps       for a loop
                                                                                    gain of 1
=============================== ======== ========= ========== ========== ========== ===========
Stated path, 2.24 us            4.583    0.39      -57.3      0.247      0.515      0.48
Loop delay on the tap grid      4.883    0.00      -85.8      0.247      0.062      1.35
Loop delay half a tap off       5.127    0.50      -60.5      0.247      0.548      0.52
=============================== ======== ========= ========== ========== ========== ===========

Off the grid the canceller doubles the loop gain outside the ensemble, from
0.25 to 0.52 to 0.55 at 1.3 MHz, with up to 0.62 elsewhere outside it. The
loop then oscillates outside the ensemble once the feedback path gain exceeds
about 0.5 (6 dB below the repeater's gain), even though the taps cancel the
ensemble to -57 dB. On the grid the limit is 1.35. A time-domain run with
white noise through the loop, half a tap off the grid, gives -2.4 dB near
1.3 MHz against -2.4 dB predicted. Run with ``python3 -m model.cases outside``.

6.3 Sequencer symbol count
--------------------------

The donor starts on symbol 0 to 3 of a frame and the demodulator counts its
first symbol as 0. The label error rate over symbols 4 to 11 (64-QAM rate 7/8,
guard 1/8, 30 dB) is given below.

====================== =================== ============== ==================
First received symbol  Pilot phase error   Even and odd   Label error rate
====================== =================== ============== ==================
0                      0                   right          0.0003
1                      1                   swapped        0.9797
2                      2                   right          0.9770
3                      3                   swapped        0.9783
====================== =================== ============== ==================

A wrong count loses every label, because the channel is estimated from data
carriers. Searching the four pilot phases finds the right one in every symbol
of every case (48 symbols). The mean power at the scattered-pilot positions of
a phase (continual pilots left out) beats the next phase by at least 2.0 dB,
and the normalised differential correlation of neighbouring pilots,
\|sum C[k] conj(C[k+12]) p_k p_k+12\| / sum \|...\|, by a ratio of at least 4.4.
The phase then gives l mod 4, and with it the even and odd interleaver rule.
Run with ``python3 -m model.cases sequencer``.

6.4 Loop delay after a FIFO restart
-----------------------------------

The loop delay moves by one conv_clk period while the old taps stay in use at
TX_GAIN 256. The results from the taps fitted before the move are given below.

========== ============ ========= ============= ============ ===========
Standard   Delay moved  Echo      Worst loop    Worst loop   Path gain
           (ns)         (dB)      gain in band  gain         for 1
========== ============ ========= ============= ============ ===========
DVB-T      0            -53.5     0.004         0.062        4.9
DVB-T      13.67        -24.9     0.099         0.103        2.9
DAB        0            -72.1     0.001         0.620        0.5
DAB        61.04        -25.8     0.088         0.618        0.5
========== ============ ========= ============= ============ ===========

The loop stays stable at a path gain of 0.3, and the echo rises to about
-25 dB in both standards. In DAB the limit on the path gain comes from outside
the ensemble (section 6.2), not from the move. A DVB-T run at 64-QAM rate 7/8
with the taps held keeps decoding, with 10 wrong labels among the 75,600 data
carriers of the 50 symbols after the move. With adaptation on the smoothed
residual at MU 3 the echo returns from -25.0 dB to -33.4 dB within about 45
symbols. Clearing TX_GAIN on a re-arm, as the Interface
Specification (section 4.4) does, is therefore not needed for stability at
this path gain, but the loop must be allowed to re-adapt. Run with ``python3 -m model.cases restart``.

7 Stimulus Files
================

7.1 Cases
---------

``python3 -m model.make_vectors`` writes the files below into ``tests/cases/``
from fixed seeds. Each donor is taken at -12 dBFS with white noise 30 dB below
it in the occupied band, no multipath and no frequency error. A DVB-T file
starts with the first sample of the guard interval of frame symbol 0. The DAB
file starts with the last data symbol of the frame before, so that the null
symbol can be found by its drop in power, and the frame follows.

======================= ====================================================== ========= =========
Name                    Content                                                Lines     Bytes
======================= ====================================================== ========= =========
``dvbt_64qam_r78_g8``   DVB-T 2k, 64-QAM rate 7/8, guard 1/8, 8 symbols        73,728    516,339
``dvbt_64qam_r56_g8``   DVB-T 2k, 64-QAM rate 5/6, guard 1/8, 8 symbols        73,728    516,339
``dvbt_qpsk_r12_g32``   DVB-T 2k, QPSK rate 1/2, guard 1/32, 6 symbols         50,688    355,059
``dab_mode1``           DAB Mode I, 1 lead-in symbol, null, phase reference,   71,872    503,339
                        4 data symbols
======================= ====================================================== ========= =========

Every file is below 1 MB, so no symbol count was cut.

7.2 Sample file
---------------

Each ``.hex`` file opens with three comment lines starting with ``//`` and
then holds one line per adc_dco period. A line is six hexadecimal digits,
IIIQQQ, which are I and then Q as 12-bit two's complement (``fff`` is -1).
``$readmemh`` into a 24-bit array reads the file as it is, comments included.
I goes on the lanes for the rising edge of adc_dco and Q for the following
falling edge. After the last line the testbench drives zero words, and the
expected figures assume it.

7.3 Parameter file
------------------

Each ``.txt`` file opens with three comment lines starting with ``#`` and then
holds one key and its value per line. The keys are listed below.

========================== ======================================================
Key                        Value
========================== ======================================================
standard                   dvbt or dab
lead_in_symbols            DAB data symbols ahead of the null symbol
constellation, code_rate   DVB-T constellation (qpsk, 16qam, 64qam) and rate
guard, first_symbol,       DVB-T guard interval, frame symbol of the first symbol,
frame, symbols             frame number, symbol count
mode_register              MODE value for the case, with DC_ENABLE set
adc_rate_hz, conv_clock_hz adc_dco and conv_clk frequencies
samples                    Lines of samples in the ``.hex`` file
level_dbfs, snr_db, seed   Donor level, noise and generator seed
null_samples_*,            DAB null symbol in OFDM samples, ADC samples and
null_cycles                core_clk cycles
symbol_samples_ofdm,       Symbol length in OFDM samples, ADC samples and
symbol_samples_adc,        core_clk cycles
symbol_cycles
busiest_symbol_cycles      End of the busiest symbol's last step (section 4);
                           the DAB figure is the model's count
repeat_latency_ns          Repeat latency of section 2.2
model_label_errors         DVB-T label errors per symbol in the model, over the
                           symbol's data carriers, every symbol decoded
model_dqpsk_errors         DAB DQPSK decision errors per data symbol in the model
model_residual_power       DVB-T RESIDUAL_POWER of each symbol of the
                           testbench's loop (section 7.4)
model_feedback_rising,     RESIDUAL_POWER of the feedback run with the taps at
model_feedback_settled     zero, largest while TX_GAIN rises and mean once it
                           has settled (section 7.4, 64-QAM case only)
========================== ======================================================

In the model the first three DVB-T symbols carry label errors (1,352, 974 and
563 for case a) until four pilot passes have filled the grid, and the fourth
a few more from the decoder's start. From the fifth symbol on both DVB-T
cases decode without a label error.

7.4 Residual power
------------------

The expected RESIDUAL_POWER values are formed the way the residual pass
forms the register. The residual is taken against the estimate smoothed by a
17-point boxcar on the pilot grid, with the re-encoder restarted in every
symbol. Each part of the residual, on the chip's spectrum scale, gives the
power input min(255, floor(3 abs(E) / 32)), and the register holds the sum of
p^2 + p over both parts of the 1,688 counted carriers, shifted right by 4.

A testbench loop repeats the first 8 symbols of the 64-QAM case and the first
4 of the QPSK case. The model runs the loop twice and keeps the second pass,
in which the pilot grid is full from the first symbol on. The values vary by
a factor of three across the loop, because the restarted re-encoder gets the
first trellis steps of a symbol wrong and the number of labels that this
spoils depends on the data. Without the restart the 64-QAM residual lies
between 2,300 and 2,660 in every symbol but the first of the loop, whose
encoder state the loop breaks.

The feedback values come from the closed loop of section 5 with the
testbench's path (gain 0.3, loop delay 37.2 samples, eight taps from lag 33),
the taps held at zero and TX_GAIN raised by 128 per symbol. The chip locks
about 4.5 symbols into the case and the testbench raises TX_GAIN one and two
symbol periods after lock, in the middle of a symbol. The model steps the
gain only at a boundary, so it is run with the first step at symbol 5 and at
symbol 6. model_feedback_rising is the largest value of both runs over the
four symbols after the first step, and model_feedback_settled the mean from
then on. The model's donor is its own random signal with the case's seed, not
the case file.

8 Not Modelled
==============

The model leaves out the items below, and none of its figures cover them.

- Cycle timing. Registers, FIFOs, synchronisers and pads appear only as the
  counted estimates of section 2.2, and the schedule of section 4 is counted,
  not simulated. The label-write hold on a buffer collision is not modelled.
- Accumulator widths inside the halfbands, the canceller and the transform
  butterfly. Stages round and saturate at their outputs only, and DC removal
  runs in floating point.
- The Viterbi decoder's 8-bit modulo path metrics and the order of accesses
  to the two decision macros, which is taken as a capacity of two per cycle.
- The outer Reed-Solomon code, outer interleaver and energy dispersal, for
  which random bits stand. TPS is transmitted but never decoded.
- The DAB phase-reference values of the standard. The model uses fixed
  pseudo-random quarter-turn phases, because the chip never reads them. DAB
  frequency and time interleaving and the FIC are absent.
- Frequency error correction and the afc_out loop. The correlator estimates
  the error, but the stimulus has none and nothing is derotated. Timing is
  found once and not tracked.
- Multipath and Doppler on the donor, the zero-order hold and analogue
  filters of the converters, and converter nonlinearity. The feedback path is
  one flat path with a fractional delay.
- The data pass on even symbols alone. The model decodes every symbol and
  shows the even-only decoder only in section 3.4.
- Resets, scan, the SPI registers and clock-domain behaviour.
- The chip's capture scale. The chip captures in path LSB, two to an ADC
  LSB, so its spectrum words are twice the model's and its forward transform
  runs at the +6 dB level of section 3.2. Only the residual product is taken
  to the chip's scale (section 2.3), so that the correlation and the tap step
  match the chip.
