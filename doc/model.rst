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
``dab.py``               DAB Mode I symbols, phase reference tables, slicing
``fec.py``               K=7 code, puncturing, Viterbi decoder with block traceback
``transform.py``         Fixed-point radix-2 transform of the engine
``ofdm.py``              OFDM modulation at the ADC rate, noise, fractional delay
``signals.py``           Donor signals at -12 dBFS
``repeat_path.py``       DC removal, halfbands, canceller, DAC, latency, closed loop
``receiver.py``          Correlator, channel estimate, demodulation, residual, update
``acquisition.py``       Capture writer's search and its transform window error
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
``python3 -m model.selftest``       32 self-checks, ends with "N passed,     65 s
                                    N failed", exit 1 on a failure
``python3 -m model.make_vectors``   Rewrites ``tests/cases/``                43 s
``python3 -m model.figures``        All figures of sections 2 to 5           2 min 40 s
``python3 -m model.figures NAME``   One of latency, transform, depth,        0.2 s to
                                    position, cycles, convergence, step      1 min 20 s
``python3 -m model.cases``          All cases of section 6                   12 min
``python3 -m model.cases NAME``     One of absorption, outside,              17 s to
                                    outside_dvbt, sequencer, restart,        5 min 15 s
                                    twopath, spread, edges
``python3 -m model.acquisition``    Window start error of the search over    25 min on 5
                                    noise draws (Demodulator, section 4.1)   processes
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
DC removal                   36.571           8.192            dc += 2^-12 (x - dc), y = x - dc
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
DAB channel filter             none                278.7     18.8      ns
27-tap interpolator            710.9     75.2      bypassed            ns
Output FIFO, 2 samples held    109.4     27.3      488.3     122.1     ns
7-tap interpolator             82.0      27.3      366.2     122.1     ns
Interleave, launch and pads    0.0       32.3      0.0       127.1     ns
Total                          1,695.3   515.1     1,499.4   1,141.3   ns
============================== ========= ========= ========= ========= =========

The repeat latency is therefore 2,210 ns in DVB-T and 2,641 ns in DAB,
against 3,000 ns. The DAB channel filter's exact part is its mean group delay
over the ensemble (1.14 samples at 4.096 MS/s), and its estimate two core_clk
cycles. The filter lies ahead of the transmitted-signal history, so the loop
delay that the taps see leaves it out (2,343 ns without the air path). The sample-rate model itself, without the DAB channel filter, delays a
band-limited signal by 55.000 ADC samples in DVB-T and 5.001 in DAB, as
expected, because it indexes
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
from bin (k - 852) mod 2048 and taken to the chip's 13-bit spectrum word
(section 8). From that word on, the demodulator follows the Design
Specification, Demodulator, sections 3, 4.3, 6 and 7.2, bit for bit. The
gain exponent e comes from the phase search rule on the first symbol
demodulated, and is 5 in every stimulus case. Each pilot is kept in the
channel memory as 4H = 3 (1 - 2 w_k) C >> e, saturated to 10 bits, at grid
point k/3, so the grid holds the newest pilot of the last four symbols. The
equalizer forms 3C and 3H' = (3 - r) H0 + r H1, rounds both to 8-bit operands,
and the soft demapper forms the max-log metric in units of \|H\|^2, shifts
it by 7, 6 or 5 and saturates it to -15..+15. The thresholds T are
\|H\|^2 >> 1 + \|H\|^2 >> 3 plus (16-QAM) or minus (64-QAM) \|H\|^2 >> 7,
which the specification gives only as 0.6325 and 0.6172 of \|H\|^2. The
depuncturer halves each value with an arithmetic shift and limits it to
-7..+7, so a QPSK carrier at the nominal level gives +3 and -4. Symbol and
bit deinterleaving, depuncturing and the decoder follow. The transform
window starts G/8 samples inside the guard (Demodulator, section 4.1), and
the closed loop of sections 5 and 6 keeps its own window 3 samples inside.
The figures of sections 5 and 6 were taken with the earlier floating-point
soft values and have not been run again.

As in the chip, only even symbols are decoded and labelled, and the decoder's
path metrics run on from the even symbol before. Odd symbols pass through the
pilot pass alone. The decoder follows the Design Specification, Viterbi
Decoder: a regular pass traces back 288 steps from state 0 and keeps its
lowest 192 bits (depth 96), and the rest of a symbol is traced back from the
best state at its last step. The decoded bits are re-encoded from the state
in which the decoded path enters the symbol's first step, re-punctured,
re-interleaved and re-mapped into the labels. Two options serve the studies.
``encoder_restart`` starts the re-encoder from the zero state in every
symbol, as the regenerator did before it took the start state from the
decoder. ``ideal`` decodes every symbol with a depth of 128 and regular
passes from the best state (section 3.3).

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
96 leaves 4 to 7% more errors (the statistical spread is about 2%). The table
was taken with regular passes from the best state. The specification keeps a
depth of 96 with regular passes from state 0, and the model's decoder follows
it. The study decoder remains as ``fec.IDEAL_DEPTH`` with ``best_start``. Run
with ``python3 -m model.figures depth``.

3.4 Label errors against position
---------------------------------

The decoded bit error rate against the trellis step within a symbol is given
below for 64-QAM rate 7/8 at 19 dB, over 192 symbols, for the study decoder
(depth 128, regular passes from the best state). Truncated is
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

The DAB receiver follows the Design Specification, section 3.5, bit for bit
from the 13-bit spectrum word on, with the gain exponent held at 5 (the
model's donor gives carriers of about 1,620 LSB RMS on the chip's scale, so
entries near 50 LSB). The phase reference symbol loads every carrier's
quarter turn from the tables of EN 300 401, section 14.3.2, which ``dab.py``
holds, and each data symbol is sliced against the stored channel. The
channel memory entry, the smoothed estimate T and the residual E' are formed
with the chip's widths, rounding and clipping, and the residual product uses
the chip's sign product. The transform window starts 63 samples (G/8) inside
the guard, as in the chip, because the smoothing derotates exactly that
ramp. Every carrier contributes a product, the 128 at each edge against
their clamped window. The gain exponent is the model's own choice. Because
the capture's sample phase falls half way between two decimated samples,
the model's window starts 62.5 samples inside the guard, half a sample later
than the ramp that the smoothing derotates, which the edge carriers feel
(Design Specification, section 3.5).

The label error count of a DAB symbol compares the differential decision
with the transmitted DQPSK symbol, and the phase error count compares the
rebuilt absolute phase with the transmitted carrier's. The option
``residual_smoothing=False`` forms the residual against the previous symbol
instead, as the chip did before the change.

The stand-in table that the model used before gave the same decisions,
because a differential receiver never reads the reference values, but the
rebuilt phase needs the standard's. The tables are checked by the
properties given in the Design Specification, section 3.5.1, in the
self-check ``test_dab_reference_table``.

4 Symbol Schedule
=================

The busiest DVB-T symbol, one that adapts, is counted below for 64-QAM rate
7/8 with the specification's decoder. The transform takes 11 stages of 1,024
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
Data pass                       11,692    21,679
Label writes, last block        21,679    21,994
Inverse transform               11,495    22,990
Lag reads and tap update        22,990    23,090
=============================== ========= ========

The busiest symbol ends at cycle 23,090, which leaves 3,723 cycles at guard
1/8 (26,813) and 1,488 at guard 1/32 (24,578). The inverse transform, not the
decoder, sets the end. The study decoder's depth of 128 would end the data
pass at 22,319. A DAB symbol (132,584 cycles) ends its last step at 23,090: the residual
pass (4,916 cycles) runs beside the forward transform, the carrier pass ends
at 14,578 and the inverse transform and lag pass follow the forward
transform. Run with ``python3 -m model.figures cycles``.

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
for the specification's residual against the rebuilt phase, with the channel
filter in the loop.

======== ======== ============ ============ ============ ============
Symbol   TX_GAIN  Previous     Previous     Rebuilt      Rebuilt
                  echo (dB)    residual     echo (dB)    residual
                               (dB)                      (dB)
======== ======== ============ ============ ============ ============
10       112      -14.0        -26.5        -15.5        -14.8
20       256      -11.9        -26.9        -15.8        -15.5
40       256      -12.0        -27.0        -19.5        -19.9
80       256      -12.1        -27.0        -24.8        -23.4
120      256      -12.1        -26.9        -26.8        -24.5
150      256      -12.1        -26.9        -26.8        -24.5
======== ======== ============ ============ ============ ============

The run uses 16 taps. Started from the least-squares taps at TX_GAIN 256,
the same adaptation moves the echo to -31.5 dB over 70 symbols (-33.1 dB
without the channel filter), near where the run from zero taps ends. The
echo that remains lies mostly on the 128 carriers at each band edge, whose
clamped windows follow neither the half sample of window offset nor the
curvature of the channel phase. With the edge carriers left out, as the
specification had it before, the run settled near -21 dB, because those
carriers then kept their echo on air.

With the residual against the linearly interpolated estimate (DVB-T) or the
previous symbol (DAB) the canceller does not converge. The echo stays within
3.5 dB of its level without a canceller, and the residual power stays at the
noise floor whatever the echo, so it cannot serve as a status. With the
smoothed residual the DVB-T echo falls to -26 dB in about 55 symbols (14 ms),
and the residual power follows the echo down to its floor near -29 dB. Below
the floor the echo goes on falling, more slowly, because the step shrinks
with the correlation at the tap lags. With the rebuilt phase the DAB echo
falls to -25 dB in about 80 symbols (100 ms). Run with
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
left in the residual. The DAB results are given below for the residual
against the previous symbol and for the specification's residual against the
rebuilt phase and the 256-carrier boxcar, every carrier contributing. The
floor is the residual power without the feedback path.

=============================== ============ ============ ============
Reference used for the residual Echo kept    Correlation  Floor
                                (dB)         peak (dB)    (dB)
=============================== ============ ============ ============
Previous symbol                 -26.2        5.3          -27.0
Rebuilt phase, 256 carriers     0.8          36.8         -24.9
=============================== ============ ============ ============

A static echo is the same in the previous symbol, so the DAB residual against
it keeps only its noise. To show the echo, H must be smoothed across
frequency so that it passes the donor's own delay spread and stops the loop
delay. On the DVB-T pilot grid a boxcar of M points has its first null at
1 / (3 M Df), so 17 points (51 carriers) null 4.45 us and 33 points null
2.24 us. In DAB 256 carriers null 3.9 us. Equalisation keeps the
interpolated estimate, and only the residual pass uses the smoothed one.
Every tap lag must lie beyond the delays that the smoothing passes, or that
tap cannot be observed and drifts. DAB needs an absolute reference to
smooth, because the previous symbol carries its own DQPSK phase, and the
rebuilt phase gives it. With the channel filter in the capture path the
filter's own impulse response, up to 2 us long, showed in the correlation at
lags of 1.5 to 3.4 us (up to 21.6 dB above the floor) and biased the taps
there, so the capture takes the unfiltered sample instead. Because the
residual and the carriers it is correlated with come from the same capture,
a delay of the capture branch changes no product, and the capture is not
delayed. Run with ``python3 -m model.cases absorption``.

6.2 DAB loop gain outside the ensemble
--------------------------------------

In DAB only the two 7-tap halfbands bound the loop, and the taps 0.488 us
apart give the canceller a response that repeats every 2.048 MHz. Outside
the ensemble the taps fitted over +-768 kHz follow no feedback path, and the
loop delay off the tap grid takes the loop gain there to 3.1 times the path
gain (TAPS 8). The taps are placed at the fixed point of the update over the
1,536 carriers. Because the products correlate the residual with the
unfiltered capture while the taps weight the filtered history, that fixed
point zeroes the correlation of (feedback - taps) times the filter's
response at every tap lag, and the filter's phase, up to 77 degrees at the
ensemble edge, moves it away from the least-squares fit. The loop delay is
swept over the whole tap window at BULK_DELAY 5 of the model (lags 12 to 26
canceller samples for eight taps) in steps of 1/16 of a sample. The worst
loop gain outside the ensemble at a path gain of 1.0 is given below by
offset from the grid, in the inner tap intervals and in the first and last
ones, without and with the channel filter.

====== ========= =========== =========== =========== ===========
Taps   Off the   Inner, no   Inner,      Ends, no    Ends,
       grid      filter      filter      filter      filter
====== ========= =========== =========== =========== ===========
8      0.00      0.744       0.136       0.748       0.136
8      0.25      1.468       0.404       2.570       0.951
8      0.50      2.009       0.532       3.068       1.070
8      0.75      1.388       0.351       1.942       0.645
16     0.00      0.753       0.291       1.865       0.786
16     0.25      4.691       1.638       16.135      6.183
16     0.50      5.890       2.024       16.240      6.112
16     0.75      3.730       1.260       9.052       3.354
====== ========= =========== =========== =========== ===========

Over every loop delay, the worst loop gain with the filter is 1.108 for
eight taps, at a loop delay of 12.81 canceller samples in the first tap
interval, so a path gain of 0.90 takes it to one and 0.451 to 0.5, the
specification's margin. Sixteen taps reach 6.657 there (path gain 0.15 for
one). The least-squares fit of the earlier table gave 0.830 for eight taps
over the whole window, and turning each product back by the filter's phase
gives 0.852 (path gain 0.59 for 0.5). Near 950 kHz, where the worst loop
gain lies, the filter attenuates by about 6 dB. A time-domain run with white
noise through the loop at that loop delay and a path gain of 0.45, with the
same taps, gives +4.8 dB near 949 kHz against +4.6 dB predicted. A closed
DAB run from zero taps at that delay and path gain (TAPS 8, MU 1) settles
with a loop gain of 0.39 outside the ensemble and an echo of -23.1 dB. Run
with ``python3 -m model.cases outside``.

The filter was designed as the minimum-phase factor of a 17-tap minimax
response to \|F\|^2 (passband to 768 kHz, stopband from 1.05 MHz, stopband
weight 3) and rounded to unity 256, choosing among 4 to 11 taps the shortest
with a ripple below 1 dB whose loop gain stays below 0.5 at a path gain of
1.0 over the inner tap intervals of the least-squares fit. Nine taps give
1.10, with a mean group delay of 0.28 us. Rounding leaves the zero pair at
+-1.565 MHz at a radius of 1.005, just outside the unit circle. The filter
was kept when the whole window lowered the path gain, because its worst
frequency lies only 180 kHz beyond the ensemble edge.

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

6.5 Two-path donor
------------------

The donor of 0.7 at 0 us and 1.0 at 5 us is worked through the closed loop
in both standards, against one path and against 0.7 at 0 us and 1.0 at
0.5 us, with the feedback path of 0.3 at 2.24 us and MU 1. DVB-T runs at guard
1/4 with the window 64 samples (G/8) inside the guard, so that the earlier
path stays inside it. At guard 1/8 with the model's window 3 samples inside,
the timing locks on the stronger later path, the earlier path's next symbol
enters the window and 40% of the labels are wrong. The echo and residual
after settling are given in the Design Specification, section 3.6: the 5 us
path keeps the residual at -3.9 dB (DAB) and -5.9 dB (DVB-T) and the echo
near -14 dB, while the 0.5 us path converges. With the feedback path open,
the 5 us path gives a correlation peak of 16.7 dB (DVB-T) and 15.9 dB (DAB)
at the tap lags, against 4.7 dB and 13.7 dB for one path. The DAB peak of
one path comes from the edge carriers, whose residual keeps the phase slope
of the half sample of window offset. Run with
``python3 -m model.cases twopath``.

6.6 Strength of a second donor path
-----------------------------------

A second donor path 0.5 us after the first, with the feedback path open, is
worked at every DVB-T constellation and code rate (guard 1/4, window 64
samples inside the guard, 30 dB, symbols 5 to 10). The label error rates
are given below for a second path of amplitude 0.3, 0.5, 0.7 and 1.0 against
a first path of 1.0, and for 1.0 against a first path of 0.7.

============= ====== ======= ======= ======= ======= ==========
Constellation Rate   0.3     0.5     0.7     1.0     0.7 first
============= ====== ======= ======= ======= ======= ==========
QPSK          1/2    0.0000  0.0000  0.0000  0.0000  0.0000
QPSK          2/3    0.0000  0.0000  0.0012  0.0039  0.0012
QPSK          3/4    0.0000  0.0000  0.0233  0.0815  0.0220
QPSK          5/6    0.0000  0.0014  0.1335  0.1784  0.1422
QPSK          7/8    0.0000  0.0184  0.1617  0.1883  0.1569
16-QAM        1/2    0.0000  0.0000  0.0000  0.0000  0.0000
16-QAM        2/3    0.0000  0.0000  0.0017  0.0073  0.0023
16-QAM        3/4    0.0000  0.0000  0.0198  0.0614  0.0250
16-QAM        5/6    0.0000  0.0004  0.1283  0.2185  0.1313
16-QAM        7/8    0.0000  0.0032  0.2017  0.2406  0.2019
64-QAM        1/2    0.0000  0.0000  0.0000  0.0011  0.0000
64-QAM        2/3    0.0000  0.0009  0.0029  0.0096  0.0031
64-QAM        3/4    0.0007  0.0008  0.0086  0.0537  0.0116
64-QAM        5/6    0.0006  0.0022  0.0851  0.2197  0.0927
64-QAM        7/8    0.0013  0.0065  0.1869  0.2792  0.1933
============= ====== ======= ======= ======= ======= ==========

The limits of the Design Specification, section 3.6, keep the rate at or
below 1%. Rates 1/2 and 2/3 decode two equal paths, rates 3/4 and 5/6 need
the second path 6 dB weaker, and rate 7/8 needs 6 dB at 16-QAM and 64-QAM
and 10 dB at QPSK. In DAB a second path of 0.7 at 0.5 us gives no DQPSK
decision error, in phase or in antiphase. Two equal paths in antiphase, with
the notch at the centre, give 30.6 wrong decisions per symbol, leave 83 of
the 1,536 carriers turned by the frame's last symbol and raise the residual
to -16.6 dB. Run with ``python3 -m model.cases spread``.

6.7 DAB echo at the band edges
------------------------------

The DAB loop with the feedback path of 0.3 at 2.24 us and MU 1 is run for
160 symbols with every carrier contributing and with carriers 128 to 1,407
alone, and the transform window is moved by whole samples from the model's
own start, which lies half a sample late. The settled echo over symbols 150
to 159, over the ensemble, over +-640 kHz and on the 128 carriers at each
edge, is given in the Design Specification, section 3.5. With the window
within half a sample, every carrier contributing lowers the echo by 3 to
6 dB over the ensemble and by 3 to 8 dB at the edges. With the window 1.5
samples late or more it raises it, because the clamped windows then leave a
phase slope in the edge carriers' residual that correlates with the donor at
the tap lags. Run with ``python3 -m model.cases edges``.

6.8 DVB-T loop gain outside the band
------------------------------------

In DVB-T the canceller's response repeats every 9.142857 MHz, and between the
outermost carrier (3.804 MHz) and 4.571 MHz the halfband stages are all that
bound the loop. The loop gain there is worked as in section 6.2, with the
taps at the fixed point of the update over the 1,688 carriers that give a
product. No filter lies between the products and the taps, so this fixed
point is the least-squares fit. The loop delay is swept over the whole tap
window at BULK_DELAY 21 of the model (the chip's BULK_DELAY 19, lags 22 to 29
for eight taps) in steps of 1/16 of a sample. The worst mismatch in band and
the worst loop gain outside it, at a path gain of 1.0, are given below.

====== ========= =========== =========== =========== ===========
Taps   Off the   Inner, in   Inner,      Ends, in    Ends,
       grid      band        outside     band        outside
====== ========= =========== =========== =========== ===========
8      0.00      0.027       0.794       0.028       0.753
8      0.25      0.149       0.985       0.311       1.448
8      0.50      0.209       0.763       0.377       1.510
8      0.75      0.149       0.985       0.311       1.448
16     0.00      0.026       0.961       0.017       0.770
16     0.25      0.083       2.265       0.210       4.165
16     0.50      0.099       2.678       0.220       5.402
16     0.75      0.083       2.265       0.210       4.165
====== ========= =========== =========== =========== ===========

Over every loop delay, the worst loop gain for eight taps is 1.573, at
4.571 MHz and a loop delay of 28.375 canceller samples in the last tap
interval, mirrored at 22.625 in the first. A path gain of 0.64 takes it to
one and 0.318 to 0.5, and the specification states 0.31. The figures depend
only on where the loop delay lies in the window, and BULK_DELAY 32 of the
model (the testbench's 30) gives the same. Sixteen taps reach 5.410 (path
gain 0.092 for 0.5).

As in section 6.2, the loop gain takes the feedback at each frequency alone.
Near 4.571 MHz the 27-tap interpolator also passes its images at about half
amplitude, and the 27-tap decimator folds them back onto the band. With the
images added the worst loop gain over the window is 1.504, at 28.438
samples, so the stated path gain holds for the sampled loop too. A
time-domain run with white noise through the loop at the worst loop delay and
a path gain of 0.31, with the same taps, gives -3.0 dB near 4,571 kHz against
the open loop, -3.3 dB predicted and -3.2 dB with the images folded back.
The noise falls there, because the loop gain is nearly in antiphase at that
frequency. Run with ``python3 -m model.cases outside_dvbt``.

The testbench's run at this path gain puts the loop delay at 39.5 samples,
half a tap past tap 6 of the window from lag 33, where the loop gain outside
the band is 1.510 (1.491 with the images). Its expected RESIDUAL_POWER values
are worked at that delay and path gain (section 7.4).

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

Every file is below 1 MB, so no symbol count was cut. The DAB file carries
the phase reference of EN 300 401, section 14.3.2, since the tables were
typed into the model. Its expected figures are the model's repeat latency
with the channel filter (2,640.7 ns) and the DAB busiest symbol of 23,090
cycles.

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
model_label_errors         DVB-T label errors of each even symbol in the model,
                           over the symbol's data carriers
model_dqpsk_errors         DAB DQPSK decision errors per data symbol in the model
model_residual_power       DVB-T RESIDUAL_POWER of each symbol of the
                           testbench's loop, 0 for odd symbols (section 7.4)
model_residual_transmitted The same with the transmitted labels in the replica
model_feedback_rising,     RESIDUAL_POWER of the feedback run with the taps at
model_feedback_settled     zero, largest while TX_GAIN rises and mean once it
                           has settled (section 7.4, 64-QAM case only)
largest_feedback_gain      Largest DVB-T feedback path gain (section 6.8)
model_largest_rising,      The same for the feedback run at that path gain
model_largest_settled
========================== ======================================================

In the model the first two even symbols of the 64-QAM cases carry label
errors (1,326 and 590 at rate 7/8) until four pilot passes have filled the
grid. From symbol 4 on, labels are wrong only at a symbol's start, where the
path metrics come from two periods earlier and the start state can be wrong.
Symbols 4 and 6 have 0 and 3 wrong labels at rate 7/8 and 1 and 2 at rate 5/6,
and symbol 4 of the QPSK case has 5.

7.4 Residual power
------------------

The expected RESIDUAL_POWER values follow the residual pass bit for bit
from the spectrum word and the channel memory on (Design Specification,
Adaptation, sections 9.6.3 to 9.6.5). Each channel memory entry is
derotated by the ramp of the G/8 advance, 3g x 2^GUARD in 1/256 of a cycle,
with the rounded quarter-wave table of the constellation. The 17-point
boxcar starts its sum at 24 and is clamped at the band edges, so grid points
0 to 8 share points 0 to 16 and points 560 to 568 share points 552 to 568.
The mean is clipped to 11 bits and rotated back at its own grid point. The
residual E' = 2^4 3C - H3 x takes the pilot values as the sums of shifted
copies of H3 that the unit uses, and each part gives the power input
min(255, \|E'\| >> 9), with a negative part taken as its bit inverse. The
register holds the sum of p^2 + p over both parts of the 1,688 counted
carriers, shifted right by 4. No phase slope is measured, because the window
lies where the ramp assumes it.

A testbench loop repeats the first 8 symbols of the 64-QAM cases and the first
4 of the QPSK case. A first pass through the loop fills the pilot grid. The
testbench's runs lock about 4.5 symbols into the case, and the chip's first
data pass is symbol 6, which its decoder starts from zero path metrics (Design
Specification, Viterbi Decoder, section 9.5.4). The model therefore starts a
new decoder at that loop symbol (6 in the 64-QAM cases, 2 in the QPSK case)
and runs on through one more pass, so each later even symbol is decoded from
the path metrics that the even symbol before it left. Its re-encoder starts in
the state in which the decoded path enters the symbol. Odd symbols are not
labelled and get 0. The values of the even loop symbols are listed below, with
those formed from the transmitted labels.

======================= ====== ===================== ==========================
Case                    Symbol model_residual_power  model_residual_transmitted
======================= ====== ===================== ==========================
``dvbt_64qam_r78_g8``   0      4,745                 4,745
``dvbt_64qam_r78_g8``   2      3,983                 3,735
``dvbt_64qam_r78_g8``   4      4,020                 4,020
``dvbt_64qam_r78_g8``   6      3,113                 3,056
``dvbt_qpsk_r12_g32``   0      4,065                 4,065
``dvbt_qpsk_r12_g32``   2      3,820                 3,820
``dvbt_64qam_r56_g8``   0      10,499                4,490
``dvbt_64qam_r56_g8``   2      4,018                 3,811
``dvbt_64qam_r56_g8``   4      6,329                 6,329
``dvbt_64qam_r56_g8``   6      3,912                 3,912
======================= ====== ===================== ==========================

Loop symbol 0 of the rate 5/6 case enters in a wrong state, and its two wrong
labels more than double the value. The DC removal's corner of 1.42 kHz lies
at a third of the carrier spacing, so the centre carrier (852) and its
neighbours keep a residual of their own that the values include. Carrier 851
is a data carrier like any other, but its residual depends on where the
window starts.

The chip's residual pass was recorded carrier by carrier in a copy of the
testbench with probes on the residual stage (run h_gap, same stimulus). The
chip's transform window starts 1.5 samples later than the model's in the
workload run and 1.75 samples earlier in the guard32 run. The capture's
decimation phase and the acquisition peak leave this offset, because
acquisition accepts two peaks one sample apart (Design Specification,
Demodulator, section 4.1). The results below were found with the model's
window moved to the chip's position by a fractional delay.

======================= ======= =========== =========== ============== ======
Run                     Symbol  Spectrum    Smoothed    RESIDUAL_POWER Ratio
                                difference  estimate    chip, model
                                (dB)        difference
                                            (dB)
======================= ======= =========== =========== ============== ======
test=workload           6       -46.3       -52.3       3,736, 3,794   0.985
test=guard32            6       -46.1       -54.3       4,136, 4,100   1.009
======================= ======= =========== =========== ============== ======

The chip and the model therefore form the same residual, and what is left
between the chip and the values above is the chip's window offset. A window
that is not where the ramp assumes it leaves a phase slope in the estimate,
which the clamped boxcar cannot follow, so the 60 carriers at each band edge
carry most of the difference (464 and 338 against 114 and 88 in symbol 6 of
the workload run).

The bench (run h_model2) gave the values below against these expected
values.

======================= ======= =============== ========= ======
Run                     Symbol  RESIDUAL_POWER  Model     Ratio
======================= ======= =============== ========= ======
test=workload           6       3,736           3,113     1.200
test=workload           8       5,618           4,745     1.184
test=workload           10      4,805           3,983     1.206
test=guard32            6       4,136           3,820     1.083
test=rate56             10      6,475           6,790     0.954
======================= ======= =============== ========= ======

The rate56 model value is loop symbol 2 times the power ratio of 1.69. The
workload run stands near 1.2 because of the window offset, so a seed whose
acquisition peak lands a sample further off can reach the limit of 1.25.

The feedback values come from the closed loop of section 5 with the
testbench's path (gain 0.3, loop delay 37.2 samples, eight taps from lag 33),
the taps held at zero and TX_GAIN raised by 128 per symbol. The chip locks
about 4.5 symbols into the case and the testbench raises TX_GAIN one and two
symbol periods after lock, in the middle of a symbol. The model steps the
gain only at a boundary, so it is run with the first step at symbol 5 and at
symbol 6. model_feedback_rising is the largest value of both runs over the
four symbols after the first step, and model_feedback_settled the mean from
then on. model_largest_rising and model_largest_settled come from the same
runs at the path gain of 0.31 and a loop delay of 39.5 samples (section 6.8).
The model's donor is its own random signal with the case's seed, not the case
file.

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
- DAB frequency and time interleaving and the FIC. Decision errors and the
  quarter turns that they leave until the next phase reference are measured
  only on the two-path donor of section 6.6.
- The chip's DAB acquisition accuracy. The model's window offset of half a
  sample is fixed by its own path, and the echo's dependence on the offset is
  worked only by moving the window (Design Specification, section 3.5).
- Frequency error correction and the afc_out loop. The correlator estimates
  the error, but the stimulus has none and nothing is derotated. Timing is
  found once and not tracked.
- Doppler on the donor, the zero-order hold and analogue filters of the
  converters, and converter nonlinearity. The feedback path is one flat path
  with a fractional delay. Donor multipath is modelled only as fixed paths
  (``donor_paths`` of the closed loop).
- The chip's DVB-T acquisition. The model takes the symbol timing from its
  own correlator and places the window exactly G/8 samples inside the
  guard on its own sample grid, while the chip's window lies where its
  acquisition peak and decimation phase put it (section 7.4).
- Resets, scan, the SPI registers and clock-domain behaviour.
- The chip's capture scale. The chip captures in path LSB, two to an ADC
  LSB, so its spectrum words are twice the model's and its forward transform
  runs at the +6 dB level of section 3.2. The model's spectrum is doubled
  and rounded to the chip's 13-bit word, and the DVB-T demodulator, the
  residual and its product (section 2.3) are formed from that word, so the
  transform's own rounding is the model's.
