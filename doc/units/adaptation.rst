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
against the channel-weighted replica. The transform engine then turns the
products into the correlation at every lag. The lag pass reads the correlation
at the lag of each tap, moves the tap by one step toward the sign of that
correlation, and writes it into the idle bank. The unit asks the canceller to
swap banks at the next symbol boundary, so the residual of symbol n updates the
taps at the boundary that ends period n+2.

The unit is built from ``adaptation`` (sequencing, addresses, power sum and
tap index), ``adapt_residual`` (per-carrier arithmetic) and
``adapt_tap_update`` (tap step). It uses ``carrier_map`` for the carrier types
and generates the pilot PRBS itself, as described in 9.6.4.

9.6.2 Ports
~~~~~~~~~~~

The ports of ``adaptation`` are listed below. Every output is driven from a
register or from register bits alone, except ``busy``, which is an OR of
registers.

======================== ===== ====== =========================================
Port                     Dir   Width  Function
======================== ===== ====== =========================================
clk                      in    1      Gated core_clk
rst_n                    in    1      datapath_rst_n
dab_mode                 in    1      MODE.STANDARD
constellation            in    2      MODE.CONSTELLATION
mu                       in    4      CANCEL.MU
bulk_delay               in    5      CANCEL.BULK_DELAY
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

The replica is formed in integer constellation units. A channel estimate H
(10-bit I and Q, unity 2^8) describes the stored spectrum as

    C = H x 2^f

where x holds the EN 300 744 integer coordinates of the point (1, 3, 5, 7 with
signs), f is 2, 1 and 0 for QPSK, 16-QAM and 64-QAM, and a pilot has x equal to
4/3 of unit power, that is 4/3 times the square root of 2, 10 or 42. With unity
H, a unit-power point therefore has an RMS level of 1,448, 1,619 and 1,659 LSB
in QPSK, 16-QAM and 64-QAM. The demodulator's estimates must follow this
scale.

The formats inside the unit are listed below.

========================== ============================================= ========
Quantity                   Format                                        Bits
========================== ============================================= ========
H3, interpolated           3 H, exact for the weights 0, 1/3, 2/3        12
Scaled spectrum C'         floor(3 C / 2^f), f = 0 in DAB                15
Residual E'                C' - H3 x, two's complement                   17
Pilot value of x           QPSK 2 - 1/8 + 1/128, 16-QAM 4 + 1/4 - 1/32,  
                           64-QAM 8 + 1/2 + 1/8 (error below 0.2%)
Written product            csgn(E) conj(C') / 8, see below               13 + 13
Power input                min(255, floor(abs(E') / 2^(5-f)))            8
========================== ============================================= ========

The product is formed as plus or minus floor((C'i + C'q) / 8) and
floor((C'i - C'q) / 8), and a negated part is the bit inverse, which is one LSB
below the exact negation. csgn(0) is taken as +1. Bins that give no product
are written as 0 in I, Q and label. Only the signs of the correlation are used,
so the scale of the product, which depends on f, does not matter.

RESIDUAL_POWER holds the sum over the counted carriers of p_i^2 + p_i + p_q^2 +
p_q, shifted right by 4, where p is the power input of each part. The counted
carriers are the 1,688 pilots and data carriers of DVB-T. The power input is
3 abs(E) / 32 in LSB of C, so the mean of abs(E)^2 over the counted carriers is
1.079 times RESIDUAL_POWER, in LSB^2 of C. The input saturates at abs(E) of
about 2,720 LSB. In DAB the residual magnitude is not available to the unit and
RESIDUAL_POWER is 0 after every pass.

The tap step is 2^(8 - MU) LSB of the 16-bit tap (unity 2^14) for MU up to 8,
and 1 LSB for MU from 8 to 15. Each part of a tap moves by one step up when
its correlation part is positive, down when it is negative, and stays when it
is 0, saturating at -32,768 and 32,767.

9.6.4 Residual pass
~~~~~~~~~~~~~~~~~~~

The pass counts the carrier k from 0 to 2,047, one per cycle, and reads bin
(k + 1,196) mod 2,048 at address bitrev11 of that bin. In DVB-T this visits the
1,705 carriers in order and then the 343 unused bins. In DAB the same order is
used, because every decision comes from the label. The channel memory word
floor(k/6) is read with the buffer word, for active carriers in DVB-T only.
Carrier k takes entries 0 and 1 of that word when k mod 6 is below 3, and
entries 1 and 2 otherwise, with the weights given by k mod 3.

The carrier types come from ``carrier_map`` with the latched symbol phase. The
pilot PRBS (x^11 + x^2 + 1, all ones at carrier 0) is stepped once per carrier
alongside the count, which gives the same bit as the map's table at the cost of
eleven flops.

The treatment of each bin is listed below.

=============================== ==================================== ==========
Bin                             Product written                      Counted
=============================== ==================================== ==========
DVB-T data carrier              csgn(C' - H3 x) conj(C') / 8         Yes
DVB-T pilot                     Same, with the pilot value of x      Yes
DVB-T TPS carrier, unused bin   0                                    No
DAB, label bit 2 set            (s_i + j s_q) conj(C') / 8 with the  No
                                signs from label bits 0 and 1
DAB, label bit 2 clear          0                                    No
=============================== ==================================== ==========

Each word is written back 6 cycles after its read, so no cycle reads and
writes one address.
If residual_start is high in cycle 0, the last product is presented in cycle
2,055 and residual_done and the new RESIDUAL_POWER appear in cycle 2,059.

9.6.5 Lag pass
~~~~~~~~~~~~~~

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
cycle 6 + k, adapt_done is high in cycle 22 for 16 taps, and tap_commit is high
in the cycle after the next cycle in which symbol_boundary is high.

9.6.6 Gated clock
~~~~~~~~~~~~~~~~~

The unit runs on the clock gate enabled by residual_start, lag_start and busy.
busy is high from the cycle after a start until the cycle in which
residual_done, adapt_done or tap_commit is high, so each pulse returns to 0
under a running clock. Between adapt_done and the commit, busy stays high to
keep the clock for the symbol boundary. When the clock stops, every read and
write enable is 0.

9.6.7 Requests on one resource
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
Read and write of one buffer address   Never in one cycle (6 cycles apart)
====================================== ========================================

9.6.8 Reset
~~~~~~~~~~~

datapath_rst_n clears the unit: the pass in progress is abandoned, a pending
commit is dropped, RESIDUAL_POWER returns to 0 and busy falls. Words already
written stay in the buffer and taps already written stay in the idle bank. The
reset is asserted with the clock gated off, so every register takes its value
asynchronously.
