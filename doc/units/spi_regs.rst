.. ============================================================================
.. spi_regs.rst    SPI slave and register file section of the specification
.. ============================================================================

9.7 SPI Slave and Registers
---------------------------

9.7.1 Function
~~~~~~~~~~~~~~

``spi_regs`` holds the SPI slave (``spi_slave``) on spi_sck and the register
file on core_clk. The slave collects the command and the write data, passes a
request to core_clk by a toggle, and shifts out the read data that core_clk
holds for it. The register file is reset by core_rst_n only, so it keeps its
values through CTRL.CORE_RESET. ``afc_modulator`` turns FREQUENCY_ERROR into
the one-bit afc_out.

9.7.2 Ports
~~~~~~~~~~~

The ports of ``spi_regs`` are listed below.

======================= ===== ====== ===========================================
Port                    Dir   Width  Function
======================= ===== ====== ===========================================
spi_clk                 in    1      spi_sck, or core_clk in test_mode
spi_cs_n                in    1      Chip select
spi_mosi                in    1      Data in
spi_miso                out   1      Data out, from a falling-edge flop
spi_miso_enable         out   1      Pad enable, the inverse of spi_cs_n
rst_n                   in    1      Chip reset from the pad
test_mode               in    1      Frame reset follows rst_n alone when 1
clk                     in    1      core_clk
core_rst_n              in    1      rst_n synchronised to core_clk
soft_core_reset         out   1      CTRL.CORE_RESET
soft_adc_reset          out   1      CTRL.ADC_RESET
soft_dac_reset          out   1      CTRL.DAC_RESET
cfg_dab ... cfg_adapt   out   10     MODE fields
cfg_acquire             out   1      One-cycle pulse on a write of ACQUIRE
cfg_tx_gain             out   9      TX_GAIN, limited to 256
cfg_bulk_delay          out   5      CANCEL.BULK_DELAY
cfg_mu                  out   4      CANCEL.MU
cfg_tap_select          out   5      CANCEL.TAP_SELECT
locked                  in    1      STATUS.LOCKED
lock_event              in    1      Pulse, sets EVENTS.LOCK
unlock_event            in    1      Pulse, sets EVENTS.UNLOCK
frequency_error         in    16     FREQUENCY_ERROR[15:0]
residual_power          in    32     RESIDUAL_POWER
symbol_cycles_last      in    16     SYMBOL_CYCLES[15:0]
symbol_cycles_max       in    16     SYMBOL_CYCLES[31:16]
symbol_count            in    16     SYMBOL_COUNT[15:0]
tap_monitor_value       in    32     TAP_VALUE
tap_commit              in    1      Pulse, sets EVENTS.TAP_COMMIT
in_rearm_toggle         in    1      Changes once per input FIFO re-arm
out_rearm_toggle        in    1      Changes once per output FIFO re-arm
irq_n                   out   1      Registered interrupt
======================= ===== ====== ===========================================

9.7.3 Frame
~~~~~~~~~~~

The slave counts the rising edges of spi_sck in a frame, up to 63. The events
of a frame are listed below by rising edge.

============ ====================================================================
Rising edge  Action
============ ====================================================================
8            The command is complete. The read flag and address are held. A read
             toggles the request.
16           A read frame loads the held read word into the shift register. The
             falling edge that follows launches bit 31.
40           A write frame holds the data word and toggles the request.
============ ====================================================================

MISO is 0 from the start of the frame until the falling edge after edge 16.
Extra clocks after edge 48 shift on and have no effect.

9.7.4 Crossings
~~~~~~~~~~~~~~~

The request toggle, the read flag, the address and the data are kept on
spi_sck with rst_n as their only reset. They change at edge 8 or 40 and stay
until the same edge of a later frame, which is at least 900 ns later. core_clk
synchronises the toggle in two stages and then reads the held fields directly.
It answers every request by changing the acknowledge toggle, and on a read it
updates the held read word in the same cycle. The acknowledge is synchronised
to spi_sck in two stages, which completes by edge 11 at 10 MHz. At edge 16 the
slave loads the held word if the two toggles agree and 0 otherwise, so a read
while core_clk is stopped or in reset returns 0.

The bit counter, the shift register and the MISO flop are reset while spi_cs_n
is high or rst_n is low. The reset is asserted and released asynchronously,
and its release is timed against spi_sck like an input. In test_mode the reset
follows rst_n alone. A frame therefore needs no spi_sck edge to start, and the
first frame after rst_n loses no bit.

9.7.5 Registers
~~~~~~~~~~~~~~~

The request toggle passes a two-flop synchroniser, so a request takes effect
on the third or fourth rising edge of core_clk after the spi_sck edge that
toggles it (edge 8 of a read, edge 40 of a write). The rules that the map in
section 4 leaves to the implementation are listed below.

====================== =========================================================
Register               Rule
====================== =========================================================
CTRL                   ACQUIRE gives a one-cycle cfg_acquire and reads as 0
MODE                   A write is ignored unless CORE_RESET, ADC_RESET and
                       DAC_RESET are all 1
CANCEL                 BULK_DELAY follows the same rule as MODE. MU and
                       TAP_SELECT are always written
TX_GAIN                cfg_tx_gain is min(TX_GAIN, 256). The register reads
                       back as written
FREQUENCY_ERROR        Bits 31 to 16 read as 0
RO and RC registers    Writes are ignored
====================== =========================================================

TX_GAIN is cleared to 0, and EVENTS.MUTED set, in every cycle in which either
re-arm toggle changes and in every cycle in which CTRL.CORE_RESET is 1. A toggle
that changes is an event whatever its direction, so a pulse on either input
counts as two events with the same effect as one.

An event sets its EVENTS bit on the next rising edge of core_clk, and irq_n
changes on the rising edge after EVENTS or IRQ_ENABLE changes. A read clears
exactly the bits that it returns.

9.7.6 Requests on one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases in which two requests meet are listed below.

====================================== ========================================
Requests                               Outcome
====================================== ========================================
Host write to TX_GAIN in a cycle of    The clear wins, TX_GAIN is 0, MUTED is
the hardware clear                     set and the host must write again
Host write to TX_GAIN while            No effect, TX_GAIN stays 0
CORE_RESET is 1
Host read of TX_GAIN in a cycle of     Returns the value before the clear
the hardware clear
Event in the cycle of a read of        The bit stays set and is returned by
EVENTS                                 the next read
Event already set and repeated in the  The bit is returned, then set again
cycle of the read                      for the next read
Read of EVENTS cut short after edge 8  The bits are cleared and lost
Write cut short before edge 40         No effect
Write of IRQ_ENABLE and an event in    irq_n follows both two cycles later
one cycle
====================================== ========================================

9.7.7 afc_out
~~~~~~~~~~~~~

``afc_modulator`` is a first-order sigma-delta modulator that makes one output
bit every 16 core_clk cycles (6.65 MHz). It adds FREQUENCY_ERROR in offset
binary, e + 2^15, to a 16-bit accumulator and sends the carry. The mean of
afc_out is (e + 2^15) / 2^16, from 0 at -32,768 to 1 - 2^-16 at 32,767 and one
half at 0. The bit rate is kept low because the synthesizer filters the stream
far below it and the pad sits near the RF synthesizer. The modulator is reset
by datapath_rst_n, which holds afc_out at 0.

9.7.8 Reset
~~~~~~~~~~~

The effect of each reset is listed below.

================ ===============================================================
Reset            Effect
================ ===============================================================
rst_n            Everything, as core_rst_n and the frame reset below, and the
                 request toggle and held fields on spi_sck
core_rst_n       Registers to their reset values, CTRL to 0x7, irq_n high
datapath_rst_n   afc_out to 0 and the modulator to its start. The RW
                 registers keep their values
spi_cs_n high    Bit counter, shift register and MISO only. A request already
                 toggled is carried out
================ ===============================================================

A frame must not start within 100 ns of rst_n rising, so that core_rst_n is
released (two core_clk cycles) before the first request.
