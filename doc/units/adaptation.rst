.. ============================================================================
.. adaptation.rst    Adaptation unit section of the specification
.. ============================================================================

9.6 Adaptation
--------------

9.6.1 Function
~~~~~~~~~~~~~~

The adaptation unit trains the canceller from the residual of symbols that the
sequencer selects. It works in two passes over the adapt buffer. The residual
pass runs from the symbol boundary and replaces every bin of the stored
spectrum C[k] by the product csgn(E[k]) conj(C[k]), where E[k] is the residual
against the channel-weighted replica. The replica uses an estimate smoothed
across frequency, because an estimate that follows the feedback echo leaves
almost none of it in the residual (Reference Model, section 6.1). In DVB-T
this is the pilot grid smoothed over 17 points, while equalisation keeps the
interpolated estimate. In DAB it is the channel C/Z that the demodulator
keeps for every carrier, smoothed over 256 carriers and turned by the
carrier's quarter turn (Design Specification, section 3.5). The transform
engine then turns the products into the correlation at every lag.
The lag pass reads the correlation at the lag of each tap, adds the
correlation scaled by the step size to the tap, and writes the result into the
idle bank. This is the sign-error LMS update, in which only the residual is
reduced to its sign. The unit asks the canceller to swap banks at the next
symbol boundary, so the residual of symbol n updates the taps at the boundary
that ends period n+2.

The unit is built from ``adaptation`` (sequencing, addresses, smoothed
estimate, power sum and tap index), ``adapt_residual`` (per-carrier
arithmetic) and ``adapt_tap_update`` (scaled tap step). It uses
``carrier_map`` for the carrier types and generates the pilot PRBS itself, as
described in 9.6.4.

9.6.2 Ports
~~~~~~~~~~~

The ports of ``adaptation`` are listed below. Every output is driven from a
register or from register bits alone, except ``busy``, which is an OR of
registers, and the buffer write outputs, which in DAB select between the
product register and the counter of the bins without a carrier. The
configuration inputs (``dab_mode`` to ``gain_exponent``) and
``symbol_phase`` are registered when a pass starts and are held until it ends.
buffer_read_data, tap_read_i and tap_read_q are registered on arrival, before
any logic uses them.

======================== ===== ====== =========================================
Port                     Dir   Width  Function
======================== ===== ====== =========================================
clk                      in    1      Gated core_clk
rst_n                    in    1      datapath_rst_n
dab_mode                 in    1      MODE.STANDARD
constellation            in    2      MODE.CONSTELLATION
mu                       in    4      CANCEL.MU
bulk_delay               in    5      CANCEL.BULK_DELAY
guard                    in    2      MODE.GUARD
gain_exponent            in    3      Demodulator gain exponent e
symbol_boundary          in    1      Pulse at every symbol boundary
symbol_phase             in    2      Symbol number mod 4 of the adapt buffer
symbol_valid             in    1      Not used
residual_start           in    1      Starts the residual pass
residual_done            out   1      One-cycle pulse at the end of the pass
lag_start                in    1      Starts the lag pass
adapt_done               out   1      One-cycle pulse after the last tap write
busy                     out   1      Clock enable request
buffer_read_enable       out   1      Adapt buffer read, latency 3
buffer_read_address      out   11
buffer_read_data         in    32
buffer_write_enable      out   1      Adapt buffer write, lands one cycle later
buffer_write_address     out   11
buffer_write_data        out   32
channel_read_enable      out   1      Channel memory read, latency 3
channel_read_address     out   9
channel_read_data        in    64
tap_read_index           out   5      Active bank read, latency 1
tap_read_i, tap_read_q   in    16
tap_write_enable         out   1      Idle bank write
tap_write_index          out   5
tap_write_i, tap_write_q out   16
tap_commit               out   1      One-cycle pulse, canceller swaps banks
residual_power           out   32     RESIDUAL_POWER
======================== ===== ====== =========================================

9.6.3 Numeric formats
~~~~~~~~~~~~~~~~~~~~~

The DVB-T replica follows the demodulator's formats (Demodulator, section
3). A channel memory entry M holds 4H / 2^e, where H is the gain that takes a
unit-power point to C, so a data carrier is C = H x / sqrt(L) and a pilot is
C = +-4H/3, with x the EN 300 744 integer coordinates (1, 3, 5, 7 with signs)
and L = 2, 10 and 42 for QPSK, 16-QAM and 64-QAM. The smoothed estimate
(section 9.6.5) is delivered per grid point in LSB of C with four fractional
bits as

    T = 2^4 H' / sqrt(L) = 2^(2+e) M' / sqrt(L)

where M' is the 17-point mean of M and H' the matching mean of H. The gain
exponent is applied in the shift of the rotation back, so the residual stage
does not depend on e. With H3 = 2 T(g) + T(g+1) (or the mirror weights), which
is exactly three times the linear interpolation, the residual is formed as

    E' = 2^4 3C - H3 x = 3 x 2^4 E

with pilots taking x = 4/3 sqrt(L) in integer units. The four fractional bits
are needed at small e, where 64-QAM has T of about 30 LSB of C per unit of x.

The formats inside the unit are listed below for DVB-T.

========================== ============================================= ========
Quantity                   Format                                        Bits
========================== ============================================= ========
Channel entry M            4H >> e, two's complement                     10 + 10
Rotation value W           Table magnitude and sign                      8 + 8
Derotated entry D          (M W) >> 5                                    13 + 13
Running sum S              24 + sum of 17 derotated entries              20 + 20
Rotation operand           S >> 5, clipped                               11 + 11
Smoothed estimate T        (2 (S >> 5) conj(W)) >> (7 + G - e)           20 + 20
H3, interpolated           2 T(g) + T(g+1), exact for 0, 1/3, 2/3        22 + 22
Raised spectrum            3C << 4                                       19
Residual E'                Raised spectrum - H3 x, two's complement      23
Pilot value of x           QPSK 2 - 1/8 + 1/128, 16-QAM 4 + 1/4 - 1/32,
                           64-QAM 8 + 1/2 + 1/8 (error below 0.2%)
Written product            csgn(E) conj(3C) / 8, see below               13 + 13
Power input                min(255, floor(abs(E') / 2^9))                8
Correlation u              Inverse transform of the products, DFT / 2048 13 + 13
Tap step                   u / 2^(MU+1), rounded, see 9.6.6              13 + 13
Tap w                      Two's complement, unity 2^14, saturated       16 + 16
========================== ============================================= ========

The rotation operand is the only stage that saturates. It is clipped to
-1,024 and 1,023, which a part of the derotated mean entry reaches only above
about 590 LSB, or 2.9 times the nominal entry of 200 LSB. \|H3 x\| stays below
2^21 for every entry value and the raised spectrum below 2^18, so E' never
overflows. The initial 24 of the running sum rounds the division by 32 (16)
and offsets the mean truncation of the 17 entries in the window (8).

The product is formed as plus or minus floor((3Ci + 3Cq) / 8) and
floor((3Ci - 3Cq) / 8), and a negated part is the bit inverse, which is one
LSB below the exact negation. csgn(0) is taken as +1. Bins that give no
product are written as 0 in I, Q and label. The scale of the product sets the
scale of the correlation and therefore of the tap step (section 9.6.6).

RESIDUAL_POWER holds the sum over the counted carriers of p_i^2 + p_i + p_q^2 +
p_q, shifted right by 4, where p is the power input of each part. A negative
part enters as its bit inverse, one LSB below its magnitude, before the shift
by 9. The counted carriers are the 1,688 pilots and data carriers of DVB-T,
and in DAB the carriers whose label bit 2 is set (all 1,536 carriers of a
data symbol with a valid phase reference). The power input is 3 abs(E) / 32
in LSB of C for every constellation and gain exponent in both standards, so
the mean of abs(E)^2 over the counted carriers is 1.079 times RESIDUAL_POWER,
in LSB^2 of C. The input saturates at abs(E) of about 2,720 LSB.

The DAB residual E' = 48 C - 3 T j^q, its formats and the smoothed estimate T
are those of the Design Specification, section 3.5. The unit forms them on
the same datapath as in DVB-T, with the following differences.

* The rotation table is the fourth quarter-wave table, 64 sqrt(2) cos(2 pi o
  / 256). The configuration register takes the unused constellation code 3
  while a DAB pass runs, which selects it.
* A derotated entry is the complex product shifted right by 6. The running
  sum starts at 128, so the register holds U + 128, and the rotation back
  takes M from the register itself.
* The scale 2^(e-3) of the rotation back is a right shift of the doubled
  product by 4 - e (e below 4) in the usual stage, and a left shift by e - 4
  (e above 4) with the 20-bit saturation as T is loaded.
* The residual stage takes 3T as the interpolation of weight 0 and X = j^q,
  which lies on one axis, from label bits 1 and 0, so E' uses the DVB-T
  compressor tree unchanged.

9.6.4 Residual pass
~~~~~~~~~~~~~~~~~~~

In DVB-T the pass counts the carrier k from 0 to 2,047, one per cycle, and
reads bin (k + 1,196) mod 2,048 at address bitrev11 of that bin. This visits
the 1,705 carriers in order and then the 343 unused bins. Carrier k = 3g + r
uses the smoothed estimates T(g) and T(g+1) of 9.6.5 with the weights given
by r. The DAB order is given at the end of this section.

The carrier types come from ``carrier_map`` with the latched symbol phase. The
pilot PRBS (x^11 + x^2 + 1, all ones at carrier 0) is stepped once per carrier
alongside the count, which gives the same bit as the map's table at the cost of
eleven flops.

The treatment of each bin is listed below.

=============================== ==================================== ==========
Bin                             Product written                      Counted
=============================== ==================================== ==========
DVB-T data carrier              csgn(E) conj(3C) / 8                 Yes
DVB-T pilot                     Same, with the pilot value of x      Yes
DVB-T TPS carrier, unused bin   0                                    No
DAB, label bit 2 set            csgn(E') conj(3C) / 8                Yes
DAB carrier, label bit 2 clear  0                                    No
DAB, bin without a carrier      0                                    No
=============================== ==================================== ==========

The carrier count starts 27 cycles after residual_start, so that each word
reaches the residual stage from its arrival register when the first two
smoothed estimates are ready. Each word is written back 8 cycles after its
read, so no cycle reads and writes one address. If residual_start is high in
cycle 0, the last product is presented in cycle 2,084 and residual_done and
the new RESIDUAL_POWER appear in cycle 2,089.

In DAB the pass reads carrier c from 0 to 1,535 in frequency order, one every
three cycles, at bin c + 1,280 below the centre and c - 767 above it, and
writes its product back eight cycles after the read. The 512 bins without a
carrier (bin 0 and bins 769 to 1,279) are written with 0 in the cycles
without a product, so that the inverse transform sees no spectrum there. The
DAB pass is given below in cycles, with residual_start high in cycle 0.

==================================================  ===============
Step                                                Cycles
==================================================  ===============
Window warm-up, entries 0 to 255                    5 to 260
Block n (0 to 1,535), rotation back of T(n)         264 + 3n
Buffer read of carrier n                            266 + 3n
Product of carrier n presented                      274 + 3n
Bins without a carrier cleared                      2 to 633
residual_done and the new RESIDUAL_POWER            4,884
==================================================  ===============

The pass ends inside the 4,916 cycles that the schedule allows it beside the
forward transform (Design Specification, section 3.5).

9.6.5 Smoothed estimate
~~~~~~~~~~~~~~~~~~~~~~~

The estimate for the residual is a boxcar of 17 grid points (51 carriers)
centred on grid point g, clamped at the band edges so that points 0 to 8 use
points 0 to 16 and points 560 to 568 use points 552 to 568. The first null of
the boxcar lies at 2,048 / 51 = 40.2 samples (4.4 us), and it passes half of an
echo's amplitude at 22 samples (2.4 us). The length is the localparam BOXCAR.
The Reference Model found 17 points to converge to -26 dB at a loop delay of
4.45 us. A length of 33 would keep echoes down to 1.2 us but would also treat
the donor's own echoes beyond about 1.3 us as feedback.

The transform window starts G/8 samples inside the guard, which turns the
estimate by 2 pi 3g G / (8 x 2,048) per grid point (Demodulator, section 4.1).
A boxcar over that ramp would stop the main path itself, so each entry is
derotated before it is summed and the sum is rotated back at its own grid
point. The ramp is 3g x 2^GUARD in steps of 1/256 of a cycle. Both rotations
use one quarter-wave table of A cos(2 pi o / 256), o = 0 to 64, with
A = sqrt(2^(18+G) / (17 sqrt(L))) and G = 0, 1 and 2 for QPSK, 16-QAM and
64-QAM, so the table also carries the division by 17 and by sqrt(L). G keeps
every table near the full 7-bit range, and the rotation back removes it with
its shift of 7 + G - e. The amplitudes are 104.4, 98.8 and 97.6.

The sum runs as a window over the grid. A warm-up reads words 0 to 8 and adds
points 0 to 16. Frame p then covers grid points 2p and 2p+1 in six cycles. It
adds points 2p+9 and 2p+10 from word p+4, removes points 2p-8 and 2p-7 from
word p-4 (for p from 4 to 279), and rotates back T(2p) and T(2p+1). One
complex multiplier of 11 by 8 bits does the six operations of a frame in
turn. It forms three real products, K1 = Wr (Ar + Ai), K2 = Ar (Wi - Wr) and
K3 = Ai (Wr + Wi), and takes K1 - K3 and K1 + K2 as the real and imaginary
parts. The sums of the table values are formed before the product register. The channel memory is read four times per frame, each word exactly once
for the operation that uses it three cycles later, 1,113 reads per pass. The
memory holds no writes during the pass, so an entry removed from the window
gives exactly the derotated value that was added.

Each operation is registered with its angle and its channel entry before the
table and the multiplier, and the derotated result goes into the sum four
cycles after the operation. A rotation back reads the sum one cycle after its
operation. The operation three cycles before a rotation back is always the
previous rotation back, which adds nothing, so each rotation back sees
exactly the entries of its window.

The DAB estimate smooths the channel memory entries S over a window of 256
carriers, clamped at the band edges (Design Specification, section 3.5). The
sum runs over the entries in frequency order with the same multiplier. The
warm-up adds entries 0 to 255, one a cycle, after four cycles in which its
first reads lead, and one idle cycle follows. Block n then takes three
cycles: slot 0 adds entry n + 128 and slot 1 removes entry n - 128, both only
for n from 128 to 1,407, and slot 2 rotates back T(n). A rotation back sees
the operations up to four cycles before it, which are those of the previous
block, so the entries of block n make the window of carrier n + 1. The idle
cycle keeps the last warm-up entry four cycles ahead of the first rotation
back, so every rotation back can take the sum register itself.

The ramp angle of entry or carrier c is bits 10 to 3 of 63c + 772 modulo
2,048, or of 63c + 835 from carrier 768 on, which equals ((63k + 4) >> 3) mod
256 of the specification. The word of each entry is read four cycles ahead
of its operation, as in DVB-T. The warm-up reads each of words 0 to 85 once,
and each sliding block reads the word of its entering and of its leaving
entry, 2,646 reads in all. The specification's count of one read for every
three entries of each stream would need a second word register, so the unit
reads the word again instead, which costs only memory power.

Every tap lag must lie beyond the delays that the smoothing passes, or that
tap sees little of its echo and drifts. In DVB-T the first tap lag is
BULK_DELAY + 3 samples, so BULK_DELAY must be at least 19. A donor echo later
than about 2.4 us is seen as feedback at its own lag.

9.6.6 Lag pass and tap step
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlation from the inverse transform is u[n] = sum over m of
csgn(e[m + n]) conj(c[m]), so a residual that contains the transmitted signal
delayed by n samples shows at lag n, at address n. Tap k of the canceller
weights tx[n - 3 - D - s k] (Repeat Path, canceller), with s = 1 and
D = BULK_DELAY in DVB-T, and s = 2 and D = 1 + 2 BULK_DELAY[2:0] canceller
samples in DAB. In DAB the capture runs at half the canceller's rate, so every
DAB tap lies on a capture sample. The lag read for tap k is therefore

    n = BULK_DELAY + 3 + k                 (DVB-T)
    n = BULK_DELAY[2:0] + 2 + k            (DAB)

The offsets are the constants DVBT_LAG_OFFSET and DAB_LAG_OFFSET in
``adaptation`` and must match the canceller's pipeline delay.

The pass reads the TAPS lags in consecutive cycles and the active tap two
cycles after each read. If lag_start is high in cycle 0, tap k is written in
cycle 8 + k, adapt_done is high in cycle 24 for 16 taps, and tap_commit is high
in the cycle after the next cycle in which symbol_boundary is high.

Each part of the active tap w moves by the same part of the correlation u at
its lag, scaled by the step size and rounded:

    w' = sat16(w + round(u / 2^(MU + 1)))

u is in LSB of the correlation word and w in LSB of the 16-bit tap (unity
2^14), so the step size is 2^-(MU + 15) of unity per LSB of correlation. The
I part of the tap takes the I part of u and the Q part takes the Q part,
which is the complex update w + mu csgn(e) conj(x). The rounding is to the
nearest integer with ties away from zero, so a correlation that is only noise
gives the taps no drift. The division uses arithmetic shifts and increments
only, and the sum saturates at -32,768 and 32,767. The step is formed in one
cycle and added in the next.

The step for each value of MU is listed below.

========= ============================== ==============================
MU        Step (LSB of tap)              Largest step (LSB of tap)
========= ============================== ==============================
0         round(u / 2)                   2,048
1 to 11   round(u / 2^(MU + 1))          2,048 / 2^MU
12        round(u / 8,192)               1, for u = -4,096 only
13 to 15  0                              0, the taps are held
========= ============================== ==============================

The scale is set by the testbench's feedback case, a path of gain 0.3 from
the DAC pins to the ADC pins with the loop delay on tap 4, and a 64-QAM donor
at -12 dBFS and 30 dB SNR. With the taps at zero the correlation at the loop
delay is about 556 LSB and at the next lag about 276 LSB, so MU 0 moves the
tap at the loop delay by 278 LSB per update, about 7% of its trained value of
about 4,100. Each update is formed from a residual that the previous update
has not yet reached, and the correlation does not fall in proportion to the
tap error near convergence (section 9.6.10). In a simulation of this case
carried on to 40 updates, MU 0 is the largest step that settles without
overshoot, in 17 updates. A step twice as large, round(u), settles in 9
updates and then rings around the solution by about 250 LSB with a period of
six to eight updates.

9.6.7 Gated clock
~~~~~~~~~~~~~~~~~

The unit runs on the clock gate enabled by residual_start, lag_start and busy.
busy is high from the cycle after a start until the cycle in which
residual_done, adapt_done or tap_commit is high, so each pulse returns to 0
under a running clock. Between adapt_done and the commit, busy stays high to
keep the clock for the symbol boundary. When the clock stops, every read and
write enable is 0, and the channel memory is read only while the residual pass
runs (assertion read_only_in_pass).

9.6.8 Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases in which two requests meet are listed below.

====================================== ========================================
Requests                               Outcome
====================================== ========================================
residual_start while a pass runs       Ignored
lag_start while a pass runs            Ignored
residual_start with a commit pending   Accepted, the commit still happens at
                                       the next boundary
symbol_boundary in the cycle of the    The commit waits for the next boundary
last tap write
symbol_boundary during the lag pass    No commit, the commit waits for the
                                       boundary after adapt_done
Read and write of one buffer address   Never in one cycle (8 cycles apart)
====================================== ========================================

9.6.9 Reset
~~~~~~~~~~~

datapath_rst_n clears the unit: the pass in progress is abandoned, a pending
commit is dropped, RESIDUAL_POWER returns to 0 and busy falls. Words already
written stay in the buffer, while the canceller's reset clears both tap banks.
The reset is asserted with the clock gated off, so every register takes its
value asynchronously.

9.6.10 Limitations
~~~~~~~~~~~~~~~~~~

* A DAB residual is formed only for the carriers whose label bit 2 is set,
  so no symbol adapts from acquisition until the next phase reference has
  been processed (Demodulator, section 10). A DQPSK decision error leaves its
  carrier's residual wrong until the next phase reference (Design
  Specification, section 3.5).
* Every DAB tap lag must lie beyond the delays that the 256-carrier window
  passes, or that tap sees little of its echo and drifts (Design
  Specification, section 3.5).
* The DAB estimate is also rotated by the nominal ramp. Its window spans 256
  carriers, so a timing error of a fraction of a sample, which the capture
  chain's own delay can leave, already turns the entries across the window
  and raises the residual floor.
* At guard 1/4 the ramp turns 0.59 rad per grid point, and the linear
  interpolation between rotated estimates loses up to 4% of their magnitude.
  A unit test of 64-QAM at 30 dB SNR gives a residual floor of -27.1 dB at
  guard 1/4 against -29.8 dB at guard 1/8 (QPSK -26.7 dB and -29.8 dB).
* The 7-bit rotation table limits the floor of the estimate. At 45 dB SNR
  and guard 1/8 the residual floor is about -39 dB for QPSK and 64-QAM.
* The estimate is rotated by the nominal G/8 advance. A timing error of a few
  samples leaves a small ramp, which the boxcar attenuates by less than 1%
  at 3 samples.
* The sign of the residual has unit size however small the residual is, so
  the correlation, and with it the step, falls less than in proportion to
  the tap error as the taps converge, and the update's gain rises as the
  residual floor falls. In the step-size case of the Reference Model
  (section 5) MU 0 settles at 30 dB SNR, where the residual is about
  -28.6 dB, and the correlation at the loop delay falls to 30 LSB RMS. At
  45 dB SNR (residual about -32.6 dB) the taps keep swinging around the
  solution at MU 0, the correlation at the loop delay stays near 290 LSB RMS,
  and the echo falls more slowly (-34.2 dB against -38.3 dB at symbol 110).
  MU 1 removes the swing there but starts more slowly.
* A step rounds to 0 while the correlation at the tap's lag stays below
  2^MU in magnitude, so a tap stops moving before its error reaches the noise
  floor at the larger values of MU. With the correlation peak of about 556 LSB
  of the feedback case, MU 9 moves a tap only while its correlation is at
  least 512 LSB, and MU 13 to 15 never move it.
