.. ============================================================================
.. interface.rst    Ports, SPI frame and register map
.. ============================================================================

=========================================
richmond-ocr Interface Specification
=========================================

1 Overview
==========

richmond-ocr sits between a dual 12-bit ADC and a dual 12-bit DAC and repeats
the received DVB-T 2k or DAB+ Mode I signal after cancelling the repeater's own
feedback. A host configures it and reads its status over SPI. This document
gives everything that is seen at the pins and registers, and is complete enough
to verify the chip from.

2 Ports
=======

2.1 Signal ports
----------------

Every port has a pad. The signal ports are listed below, grouped by interface.

============== ====== ====== =================================================
Port           Dir    Side   Function
============== ====== ====== =================================================
adc_d[11:0]    in     West   ADC data, two's complement, I and Q on DCO edges
adc_dco        in     West   ADC data clock, forwarded by the ADC
dac_d[11:0]    out    East   DAC data, two's complement, I and Q interleaved
dac_dci        out    East   DAC data clock, conv_clk divided by two
conv_clk       in     East   Converter clock from the RF synthesizer
spi_sck        in     North  SPI clock, mode 0
spi_cs_n       in     North  SPI chip select, active low
spi_mosi       in     North  SPI data in
spi_miso       out    North  SPI data out, high impedance while spi_cs_n is high
irq_n          out    North  Interrupt, active low
afc_out        out    North  First-order sigma-delta of the frequency error
core_clk       in     North  Core clock, 106.4 MHz
rst_n          in     North  Chip reset, active low, asynchronous
test_mode      in     South  Test mode, 0 in operation
scan_en        in     South  Scan enable, 0 in operation
scan_in[7:0]   in     South  Scan chain inputs
scan_out[7:0]  out    South  Scan chain outputs
============== ====== ====== =================================================

Supply pads (VDD and VSS at 1.2 V, IOVDD and IOVSS at 3.3 V) stand two of each
kind on every side.

2.2 Clocks
----------

The clocks are asynchronous to each other. adc_dco shares a source with
conv_clk but has an unknown phase. The rates at which the functional mode is
constrained are the DVB-T rates in the table below.

========== ============ ============ ========================================
Clock      DVB-T (MHz)  DAB (MHz)    Use
========== ============ ============ ========================================
core_clk   106.4        106.4        Core and memories
adc_dco    36.571       8.192        ADC capture, both edges
conv_clk   73.143       16.384       DAC launch
dac_dci    36.571       8.192        Forwarded with the DAC data
spi_sck    up to 10     up to 10     SPI slave, runs only during frames
========== ============ ============ ========================================

2.3 ADC interface
-----------------

The ADC sends one complex sample per adc_dco period. I is valid around the
rising edge of adc_dco and Q around the following falling edge, and the two
form one sample. Data is centre-aligned and valid 4.0 ns before and after each
DCO edge at the pins. Samples are 12-bit two's complement.

2.4 DAC interface
-----------------

The DAC receives one 12-bit two's complement word per conv_clk cycle, launched
on the rising edge of conv_clk. dac_dci is conv_clk divided by two from its
falling edge, so every dac_dci edge lies in the middle of a data word. The I
word of a sample is centred on the rising edge of dac_dci and the Q word on the
falling edge. Data is valid 3.0 ns before and after each DCI edge at the pins,
into 10 pF. While the DAC port is in reset, dac_d is 0 and dac_dci is low.
While its FIFO re-arms, it sends zeros with dac_dci running.

2.5 Repeat path
---------------

With TX_GAIN at 256 and zero taps, the chip repeats the ADC signal to the DAC
with unity passband gain in DVB-T. In DAB the channel filter shapes the
passband, so the gain over the ensemble (+-768 kHz) lies between -0.77 dB and
0 dB, and the filter adds a group delay of 0.14 to 0.60 us there. The repeat
latency, from the ADC pins to the DAC pins, is at most 3.0 us in both
standards. It is measured from the DCO edge that carries an impulse on the
ADC lanes to the DCI edge that carries the peak of its response on the DAC
lanes.

3 SPI
=====

3.1 Frame
---------

The SPI slave works in mode 0, most significant bit first. The host launches
MOSI on the falling edge of spi_sck and samples MISO on the rising edge; the
chip samples MOSI on the rising edge and launches MISO on the falling edge.
A frame starts when spi_cs_n falls. Its first byte is the command: bit 7 is 1
for a read and 0 for a write, and bits 6 to 0 are the register address.

====== ============================================================ ========
Frame  Content after the command byte                               Clocks
====== ============================================================ ========
Write  32 data bits                                                 40
Read   8 turnaround clocks, then 32 data bits from the chip          48
====== ============================================================ ========

A write takes effect after the 40th rising edge of spi_sck. A write frame cut
short by spi_cs_n before that edge has no effect. A read is performed once
the eighth rising edge has delivered the command byte: the register is read
during the turnaround, and a read-to-clear register is cleared then, even if
the frame is later cut short. The first data bit is launched on the falling
edge after the 16th rising edge. During the turnaround MISO is driven low.
MISO is released when spi_cs_n rises.

3.2 Timing
----------

The SPI timing rules are listed below.

================================================ ==========
Rule                                             Value
================================================ ==========
spi_sck period, minimum                          100 ns
MOSI and spi_cs_n input delay, maximum            35 ns
MISO output delay at the host, maximum            35 ns
MISO board load, maximum                          9 pF
spi_cs_n high between frames, minimum             100 ns
MISO released after spi_cs_n rises, maximum        78 ns
First frame after rst_n rises, earliest           100 ns
================================================ ==========

The MISO release is counted from spi_cs_n to spi_miso at the pins. It ends
within the minimum high time of spi_cs_n, so the next frame may go to
another device on the MISO line. The 78 ns are the time from the falling
edge of spi_sck that launches spi_cs_n to the second rising edge after it
(150 ns), less the input and output delays above and 2 ns of clock
uncertainty.

Frames may follow each other back to back at the minimum spi_cs_n high time.
A frame that runs while rst_n is low is ignored. spi_cs_n must be high, with
spi_sck idle, when rst_n rises. The SPI slave's registers are released by
rst_n directly, with no synchroniser in the spi_sck domain, because spi_sck
only runs inside a frame.

4 Registers
===========

4.1 Map
-------

Registers are 32 bits wide. Addresses not listed read as 0 and ignore writes.
Bits outside the listed fields read as 0, and writes to them are ignored.
The register map is given below; RW is read and write, RO read only, RC read
to clear.

======= ================ ====== ============ =================================
Address Name             Access Reset        Function
======= ================ ====== ============ =================================
0x00    ID               RO     0x524F4301   Chip identifier
0x01    CTRL             RW     0x00000007   Soft resets and acquisition
0x02    MODE             RW     0x00000000   Standard and transmission mode
0x03    TX_GAIN          RW     0x00000000   Transmit gain
0x04    CANCEL           RW     0x00000000   Bulk delay, step and tap select
0x05    TAP_VALUE        RO     0x00000000   Active tap at CANCEL.TAP_SELECT
0x06    STATUS           RO     0x00000000   Lock state
0x07    EVENTS           RC     0x00000000   Sticky events
0x08    IRQ_ENABLE       RW     0x00000000   Interrupt enables
0x09    FREQUENCY_ERROR  RO     0x00000000   Frequency error
0x0A    RESIDUAL_POWER   RO     0x00000000   Residual power of the last update
0x0B    SYMBOL_CYCLES    RO     0x00000000   Symbol schedule length
0x0C    SYMBOL_COUNT     RO     0x00000000   Symbols since lock
0x0D    SCRATCH          RW     0x00000000   Free for the host
======= ================ ====== ============ =================================

4.2 CTRL
--------

The fields of CTRL are listed below. After rst_n all three soft resets are
held, so the host sets MODE before releasing them.

====== ============= =============================================================
Bits   Field         Function
====== ============= =============================================================
0      CORE_RESET    1 holds the core datapath in reset
1      ADC_RESET     1 holds the ADC port in reset
2      DAC_RESET     1 holds the DAC port in reset
8      ACQUIRE       Writing 1 restarts acquisition; reads as 0
====== ============= =============================================================

A write to MODE, and the BULK_DELAY field of a write to CANCEL, take effect
only while CORE_RESET, ADC_RESET and DAC_RESET are all 1; otherwise they are
ignored and the registers keep their values.

4.3 MODE
--------

The fields of MODE are listed below.

====== ============== =========================================================
Bits   Field          Function
====== ============== =========================================================
0      STANDARD       0 DVB-T 2k, 1 DAB Mode I
2:1    GUARD          DVB-T guard interval: 0 is 1/32, 1 is 1/16, 2 is 1/8, 3 is 1/4
4:3    CONSTELLATION  0 QPSK, 1 16-QAM, 2 64-QAM
7:5    CODE_RATE      0 is 1/2, 1 is 2/3, 2 is 3/4, 3 is 5/6, 4 is 7/8
8      DC_ENABLE      1 enables DC removal in the ADC port
9      ADAPT_ENABLE   1 lets the adaptation unit update the taps
====== ============== =========================================================

4.4 TX_GAIN
-----------

TX_GAIN[8:0] sets the transmit gain, from 0 (mute) to 256 (unity). Values
above 256 act as 256 and read back as written. The gain is applied to the
cancelled signal ahead of the transmitted-signal history and the DAC path.
The capture buffer takes the signal before the gain, so the receiver locks
while the repeater is muted. TX_GAIN must stay 0 while the demodulator
acquires with taps that have not trained on the feedback path, as after rst_n
or CTRL.CORE_RESET: in DAB the repeater's own echo on the capture can place
the transform window up to the echo's lag late, where the taps do not train.

Hardware clears TX_GAIN to 0 and sets EVENTS.MUTED when either converter FIFO
re-arms and while CTRL.CORE_RESET is 1. A re-arm also empties the transmit
path behind the gain, and the output FIFO drops every word written before the
re-arm began. Samples ahead of the gain stall with the input and stay where
they are (the ADC port's decimator, the 27-tap decimator, the DAB channel
filter and the canceller's input), as does the transmitted-signal history that
the taps read. After a re-arm the gain therefore stays at 0, whatever TX_GAIN
holds, until the canceller has taken a new input sample and then transmitted
63 samples (6.9 us in DVB-T, 15.4 us in DAB), which pushes all of them out. No
sample received before the event that caused the re-arm is transmitted after
it. The one exception is a conv_clk stop, after which the DAC port launches
the words it held, at most three, on the first three rising edges of
conv_clk. The host must then raise the gain again, because the loop delay may
have moved.

4.5 CANCEL
----------

The fields of CANCEL are listed below.

====== ============= =============================================================
Bits   Field         Function
====== ============= =============================================================
4:0    BULK_DELAY    Samples of delay ahead of the first tap, 0 to 31
11:8   MU            Step size, 2^-(MU+15) of unity per LSB of correlation
20:16  TAP_SELECT    Tap shown in TAP_VALUE, 0 to TAPS-1
====== ============= =============================================================

At each update every tap part moves by round(u / 2^(MU+1)) LSB, where u is
the same part of the correlation at the tap's lag, with ties rounded away
from zero and the tap saturated to 16 bits. The correlation and the step are
specified in the Design Specification, section 9.6.6. MU 0 is the fastest
setting. From MU 13 on the taps are held.

TAP_VALUE gives the active bank's tap at TAP_SELECT as I in bits 31:16 and Q
in bits 15:0, 16-bit two's complement with unity at 0x4000.

4.6 STATUS, EVENTS and IRQ_ENABLE
---------------------------------

STATUS bit 0 (LOCKED) is 1 while the symbol timing is held. The sticky event
bits of EVENTS are listed below; IRQ_ENABLE uses the same positions, and irq_n
is low while any enabled event is set.

====== ============= =============================================================
Bit    Event         Set when
====== ============= =============================================================
0      IN_REARM      The input FIFO re-arms after a reset of either side or an
                     overflow
1      OUT_REARM     The output FIFO re-arms after a reset of either side, an
                     underflow (as after an adc_dco stop) or an overflow
2      LOCK          Symbol timing is found
3      UNLOCK        Symbol timing is lost, or CTRL.ACQUIRE is written while
                     locked
4      TAP_COMMIT    The canceller switches to an updated tap bank
5      MUTED         Hardware cleared TX_GAIN
====== ============= =============================================================

A read of EVENTS returns the bits and clears exactly those returned. An event
that arrives in the cycle of the clear stays set and is returned by the next
read.
Because CTRL holds CORE_RESET after rst_n, MUTED is set from the first cycle,
so the first read of EVENTS after rst_n returns 0x00000020. The read side of
each FIFO re-arms when its soft reset is released, which sets IN_REARM and
OUT_REARM.

4.7 Measurements
----------------

FREQUENCY_ERROR[15:0] is the carrier frequency error, signed, in units of
2^-15 of the carrier spacing, positive when the received signal lies above
nominal. RESIDUAL_POWER is the mean power of the residual over the carriers of
the last symbol that updated the taps, unsigned. SYMBOL_CYCLES holds in bits
15:0 the core_clk cycles of the last symbol period's schedule, from its
boundary to the end of its last step, and in bits 31:16 the largest value
since rst_n or CTRL.CORE_RESET. SYMBOL_COUNT[15:0] counts symbols since lock.

5 Resets
========

5.1 Reset sources
-----------------

Each reset source and what it clears is given below. Every reset is asserted
asynchronously and released synchronously to the clock of the logic it holds.
No port accepts a transfer while the logic behind it is in reset.

================ ===============================================================
Source           Effect
================ ===============================================================
rst_n            Every domain, all registers to their reset values
CTRL.CORE_RESET  Core datapath (FIFO read and write sides in core_clk, rate
                 conversion, canceller, transform, demodulator, regenerator,
                 adaptation); both FIFOs re-arm; TX_GAIN is held at 0; both
                 tap banks are cleared; the RW registers keep their values,
                 and STATUS, TAP_VALUE, FREQUENCY_ERROR, RESIDUAL_POWER,
                 SYMBOL_CYCLES and SYMBOL_COUNT return to 0
CTRL.ADC_RESET   ADC port and the input FIFO's write side. The input FIFO
                 re-arms (IN_REARM, MUTED and the clear of TX_GAIN) while the
                 reset is held, once its read side sees the writes stop, and
                 arms again on 2 new samples after the release
CTRL.DAC_RESET   DAC port and the output FIFO; dac_d is 0, dac_dci low; the
                 FIFO re-arms on release
spi_cs_n high    SPI bit counter and shift register only
================ ===============================================================

After any reset, underflow or overflow, and so after a stop of adc_dco or
conv_clk of at least 3 us (Integration Notes, section 4), a FIFO's read side
waits until 2 samples are held before it reads again, so the repeat latency
and the canceller's lags return to their values. Because the clocks are
asynchronous, the restart can land on any conv_clk edge of one output FIFO
sample period of 4 conv_clk cycles. The repeat latency therefore returns to
its value within 4 conv_clk periods (54.7 ns in DVB-T, 244 ns in DAB). The
canceller's lags, counted in canceller samples, return exactly.

The path metrics of the Viterbi decoder are released two regenerator clock
cycles after the rest of the core datapath, through a synchroniser of their
own. Nothing at the ports or registers shows this, because the regenerator
first decodes in the symbol after acquisition.

5.2 Minimum lengths
-------------------

The minimum length of each reset is given below. Each covers the slowest clock
in use (adc_dco at 8.192 MHz in DAB) and the synchronisers that clear the
FIFO pointers on the far side.

================ ==========
Reset            Minimum
================ ==========
rst_n low        1 us
CTRL soft reset  1 us
spi_cs_n high    100 ns
================ ==========

6 Test
======

In scan shift, test_mode and scan_en are 1. Every register is then clocked
from the core_clk pad at up to 20 MHz and follows rst_n directly. Eight
chains run from scan_in[n] to scan_out[n]. In operation test_mode and scan_en
are 0.
