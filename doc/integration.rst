.. ============================================================================
.. integration.rst    Notes for board and system integration
.. ============================================================================

==================================
richmond-ocr Integration Notes
==================================

1 Start-Up
==========

The chip comes out of rst_n with the core datapath, the ADC port and the DAC
port held in their soft resets and the transmit gain at mute. The host brings
it up in the order below. Each step is one SPI frame unless noted.

==== ===================================================================== =========================
Step Action                                                                Register
==== ===================================================================== =========================
1    Hold rst_n low for at least 1 us with core_clk, adc_dco and conv_clk  rst_n
     running, then release it
2    Read ID and expect 0x524F4301                                         ID
3    Set the standard, guard interval, constellation, code rate, DC        MODE
     removal and ADAPT_ENABLE
4    Set the bulk delay (at least 19 in DVB-T) and the tap step            CANCEL
5    Release the three soft resets                                         CTRL = 0
6    Wait for LOCK, by polling STATUS or by irq_n with LOCK enabled        EVENTS, IRQ_ENABLE
7    Raise TX_GAIN in steps while RESIDUAL_POWER falls, up to 256          TX_GAIN
==== ===================================================================== =========================

MODE and CANCEL.BULK_DELAY take writes only while all three soft resets are
held, so a change of standard or transmission mode repeats steps 3 to 7 with
CTRL first set back to 0x7. The taps adapt only while the receiver is locked.

2 Restarts and Interrupts
=========================

A stop of adc_dco or conv_clk, a soft reset, a FIFO underflow or an overflow
makes the converter FIFOs re-arm. The chip then clears TX_GAIN to mute and sets
EVENTS.MUTED, because the loop delay may have moved by up to one output sample
period (Interface Specification, section 5.1) and the trained taps may no longer
cancel the feedback. The host should enable MUTED, IN_REARM and OUT_REARM in
IRQ_ENABLE, read EVENTS on irq_n, and repeat step 7 of the start-up. LOCK and
UNLOCK report the symbol timing; after UNLOCK the host may write CTRL.ACQUIRE
to restart acquisition at once.

3 Loop Gain
===========

The canceller learns only the feedback that lies beyond its bulk delay. In
DVB-T the residual is taken against a channel estimate smoothed over 17 pilot
positions, which passes delays below about 2.4 us, so BULK_DELAY must be at
least 19 for every tap to lie beyond them. In DAB the canceller's taps repeat
their response every 2.048 MHz and only the two 7-tap halfbands filter the
loop outside the ensemble, so the antenna isolation must keep the feedback
path gain below about 0.5 there (Reference Model, cases). The DAB residual is
taken against the previous symbol, which also carries the echo, so DAB
adaptation converges only partly.

4 Board
=======

Every output pad drives a 10 pF board load within the timing of the Interface
Specification, except spi_miso, whose tri-state pad is characterised to 10 pF
at its pin, its own 0.25 pF included, and which is specified into 9 pF. The ADC lanes and adc_dco must be matched so that the data is
valid 4.0 ns before and after each DCO edge at the pins, board skew included.
The DAC takes dac_d and dac_dci from pins of the same pad type, with 3.0 ns of
valid data on each side of every DCI edge. core_clk enters at the north-east
corner. Supply pads sit two of each kind on every side.

5 Test
======

test_mode and scan_en are tied low on the board. In a tester, scan shift runs
at up to 20 MHz on the core_clk pin with test_mode and scan_en high, over
eight chains from scan_in[n] to scan_out[n]. The tester forces every input
5 to 10 ns after the scan clock's edge at the pins and strobes every output
10 ns before the next edge.
