.. =============================================================================
.. repeat_path.rst    Repeat path and feedback canceller
.. =============================================================================

==========================================
Repeat Path and Feedback Canceller
==========================================

1 Function
==========

The repeat path takes the ADC samples, removes their DC offset, decimates them
to the canceller rate, subtracts the canceller's estimate of the repeater's
own feedback, scales the result by the transmit gain and interpolates it back
to the DAC rate. The cancelled signal, before the transmit gain, is the
on-air signal and is also the input of the capture buffer, so a muted
repeater still receives and can lock.

The stages are listed below in signal order for both standards.

=====  =========================  ==================  =======================  =================================
Stage  Module                     Clock               DVB-T                    DAB
=====  =========================  ==================  =======================  =================================
1      ``adc_port``               adc_dco             36.571 to 18.286 MS/s    8.192 to 4.096 MS/s
2      ``sample_fifo`` (input)    adc_dco, core_clk   18.286 MS/s              4.096 MS/s
3      ``halfband_decimator``     core_clk            18.286 to 9.142857 MS/s  Capture only, 4.096 to 2.048 MS/s
4      ``canceller``              core_clk            9.142857 MS/s            4.096 MS/s, channel filter
5      ``halfband_interpolator``  core_clk            9.142857 to 18.286 MS/s  Bypassed
6      ``sample_fifo`` (output)   core_clk, conv_clk  18.286 MS/s              4.096 MS/s
7      ``dac_port``               conv_clk            18.286 to 36.571 MS/s    4.096 to 8.192 MS/s
=====  =========================  ==================  =======================  =================================

In DVB-T the capture buffer takes ``cancel``. In DAB the canceller filters
the cancelled samples with the channel filter (section 6.6) before the
transmit gain, and ``cancel`` carries the unfiltered cancelled sample. The
27-tap decimator takes ``cancel`` and feeds only the capture
buffer, and the output FIFO takes ``tx`` directly.

2 Numeric Format
================

Every sample between ``adc_port`` and ``dac_port`` is a pair of 14-bit two's
complement words, I in bits 27:14 and Q in bits 13:0 of a FIFO word. One ADC
LSB is two path LSBs, so a full-scale ADC code uses half of the path range and
leaves 6 dB for DC offset, filter overshoot and feedback. Every stage output
saturates to 14 bits. Shifts of negative values are arithmetic, so every
``>>`` below rounds towards minus infinity. The gain from ADC code to DAC
code is unity at DC, apart from the filters' passband ripple.

3 Converter Input
=================

3.1 Ports
---------

The ports of ``adc_port`` are listed below.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
``clk``           in   1      adc_dco through the test clock multiplexer
``rst_n``         in   1      Port reset, released synchronously to clk
``adc_d``         in   12     ADC lanes, I at the rising and Q at the falling edge
``dab_mode``      in   1      Standard, unused by the port
``dc_enable``     in   1      DC removal on
``sample_valid``  out  1      High for one cycle in every two
``sample_i``      out  14     Decimated I
``sample_q``      out  14     Decimated Q
================  ===  =====  ==============================================

``dab_mode`` and ``dc_enable`` must only change while the port is held in
reset.

3.2 Capture and DC Removal
--------------------------

I is captured on the rising edge of adc_dco and Q on the following falling
edge, in one register per lane and edge with no logic in front. The capture
registers reset to 0, so the first sample after the port's reset is I = 0 with
the first captured Q. On the next rising edge each lane ``x`` (12 bits)
passes the DC removal, a first-order high-pass with a 26-bit state ``d``:

.. code-block:: text

   y      = sat14(2x - (d >> 12))
   d_next = d + y          (only while dc_enable is 1, d is 0 after reset)

The corner is ``fs / (2 pi 4096)``, 1.42 kHz in DVB-T and 318 Hz in DAB. With
``dc_enable`` low, ``y = 2x``.

3.3 7-Tap Decimator
-------------------

Each lane keeps the last seven values ``y[0]`` (newest) to ``y[6]``. On every
second rising edge after reset the port computes

.. code-block:: text

   s   = OUTER (y[0] + y[6]) + INNER (y[2] + y[4]) + 256 y[3]
   out = sat14((s + 256) >> 9)

and raises ``sample_valid`` in the following cycle. The coefficients are in
section 7.

4 Sample FIFO
=============

4.1 Ports
---------

The ports of ``sample_fifo`` are listed below. The same module is used for
the input FIFO (adc_dco to core_clk, ``read_request`` tied high) and the output
FIFO (core_clk to conv_clk, read by ``dac_port``).

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
``write_clk``     in   1      Write clock
``write_rst_n``   in   1      Write side reset
``write_valid``   in   1      Write one word
``write_data``    in   28     {I, Q}
``read_clk``      in   1      Read clock
``read_rst_n``    in   1      Read side reset
``read_request``  in   1      Take a word in this cycle
``read_valid``    out  1      ``read_data`` holds the oldest word
``read_data``     out  28     {I, Q}
``read_rearm``    out  1      High in the cycle in which a re-arm begins
``rearm_toggle``  out  1      Toggles on every re-arm, read clock domain
================  ===  =====  ==============================================

4.2 Operation
-------------

The FIFO holds 8 words. Its pointers are 4-bit Gray codes that cross through
``sync_2ff`` synchronisers. The read side works on one more register behind
each synchroniser, so it sees a write three read cycles after it. A word is
taken in every read cycle in which ``read_request`` and ``read_valid`` are
both high. ``read_valid`` and ``read_data`` come from registers. They are
computed one cycle ahead from the synchroniser outputs, so the next word is
offered in the cycle after a pop with no extra cycle in the handshake.

After a reset or an error the read side re-arms. While it re-arms
``read_valid`` is low, and the read side first drops every word that it
counted when the re-arm began, because those words were written before the
event. It then drops the oldest word in every cycle in which it holds more
than 2. It starts again (arms) in the first cycle in which it holds exactly 2
words and has dropped 6 since the re-arm began. The 6 drops let a writer that
has just started, and whose first words come bunched, settle before the fill
is fixed. Because adc_dco and conv_clk come from one
source, the fill then stays at 2 and the repeat latency returns to the same
value after every restart.

The events below start a re-arm, and each one toggles ``rearm_toggle`` once.

=====================  ======================================================
Event                  Condition
=====================  ======================================================
Read side reset        First read cycle after ``read_rst_n`` is released
Write side reset       The read side sees the write side in reset
Underflow              ``read_request`` rises (was low in the previous cycle)
                       while the FIFO is armed and empty
Overflow               ``write_valid`` while the write side sees the FIFO full
=====================  ======================================================

A request that is held high, as on the input FIFO, waits for the next word
and never counts as an underflow, so the input FIFO re-arms only on resets
and overflow. A re-arm event while the FIFO is already re-arming does not
toggle again. An overflow drops the written word and is signalled to the read
side by a toggle with its own acknowledge, so at most one overflow is in
flight.

4.3 Resets
----------

Each side is reset by its own reset alone, and each tells the other through a
synchroniser. The effect of each reset is given below.

=================  ===========================================================
Reset              Effect
=================  ===========================================================
``write_rst_n``    Stops the write side on the next write_clk edge, leaving
                   the write pointer and the 8 words as they are. The read
                   side clears its pointer and re-arms. Writes are dropped
                   until the write side has seen the read side clear its
                   pointer and has cleared its own.
``read_rst_n``     Clears the read pointer, ``read_valid`` and
                   ``rearm_toggle``. The write side stops, and clears its
                   pointer and writes again only once it sees the read side
                   out of reset and reporting the stop.
=================  ===========================================================

Every reset of either side must be held for at least 1 us with both clocks
running, which covers four periods of the slowest clock (adc_dco in DAB,
122 ns). ``rearm_toggle`` therefore also toggles after ``rst_n``, so the host
finds the re-arm status set after power-up. A write-side reset reaches the
read side three read cycles later. Because it changes neither the memory nor
the write pointer, and writes stop on a write_clk edge, the words read in
between are words written whole. The write side clears its pointer only once the read side reports,
through a synchroniser, that it has seen the stop, and writes again one cycle
after that, so the read side never samples the pointer in a jump. The read
side loads a word into ``read_data`` only once the synchronised write pointer
counts it, and zero otherwise, so every word read is a word written whole, or
zero.

5 Rate Conversion
=================

5.1 Ports
---------

The ports of ``halfband_decimator`` and ``halfband_interpolator`` are the same
and are listed below, and the interpolator has one more input, ``clear``.
Both run on core_clk and are reset by the datapath reset.

=============  ===  =====  =================================================
Port           Dir  Width  Description
=============  ===  =====  =================================================
``clk``        in   1      core_clk
``rst_n``      in   1      Datapath reset
``in_valid``   in   1      One input sample
``in_i``       in   14     Input I
``in_q``       in   14     Input Q
``out_valid``  out  1      One output sample
``out_i``      out  14     Output I
``out_q``      out  14     Output Q
=============  ===  =====  =================================================

5.2 27-Tap Decimator
--------------------

The first input after reset is even. Odd inputs wait in a staging register,
and each even input ``x[2m]`` starts one output

.. code-block:: text

   acc  = 32 x[2m-13] + sum over i = 0..6 of (c[i] (x[2m-12+2i] + x[2m-14-2i])) >> 8
   y[m] = sat14((acc + 32) >> 6)

where ``c[i]`` are the long coefficients of section 7 and each product is
shifted before the sum. The inputs are registered on arrival. The centre
term is selected in the trigger cycle and one pair in each of the next seven
cycles. The pipeline behind the selection is given below, one register stage
per row.

=========  ==================================================================
Stage      Operation
=========  ==================================================================
Select     The two samples of the pair and the radix-4 Booth digits of the
           coefficient are registered
Pair       The pair sum is registered
Product    The seven Booth rows of each lane are reduced to two carry-save
           rows. The lower 8 bits are resolved only for their carry, and the
           upper 24 bits of both rows are registered
Sum        Both rows and the carry are added to the accumulator
=========  ==================================================================

The product is exact, so every term equals ``(c[i] (...)) >> 8`` above. The
rows are 32 bits wide, because two carry-save rows sum correctly only modulo
their width, and the 24-bit accumulator then wraps exactly as a single
product would. The output is valid 13 cycles after the even input. An even input that
arrives while the seven pair reads are running waits in a pending register.
Inputs must not come more than two in a row, and otherwise at least 4 cycles
apart, which the input FIFO guarantees.

5.3 27-Tap Interpolator
-----------------------

Each input ``x[m]`` gives two outputs:

.. code-block:: text

   acc      = sum over i = 0..6 of (c[i] (x[m-6+i] + x[m-7-i])) >> 8
   y[2m]    = sat14((acc + 16) >> 5)
   y[2m+1]  = x[m-6]

The inputs are registered on arrival, and the pairs pass the same pipeline as
in the decimator. ``y[2m]`` is valid 13 cycles after the input and
``y[2m+1]`` 5 cycles later, so the writes into the output FIFO come close to
evenly spaced. Inputs must be at least 8 cycles apart, which the canceller
guarantees.

``clear`` empties the sample line and drops every output in progress. The core
holds it high for four cycles after each hardware clear of TX_GAIN by a FIFO
re-arm, from the second to the fifth cycle after the clear, which covers
every cycle in which a sample scaled by the old gain can still enter. Without
it up to 14 such samples would wait in the line while the input stalls and
leave with the first samples after the restart.

6 Canceller
===========

6.1 Ports
---------

The ports of ``canceller`` are listed below.

================================  ===  =====  ==============================================
Port                              Dir  Width  Description
================================  ===  =====  ==============================================
``clk``                           in   1      core_clk
``rst_n``                         in   1      Datapath reset
``dab_mode``                      in   1      Tap spacing and bulk delay mapping
``bulk_delay``                    in   5      Bulk delay code, see 6.3
``tx_gain``                       in   9      0 is mute, 256 and above is unity
``flush``                         in   1      Pulse on a hardware re-arm, starts the
                                                  transmit hold (6.7)
``in_valid``                      in   1      One input sample
``in_i``, ``in_q``                in   14     Input sample
``cancel_valid``                  out  1      One cancelled sample, 1 cycle after the take
``cancel_i``, ``cancel_q``        out  14     Cancelled sample, before the gain
``tx_valid``                      out  1      One transmitted sample, 1 cycle after cancel,
                                                  3 cycles in DAB
``tx_i``, ``tx_q``                out  14     Transmitted sample
``tap_commit``                    in   1      Pulse, copies the idle bank to the active bank
``tap_read_index``                in   5      Active bank read address
``tap_read_i``, ``tap_read_q``    out  16     Active tap, one cycle after the address
``tap_write_enable``              in   1      Write one idle-bank tap
``tap_write_index``               in   5      Idle bank write address
``tap_write_i``, ``tap_write_q``  in   16     Tap value
``tap_monitor_index``             in   5      Host monitor address
``tap_monitor_value``             out  32     Active tap {I, Q}, one cycle after the address
================================  ===  =====  ==============================================

``dab_mode``, ``bulk_delay``, ``tx_gain``, ``in_valid``, ``in_i`` and
``in_q`` are registered on arrival, because they come from units placed far
from the canceller. A change of the configuration therefore takes effect one
cycle later.

6.2 Cancel and Transmit Gain
----------------------------

For input sample ``n`` the canceller computes

.. code-block:: text

   cancel[n] = sat14(in[n] - e[n])
   g         = 256 if tx_gain >= 256, else tx_gain
   tx[n]     = (cancel[n] g + 128) >> 8

in each of I and Q. ``tx`` never exceeds ``cancel``, so it needs no
saturation. ``tx`` is pushed into the history, so the estimate follows what
was transmitted.

In DAB the gain applies to the channel filter's output instead, while
``cancel`` stays unfiltered:

.. code-block:: text

   cancel[n] = sat14(in[n] - e[n])
   y[n]      = channel filter of cancel, section 6.6
   tx[n]     = (y[n] g + 128) >> 8

``cancel_valid`` comes in the same cycle as in DVB-T, and tx_valid at most
two cycles later. ``g`` is 0 while the transmit hold of section 6.7 runs.

6.3 Estimate
------------

Taps are 16-bit two's complement with unity at 2^14. With ``h`` the
transmitted history and ``w[k]`` the active taps, the estimate is

.. code-block:: text

   p[k]  = h[n - 3 - D - s k] w[k]                        (complex, exact)
   t[k]  = (p[k] + 2048) >> 12                            (I and Q separately)
   e[n]  = sat16((sum over k = 0..TAPS-1 of t[k] + 2) >> 2)

where ``s`` and ``D`` depend on the standard as given below. Samples before
the first sample after reset count as zero.

========  ===  =====================================  ===================
Standard  s    D (canceller samples)                  Range
========  ===  =====================================  ===================
DVB-T     1    ``bulk_delay``                         0 to 31 (0 to 3.4 us)
DAB       2    ``1 + 2 bulk_delay[2:0]``              1 to 15 (0.2 to 3.7 us)
========  ===  =====================================  ===================

In DAB every tap lag ``3 + D + 2k`` is even, so each tap lies on a sample of
the 2.048 MS/s capture, and tap ``k`` matches the correlation lag
``2 + bulk_delay[2:0] + k``. In DVB-T tap ``k`` matches lag
``3 + bulk_delay + k``. ``bulk_delay[4:3]`` is ignored in DAB.

The history is a chain of delay sections of 1, 2, 4 and 8 samples, each
bypassed by its bit of ``D``, followed by a tap line. The step of 16 in DVB-T
reads the tap line 16 samples further down. A change of ``bulk_delay`` or
``dab_mode`` gives wrong estimates until the sections have refilled, for at
most 31 samples.

6.4 Schedule
------------

An input sample is taken, one cycle after its ``in_valid``, when no sweep is
reading. In the take cycle the cancel subtraction uses the estimate computed
two samples earlier, and a sweep starts that reads one tap per cycle in each
of ``ceil(TAPS/8)`` multiply-accumulate units. Slots 0 to 7 are read in the
eight cycles after the take, with the slot taken from a register, and the
cycle after the last read pushes the new ``tx`` into the history. The next
take may fall in the push cycle, because its reads start after the push.
Samples are therefore taken at most once per 9 cycles. A sample that arrives
earlier waits in a pending register, and at most one may wait, which holds
for bursts of two from the input FIFO.

In DAB the sweep continues with slots 8 to 15, which form the channel
filter's older products (section 6.6), so samples are taken at most once per
17 cycles against 25.98 cycles at the DAB rate. After a burst of two the
pending register is empty again by the third sample, and the fourth is taken
without a wait.

Each multiply-accumulate unit has the register stages below.

=========  ==================================================================
Stage      Operation
=========  ==================================================================
Operand    History sample, and the radix-4 Booth digits of the tap and of
           the negated Q tap
Product    The 16 Booth rows of each complex part, and two rows with the
           negation bits, the sign extension and the rounding 2048, are
           reduced to two carry-save rows. The lower 12 bits are resolved only for their
           carry, and the upper 19 bits of both rows are registered
Sum        Both rows and the carry give ``t[k]``, which is accumulated over
           the eight slots
=========  ==================================================================

The estimate of the sweep is ready 12 cycles after the take, 6 cycles before
the earliest take of the sample two later.

The latency from ``in_valid`` to ``cancel_valid`` is 2 cycles, and to
``tx_valid`` 3 cycles in DVB-T and 5 cycles in DAB, when no sample is pending.

6.5 Tap Banks
-------------

The canceller holds two banks of ``TAPS`` taps. The filter and the read ports
use the active bank. ``tap_write_*`` writes the idle bank. A ``tap_commit``
pulse copies the whole idle bank into the active bank in the first cycle,
after the pulse, in which no sweep is reading taps, at most 8 cycles later, so
every estimate uses taps of one bank. The idle bank keeps its contents, so an
update that writes only some taps starts from the committed ones.

The rules where two requests meet are given below.

====================================  ==========================================
Case                                  Outcome
====================================  ==========================================
Write in the cycle of the commit      Included in the copy
pulse or before the copy
Write in the cycle of the copy        Goes to the idle bank only
Second commit pulse before the copy   One copy
Read or monitor during the wait       Returns the old active tap
Index at or above ``TAPS``            Reads return 0, writes are ignored
====================================  ==========================================

After reset both banks hold zero.

6.6 DAB Channel Filter
----------------------

In DAB a 9-tap low-pass at 4.096 MS/s sits between the cancel
subtraction and the transmit gain. It keeps the loop gain outside the
ensemble below one, where the taps' response repeats every 2.048 MHz and
does not match the feedback path. Its coefficients, its arithmetic and the
feedback path gain it is sized for are given in the Design Specification,
section 2.3. Each output is the sum of nine products, each rounded to a
quarter of the output LSB as the multiply-accumulate unit rounds a product
with a tap of 64 c[i]:

.. code-block:: text

   y[n] = sat14((sum over i = 0..8 of ((c[i] x[n-i] + 32) >> 6) + 2) >> 2)

The eight products of older samples can be formed in the idle slots after a
sweep, because a DAB sample period holds 25.98 cycles and a sweep 9, so only
c[0] x[n] and the rounding lie between the cancel subtraction and the gain.
The unit keeps the eight older samples x[n-1] to x[n-8], and the datapath
reset clears them. In DVB-T the filter is bypassed, and a change of
``dab_mode`` happens only under the datapath reset.

Because the nine products and the sum all round half up, a 256 kHz tone of
1,024 LSB leaves a positive mean offset of 0.031 to 0.469 LSB at the DAC pins
over whole periods, depending on its phase, at TX_GAIN 0x00F, 0x0F0 and
0x100.

The filter is the module ``channel_filter`` inside the canceller. The older
products of sample n+1 are formed by the first multiply-accumulate unit in
slots 8 to 15 of the sweep of sample n, with the tap 64 c[i] in I and zero in
Q, so the unit's own rounding gives t[i]. Slot 8 weights x[n] by c[1], read
from the cancel register. In slots 9 to 15 the unit reads the oldest entry
of the sample line, which rotates by one entry per slot, so slot 8 + k
weights x[n+k-8] by c[9-k] and the line is back in order when the sweep
ends. The sum P of the older products stays in the unit's accumulator until
the first product of the next sweep reaches it, three cycles after that
sweep's take, which covers the sum step. Of the eight older samples, x[n-8]
is kept only as its share of P, so the sample line holds seven. P never
exceeds 39,304 in size, so its lower 18 bits are used.

The newest product and the rounding take two register stages. With the
final rounding folded into the product step,

.. code-block:: text

   r[n]  = (81 x[n] + 160) >> 6
   y[n]  = sat14((r[n] + P) >> 2)

which equals the filter of the Design Specification, section 2.3. The
steps are listed below in cycles after the take cycle of sample n, in which
the cancel register takes x[n] and the sample line takes x[n-1] from it.

=====  ====================================================  ===========================
Cycle  DAB                                                   DVB-T
=====  ====================================================  ===========================
1      ``cancel_valid`` with x[n]. Product step: 81 x[n]     ``cancel_valid`` with x[n].
       as three shifted copies, r[n] into the output         Gain into ``tx``
       register
2      Sum step: y[n] into the output register               ``tx_valid``
3      Gain into ``tx``
4      ``tx_valid``
9-16   Older products of sample n+1
=====  ====================================================  ===========================

The filter's registers are listed below. The output register holds r[n] and
then y[n], because each is read only in the cycle after its load. In every
other cycle it takes the cancelled sample, which in DVB-T the gain reads in
the cycle after the take, so the gain multiply has a single operand register.

=================================  ===========  ================================
Register                           Bits         Contents
=================================  ===========  ================================
Sample line ``older_q[0..6]``      7 x 28       x[n-1] to x[n-7] after the take
Output ``result_i_q``,             2 x 15       r[n], then y[n]. Otherwise the
``result_q_q``                                  cancelled sample
First unit's accumulator           2 x 22       P between sweeps, shared with
                                                the estimate
=================================  ===========  ================================

The datapath reset clears the sample line, the output register and the
accumulator, so the outputs after it are the partial sums of the
specification. A FIFO re-arm clears none of them, and the transmit hold of
section 6.7 keeps what they hold off the air.

6.7 Transmit Hold
-----------------

A hardware re-arm stalls the input with samples still ahead of the gain: the
ADC port's 7-tap decimator, the 27-tap decimator in DVB-T, the canceller's
input and pending registers, and the DAB channel filter. The transmitted
history that the taps read keeps samples sent before the event. New samples
push all of these out, so the gain must stay at 0 until they have left,
whatever the host writes to TX_GAIN meanwhile.

``flush``, one cycle after each IN_REARM or OUT_REARM event, loads a 6-bit
count with 63 and sets a wait flag. The wait ends on the canceller's next
input sample, and from then on the count falls by one for each transmitted
sample. The gain register loads 0 while the count is not zero. The registers
are listed below.

===================  =====  ==================================================
Register             Width  Function
===================  =====  ==================================================
``hold_wait_q``      1      Set by ``flush``, cleared by the next input sample
``hold_count_q``     6      63 at ``flush``, minus one per transmitted sample
                            once the wait has ended
===================  =====  ==================================================

The hold must outlast the longest reach of a stalled sample, counted in
transmitted samples from the first new input sample, as derived below.

=======================================  ========  ========
Store                                    DVB-T     DAB
=======================================  ========  ========
ADC port decimator, 7 taps at ADC rate   2         4
27-tap decimator, 26 FIFO words          13        --
Canceller input and pending registers    2         2
DAB channel filter, 8 older samples      --        8
History, bulk delay 31 and last tap      39        30
Estimate lead                            2         2
=======================================  ========  ========

In DVB-T the history and the estimate lead set the bound, 41 samples. In DAB
the channel filter follows the subtraction and adds its 8 older samples to
the history's 32, so the bound is 40 samples. 63 leaves a margin of 22
samples. The hold lasts 6.9 us in
DVB-T and 15.4 us in DAB after the first new sample.

7 Coefficients
==============

The coefficients are minimax halfband designs, fitted on the stopband over the
DVB-T occupied band of 7.61 MHz and rounded to integers. ``model/halfband.py``
designs them and writes ``rtl/halfband_coefficients_pkg.sv``.

The 7-tap stages use unity at 2^9, with the values below.

=======  ======  ======
Taps     Name    Value
=======  ======  ======
0 and 6  OUTER   -22
2 and 4  INNER   149
3        Centre  256
1 and 5          0
=======  ======  ======

The 27-tap stages use unity at 2^14. Pair ``i`` sits at offset ``2i+1`` on
either side of the centre tap, which is 8192.

=====  ======  =======
Pair   Offset  ``c[i]``
=====  ======  =======
0      1       5177
1      3       -1625
2      5       862
3      7       -508
4      9       301
5      11      -170
6      13      108
=====  ======  =======

The design responses are given below, at the DVB-T input rate of each stage.
In DAB the bands scale with the rates and the signal occupies a smaller
fraction of them.

=======  ===================  ===============  ========
Filter   Passband edge        Passband ripple  Stopband
=======  ===================  ===============  ========
7-tap    3.805 of 36.571 MHz  0.09 dB          -45.6 dB
27-tap   3.805 of 18.286 MHz  0.11 dB          -44.3 dB
=======  ===================  ===============  ========

8 Converter Output
==================

8.1 Ports
---------

The ports of ``dac_port`` are listed below.

================  ===  =====  ==============================================
Port              Dir  Width  Description
================  ===  =====  ==============================================
``clk``           in   1      conv_clk through the test clock multiplexer
``rst_n``         in   1      Port reset, released synchronously to clk
``dab_mode``      in   1      Standard, unused by the port
``fifo_request``  out  1      Output FIFO read request
``fifo_valid``    in   1      Output FIFO word valid
``fifo_data``     in   28     Output FIFO word {I, Q}
``dac_d``         out  12     DAC word, launched on the rising edge
``dac_dci``       out  1      conv_clk divided by two from its falling edge
================  ===  =====  ==============================================

8.2 Word Sequence
-----------------

Each FIFO sample ``x[m]`` gives four 12-bit two's complement words, one per
conv_clk cycle, in the order given below. The history holds ``x[m]`` to
``x[m-3]``.

====  =======================================================================
Word  Value
====  =======================================================================
0     I of ``sat12((OUTER (x[m] + x[m-3]) + INNER (x[m-1] + x[m-2]) + 256) >> 9)``
1     Q of the same
2     I of ``sat12((256 x[m-1] + 256) >> 9)``
3     Q of the same
====  =======================================================================

The halfband gain of two and the path scaling of two cancel, so a DAC code
equals the ADC code at DC. The port requests the next sample in the cycle of
word 3. When it is idle it requests in any cycle of word 3, that is in every
second cycle, as soon as ``fifo_valid`` is high. A request that finds
``fifo_valid`` low clears the history and stops the port, which then sends
zero words until the FIFO has re-armed. The start of a re-arm of the output
FIFO (``read_rearm``) clears the history and the two launch registers at once.
After a conv_clk stop the port therefore launches at most three more words of
samples held across the stop, on the first three rising edges after the
restart, before the re-arm seen through the FIFO's synchroniser clears it.

8.3 Launch and DCI
------------------

``dac_d`` comes from a launch register on the rising edge of conv_clk, two
cycles after its word is computed. ``dac_dci`` is driven by ``dci_q``, a
register on the falling edge of conv_clk that toggles in every cycle. Every
I word is centred on a rising edge of ``dac_dci`` and every Q word on a
falling edge. While the port is in reset ``dac_d`` is 0 and ``dac_dci`` is
low.

9 Latency
=========

The repeat latency was measured in the unit testbench from the ADC pins (the
rising adc_dco edge that captures I) to the DAC pins (the ``dac_dci`` edge on
which the word is centred). The pad delays are not included. The stimulus was
a Gaussian pulse inside the passband, and the figure is the shift of its
centroid, which equals the group delay of the linear-phase chain. The stages
are given below.

================================  ============  ============
Stage                             DVB-T (ns)    DAB (ns)
================================  ============  ============
Capture and DC removal            27            122
7-tap decimator                   137           610
Input FIFO                        33            33
27-tap decimator                  833           Bypassed
Canceller, input to ``tx``        28            28
27-tap interpolator               829           Bypassed
Output FIFO, 2 samples held       129           640
7-tap interpolator, launch        116           519
Total, against 3,000              2,132         1,953
================================  ============  ============

These figures were measured before the DAB channel filter was added. With
the filter the chip testbench measured 2,199 ns in DAB from the impulse peak
and 2,163 ns from the phase of a 256 kHz tone, against 1,955 ns without it.

After each soft reset alone in mid-traffic the total came back within one
conv_clk period (14 ns) in DVB-T and to the same value in DAB. After an
adc_dco stop it moved by +14 ns (DVB-T) and -61 ns (DAB), and after a
conv_clk stop by +34 ns and -92 ns, because the stop changes the phase
between conv_clk and adc_dco.
