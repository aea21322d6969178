.. ============================================================================
.. integration.rst    Notes for chip integration and board design
.. ============================================================================

==================================
richmond-ocr Integration Notes
==================================

1 Design
========

richmond-ocr is the baseband of a DVB-T 2k and DAB+ Mode I gap-filler. It sits
between a dual 12-bit ADC and a dual 12-bit DAC, repeats the received signal
after cancelling the repeater's own feedback, and is configured by a host over
SPI. The chip is one flat level, ``richmond_chip``, on IHP SG13G2 with a pad
ring, nine SRAM macros and an 8-tap canceller, and runs its core at 106.4 MHz.
Registers and the behaviour at the pins are specified in the Interface
Specification. These notes give what a board and its host must provide.

2 Pinout
========

2.1 Pad Ring
------------

The die is a square of 3,251 um with a core of 2,540.16 um. The ring around
the core is 355 um wide on each side, made of a 70 um seal-ring offset, the
70 um bond pads, the 180 um deep I/O cells and a 35 um core ring. Every I/O
cell is 80 um wide, and each side's pad row between the corner cells
(sg13g2_Corner) is 2,611 um long. Signal pads abut one another. The spare
length of a row is shared equally among the gaps next to supply pads, which
take I/O fillers. The bond pads sit outside the I/O cells, and each signal
port's pin in the abstract view (section 11) is its bond pad.

The pads of each side are listed below in order, from south to north on the
west and east sides and from west to east on the north and south sides.

====== ====== ========================================== ======================== =====
Side   Order  Pads                                       Cell                     Dir
====== ====== ========================================== ======================== =====
West   1-8    VSS, VDD, IOVSS, IOVDD, twice              Supply pads              --
West   9-14   adc_d[0] to adc_d[5]                       sg13g2_IOPadIn           in
West   15     adc_dco                                    sg13g2_IOPadIn           in
West   16-21  adc_d[6] to adc_d[11], the last at the     sg13g2_IOPadIn           in
              north-west corner
East   1-8    VSS, VDD, IOVSS, IOVDD, twice              Supply pads              --
East   9-14   dac_d[0] to dac_d[5]                       sg13g2_IOPadOut16mA      out
East   15     dac_dci                                    sg13g2_IOPadOut16mA      out
East   16     conv_clk                                   sg13g2_IOPadIn           in
East   17-22  dac_d[6] to dac_d[11], the last at the     sg13g2_IOPadOut16mA      out
              north-east corner
North  1-4    VSS, VDD, IOVSS, IOVDD                     Supply pads              --
North  5      rst_n                                      sg13g2_IOPadIn           in
North  6      spi_cs_n                                   sg13g2_IOPadIn           in
North  7      spi_sck                                    sg13g2_IOPadIn           in
North  8      spi_mosi                                   sg13g2_IOPadIn           in
North  9      spi_miso                                   sg13g2_IOPadTriOut16mA   out
North  10     irq_n                                      sg13g2_IOPadOut16mA      out
North  11     afc_out                                    sg13g2_IOPadOut16mA      out
North  12-15  VSS, VDD, IOVSS, IOVDD                     Supply pads              --
North  16     core_clk, at the north-east corner         sg13g2_IOPadIn           in
South  1-4    VSS, VDD, IOVSS, IOVDD                     Supply pads              --
South  5      test_mode                                  sg13g2_IOPadIn           in
South  6      scan_en                                    sg13g2_IOPadIn           in
South  7-14   scan_in[0] to scan_in[7]                   sg13g2_IOPadIn           in
South  15-22  scan_out[0] to scan_out[7]                 sg13g2_IOPadOut16mA      out
South  23-26  VSS, VDD, IOVSS, IOVDD                     Supply pads              --
====== ====== ========================================== ======================== =====

The ring holds 85 pads, 53 of them signal pads. The pad cells are the kit's
own, so input levels, drive strength and ESD protection are those of the
kit's I/O library at IOVDD.

2.2 Port Functions
------------------

The function of each port is given below.

============== ====== ===========================================================
Port           Dir    Function
============== ====== ===========================================================
adc_d[11:0]    in     ADC data, 12-bit two's complement, I around the rising and
                      Q around the falling edge of adc_dco
adc_dco        in     ADC data clock, forwarded by the ADC
dac_d[11:0]    out    DAC data, 12-bit two's complement, one word per conv_clk
                      cycle, I and Q interleaved
dac_dci        out    DAC data clock, I word centred on its rising edge and Q
                      word on its falling edge
conv_clk       in     Converter clock from the RF synthesizer
spi_sck        in     SPI clock, mode 0
spi_cs_n       in     SPI chip select, active low
spi_mosi       in     SPI data into the chip
spi_miso       out    SPI data from the chip, high impedance while spi_cs_n is high
irq_n          out    Interrupt, active low
afc_out        out    First-order sigma-delta of the frequency error, for the
                      synthesizer's tuning input
core_clk       in     Core clock
rst_n          in     Chip reset, active low, asynchronous
test_mode      in     Test mode, tied low on the board
scan_en        in     Scan enable, tied low on the board
scan_in[7:0]   in     Scan chain inputs, tied low on the board
scan_out[7:0]  out    Scan chain outputs, left open on the board
============== ====== ===========================================================

While the DAC port is in reset, dac_d is 0 and dac_dci is low. While its FIFO
re-arms, it sends zero words with dac_dci running.

3 Supplies
==========

3.1 Rails
---------

The supplies are listed below. Every side carries two pads of each kind.
VDD and VSS reach the core from their pads through a core ring on TopMetal1
and TopMetal2.

======== ======== ===================== ======= ==========================================
Rail     Voltage  Pad cell              Pads    Feeds
======== ======== ===================== ======= ==========================================
VDD      1.2 V    sg13g2_IOPadVdd       8       Core logic, SRAMs, core side of the pads
VSS      0 V      sg13g2_IOPadVss       8       Core ground
IOVDD    3.3 V    sg13g2_IOPadIOVdd     8       I/O drivers and receivers
IOVSS    0 V      sg13g2_IOPadIOVss     8       I/O ground
======== ======== ===================== ======= ==========================================

3.2 Corners
-----------

Timing is signed off at the three corners below, setup and hold at each.
Power and static IR drop are taken at the typical corner. The SRAMs' fast
view is the kit's, at -55 C.

================== ============ ============ ============
Corner             VDD          IOVDD        Temperature
================== ============ ============ ============
slow_1p08V_125C    1.08 V       3.0 V        125 C
typ_1p20V_25C      1.20 V       3.3 V        25 C
fast_1p32V_m40C    1.32 V       3.6 V        -40 C
================== ============ ============ ============

The power at the sustained workload and the static drop of the grid are given
in section 10.3. The drop is computed for VDD and VSS, fed only at their pads,
and the pads' own current is left out of it.

4 Clocks
========

The clocks are listed below. All are asynchronous to each other. adc_dco and
conv_clk come from one source, so they are locked in frequency, but their
phase is unknown. The functional constraints run at the DVB-T rates, which are
the faster ones, and take every clock at a 50% duty cycle.

========== ========== ============ ============ ============ =========== ==================================
Clock      Pin        DVB-T        DAB          Period in    Setup       Relation
                                                constraints  uncertainty
========== ========== ============ ============ ============ =========== ==================================
core_clk   core_clk   106.4 MHz    106.4 MHz    9.4 ns       0.28 ns     Free-running
adc_dco    adc_dco    36.571 MHz   8.192 MHz    27.34375 ns  0.6 ns      Four times the OFDM sample rate
conv_clk   conv_clk   73.143 MHz   16.384 MHz   13.671875 ns 0.4 ns      Twice adc_dco, same source
dac_dci    dac_dci    36.571 MHz   8.192 MHz    27.34375 ns  0.6 ns      conv_clk divided by two from its
                                                                         falling edge, forwarded
spi_sck    spi_sck    up to 10 MHz up to 10 MHz 100 ns       2.0 ns      Runs only during frames, idle low
scan_clk   core_clk   --           --           50 ns        0.28 ns     Shift mode only, up to 20 MHz
========== ========== ============ ============ ============ =========== ==================================

The hold uncertainty is 0.05 ns on every clock. adc_dco and conv_clk may stop
and restart, each stop lasting at least 3 us. A shorter stop is not allowed,
because it can leave the FIFOs armed with the repeat latency and the
canceller's lags moved by up to its length. The output FIFO has room for 8
samples and holds 2 once armed. At the DAB rate, the slower one, it takes one
write every 244 ns, so a conv_clk stop overflows it after at most 8 writes
(1.95 us). An adc_dco stop empties it within about 1 us. A stop of 3 us
therefore re-arms the FIFO in both standards, and the chip mutes the
transmitter as section 6.3 describes.

5 Port Timing
=============

5.1 Board Loads
---------------

Every port has a pad, so its timing counts at the pin, from the clock at its
own pin. The loads and drivers below hold in both modes.

============================================== ===============================================
Ports                                          Board load or driver
============================================== ===============================================
dac_d[11:0], dac_dci, irq_n, afc_out,          10 pF
scan_out[7:0]
spi_miso                                       9 pF, because the tri-state pad is
                                               characterised to 10 pF at its pin, its own
                                               0.25 pF included
Every input                                    Modelled as driven by the kit's sg13g2_buf_4
============================================== ===============================================

5.2 Functional Mode
-------------------

The timing at the pins in the functional mode is given below. test_mode and
scan_en must be held low. Delays count from the reference edge at the pins.

================ ====== ====================== =========== =========== =========================================
Ports            Dir    Reference              Min (ns)    Max (ns)    Requirement at the pins
================ ====== ====================== =========== =========== =========================================
adc_d[11:0]      in     adc_dco, both edges,   3.5         10.171875   Data valid from 4.0 ns before to 4.0 ns
                        from the opposite edge                         after each DCO edge, board skew
                                                                       included. The delays time 3.5 ns on
                                                                       each side, which leaves every lane
                                                                       0.5 ns of margin
dac_d[11:0]      out    dac_dci, both edges    -3.0        3.0         Data valid from 3.0 ns before to 3.0 ns
                                                                       after each DCI edge, into 10 pF
spi_mosi,        in     spi_sck, falling edge  0.0         35.0        Stable 15 ns before the rising edge
spi_cs_n                                                               at 10 MHz
spi_miso         out    spi_sck, rising edge   0.0         35.0        Launched on the falling edge and valid
                                                                       at the pin within 15 ns of it, into
                                                                       9 pF
irq_n, afc_out,  out    None                   --          9.4         Asynchronous, within one core_clk period
scan_out[7:0]                                                          of their register's clock edge
rst_n            in     None                   --          9.4         Asynchronous, released through reset
                                                                       synchronisers
scan_in[7:0]     in     core_clk               3.5         3.5         Not used in this mode and held static;
                                                                       timed as changing 3.5 ns after the edge
================ ====== ====================== =========== =========== =========================================

The MISO pad is enabled by spi_cs_n directly, and the host samples MISO from
the seventeenth rising edge of a frame on, so the path from spi_cs_n to
spi_miso is given eight spi_sck periods.

5.3 Shift Mode
--------------

In shift mode test_mode is high and the tester drives scan_clk on the core_clk
pin. The timing at the pins is given below. The reference is the rising edge
of scan_clk at the core_clk pin.

===================================== ====== =========== =========== ==================================
Ports                                 Dir    Min (ns)    Max (ns)    Requirement at the pins
===================================== ====== =========== =========== ==================================
adc_d[11:0], adc_dco, conv_clk,       in     5.0         10.0        Forced 5 to 10 ns after the edge
spi_sck, spi_cs_n, spi_mosi, rst_n,
scan_en, scan_in[7:0]
Every output                          out    0.0         10.0        Valid 10 ns before the next edge,
                                                                     into the loads of section 5.1
===================================== ====== =========== =========== ==================================

The 5 ns before an input changes cover the scan clock's insertion, so no input
carries a delay for test.

6 Resets and Start-Up
=====================

6.1 Resets
----------

Every reset is asserted asynchronously and released synchronously to the
clock of the logic it holds, and no port accepts a transfer while the logic
behind it is in reset. The resets, their minimum lengths and what they clear
are listed below.

================ ========== ========================================================
Reset            Minimum    Clears
================ ========== ========================================================
rst_n low        1 us       Every domain, all registers to their reset values
CTRL.CORE_RESET  1 us       Core datapath, both FIFOs re-arm, TX_GAIN held at 0,
                            the RW registers keep their values, and the status
                            and measurement registers return to 0 (Interface
                            Specification, section 5.1)
CTRL.ADC_RESET   1 us       ADC port and input FIFO write side; the input FIFO
                            re-arms while the reset is held (Interface
                            Specification, section 5.1)
CTRL.DAC_RESET   1 us       DAC port and output FIFO, which re-arms on release,
                            dac_d at 0 and dac_dci low
spi_cs_n high    100 ns     SPI bit counter and shift register
================ ========== ========================================================

The minimum of 1 us covers the slowest clock in use (adc_dco at 8.192 MHz in
DAB) and the synchronisers that clear the FIFO pointers on the far side, so
core_clk, adc_dco and conv_clk must run while a reset is held. At 10 MHz two
writes to CTRL in consecutive frames lie at least 4 us apart, which meets the
minimum. spi_cs_n must be high and spi_sck idle when rst_n rises, and the
first frame may start 100 ns after it. A frame that runs while rst_n is low is
ignored.

6.2 Start-Up
------------

rst_n leaves the core datapath, the ADC port and the DAC port in their soft
resets (CTRL reads 0x00000007) with the transmitter muted, and the first read
of EVENTS returns 0x00000020 (MUTED). The host brings the chip up in the
order below, one SPI frame for each step unless noted.

==== ========================================================================= ====================
Step Action                                                                    Register
==== ========================================================================= ====================
1    Hold rst_n low for 1 us or more with core_clk, adc_dco and conv_clk       rst_n
     running, then release it
2    Read ID and expect 0x524F4301                                             ID
3    Set the standard, guard interval, constellation, code rate, DC            MODE
     removal and ADAPT_ENABLE
4    Set BULK_DELAY (section 8.1) and the step MU                              CANCEL
5    Release the three soft resets, which sets IN_REARM and OUT_REARM          CTRL = 0
6    Wait for LOCK, by polling STATUS or on irq_n with LOCK enabled            STATUS, EVENTS
7    After LOCK, raise TX_GAIN in steps while RESIDUAL_POWER falls, up to      TX_GAIN
     256; it stays 0 until then (Interface Specification, section 4.4)
==== ========================================================================= ====================

MODE and CANCEL.BULK_DELAY take writes only while all three soft resets are
held. A change of standard or transmission mode therefore sets CTRL to 0x7
and repeats steps 3 to 7. The taps adapt only while the receiver is locked and
ADAPT_ENABLE is set. In DAB the residual is formed against the carrier phase
rebuilt from the phase reference symbol, so the taps first move once a phase
reference has been processed after lock, up to 77 symbol periods (96 ms)
later.

6.3 Restarts and Interrupts
---------------------------

A stop of adc_dco or conv_clk of at least 3 us (section 4), a soft reset, a
FIFO underflow or an overflow makes the converter FIFOs re-arm. The repeat
latency then returns within 4 conv_clk periods (54.7 ns in DVB-T, 244 ns in
DAB), and the canceller's lags return exactly. Because the loop delay may have
moved by a conv_clk period against the trained taps, the chip clears TX_GAIN
to mute and sets EVENTS.MUTED on every re-arm and while CTRL.CORE_RESET is
held. The host should enable MUTED, IN_REARM and OUT_REARM in IRQ_ENABLE, read
EVENTS when irq_n falls, and repeat step 7. It may do so while the converter
is still stopped or in reset, because the transmitted samples stay at 0 until
the samples held ahead of the gain have left (Interface Specification,
section 4.4). LOCK and UNLOCK report the symbol
timing, and after UNLOCK the host may write CTRL.ACQUIRE to restart
acquisition at once; with taps that have not trained on the feedback path,
TX_GAIN stays 0 until LOCK (Interface Specification, section 4.4).

7 SPI
=====

The SPI slave works in mode 0, most significant bit first. The chip samples
MOSI on the rising edge of spi_sck and launches MISO on the falling edge. A
frame starts when spi_cs_n falls, and its first byte is the command, with bit
7 set for a read and the register address in bits 6 to 0. The two frames are
given below.

====== ============================================================ ========
Frame  Content after the command byte                               Clocks
====== ============================================================ ========
Write  32 data bits                                                 40
Read   8 turnaround clocks, then 32 data bits from the chip          48
====== ============================================================ ========

A write takes effect on the 40th rising edge, and a write frame cut short
before it has no effect. A read is performed once the eighth rising edge has
delivered the command byte, and a read-to-clear register is cleared then,
even if the frame is cut short later. MISO is driven low during the
turnaround, carries the first data bit from the falling edge after the 16th
rising edge, and is released when spi_cs_n rises. Frames may follow each other
with spi_cs_n high for the minimum of 100 ns.

8 Feedback Path and Latency
===========================

8.1 Feedback Path Gain
----------------------

The feedback path gain is counted from the DAC pins to the ADC pins at
TX_GAIN 256, through the transmit chain, the antenna isolation and the receive
chain. The repeat path has unity gain from ADC code to DAC code at DC, so a
path gain of 1.0 closes the loop at unity before the canceller acts.

In band, the loop gain before the taps have adapted is the path gain times
TX_GAIN / 256. The host therefore starts muted and raises TX_GAIN while
RESIDUAL_POWER falls. Outside the band the taps do not follow the feedback
path, because their response repeats at the tap rate (9.142857 MHz in DVB-T,
2.048 MHz in DAB). In DVB-T the 27-tap halfband stages lie in the loop, and
in DAB the 9-tap channel filter between the cancel subtraction and the
transmit gain. They keep the loop gain there at or below 0.50 up to the
largest path gain below, a margin of 6 dB, for every loop delay in the tap
window (Design Specification, section 2.3). The loop gain outside the band
reaches one at a path gain of 0.64 in DVB-T and 0.90 in DAB. The limits for
each standard are given below.

======== ================================ ====================================== ==========================
Standard Largest feedback path gain       Tap window                             Verified at
======== ================================ ====================================== ==========================
DVB-T    0.31 (-10.2 dB) with the chip's  BULK_DELAY 19 or more, so that the     Path gain 0.31 at
         8 taps, set by the loop gain     first tap lag (BULK_DELAY + 3          BULK_DELAY 30, loop delay
         outside the band at 4.571 MHz    samples at 9.142857 MS/s) lies         half a tap past tap 6,
                                          beyond 2.4 us                          where the loop gain is
                                                                                 worst (testbench DVB-T
                                                                                 feedback run); 0.3 at tap
                                                                                 4 (test=feedback)
DAB      0.45 (-6.9 dB) with the chip's   BULK_DELAY[2:0] 4 or more, so that     Path gain 0.45 at
         8 taps, set by the loop gain     the first tap lag (4 + 2               BULK_DELAY 5, one loop
         outside the ensemble             BULK_DELAY[2:0] samples at 4.096       delay (testbench DAB
                                          MS/s) lies beyond 2.9 us               feedback run)
======== ================================ ====================================== ==========================

BULK_DELAY must be chosen so that the feedback echo falls inside the eight
tap lags, which the Design Specification places (Repeat Path, section 6.3). In
DAB the taps lie on every second canceller sample. The channel filter's
response and its group delay over the ensemble are given in the Interface
Specification, section 2.5.

A donor whose own paths spread over more than 0.6 us, or whose second path is
stronger than the specification allows, is outside the specification,
because the smoothing of the residual removes the donor's paths at the tap
delays too (Design Specification, section 3.6).

8.2 Repeat Latency
------------------

The repeat latency counts from the DCO edge that carries an impulse at the ADC
pins to the DCI edge that carries the peak of its response at the DAC pins.
It is at most 3,000 ns in both standards. The measured values are given below.

======== ============ =========== ===================================================
Standard Latency      Limit       Source
======== ============ =========== ===================================================
DVB-T    2,146.98 ns  3,000 ns    Chip testbench, test=workload, in release run RL3
                                  (RTL of commit 77719c9, tag rtl-freeze-3)
DAB      2,199.49 ns  3,000 ns    Chip testbench, test=dab, with the DAB channel
                                  filter, in release run RL3 (Design
                                  Specification, Repeat Path, section 9)
======== ============ =========== ===================================================

9 Scan Test
===========

Full scan has 8 chains, each from scan_in[n] to scan_out[n], stitched by
placement and balanced within 10%. Falling-edge flip-flops come first in every
chain. Chain 7 holds the adc_dco, conv_clk and spi_sck registers, with a
lockup latch wherever the clock domain changes. The SRAMs are not scanned,
and they are disabled while scan_en is high. The length of each chain is
listed in the flow's chain report of the database that is handed off.

The chains are shifted as follows.

1. Hold test_mode and scan_en high and rst_n high. In test mode the flip-flops'
   resets follow rst_n directly, so rst_n low clears every register.
2. Drive scan_clk on the core_clk pin at up to 20 MHz. adc_dco, conv_clk and
   spi_sck are not used as clocks in test mode and may be held low.
3. Force scan_in[7:0] 5 to 10 ns after each rising edge at the pins, and
   strobe scan_out[7:0] 10 ns before the next rising edge.

A bit appears at scan_out[n] exactly as many cycles after it enters as
chain n has flip-flops, and the lockup latches add no cycle. On the board,
test_mode, scan_en and scan_in[7:0] are tied low.

10 Measured Figures
===================

The layout figures below are those of release 1.1, from sign-off run SO10,
the whole sign-off run of the ``make signoff`` that built run 16 from an
empty build folder, and from the project's own checks on SO10's database
and parasitics. Run 16 carries the RTL of commit 77719c9 (tag
rtl-freeze-3) and the constraints of section 5, and its flow is that of
commit eb10a60; SO10 ran on commit 76549fa, which differs from it in
documents only. The release run RL4 on commit 2b60fbc gives the same
sign-off figures. Release 1.0's figures (run 15, sign-off run SO9 and
release run RL3) are in the Run Record of run 15.

10.1 Timing
-----------

The timing figures of run 16 are given below, read by sign-off on its own
extraction at each corner with 5% OCV. Setup counts setup, recovery and
bounded paths together.

========================================= ============ ========================================= ========
Figure                                    Limit        Measured                                  Run
========================================= ============ ========================================= ========
Setup, func, slow / typical / fast        0 ns         0.100 / 2.647 / 2.758 ns                  SO10
Hold, func, slow / typical / fast         0 ns         0.172 / 0.107 / 0.052 ns                  SO10
Recovery, func, slow / typical / fast     0 ns         2.636 / 5.248 / 5.869 ns                  SO10
Removal, func, slow / typical / fast      0 ns         0.863 / 0.443 / 0.208 ns                  SO10
Setup, func, slow, adc_dco / conv_clk /   0 ns         2.464 / 2.023 / 3.118 / 5.526 ns          SO10
dac_dci / spi_sck
Setup, shift, slow / typical / fast       0 ns         5.551 / 9.018 / 10.825 ns                 SO10
Hold, shift, slow / typical / fast        0 ns         0.172 / 0.103 / 0.050 ns                  SO10
Recovery, shift, slow / typical / fast    0 ns         12.595 / 13.611 / 14.143 ns               SO10
Removal, shift, slow / typical / fast     0 ns         2.389 / 1.392 / 0.841 ns                  SO10
Clock-pin slew, typical                   150 ps       109 ps, worst pin                         SO10
Slew, capacitance and fanout, every       0 pins       pass                                      SO10
corner
core_clk insertion from the pad, slow /   3.5 ns       2.643 to 3.190 / 1.164 to 1.529 ns        SO10
fast
core_clk skew, slow / fast                0.6 ns       0.546 / 0.366 ns                          SO10
Other domains' spread, slow               0.6 ns       0.152 ns adc_dco, 0.073 ns conv_clk,      SO10
                                                       0.009 ns spi_sck, 0.229 ns scan_clk
                                                       falling
========================================= ============ ========================================= ========

The insertion and skew were read by the project's clock report on sign-off
run SO10's database and parasitics (Floorplan and Clocking, section 6.4).

10.2 Converter Lanes
--------------------

The lane table of the project's own checks on sign-off's database and
parasitics of run 16 (sign-off run SO10) gave the figures below.

========================================= ============ ========================================= ========
Figure                                    Limit        Measured                                  Run
========================================= ============ ========================================= ========
ADC capture, worst setup / hold, slow     0.5 ns min   2.964 / 2.428 ns                          SO10
ADC capture, worst setup / hold, fast     0.5 ns min   3.258 / 3.298 ns                          SO10
ADC skew spread across lanes, slow        1.0 ns max   0.128 ns                                  SO10
DAC clock-to-out spread, slow / fast      1.0 ns max   0.775 / 0.292 ns                          SO10
========================================= ============ ========================================= ========

The table of every lane at both corners is the Converter Lane Timing
datasheet, which ``make lane-doc`` writes from the lane table of a run.

10.3 Power and Layout
---------------------

The power and layout figures of run 16 are given below. Power is sign-off's
figure for the whole chip at the typical corner, on the activity of the
testbench's sustained DVB-T workload (test=workload, 64-QAM rate 7/8, guard
1/8) at 106.4 MHz, with the loads of its constraints. Sign-off takes each pad's
power from its Liberty as one figure for both of its supplies, so the split
between VDD and IOVDD is not given. The power figure is an estimate: its
activity comes from a simulation without cell delays, so glitch power is
left out. The timing figures of section 10.1 rest on the slow, typical and fast views of
every cell, pad and SRAM, none of them typical-only; the Liberty views of
section 11 are abstract models of the chip and hold its functional mode only.

========================================= ============ ========================================= ========
Figure                                    Limit        Measured                                  Run
========================================= ============ ========================================= ========
Power, typical corner, workload           --           122.2 mW (clock 40.7 mW, pads 32.4 mW)    SO10
Static IR drop, worst of VDD and VSS      3%           0.66% (7.9 mV)                            SO10
Die area                                  10.772 mm2   10.569 mm2 (3,251 um square)              SO10
Core area                                 --           6.452 mm2 (2,540.16 um square)            SO10
Placed cells, cell area                   --           111,527 cells, 1.705 mm2                  SO10
Signal wire length                        --           7.38 m, 803,480 vias                      SO10
========================================= ============ ========================================= ========

11 Hand-Off Views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
finished GDS and from the output of the last ``make signoff``, or of the
sign-off run whose output folder ``HANDOFF_SIGNOFF`` names. It stops when
sign-off's database is missing or older than the flow's final database, and
fails unless every view exists and is not empty. None of the views is
committed. The views of release 1.1 were written by ``make handoff
HANDOFF_SIGNOFF=build/signoff/release`` from the output of the release run
RL4 on run 16, in 51 seconds, every view present (Run Record: Run 16, the
core_clk Tree at Its Causes, section 8); those of release 1.0 came from the
release run RL3 on run 15 the same way.

=========================== ======================================================================
View                        Made by
=========================== ======================================================================
richmond_chip.gds           ``make finish-gds``, which adds the kit's seal ring and fill to the
                            flow's final GDS. Activ, GatPoly and Metal1 to Metal5 are filled by
                            the project's own script, and the kit's filler adds the top metals
richmond_chip.lef           ``write_abstract_lef`` in OpenROAD on sign-off's copy of the final
                            database
richmond_chip_slow.lib,     ``write_timing_model`` in an OpenROAD session of its own for each
richmond_chip_typ.lib,      corner, with that corner's cell, pad and SRAM Liberty alone, the
richmond_chip_fast.lib      functional constraints without their input drivers, propagated clocks
                            and the corner's SPEF below
richmond_chip.v             Sign-off's final netlist, without the cells that have no signal pin,
                            whose names match the SPEF
richmond_chip_slow.spef,    Sign-off's own extraction of each corner, by OpenRCX with the kit's
richmond_chip_typ.spef,     rules, with the capacitance scaled by 1.12, 1.0 and 0.88 in the
richmond_chip_fast.spef     C_UNIT line
richmond_chip_func.sdc,     Copies of the functional and shift-mode constraints
richmond_chip_shift.sdc
=========================== ======================================================================

Each SPEF states its hierarchy divider in its DIVIDER line. Sign-off sets it to
``|`` where the flat instance names hold a slash, so a tool that reads the SPEF
against the netlist must use that divider.

A Liberty view holds the functional mode only. Each is written with one corner
loaded, because with several corners in one session the fast view takes the
slow corner's clock-to-output and hides hold misses in the timing of the board.
The input drivers are left out, because the timing model would count them into
every arc.

12 Known Limits
===============

The chip is not signed off. Sign-off run SO10 of release 1.1 is open on two
items, and the release run RL4 fails on the same two, since the release bars
allow no open item: the mutants and sign-off's top_layer item below. The
project's clock report passes in every domain at both corners, and every
slew, capacitance and fanout limit passes.

- core_clk's skew at slow, 0.546 ns, lies 54 ps inside its limit of 0.6 ns,
  and insertion, 3.190 ns, 0.31 ns inside 3.5 ns (table 10.1). The skew aim
  of 0.35 ns at slow was met at no stage of run 16; a later ECO that reroutes
  the trunk or H-tree nets must read the clock report again.
- The mutants check catches 25 of 30 mutants against 26. The five survivors
  change nothing at the pins under any stimulus that the specification
  allows in the functional mode (Verification Plan, section 5.3).
- Sign-off's top_layer item counts the 53 bond pads on TopMetal2 as signal
  routing. The project's own layer check finds no signal or clock wire above
  Metal5.
- The testbench closes the largest path gain of each standard (0.31 in DVB-T,
  0.45 in DAB) at one loop delay and for only a few updates at MU 0, which
  leave the taps far from the fixed point of the update. The loop gain outside
  the band at that fixed point therefore rests on the Reference Model alone.
- No capture patterns exist for scan, and capture cycles are not simulated.
  The SRAMs have no test access, since their BIST inputs are tied off.
