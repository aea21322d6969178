=====================================
Demodulator and Symbol Sequencer
=====================================

1. Function
===========

The demodulator runs on the ungated core clock. It writes the capture stream
into the capture buffer, finds the symbol timing and the frequency error with
the guard-interval correlator, rotates the three symbol buffers and schedules
the transforms, the residual pass and the lag reads. After each forward
transform it updates the pilot-grid channel estimates and then runs either the
DVB-T data pass, which feeds soft bits to the regenerator, or the DAB carrier
pass, which writes the carriers' quarter turns as labels itself.

The submodules are listed below.

=============================  ==================================================
Module                         Contents
=============================  ==================================================
``demod_capture``              Capture writer, sign and full-precision guard
                               correlation, acquisition, CORDIC frequency error
``demod_sequencer``            Rotation, symbol tags, transform schedule, passes,
                               lock state, busiest-symbol measurement
``demod_channel_estimator``    Scattered-pilot phase search, gain exponent,
                               pilot-grid update
``demod_carrier_pass``         Issue control, output FIFO, DAB channel update
``demod_position``             Coded-bit to carrier and label-bit order
``demod_equalizer``            Interpolation, gain scaling, carrier products
``demod_soft_demapper``        Max-log soft bits weighted by the channel power
``demod_dqpsk``                Quarter-turn slicer, phase reference table and
                               entry turn
``carrier_map``                Carrier types (shared with the adaptation unit)
=============================  ==================================================

2. Ports
========

The ports are those that the core connects. Every output is driven straight
from a register. The configuration inputs (dab_mode, guard, constellation,
acquire and adapt_enable) and demod_read_data are registered on arrival, so a
configuration change takes effect one cycle later. channel_read_data is loaded
only in the cycle after a read and holds across writes.

===========================  ======  ========  ==================================================
Port                         Dir     Width     Description
===========================  ======  ========  ==================================================
clk, rst_n                   in      1         Core clock, asynchronous active-low reset
scan_en                      in      1         Holds the channel memory idle
dab_mode                     in      1         1 selects DAB Mode I
guard                        in      2         DVB-T guard code (MODE register)
constellation                in      2         QAM_4, QAM_16 or QAM_64
code_rate                    in      3         Not used by the demodulator
acquire                      in      1         One-cycle pulse, restarts acquisition
adapt_enable                 in      1         Allows adapt_symbol_valid
capture_valid                in      1         One sample per 11.64 (DVB-T) or 51.95 (DAB) cycles
capture_i, capture_q         in      14        Two's complement samples
rotation                     out     2         Capture buffer r; demodulate (r+2) mod 3, adapt (r+1) mod 3
capture_read_*               out     1/11      Correlator reads of the capture buffer
capture_read_data            in      32        Read data, three cycles after the request
capture_write_*              out     1/11/32   Capture writes
demod_read_*                 out     1/11      Reads of the demodulate buffer
demod_read_data              in      32        Read data, three cycles after the request
label_write_*                out     1/11/6/6  DAB label writes (mask 000111)
label_write_ready            in      1         Label write accepted in this cycle
fft_start                    out     1         One-cycle pulse
fft_inverse, fft_target      out     1         Held for the whole transform
fft_done                     in      1         One-cycle pulse at the end of a transform
symbol_boundary              out     1         One-cycle pulse, the cycle in which rotation changes
demod_symbol_phase           out     2         Symbol number mod 4 in the demodulate buffer
adapt_symbol_phase           out     2         Symbol number mod 4 in the adapt buffer
adapt_symbol_valid           out     1         Level, held from one boundary to the next
residual_start, lag_start    out     1         One-cycle pulses
residual_done, adapt_done    in      1         One-cycle pulses
channel_read_*               in      1/9       Adaptation reads of the channel memory
channel_read_data            out     64        Read data, three cycles after the request
soft_valid, soft_ready       out/in  1         Soft-bit handshake
soft_value                   out     5         Signed, -15 to +15, positive favours 0
soft_first, soft_last        out     1         First and last coded bit of the symbol
regen_done                   in      1         Regenerator finished its label writes
locked                       out     1         Level
lock_event, unlock_event     out     1         One-cycle pulses
frequency_error              out     16        Signed, LSB 2^-15 of the carrier spacing
symbol_cycles_last, _max     out     16        Busiest-step measurement, saturating
symbol_count                 out     16        Boundaries since lock, saturating
===========================  ======  ========  ==================================================

3. Numeric Formats
==================

The forward transform halves on five of its eleven stages, so a carrier leaves
it at 64 times its amplitude in the time-domain sum (a capture of 1,000 rms
gives data carriers of about 1,560 rms). The demodulator therefore scales by a
right shift, the gain exponent e. The formats below are used inside the unit
and in the channel memory.

=============================  ================================================
Quantity                       Format
=============================  ================================================
Captured sample                13-bit two's complement, saturated from 14 bits
Acquisition label              Label bits [1:0] and [3:2], sign-sign product of
                               r[n] and r[n-2048] (I and Q), each -1, 0 or +1
Carrier level                  max(\|I\|, \|Q\|) + min(\|I\|, \|Q\|) / 2
Gain exponent e                0 to 7, set by the phase search once per lock
DVB-T channel memory entry     4H >> e = 3 (1 - 2 w_k) C >> e, saturated to 10 bits
DAB channel memory entry       C (-j)^q >> e, the carrier's channel turned by
                               the symbol's parity, saturated to 10 bits
Entry packing                  I [19:10], Q [9:0]; entry n in bits 20n+19 to 20n
Equalizer operands             floor(x + 1/2) of x = 3C / 2^(e+2) and of 3H' / 16
                               (DVB-T) or 3S / 4 (DAB), saturated to -127..+127
frequency_error                angle(sum r[n] r*[n-2048]) / 2 pi, times 2^15
=============================  ================================================

Here H' is the interpolated entry triple, so both equalizer operands sit at
3/4 of the carrier level divided by 2^e. The phase search sums the carrier
level by grid phase g mod 4 and takes the largest sum, over about 2^7 boosted
pilots in DVB-T and about 2^7 carriers in DAB. It picks e so that this sum lies
between 1.5 x 2^12 and 1.5 x 2^13 (half that in DAB, whose carriers are not
boosted). A nominal \|H\| then gives operands of 25 to
51, which leaves twice that for the peaks of a selective channel.

4. Acquisition and Tracking
===========================

4.1 Acquisition
---------------

During acquisition the capture buffer is a circular delay line. Sample n reads
address n mod 2048 (the sample 2,048 earlier), is written back there with its
sign-sign product in the label field, and the address then advances. Address
(n - G) mod 2048 is read as well, to remove the product that leaves the window.
The window sum P of length G gives the metric \|Re P\| + \|Im P\|, whose peak
marks the last sample of a symbol. The peak of a search window is the first
sample at which the metric reaches its largest value in that window. The
metric is registered, so the compare at each sample sees the sum of the sample
before, and the recorded peak position is that of the sample after the
maximum. After 2,048 samples of fill (with zero labels) and G samples of
warm-up, the DVB-T search takes the peak of two windows of 2,048 + G samples
and accepts them when the positions agree within one sample and both metrics
reach G/2. Otherwise the later window is compared with the next one, one
symbol period at a time, so the time to LOCK is not bounded. Of two positions
one sample apart the later is used.

DAB searches for the null symbol first. A 256-sample block whose sum of
\|I\| + \|Q\| falls below 1/8 of the larger of the two blocks before it starts
the null, and a block above four times the null block ends it. Eight windows
of 2,552 samples follow, the first ending inside the phase reference symbol and
the others inside the seven data symbols after it. Each window's peak
position is taken as in DVB-T, each peak must reach G/2, or the search
returns to the null, and the eight positions are averaged and rounded to the
nearest sample. The block that
straddles the start of the null can hold too little signal for the 1/8 test
against the first null block, because at 30 dB SNR a null block still holds
about 1/28 of a signal block, so the block before it is compared as well.

Capture then waits for the next recorded peak position less G/8 + 1 samples
in DVB-T, or less G/8 samples in DAB, and starts tracking with the following
sample. The transform window therefore begins G/8 samples inside the guard
that the peak marks, so that echoes later than the main path do not pull the
next symbol into the transform. The advance appears as a linear phase across
the carriers, which the channel estimate absorbs. The first tracked DAB
symbol is symbol 10 of the frame.

The top of the sign metric is flat over several samples, because the
decimation filters spread the edges of each symbol and sign products near
them still agree by chance. The first maximum of one window is therefore
early by about one sample on average, and noise can lift any sample of the
top above the others, so on some symbols it lies many samples early and on a
few several samples late. DVB-T counters this by asking two windows to agree
within one sample. DAB averages eight windows and takes the sample after the
mean of their first maxima as the symbol's last sample, which removes the
mean error and divides the spread by about three. A window that starts about
seven samples late loses the donor from the DAB residual (Design
Specification, section 3.5), and a single window lands that late on some
noise draws. Averaging costs seven symbol periods of acquisition time.

The error of the window start against the start exactly G/8 inside the guard
is given below, from ``python3 -m model.acquisition``, which runs the capture
writer's search on the reference model's capture. Each case was drawn with
250 noise draws at 30 dB SNR, each at the four decimation phases, and the
search started at a random sample ahead of the first symbol and at a random
phase of the 256-sample block grid. The exact start is taken from the phase
slope of the transform of a noiseless symbol against its sent carriers. The
search rows are those acquisitions. The one-window rows give the error that
the first maximum of a single window around each symbol's end would give,
from every symbol of the same draws. A positive error is a late window.

==============================  ==========  ======  ==========  ======  ==================
Case                            Kind        Count   Mean        RMS     Range
                                                    (samples)           (samples)
==============================  ==========  ======  ==========  ======  ==================
DVB-T 64-QAM 7/8, guard 1/8     Search      1,000   -0.15       1.06    -7.75 to +2.00
DVB-T 64-QAM 7/8, guard 1/8     One window  14,000  -0.87       2.04    -19.00 to +11.00
DVB-T 64-QAM 5/6, guard 1/8     Search      1,000   -0.10       0.93    -4.00 to +2.00
DVB-T 64-QAM 5/6, guard 1/8     One window  14,000  -0.84       2.00    -17.50 to +11.50
DVB-T QPSK 1/2, guard 1/32      Search      1,000   -0.26       1.06    -6.25 to +1.75
DVB-T QPSK 1/2, guard 1/32      One window  14,000  -1.03       2.16    -21.50 to +15.50
DAB Mode I                      Search      1,000   +0.17       0.75    -2.75 to +2.25
DAB Mode I                      One window  11,000  +0.11       1.86    -16.00 to +9.00
==============================  ==========  ======  ==========  ======  ==================

Every search found its window. The DVB-T search is late by at most two
samples, because its two peaks must agree, and its early tail leaves the
window further inside the guard, which the channel estimate absorbs as a
phase slope. The one-window rows are what a search of one window would give.

The range holds without the repeater's own echo on the capture (Interface
Specification, section 4.4). The capture samples lie at an unknown fraction
of a sample from the transmitted ones, so even an exact search leaves the window up to half a
sample from G/8 inside the guard. The DAB residual floor depends on the
window start to a fraction of a sample (Design Specification, section 3.5),
closer than the acquisition can place it.

4.2 Tracking
------------

Each symbol starts at address 2,048 - G, so the guard samples land on the
addresses of the last G useful samples. Before each of those useful samples is
written, its address is read (three cycles of read latency, the write seven
cycles after the read) and the product with the guard sample is accumulated as
a sign-sign sum and in full precision (the upper 7 bits of each operand, 23-bit
sums). The first G/8 of these products are left out of the full-precision sums,
because the advanced window puts the end of the previous symbol there. A symbol
whose sign-sign metric is below G/2 counts as bad, and four bad symbols in a row
assert timing_lost, return to acquisition and, if locked, give unlock_event.
The DAB null symbol (2,656 samples, captured with a 608-sample guard) is not
checked. Timing drift is not tracked.

After the last sample of a symbol the two correlation registers are rotated
into the right half plane and halved until both fit in 14 bits (at most nine
cycles). A CORDIC of 14 vectoring steps then runs bit-serially on two 17-bit
shift registers, one bit per cycle and 17 cycles per step (238 cycles), and
gives frequency_error. The shifted operand of step i is a tap at position i of
the other register, so no barrel shifter is needed. The first correlated sample
of the next symbol reloads the sums, at least 2,048 samples later. The estimate of a single symbol spreads
by about +-25 LSB at G = 256 and up to +-150 LSB at G = 64, which is the
quantization of the 7-bit operands, so the AFC loop must average over several
symbols.

The per-sample sequence is listed below, in cycles after capture_valid.

=====  ==========================================================
Cycle  Action
=====  ==========================================================
1      Read of the write address (old sample) at the port
2      Read of the write address minus G (acquisition only)
4, 5   Read data returned
6      Sign-sign product, window sums
7-10   Full-precision products and sums
8      Capture write at the port
10     Tracking address advance; CORDIC start after the last sample
=====  ==========================================================

The requests are decided one cycle before they appear at the port, and the
multiplier operands are selected one step ahead into registers.

4.3 Scattered-pilot phase
-------------------------

The first forward transform after timing is found is followed by the phase
search. It reads the 569 grid carriers k = 3g (continual pilots excluded) and
sums the carrier level by g mod 4. The largest sum gives the symbol's phase
l mod 4, because the boosted scattered pilots sit at k mod 12 = 3 (l mod 4).
The level max + min/2 is used rather than \|I\| + \|Q\|, because the latter
rates a QPSK carrier on a channel of phase near 0 above a boosted pilot, and
the search then fails. The sequencer sets the demodulate and capture phases
from the result, asserts locked and gives lock_event. Reception can therefore
lock on any symbol of the frame. In DAB the same pass only sets the gain
exponent.

5. Symbol Sequencer
===================

5.1 Schedule
------------

Each symbol_end from the capture writer is a boundary. The sequencer
advances rotation and the buffer tags (valid, phase, frame index, labelled)
and then drives the period as follows.

=============================================  ==========================================
Event                                          Action
=============================================  ==========================================
Boundary, demodulate symbol valid              fft_start, forward, target 0
                                               (not for the DAB null symbol)
Boundary, adapt_symbol_valid                   residual_start; channel memory lent
Forward done and residual_done seen            Phase search (not locked), else pilot pass
                                               (DVB-T) or carrier pass (DAB)
Pilot pass done, even symbol, grid filled      Data pass (soft bits to the regenerator)
Forward done, residual done,                   fft_start, inverse, target 1
adapt_symbol_valid
Inverse done                                   lag_start
=============================================  ==========================================

symbol_boundary is asserted after the last capture write of the symbol has
landed. adapt_symbol_valid is set at a boundary when the symbol that moves
into the adapt buffer was labelled (DVB-T: the regenerator reported regen_done;
DAB: the carrier pass ran on a data symbol with a valid phase reference),
locked is high and adapt_enable is set.

The steps of the busiest DVB-T period at 64-QAM rate 7/8 are listed below in
cycles from the boundary. The figures do not depend on the guard interval.

=============================  ==========
Step                           Cycles
=============================  ==========
Forward transform done         11,344
Pilot pass done                12,078
Last soft value                22,304
regen_done                     22,910
=============================  ==========

The period that carries the inverse transform ends with adapt_done at 22,792
cycles, when the residual pass takes 2,100 cycles. At QPSK rate 1/2 the last
soft value leaves at 15,257 cycles. In DAB the carrier pass takes 3,083 cycles
after the forward transform.

5.2 DVB-T data pass on even symbols only
----------------------------------------

The data pass and the label writes run only on symbols with an even number
(l mod 2 = 0). On these symbols the symbol interleaver maps word q to data
carrier H(q), which a sequential generator can produce. The odd-symbol rule
places word H(q) on carrier q, and reading words in order would need H^-1 as a
table (about 2,100 cells as logic, or 16,632 bits, more than the 14,528 free
bits of the channel memory).

The decision has the following costs.

* Only every second symbol is labelled, so the canceller trains on half the
  symbols and adapt_symbol_valid is set in every second period.
* The decoder sees only even symbols, so its path metrics at the start of each
  one come from the symbol two periods earlier, and the encoder state at the
  start of the symbol is unknown. Labels of about the first 96 coded bits can
  be wrong for this reason (section 12).
* Odd symbols still pass through the forward transform and the pilot pass,
  because the pilot grid needs all four phases.

The data pass also waits until four pilot passes have filled the grid after
lock.

5.3 Busiest-symbol measurement
------------------------------

A counter starts at 1 in the boundary cycle. Each fft_done, residual_done,
adapt_done, regen_done, DAB carrier pass completion and final pilot pass records the
counter. When no step is open, symbol_cycles_last takes the last recorded value
and symbol_cycles_max keeps the largest since reset. A step still open at the
next boundary sets both to 65,535. The busiest period (section 5.1) ends at
22,910 cycles, 1,668 cycles inside the shortest DVB-T symbol of 24,578 cycles.

6. Pilot Channel Estimator
==========================

The pilot pass walks the 569 grid points g (k = 3g) and reads the scattered
pilots of the symbol's phase (g mod 4 = l mod 4) and the 45 continual pilots
(every continual pilot lies on the grid). The pilot PRBS w_k is stepped three
bits per grid point along the walk, rather than looked up by carrier. The pass
stores 4H = 3 (1 - 2 w_k) C >> e at entry g mod 2 of word g/2 and, for even
g > 0, at entry 2 of word g/2 - 1, with bit-masked writes. Each grid point holds
its newest pilot, so the grid combines the last four symbols. This update is a
single assignment in ``demod_channel_estimator`` (labelled "Estimate update")
so that a time or frequency smoothing step can be inserted there. A pass takes
569 cycles plus one per two-word pilot and nine cycles of drain. The buffer
request and its data are registered at the unit boundary, so the data of a
read arrives five cycles after the walk issues it. In the phase search the
carrier level is registered before it is added to its phase sum.

7. Data Pass
============

7.1 Order and positions
-----------------------

Coded bits are produced in the order of the encoder output. For coded bit
x(v t + j) of bit-interleaver block b, the sub-stream is i = demux(j) and the
word is w = 126 b + (t - offset_i) mod 126 (EN 300 744, 4.3.4.1). The carrier is
data carrier H(w) (4.3.4.2, even symbols), converted to k by a per-phase table
of k - c for phases 0 and 2, then bin (k - 852) mod 2048 and the bit-reversed
buffer address. The grid point k / 3 and the weight k mod 3 come from a
bit-by-bit division by three. The label bit is i.

Because the offsets are whole chunks of 21 words, each sub-stream walks one
chunk at a time, and one pointer per sub-stream continues from one chunk into
the next. Chunk starts are needed only in the first word round of a block, and
chunk 0 once more when a sub-stream wraps to it. A look-ahead generator walks
the next block and writes its chunk starts over the current ones once that
first round is over, so one set of five chunk starts and two block starts is
kept. The generator needs about 130 cycles after data_start before the first
read.

7.2 Equalizer and soft demapper
-------------------------------

For each coded bit the buffer word and the channel word (both neighbours of the
carrier) are read in the same cycle. The equalizer forms 3H' = (3 - r) H0 + r H1
(r = k mod 3), which is exact, and 3C, and scales both to eight bits (section
3). Two 8 x 8 products give Z = C conj(H) (the real part for even i, the
imaginary part for odd i), and two 7-bit squares give \|H\|^2. The soft value is
then the max-log metric in units of \|H\|^2, which weights each bit by the
channel power.

The metric for each bit index is given below (x stands for Re Z or Im Z, T is
0.6325 \|H\|^2 for 16-QAM and 0.6172 \|H\|^2 for 64-QAM).

==========================  =========================  ============
Bits                        Metric                     Shift
==========================  =========================  ============
y0, y1                      x                          7, 6, 5
y2, y3 (16- and 64-QAM)     \|x\| - T                  6, 5
y4, y5 (64-QAM)             \|\|x\| - T\| - T/2        5
==========================  =========================  ============

The metric is shifted right by 7 (QPSK), 6 (16-QAM) or 5 (64-QAM) and
saturated to -15..+15, so the nearest point of 64-QAM gives 3 to 12 over the
range of nominal operand levels. The mapping follows EN 300 744, 4.3.5 (y0 and
y1 are the signs, y2 and y3 are 1 on the inner levels, y4 and y5 are 1 on
levels 3 and 5).

7.3 Flow control and timing
---------------------------

Buffer and channel reads cannot be stalled, so a read is issued only when the
13-entry output FIFO has room for every result in flight. The latency from a
read to the FIFO is eleven cycles (three of read latency, the request and data
registers at the unit boundary, four equalizer stages and two soft demapper
stages), and one more entry covers the cycle in which the head is taken, so
the pass can issue every cycle. Every channel memory read of the pass is
delayed by two cycles to stay aligned with the buffer data. The DAB
write-backs of section 8 are not delayed, because each one follows the read of
its word by at least nine cycles. The FIFO head moves into an
output register whenever that register is empty or its word is taken, and the
soft and label outputs come from it. The register is not counted in the
credit. At most one coded bit is
issued per cycle. The regenerator stalls the pass through soft_ready, and at
64-QAM rate 7/8 the 9,072 coded bits take 10,222 cycles.

8. DAB Carrier Pass
===================

The pass walks the 1,536 carriers in index order c (k = c - 768 below the
centre, c - 767 above), three to a channel-memory word. Each carrier is issued
twice, and the same two multipliers give Re D and then Im D of D = a conj(b),
where b comes from the stored entry S of the carrier. In each group of three
the word is read once, with the first request. The channel read data register
loads only in the cycle after a read, so the word stays in place for all six
requests.

The quarter turn q, the entry written back, the label and the frame parity f
follow the Design Specification, section 3.5. On the phase reference symbol
q comes from the table of section 3.5.1: a counter of 32-carrier runs selects
the row i and offset n, and h[i][c mod 16] is added to n modulo 4. On a data
symbol q is the quadrant of D, from the signs of Re D and Im D, plus f. The
entry written back is sat10(C >> e) turned by (-j)^q, a swap and negation of
its two parts. Labels leave the FIFO in carrier order, so their address comes
from a counter. The phase reference symbol is written with bit 2 cleared, and
the null symbol is not processed.

The stages of one carrier are listed below in cycles after its first request
(t). The value V = sat10(C >> e) is formed from the buffer word at the
equalizer input and passes through four registers, so that it meets the
imaginary part of D. The slicer in ``demod_dqpsk`` counts the carriers it
receives. Bits 10 to 5 of the count give the run s and bits 3 to 0 the column
of h, and the table is logic. The slicer registers the label, the turned entry
and its position in the word, and holds the entry until the next carrier.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
t      Real request, buffer read and, for the first carrier of a group,
       the channel read
t+1    Imaginary request
t+5    Buffer word at the equalizer input, V formed
t+9    Re D at the equalizer output, its sign registered
t+10   Im D, quarter turn q and the turned entry
t+11   Label pushed into the FIFO, entry write presented at the channel port
t+12   Entry write, when a group's read held the port at t+11
=====  =====================================================================

The entry write goes to the port as soon as the slicer has registered it. A
group's channel read, two cycles behind its first request, takes the port
first, and the write then follows in the next cycle. The next entry arrives
two cycles after the last at the earliest, so one held entry is enough.

The unit keeps two flip-flops for DAB: f, cleared by the phase reference's
pass and toggled at the end of every data symbol's pass, and the reference
valid flag, set by the phase reference's pass. A data symbol's label sets bit
2 on every carrier while the flag is set.

9. Arbitration
==============

The rules for requests that can meet on one resource are listed below.

=====================================  =============================================
Resource                               Rule and outcome
=====================================  =============================================
Channel memory, adaptation and         The passes start only after residual_done, so
demodulator                            between residual_start and residual_done the
                                       adaptation unit is the only user. If the
                                       forward transform ends first, the pass waits.
Channel memory, DAB read and write     Reads only at the first request of a group.
                                       An entry write that meets a read takes the
                                       next cycle, at most one cycle late
                                       (assertion entry_not_lost), and lands at
                                       least nine cycles after the read of its
                                       word.
Channel memory, pilot writes           A pilot with two writes holds the walk one
                                       cycle, so writes never overlap.
Demodulate buffer read port            Phase search, pilot pass and carrier pass
                                       run one after another (assertion
                                       one_buffer_reader).
Label port (DAB)                       A write waits in the output register
                                       while label_write_ready is low.
Capture buffer, read and write of      The read is issued seven cycles before the
one address                            write of the same address.
=====================================  =============================================

10. Reset
=========

rst_n clears every register. After reset the unit is in acquisition (filling
the delay line), unlocked, with rotation 0, no symbol tags valid, the gain
exponent 0, frequency_error 0 and the three measurement outputs 0. The channel
memory keeps its contents, and the first four pilot passes after lock refill
it before any data pass. acquire and timing_lost have the same effect on the
lock state and tags without clearing frequency_error or the measurements.

In DAB, rst_n, the datapath reset, acquire and timing_lost clear the phase
reference flag and f. Until the next phase reference symbol has been
processed, the carrier pass runs and writes entries, but no label sets bit 2,
so no symbol adapts. After acquisition this lasts until the phase reference
of the frame after the one on which reception locked. A change of standard is
made only under the datapath reset, so DVB-T grid contents are never read as
DAB entries.

11. Implemented Clauses
=======================

EN 300 744: 4.3.3 (puncturing, through the regenerator), 4.3.4.1 bit
interleaver with offsets 0, 63, 105, 42, 21 and 84 and the non-hierarchical
demultiplexer, 4.3.4.2 symbol interleaver of the 2k mode for even symbols,
4.3.5 mapping, 4.5 reference signals (PRBS x^11 + x^2 + 1, scattered pilots at
k mod 12 = 3 (l mod 4), continual pilot positions of the 2k mode), 4.6 TPS
carrier positions. TPS is not decoded and hierarchical modes are not supported.
EN 300 401: 14.3.2 (phase reference symbol, tables of h and of mode I), 14.5
(pi/4-DQPSK), the Mode I frame of a null symbol and 76 symbols of 2,552
samples.

12. Limitations
===============

The limitations below are known and are not corrected in the unit.

* Odd DVB-T symbols are neither decoded nor labelled (section 5.2).
* Labels of about the first 96 coded bits of a symbol can be wrong, because
  the decoder starts from the path metrics of the previous labelled symbol. The
  last 48 or so can be wrong, because the traceback at the symbol end is
  truncated from the best state.
* The demodulator does not correct the carrier frequency. The grid holds
  pilots up to three symbols old, so a residual offset rotates the estimate
  (0.02 rad per symbol at 0.003 of the carrier spacing and guard 1/8) and
  costs raw bit errors at 64-QAM until the AFC loop removes it.
* The channel estimate has no time or frequency smoothing, and the FFT window
  is not moved after acquisition, so timing drift is not followed.
* The gain exponent is set once per lock, so a level change of more than about
  a factor of two after lock moves the operands out of their range until
  acquire or timing_lost.
* frequency_error spreads from symbol to symbol by the amounts in section 4.2.
* The DVB-T channel memory holds 4H >> e and the DAB memory C (-j)^q >> e. A
  reader of the channel memory (the residual pass) must use the same scale and
  the same e.
* A DAB decision error leaves its carrier's rebuilt phase a quarter turn off
  until the next phase reference, so that carrier gives a wrong residual sign
  for the rest of the frame (Design Specification, section 3.5).
