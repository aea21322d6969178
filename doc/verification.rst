.. ============================================================================
.. verification.rst    Chip testbench, its runs and their results
.. ============================================================================

=================================
richmond-ocr Verification Plan
=================================

1 Testbench
===========

The chip testbench ``richmond_tb`` checks ``richmond_chip`` at its pins against
the Interface Specification and the unit sections of the specification. It
instantiates the chip once as ``dut`` and drives it only through its ports,
with an SPI host, an ADC model and a DAC model of its own. Every run is chosen
by plusargs, prints ``BENCH PASS`` or ``BENCH FAIL`` with the reason as its
last line, and has a watchdog on simulated time. The testbench reads its
stimulus from ``tests/cases`` and writes no files.

The modules are listed below, one per file in ``tb/``.

===================== ==========================================================
Module                Function
===================== ==========================================================
``richmond_tb``       Clocks, reset, stimulus sum, measurements and the runs
``tb_spi_host``       SPI mode 0 frames, cut frames and MISO checks
``tb_adc_source``     adc_dco and the DDR lanes, with stop and restart
``tb_dac_sink``       DAC capture, data window and reset checks, sample history
``tb_kit_cells``      Pad cells, clock multiplexer and clock gate by function,
                      for the DAB feedback run's own build (section 4.4)
``tb_window_pkg``     The DAB transform window starts that the monitor measures
``tb_window_monitor`` Bound into the slicer of the carrier pass by the feedback
                      runs' own build (section 4.4), measures each DAB window
                      start
===================== ==========================================================

The clocks run at the periods below. core_clk takes the period of the
``+period_ns`` plusarg (9.4 ns by default). conv_clk and adc_dco are computed
from absolute time, so they stay frequency-locked over any run. The phase of
adc_dco against conv_clk is drawn once per run from the simulator's seed,
between 0.15 and 0.85 of a conv_clk period.

========== ============ ============ ==========================================
Clock      DVB-T (ns)   DAB (ns)     Source
========== ============ ============ ==========================================
core_clk   9.4          9.4          ``+period_ns``
conv_clk   13.671875    61.03515625  Testbench
adc_dco    27.34375     122.0703125  ADC model, from the conv_clk timebase
spi_sck    100          100          SPI host, during frames only
========== ============ ============ ==========================================

The testbench builds with Verilator 5 (``--timing``) from the RTL and the
files ``tb/*.sv``, with ``richmond_tb`` as the top, the kit's SRAM models with
``FUNCTIONAL`` defined, and models of the pad and kit cells. test_mode, scan_en and scan_in are
held at 0.

The design's bench list in ``design.json`` holds the twelve runs of section
4.1, the most that the sign-off command's bench check takes. The re-encoder
check runs in the workload run, so the sign-off configuration lists no
further bench. The DAB feedback check is the testbench's run
``+test=dab_feedback +standard=dab``, which is not in the bench list and runs
as a project check of its own (section 4.4), as does the feedback run at the
largest DVB-T path gain (section 4.5).

2 Models at the Pins
====================

2.1 ADC
-------

The ADC model places each I word a quarter of the adc_dco period ahead of the
rising edge and each Q word a quarter period ahead of the falling edge, so
every word is valid 6.8 ns (DVB-T) or 30.5 ns (DAB) either side of its edge.
An ADC sample is the sum of the enabled sources, rounded and saturated to 12
bits: a case file, a complex tone, uniform noise, one impulse, and the DAC
output fed back with a gain and a delay. When adc_dco is stopped it is held
low, and it restarts on its old timebase.

2.2 DAC
-------

The DAC model takes the I word on the rising edge of dac_dci and the Q word on
the falling edge. It fails the run when dac_d changes within 3.0 ns of a
dac_dci edge. While the DAC port is in reset it fails the run on any dac_d
other than 0 or on dac_dci high. The window check is off from each reset of
the DAC port until its FIFO has re-armed.

2.3 SPI
-------

The SPI host runs frames at a 100 ns spi_sck period and launches MOSI 35 ns
after each falling edge. It samples MISO 35 ns after the falling edge that
launches it, which is the host's output delay budget. spi_cs_n stays high for
exactly 100 ns between frames unless a run waits longer. spi_miso has a
pull-up in the testbench, and the host fails the run when MISO is not 0 in the
eight turnaround clocks of a read, or is driven 35 ns after spi_cs_n rises.

The functional constraints give the path from spi_cs_n to spi_miso a
multicycle of eight spi_sck periods, because the MISO pad is enabled directly
from spi_cs_n. The immediate assertion ``cs_to_miso_multicycle`` in
``tb_spi_host`` holds every MISO sample of the host to at least eight periods
(800 ns) after spi_cs_n falls. The first sample, in the turnaround, comes at
835 ns.

2.4 Case files
--------------

The DVB-T and DAB cases come from the reference model (Reference Model,
section 7). A DVB-T case that a run needs for longer than the file is looped
over a whole number of 4-symbol groups, so the scattered-pilot phase and the
interleaver parity continue without a break. The DAB case is played once and
followed by zero words. The cases are DVB-T 64-QAM rate 7/8 guard 1/8,
64-QAM rate 5/6 guard 1/8, QPSK rate 1/2 guard 1/32 and two noise draws of
DAB Mode I (dab_mode1 and dab_mode1_late), all at -12 dBFS and 30 dB SNR. A
run can scale a case by a level factor before the sum is rounded, which the
rate56 run uses for a level rise after lock.

The DAB runs need whole frames, because acquisition times the symbols on the
null symbol, the phase reference and the seven data symbols after it,
tracking starts at frame symbol 10, and no DAB symbol counts before the phase
reference of the next frame (Design Specification, section 3.5, and
Demodulator, section 4.1). They play the lead-in symbol once and then frames of the case's null symbol, its
phase reference and 75 data symbols, taken in turn from the case's four. Every data symbol of the case
turns each carrier by an odd number of eighth turns, so four in a row turn it
by an even number, and the step from the fourth back to the first is a valid
DQPSK symbol. The case's phase reference is the Reference Model's, so the run
depends on the model and the chip using the same table.

3 Measurements
==============

3.1 Repeat latency
------------------

With zero taps and TX_GAIN at 256, four impulses (I 1,600, Q -800) are sent on
four successive ADC samples, one per phase of the decimation by four, each
after the output has settled to zero. The latency of each is the time from the
adc_dco rising edge that carries it to the dac_dci rising edge that carries the
largest response, as the Interface Specification (section 2.5) defines it. The
run fails on any DAC output ahead of the impulse, on a peak I that is not
positive, and on a Q/I ratio at the peak outside -0.4 to -0.6, which shows a
swap or inversion of the DAC words. The largest of the four is printed as
``FIGURE repeat_latency_ns``.

3.2 Passband gain and delay
---------------------------

A complex tone of amplitude 1,024 at 8/256 of the ADC rate (1.143 MHz in
DVB-T, 256 kHz in DAB) is correlated with the DAC samples over 128 samples,
4.5 us after it starts. This gives the passband gain, the power at the
negative frequency and the phase delay of the path. The 128 samples hold four
whole periods of the tone, so the mean of each DAC word is the offset of the
path. Every stage rounds half up, which leaves a small positive offset (0.125
LSB in DVB-T at unity gain). A stage that discards one bit and rounds half up
adds at most 0.25 LSB, and that is the DVB-T limit on either side. A stage
that truncates instead moves the offset below zero. The workload and dab runs
measure it at TX_GAIN 0x100, 0x1FF, 0x0F0, 0x00F and 0, so that each bit of
the gain below unity is set in one of the steps. The offset is not judged at
TX_GAIN 0.

In DAB the channel filter rounds each of its nine products to a quarter LSB
and then the sum (Design Specification, section 2.3), and these roundings add
to those of the halfbands and the gain. The DAB limit is therefore the largest
offset that the specified path gives, worked out bit for bit with the
Reference Model's channel filter (``ChannelFilter``) and the stage arithmetic
of the Repeat Path sections 3 to 8, with DC removal off and zero taps. The
ADC codes of the tone change only where one of its 32 samples per period
crosses a half LSB, so the tone's phase was taken in the middle of each of
the 3,636 intervals between such crossings in one sample period, on either
decimation phase, and passed at TX_GAIN 0x100, 0x1FF, 0x0F0 and 0x00F. The
mean of 128 DAC samples, four whole periods, is listed below over I and Q.

============ ================== ================== ===================
TX_GAIN      Testbench tone,    Testbench tone,    Every tone phase
             decimation phase 0 decimation phase 1 (LSB)
             (LSB)              (LSB)
============ ================== ================== ===================
0x100, 0x1FF 0.219              0.344              0.031 to 0.469
0x0F0        0.188              0.312              0.031 to 0.461
0x00F        0.156              0.156              0.031 to 0.312
============ ================== ================== ===================

The largest offset, 0.469 LSB, is the DAB limit above zero, as 0.25 LSB is
for DVB-T. Below, the DAB limit is the smallest offset, 0.031 LSB, and not the
negative of the largest. A limit of -0.469 LSB would pass a filter that
truncates, because the filter's products are a quarter LSB each. Truncated
older products (the rounding constant of the multiply-accumulate unit at 0)
give -0.312 and -0.219 LSB on the two decimation phases at TX_GAIN 0x100, and
the newest product and the sum truncated give -0.094 LSB. Every stage rounds
half up, so the offset of the specified path is above zero at every phase and
gain. The testbench's tone starts at phase 0, and the RTL gave exactly the
values of its two columns (section 5.6).

In DVB-T the gain must be min(TX_GAIN, 256) / 256 within 0.25 dB. In DAB the
channel filter shapes the passband, and the Interface Specification (section
2.5) puts the gain over the ensemble between -0.77 dB and 0 dB. A DAB tone
must therefore lie between 0.9152 and 1.0 times min(TX_GAIN, 256) / 256 of
its 1,024 LSB, widened by the 0.5 LSB of rounding given below, which matters
only for the 60 LSB tone at TX_GAIN 0x00F. The same range and the DAB offset
limit hold wherever a DAB reset or clock-stop run checks the tone. The tone runs as traffic
through the reset and clock-stop runs, and its delay before the first reset is
the reference that each later delay is compared with.

The workload run then sets each bit of TX_GAIN alone (0x001 to 0x080) and
two values above unity (0x101 and 0x180), and holds the tone's amplitude at
the DAC pins to min(TX_GAIN, 256) / 256 of its 1,024 LSB within 2.9% plus
0.5 LSB (Interface Specification, section 4.4). The 0.5 LSB covers the
rounding of the gain product, the interpolators and the DAC word, which
leaves a 4 LSB tone (TX_GAIN 0x001) 0.11 LSB high on the RTL. A bit of the
gain stuck at 1 then doubles or triples one of the small gains, and a bit
stuck at 0 mutes its own step. The five values above move the gain by only
0.4% for bit 0 stuck at 1, within their tolerance.

3.3 Limits
----------

The limits that the runs apply are listed below. Each comes from the clause
named, or is the testbench's own tolerance where the clause gives none.

================================== ================== ===================================
Check                              Limit              Source
================================== ================== ===================================
Repeat latency, every run          3,000 ns           Interface Spec. 2.5
Busiest symbol period, both        24,578 cycles      Specification 6.2
standards
Passband gain, DVB-T               TX_GAIN/256,       Interface Spec. 2.5; testbench
                                   within 0.25 dB     tolerance for a tone far inside
                                                      the passband
Passband gain, DAB                 -0.77 to 0 dB of   Interface Spec. 2.5; rounding,
                                   TX_GAIN/256, and   section 3.2
                                   0.5 LSB of the
                                   tone
Image at the negative frequency    Below -40 dB       Testbench
Repeat delay after a reset or stop Within 4 conv_clk  Interface Spec. 5.1, plus 0.1 ns
                                   periods            of measurement resolution
dac_d stable around dac_dci edges  3.0 ns each side   Interface Spec. 2.4
rst_n low                          1 us               Interface Spec. 5.2
spi_cs_n high between frames       100 ns             Interface Spec. 3.2
First frame after rst_n            100 ns             Interface Spec. 3.2
afc_out mean                       (e + 2^15) / 2^16, SPI slave and registers section
                                   within 64 LSB of e 9.7.7; tolerance covers 1,024 bits
SYMBOL_COUNT against periods       Within one         Testbench
DAC offset over whole tone         0.25 LSB either    Testbench, section 3.2
periods, DVB-T                     side
DAC offset over whole tone         0.031 to 0.469 LSB Repeat Path 6.6; section 3.2
periods, DAB
Last SYMBOL_CYCLES, DVB-T          At least 22,304    Design Spec., Demodulator 5.1
                                   (64-QAM 7/8),
                                   15,257 (QPSK 1/2)
RESIDUAL_POWER, DVB-T              0.8 to 1.25 times  Reference Model 7.4; testbench
                                   the model          tolerance, section 3.5
RESIDUAL_POWER, taps at zero while 1.5 times the      Reference Model 7.4; testbench
TX_GAIN rises                      model's largest    tolerance, section 3.5
FREQUENCY_ERROR changes            At most one per    Design Spec., Demodulator 4.2
                                   half symbol period
afc_out first rise after           35 to 37 core_clk  Design Spec. 9.7.5 and 9.7.7,
CORE_RESET clears                  periods after      section 3.6
                                   edge 40
MISO sample after spi_cs_n falls   At least 800 ns    Functional constraints, multicycle
DAC samples in the feedback run    Equal to the       Design Spec., Repeat Path 3 to 8,
                                   repeat path model  section 3.7
Last SYMBOL_CYCLES, 64-QAM 5/6     At least 21,150    Design Spec., Demodulator 5.1 and
                                                      section 3.4, section 3.8
RESIDUAL_POWER after a level rise  0.8 to 1.25 times  Reference Model 7.4, section 3.8
                                   the model times
                                   the power ratio
Tone amplitude at each bit of      min(TX_GAIN, 256)  Interface Spec. 4.4; testbench
TX_GAIN                            / 256 x 1,024 LSB, tolerance, section 3.2
                                   within 2.9% plus
                                   0.5 LSB
RESIDUAL_POWER, workload, against  0.8 to 1.25 times  Design Spec. 3.5; Reference Model
the transmitted labels             the model with the 7.4; section 3.9
                                   transmitted labels
RESIDUAL_POWER and tap commits,    0 and none, up to  Design Spec. 3.5; Adaptation
dab, first frame                   the poll of symbol 9.6.3; section 3.10
                                   14
First tap commit, dab_feedback     Not before the     Design Spec. 3.5; section 3.10
                                   commit of the
                                   second frame's
                                   symbol 2
RESIDUAL_POWER, dab_feedback,      0                  Design Spec. 3.5; Adaptation
before the second frame's symbol 2                    9.6.3
RESIDUAL_POWER, dab_feedback,      Above 0            Design Spec. 3.5; Adaptation
symbols 2 to 6 of the second frame                    9.6.3
RESIDUAL_POWER, dab_feedback,      10% below that of  Design Spec. 3.5; section 3.10
symbol 6 of the second frame       symbol 2
DAB feedback path gain             0.45, BULK_DELAY 5 Design Spec. 2.3 and 3.5
DVB-T feedback path gain,          0.31, BULK_DELAY   Design Spec. 2.3; section 4.5
feedback=largest                   30, loop delay
                                   half a tap past
                                   tap 6
Largest tap, dab_feedback          Tap 3, I at least  Design Spec., Adaptation 9.6.6;
                                   256 LSB, twice     section 3.10
                                   every tap beyond
                                   taps 2 to 4
LOCK after the case starts         8.0 symbol periods Demodulator 4.1; testbench
                                   (DVB-T), 15.0      margin, section 3.10
                                   (DAB)
Transform window start, dab_late   -2.75 to +2.25     Demodulator 4.1; section 3.10
                                   samples from the
                                   start exactly G/8
                                   inside the guard
DAB feedback path gain, dab_late   0.3, BULK_DELAY 7, Design Spec. 2.3 and 3.5
                                   loop delay on
                                   tap 2
Largest tap, dab_late              Tap 2, with the    Design Spec., Adaptation 9.6.6;
                                   bounds of          section 3.10
                                   dab_feedback
DAC words, channel filter          Equal to the DAB   Design Spec. 2.3, Repeat Path 6.2,
saturation (dab)                   path model; plain  6.6 and 8.2; section 3.11
                                   words -1,536 and
                                   1,536 where the
                                   filter saturates
DAC words, cancel saturation       Equal to the       Design Spec., Repeat Path 3 to 8;
(feedback)                         repeat path model, section 3.11
                                   at least one Q
                                   subtraction above
                                   8,191
================================== ================== ===================================

3.4 Tap values
--------------

After each TAP_COMMIT event the workload, dab_feedback and feedback runs
read TAP_VALUE for all eight taps. An update adds round(u / 2^(MU + 1)) to each tap
part, where u is the same part of the correlation at the tap's lag (Design
Specification, section 9.6.6). u is a 13-bit value from -4,096 to 4,095, and
the rounding takes ties away from zero, so the largest move in one update is
2^(11 - MU) LSB up to MU 11, 1 LSB at MU 12 (for u = -4,096 only) and 0 from
MU 13 on.

The taps are zero after reset, and each part must lie within the largest move
of its value at the previous commit. After n commits at one MU a part is
therefore at most n x 2^(11 - MU) LSB from zero. MU is latched when a pass
starts, so the first commit after a change of MU is allowed the larger of the
two moves. After every commit at least one tap part must be non-zero, unless
MU 13 to 15 was set at some time since the previous commit. The runs poll
EVENTS once per symbol period (a quarter period in DAB), and a commit comes at
most every second symbol, so no commit is merged with the next one.

The bound says nothing about the size of a step below it. The feedback run
therefore also requires the largest move of any tap part in one update at
MU 0 to be within 40% of 278 LSB, the step that the Design Specification
(section 9.6.6) gives for the echo of its case with the taps at zero. The
path delay is rounded to whole DAC samples from the measured latency, which
depends on the seeded adc_dco phase, so the echo falls on tap 4 or 5. Over
seeds 1 to 17 the largest move was 227 to 280 LSB, while a step of twice or
half the size gives about 560 or 140 LSB.

3.5 Residual power
------------------

Each DVB-T tap commit's RESIDUAL_POWER is compared with the Reference Model's
value for its symbol (Reference Model, section 7.4). The update of symbol n
commits at the boundary that ends symbol n+2, and the poll that sees the
commit comes within the next symbol period, so the symbol is the whole number
of periods from the case's first ADC sample to the poll, less 3. The run
fails when a poll falls within a tenth of a period of a symbol end, where the
symbol cannot be named, or when the symbol precedes the fifth, before the
pilot grid is full.

The model leaves out the chip's window position, its decoding of even
symbols only with path metrics from two periods earlier, the boxcar clamped
at the band edges and the fixed-point DC removal. The chip's values were
0.94 to 1.13 times the model's over the updates of the workload and guard32
runs and the reference update of the feedback run, in the bench and with
seeds 1 to 5. The limits of 0.8 and 1.25 leave about 10% of the model's
value beyond that spread on each side.

The results are listed below.

========================= ======= =============== ============== ======
Run                       Symbol  RESIDUAL_POWER  Model          Ratio
========================= ======= =============== ============== ======
test=workload             6       5,128           4,547          1.128
test=workload             8       10,145          9,129          1.111
test=workload             10      13,054          13,854         0.942
test=guard32              6       17,254          15,635         1.104
test=feedback, reference  12      189,734         174,665        1.086
========================= ======= =============== ============== ======

In the feedback run the updates before the reference see TX_GAIN rise in the
middle of a symbol, which the model can only bracket with steps at the
boundaries on either side. Their limit is therefore 1.5 times the model's
largest value over both brackets (203,764). The largest of them was 243,268,
1.19 times that value.

3.6 Frequency error and afc_out
-------------------------------

The CORDIC writes FREQUENCY_ERROR once after each symbol. Between the status
polls the workload, guard32 and feedback runs read it back to back, about
every 5 us, and fail when it changes twice within half a symbol period. Bits
31 to 16 must read 0.

In the spi run FREQUENCY_ERROR is 0 when the write to CTRL releases
CORE_RESET. The write takes effect 2 or 3 core_clk cycles after edge 40 of
its frame (Design Specification, section 9.7.5), and the datapath reset is
released two cycles later by its synchroniser. The modulator then updates
every 16 cycles, and an error of 0 first gives a carry on the second update,
so afc_out must first rise 35 to 37 core_clk periods after edge 40. It rose
after 36.26 periods.

3.7 Repeat path model
---------------------

The feedback run checks the DVB-T repeat path bit for bit. The testbench
records every ADC sample that it sends from the start of the case, while the
ADC port still holds its DC state at 0, and computes the path of the Design
Specification (Repeat Path, sections 3 to 8) from them: DC removal, the 7-tap
and 27-tap decimators, the canceller with BULK_DELAY 30 and the taps read
from TAP_VALUE, the transmit gain, the 27-tap interpolator and the words of
the DAC port. The feedback through the DAC pins needs no model, because it is
part of the recorded ADC samples.

After every tap commit seen with TX_GAIN at 256, the model runs over 1,200
canceller samples (131 us), all between that commit and the next. Its
transmitted history starts at zero, and the first 400 samples only settle it,
because a history error passes on at about a tenth of its size per loop delay.
The 3,200 DAC samples of the other 800 are compared with the DAC pins. The
decimation phase (one of four ADC samples) and the DAC offset are not known
to the testbench, so every phase and every offset within 48 DAC samples of
the measured latency is tried, and the check passes when one of them matches
every sample. The four checks at MU 15 see zero taps, and the four at MU 0
see taps of up to 1,108 LSB.

3.8 Level rise and label-write hold
-----------------------------------

The rate56 run plays the 64-QAM rate 5/6 case at half its level until lock
and at 1.3 times its level after it. The gain exponent is set once, at lock,
so after the rise the pilot estimates stand at about 2.6 times their nominal
size, and the largest parts reach the saturation of the 10-bit channel
memory entry at 511 LSB. RESIDUAL_POWER is then held to the Reference Model's
value for its symbol times 1.69, the power ratio, with the limits of section
3.5. The first symbol judged has a pilot grid of four symbols after the rise,
and so has the even symbol before it, whose path metrics its decoding starts
from. A rise to 1.4 times the level takes the unmutated design to 1.75 times
the model, so 1.3 is close to the largest rise that stays inside the limits.

At rate 5/6 a label write can meet a data-pass read on the same buffer word
(Design Specification, section 8), which holds the label write and fills the
writer's second register. The last soft value cannot leave before the pilot
pass ends (12,078 cycles, Demodulator section 5.1) plus one cycle for each of
the 9,072 coded bits of a 64-QAM symbol (section 3.4), so the last
SYMBOL_CYCLES must be at least 21,150.

3.9 Re-encoder start state
--------------------------

The transmitter's code runs on across symbols, so the re-encoder must start
each symbol in the state from which the decoded path enters its first
trellis step (Design Specification, section 3.5). The labels are not visible
at the pins, but a wrong label leaves the whole distance to the sent point in
its carrier's residual, and RESIDUAL_POWER counts it. In the 64-QAM rate 7/8
case each label that a restart from the zero state spoils raises
RESIDUAL_POWER by 35% to 90% of its noise floor in the model.

The workload run, which plays that case looped with no feedback, holds the
RESIDUAL_POWER of each of its three updates to the limits of section 3.5
around two of the model's values: the one of section 3.5, and the one formed
with the transmitted labels (``model_residual_transmitted``). The second
takes every label, the first coded bits of each symbol included, from the
transmitter's own coder. The symbols judged are loop symbols 6, 0 and 2.
The check adds no symbol to the run.

The model's values for the even loop symbols are listed below for three
sets of labels, as the Reference Model gave them before its soft demapper
and band-edge smoothing were brought to the specification: the transmitted
ones, those of a re-encoder restarted from the zero state in every symbol,
and those of the chip's data pass, which
decodes even symbols alone with path metrics from two periods earlier and
starts the re-encoder in the state that its first traceback ends in. The last
were formed with the model's receiver and decoder in the way of its
label-error study (Reference Model, section 3.4).

======= ============= ============= ================= ======================
Symbol  Transmitted   Restart       Restart against   Even symbols, state
        labels                      transmitted       of the first traceback
======= ============= ============= ================= ======================
0       2,592         9,129         3.52              2,592 (1.00)
2       2,470         13,854        5.61              2,717 (1.10)
4       2,419         6,782         2.80              2,419 (1.00)
6       2,429         4,547         1.87              2,429 (1.00)
======= ============= ============= ================= ======================

Loop symbol 0 follows symbol 7 in the loop but was sent after the
transmitter's own starting state, so a re-encoder that carried its state
over from symbol 7 would fail there too. A decoder fed with even symbols
alone leaves two wrong labels in symbol 2, 1.10 of the transmitted value,
which with the spread of 0.94 to 1.13 of section 3.5 can reach 1.24 against
the limit of 1.25. The QPSK rate 1/2 case is not used, because there the
even-only decoder's own errors at a symbol's start give 6.3 times the
transmitted value, whatever state the re-encoder starts in.

3.10 DAB reception and feedback
-------------------------------

The dab run measures the repeat path with zero taps as the workload run does
(sections 3.1 and 3.2), sets the case's MODE with BULK_DELAY 5 and MU 0, and
plays whole frames with TX_GAIN at unity and no feedback. After lock it polls
once per symbol period, as described below, up to the period of symbol 14 of
the first frame. No carrier of that frame has a valid phase reference, so
every RESIDUAL_POWER read must be 0 and no update may commit (Design
Specification, section 3.5). The last polls read the RESIDUAL_POWER of
symbols 10 to 12 and would see the commits of symbols 10 and 11.

The dab_feedback run measures the repeat path in the same way and sets the
same MODE. It then closes a path from the DAC pins to the ADC pins with gain
0.45, the largest that the canceller handles in DAB (Design Specification,
section 2.3), at BULK_DELAY 5, whose first tap lag of 14 canceller samples
(3.4 us) lies beyond the 2.9 us that the 256-carrier window needs (Design
Specification, section 3.5). DAB taps
lie on every second canceller sample, 488.3 ns apart, and tap k weights the
sample 4 + 2 BULK_DELAY + 2k canceller samples back (Adaptation 9.6.6).

The loop delay is the repeat latency plus the path delay. The re-arm after
the mode change can move the repeat delay by whole conv_clk periods
(Interface Specification, section 5.1), so the run sends the tone once more
after it and takes the latency as the impulse latency plus the change of the
tone's delay. The path delay is the time from the newest DAC sample's dac_dci
edge to the next ADC sample's DCO edge, which the run reads from its own
models, plus whole DAC samples. A DAC sample is a quarter of the tap spacing,
and the run puts the loop delay a quarter of the spacing past tap 3, off the
grid with tap 3 the nearest. The end of the tone looks like a null symbol to
acquisition, so the run writes CTRL.ACQUIRE just before the case starts.

Acquisition then times the symbols on the case's first null symbol, its phase
reference and the seven data symbols after it, and tracking starts at frame
symbol 10. TX_GAIN rises by 128 per
symbol from lock, and MU is 0 throughout. No symbol counts before the phase
reference of the second frame, so the run fails on a tap commit before that
of the second frame's symbol 2, and on a RESIDUAL_POWER other than 0 before
that symbol's residual pass.

Both runs poll once per symbol period, half a period after a symbol end at
the ADC pins. The residual pass ends 4,884 cycles (46 us) after the boundary
(Adaptation 9.6.4), so the poll in the period that captures symbol k reads
the RESIDUAL_POWER of symbol k - 2 and sees the commit of symbol k - 3. The
polls of the dab_feedback run in the second frame are listed below.

========== ==================== ============== ================================
Period of  RESIDUAL_POWER of    Commit of      Taps in use while the symbol of
symbol     symbol               symbol         the RESIDUAL_POWER was received
========== ==================== ============== ================================
4          2 (reference)        None           Zero
5          3                    2              Zero
6          4                    3              Zero
7          5                    4              Update of symbol 2
8          6                    5              Updates of symbols 2 and 3
========== ==================== ============== ================================

RESIDUAL_POWER counts every carrier of a data symbol with a valid phase
reference (Design Specification, section 3.5), so it must be above 0 from
symbol 2 on, and symbol 6 must lie 10% below symbol 2. After the commit of
symbol 5 tap 3 must be the largest, with a positive I part of at least
256 LSB and twice the magnitude of taps 0, 1 and 5 to 7. The loop must stay
stable, with the DAC level within 6 dB of the donor, and the lock must hold.

The limits are the testbench's own. With the taps at zero, RESIDUAL_POWER
of symbols 2 to 4 spread by 0.7%, so a fall of 10% is the work of the
updates. Each update at MU 0 moved tap 3 by 281 to 282 LSB on the RTL of
this checkout, close to the step of 278 LSB that Adaptation 9.6.6 gives for
the DVB-T feedback case, and the bound of 256 LSB is a quarter of four such
steps. A loop delay a quarter of a spacing past tap 3 leaves tap 4 at about
0.6 of tap 3 and the taps beyond taps 2 to 4 at most 0.3, so the ratio of
two holds from the first update.

Every run waits for LOCK for a whole number of symbol periods from the start
of the case. DVB-T locks about 4.5 periods in and DAB about 12.1, after the
lead-in symbol, the null symbol (1.04 periods), the eight search windows, the
sync wait and the capture and transform of frame symbol 10. The DAB limit of
15.0 periods keeps the 2.9 periods that the limit of 8.0 left over the
single-window search of earlier RTL, which locked after 5.12 periods.

The dab_late run plays the case dab_mode1_late, whose phase reference has its
largest sign metric at the end of the flat top (Demodulator, section 4.1).
The first maximum of that one window marks a symbol end about 7.6 samples
late, which leaves RESIDUAL_POWER near the whole signal (Design
Specification, section 3.5), while eight windows average it out. The run
sets the same MODE at BULK_DELAY 7 and MU 0 and acquires with TX_GAIN at 0.
After lock it writes TX_GAIN 256, and 100 us later a path from the DAC pins
to the ADC pins closes with gain 0.3 and the loop delay exactly on tap 2
(22 canceller samples). The polls, the fall of RESIDUAL_POWER and the lead of
the tap at the loop delay are judged as in the dab_feedback run.

The run also measures the start of the transform window. A monitor that
the feedback runs' own build binds into the slicer (``tb_window_monitor``),
so that the sign-off bench does not reach inside the design, watches the
entries V of the first carrier pass after lock, which is the
pass of the first tracked symbol and the only one free of the repeater's own
echo. A window that starts d samples after the start exactly G/8 inside the
guard turns carrier k by 2 pi k (d - 63) / 2048. The fourth power of V
removes the quarter turns of the data, and the mean phase step between
neighbouring carriers, with the pair across the centre carrier left out,
gives d. The run fails unless d lies within -2.75 to +2.25 samples, the
range of the DAB search in Demodulator, section 4.1 (DAB_WINDOW_RANGE in the
testbench). The single-window search of earlier RTL
gave +7.61 samples on this case and failed (section 5.8).

The dab_feedback run cannot be short. Acquisition uses the phase reference
and seven data symbols of the first frame to time the symbols, and tracking
starts behind them, so the
first symbol that counts is symbol 2 of the second frame, 69 symbol periods
(86 ms) after tracking starts, whatever the stimulus. The run lasts 108 ms
of simulated time, and reads the first residual that counts at 103 ms. It
takes 100 to 160 s of CPU time with the model optimised (about 270 s as
section 4.4 builds it), more than twice the 40 s that the sign-off
command allows the whole bench, which gate-level simulation and the mutants
check repeat many times. It therefore runs outside the bench, as the project
check of section 4.4.

Both DAB runs hold the largest SYMBOL_CYCLES to 24,578 cycles, the bound
that the Design Specification (section 6.2) sets for the busiest period of
either standard. They were held to the DAB symbol length of 132,584 cycles
before, which bits 15:0 of the register can never exceed. The RTL gave
15,012 cycles in the dab run and 22,706 in the dab_feedback run. A carrier
pass that never ends leaves 65,535 there.

3.11 Saturation
---------------

Two checks drive the repeat path past its 14-bit range and compare every DAC
word of the event with the path of the Design Specification (Repeat Path,
sections 3 to 8), which the testbench computes bit for bit from the ADC
samples that it sent. Both run at TX_GAIN 0x060, which keeps a saturated
sample inside the DAC range, so a wrong saturation value is not hidden by
the clip of the 12-bit DAC word.

A full-scale ADC code uses half of the path range, and the 7-tap decimator
and the channel filter together give at most 1.53 times their input for the
worst sequence of samples, so with DC removal off and zero taps no DAB input
saturates the filter (6,263 LSB at most). With DC removal on, a long full-scale level moves
the DC estimate towards the same value, and a sample of the opposite sign
then reaches up to twice the ADC range in path LSBs.

The dab run writes the case's MODE, with DC removal on, after its tone
checks. It holds I at 2,047 and Q at -2,048 for 4,000 ADC samples (488 us),
which moves the DC estimates to about 2,550 and -2,550 LSB. Four bursts of
23 samples follow, in which each sample takes the full-scale value against
the sign of its weight in one filter output, I and Q mirrored. The filter's
sum then reaches -8,795 in I and 8,795 in Q on one decimation phase and
-8,779 and 8,779 on the other, and four outputs of each lane saturate on
either phase. The Reference Model's channel filter (``ChannelFilter``), fed
with the same decimated samples, gives the same four outputs per lane. A
filter output held at -8,192 or 8,191 becomes tx -3,072 or 3,072 at TX_GAIN
0x060, and the plain DAC word of Repeat Path section 8.2 -1,536 or 1,536.
The run fails unless the modelled filter saturates in both directions, the
DAC shows those plain words at every saturated output, and every DAC word of
the event matches the model at one decimation phase and DAC offset within 48
samples of the measured latency. A second MODE write with every soft reset
held then clears the DC state before the case starts. The check adds 0.58 ms
of simulated time.

The cancel subtraction (Repeat Path, section 6.2) saturates only where the
estimate has the opposite sign to an input near full scale, which needs
trained taps. After its own checks the feedback run sets MU 15, waits for the
next tap commit, reads the taps, stops the case and the feedback path and
writes TX_GAIN 0x060. Q is then held at -2,048 for 4,000 ADC samples
(109 us), followed by four bursts of the 59 samples that form one output of
the two decimators, each sample against the sign of its weight, with 220
samples at -2,048 after each burst. A burst clips the 27-tap decimator's
output at 8,191 while the Q history at the loop delay is still negative, and
the positive I part of the taps there (tap 4 at 1,106 LSB on the bench's
seed) gives a negative Q estimate. The repeat path model of section 3.7
covers 400 samples of warm-up and the whole event with the taps read. The
run fails unless every DAC word matches at one decimation phase and offset,
and the model has at least one Q subtraction above 8,191. On the bench's
seed it has three, and none in I. The check adds 0.56 ms of simulated time.

4 Runs
======

4.1 Run list
------------

The runs are listed below by their plusargs. Every DVB-T reception run enables
adaptation (MODE.ADAPT_ENABLE), so the busiest periods hold both transforms.

========================= ===================================== ========================================== ==========================
Run                       Drives                                Checks                                     Figures
========================= ===================================== ========================================== ==========================
test=workload             DVB-T 64-QAM rate 7/8 guard 1/8,      Latency, gain and DAC offset at TX_GAIN    repeat_latency_ns,
                          looped, until the third tap commit    0x100, 0x1FF, 0x0F0, 0x00F, 0; tone level  symbol_cycles
                                                                at each bit of TX_GAIN, 0x101, 0x180; lock
                                                                and LOCK event with irq_n; LOCKED held, no
                                                                UNLOCK; tap moves; RESIDUAL_POWER against
                                                                the model and against the model with the
                                                                transmitted labels; FREQUENCY_ERROR once
                                                                per symbol; afc_out against
                                                                FREQUENCY_ERROR; SYMBOL_CYCLES and
                                                                SYMBOL_COUNT
test=dab                  DAB saturation bursts after a held    Latency; gain and DAC offset at TX_GAIN    repeat_latency_ns,
                          level at TX_GAIN 0x060; DAB case in   0x100, 0x1FF, 0x0F0, 0x00F, 0; channel     dab_symbol_cycles
                          whole frames up to the first frame's  filter saturation against the DAB path
                          symbol 14, TX_GAIN at unity,          model; lock; no commit and
                          BULK_DELAY 5, MU 0                    RESIDUAL_POWER 0 in the first frame; lock
                                                                held; SYMBOL_CYCLES and SYMBOL_COUNT
test=guard32              DVB-T QPSK rate 1/2 guard 1/32,       Lock; one tap commit; RESIDUAL_POWER       symbol_cycles
                          looped                                against the model; FREQUENCY_ERROR once
                                                                per symbol; SYMBOL_CYCLES within the
                                                                shortest symbol; SYMBOL_COUNT
test=rate56               DVB-T 64-QAM rate 5/6 guard 1/8,      Lock; tap moves; RESIDUAL_POWER after the  symbol_cycles
                          looped, at level 0.5 until lock and   rise against the model; FREQUENCY_ERROR
                          1.3 after it                          once per symbol; last SYMBOL_CYCLES at
                                                                least 21,150; SYMBOL_COUNT
test=feedback             DVB-T 64-QAM with the DAC fed back    Taps held at MU 15; RESIDUAL_POWER with    None
                          at gain 0.3, TX_GAIN ramped from      the taps at zero against the model; tap
                          mute, MU 15 then 0; then Q            moves and the size of the step at MU 0;
                          saturation bursts after a held level, RESIDUAL_POWER falls 10% four updates
                          taps held, TX_GAIN 0x060              after the reference; largest tap at the
                                                                loop delay; lock held; FREQUENCY_ERROR
                                                                once per symbol; DAC level within 6 dB
                                                                of the donor; DAC samples against the
                                                                repeat path model after every commit and
                                                                through the cancel saturation
test=resets               DVB-T tone traffic; each reset alone, Events, irq_n, TX_GAIN and MUTED; quiet    None
test=resets,standard=dab  all soft resets, every reset          DAC pins in reset; first access after each
                          together from noise traffic; then     reset; gain and delay return; no DAC word
                          the ADC reset restart case            of an earlier sample 3.0 us after the
                                                                event
test=reset_sweep          Each soft reset and rst_n at 8        As test=resets, at every step              None
test=reset_sweep,         starts over two ADC sample periods
standard=dab              after a DCO edge
test=adc_stop             adc_dco stopped four times, 3.0 us    dac_dci running and zero words while       None
test=adc_stop,            (DVB-T) or 8.0 us (DAB) each, in      stopped; events, TX_GAIN and MUTED; gain
standard=dab              tone traffic; then the adc_dco and    and delay return; restart cases as in
                          conv_clk restart cases                section 4.2
test=spi                  Frames at the minimum timing          ID, reset value of every register, unused  None
                                                                addresses, RW patterns, cut frames,
                                                                EVENTS read once, irq_n, first afc_out
                                                                bit after release, afc_out mean
========================= ===================================== ========================================== ==========================

4.2 Resets
----------

Every reset run raises the chip with rst_n low for 1 us, releases the soft
resets, measures the latency and starts the tone. Each reset is then applied
in mid-traffic and followed at once by an SPI access, and the events are read
after both FIFOs have had time to re-arm. The expected events are listed
below. IN_REARM, OUT_REARM and MUTED are judged; LOCK, UNLOCK and TAP_COMMIT
are not, because the tone can satisfy the guard correlator.

=========================== ========= ========== ====== ===================================
Reset or stop               IN_REARM  OUT_REARM  MUTED  Reason
=========================== ========= ========== ====== ===================================
CTRL.CORE_RESET             1         1          1      Both FIFOs re-arm (Interface
                                                        Spec. 5.1)
CTRL.ADC_RESET              1         1          1      The output FIFO starves and its next
                                                        request underflows
CTRL.DAC_RESET              0         1          1      Only the output FIFO is reset
All three soft resets       1         1          1
spi_cs_n cutting a frame    0         0          0      Bit counter and shift register only
rst_n, alone or together    1         1          Not    Both FIFOs re-arm after power-up;
                                                 judged TX_GAIN is already 0
adc_dco stop                0         1          1      The input FIFO never underflows
                                                        (repeat path section 4.2)
=========================== ========= ========== ====== ===================================

Where MUTED is expected, TX_GAIN must read 0 and the tone must not reach the
DAC until the host writes TX_GAIN again. The soft resets last the two
back-to-back frames that set and clear them, 4.35 us, because two frames
cannot deliver a shorter pulse. rst_n lasts exactly 1 us, and in the run with
every reset together it falls at a seeded time inside a write frame that
spi_cs_n cuts while rst_n is low.

Each resets and adc_stop run ends with the restart cases of the repeat
path, which ask that no sample received before the event that made a FIFO
re-arm leaves the DAC after it. MODE is 0x000 or 0x001, CANCEL is 0x102 and
TX_GAIN is 256, and 15 us of Gaussian noise at 400 LSB RMS are followed by
ADC lanes at 0 from the event on, so any nonzero DAC word after the event
carries an earlier sample. The cases and their checks are listed below.

=============================== ===================================================
Event                           Check
=============================== ===================================================
CTRL.ADC_RESET held 4.2 to      IN_REARM, OUT_REARM and MUTED, TX_GAIN reads 0, no
11 us (test=resets)             nonzero DAC word 3.0 us or more after the event
adc_dco stopped for 5 us, then  OUT_REARM and MUTED, TX_GAIN reads 0, no nonzero
for 50 us (test=adc_stop)       DAC word 3.0 us or more after the last sample
conv_clk stopped low for 5 us   OUT_REARM and MUTED, TX_GAIN reads 0, every DAC
(test=adc_stop)                 word 0 from the 4th rising edge after the restart
adc_dco stopped; 2 us after     MUTED and TX_GAIN 0 on irq_n; after the restart
irq_n the host writes TX_GAIN   EVENTS reads 0, TX_GAIN keeps the host's value, and
32 to 256; restart 1 to 5 us    no nonzero DAC word comes after the restart
later (test=adc_stop)
CTRL.ADC_RESET held; on irq_n   As the case above, after the release
TX_GAIN is written as above;
release 26 to 28 us after the
set (test=resets)
=============================== ===================================================

In the two cases with a gain step, IRQ_ENABLE is 0x23, and CANCEL is 0x102 in
DVB-T and 0x104 in DAB.

The ADC reset cannot be held shorter than 4.2 us, because the two frames
that set and clear CTRL take that long. The first three words after a
conv_clk restart
are those that the DAC port held across the stop (Repeat Path, section 8.2).
On the RTL of commit 8f9fe2c the DVB-T resets run and both adc_stop runs
fail these checks, with 57 to 68 late words after an ADC reset or an adc_dco
stop and 4 to 16 from the 4th edge after a conv_clk stop over seeds 1 to 7.
On the RTL of commit d1664c9 the four cases with a gain step fail, with 135
(DVB-T) and 23 (DAB) nonzero words after an adc_dco restart and 123 and 9
after an ADC reset's release. They do not train the taps, so they do not
exercise the transmitted-signal history. A design that stayed muted after a
re-arm would also pass them, but not the tone checks of the earlier restarts
in the same runs.

4.3 Feedback
------------

The feedback run adds 0.3 times an earlier DAC sample to every ADC sample.
The delay, 69 or 70 DAC samples from the measured latency, puts the loop
delay near tap 4 at BULK_DELAY 30.
TX_GAIN stays 0 until lock and then rises by 128 per symbol. MU is 15, which
holds the taps at zero, until the first update seen nine symbol periods after
TX_GAIN reached 256. The RESIDUAL_POWER of that update is the reference, with
the whole echo and zero taps. MU is then 0, and the RESIDUAL_POWER of the
fourth update after the reference, whose symbol saw two updates at MU 0, must
be 10% lower. The residual of a settled loop varies by about 5% from one
update to the next. The largest tap must lie within one tap of tap 4 and have
a positive I part. The run then holds the taps and drives the cancel
subtraction into saturation (section 3.11). The dab_feedback run closes a
path of its own over whole DAB frames, as section 3.10 describes.

With ``+feedback=largest`` the same run closes the largest DVB-T path gain,
0.31, which it reads from the case file (key largest_feedback_gain), and
places the loop delay half a tap past tap 6, where the loop gain outside the
band is worst (Design Specification, section 2.3). The nominal delay is a
quarter tap past tap 6, because the bench's path lands a quarter tap later
than its nominal delay, as the taps of the run at 0.3 show (tap 4 at 1,106
and tap 5 at 577 after four updates). RESIDUAL_POWER is then held to the
model's values for that gain and delay (model_largest_rising and
model_largest_settled), and the largest tap must lie within one tap of
tap 6. ``+feedback_gain=G`` replaces the path gain and keeps the rest.

4.4 DAB Feedback Run
--------------------

The testbench's run ``+test=dab_feedback +standard=dab`` checks that the DAB
canceller trains on a closed path (section 3.10). It is a project check
outside the sign-off bench. Its first counted symbol comes 69 symbol periods
after tracking starts, so it takes 100 to 160 s of CPU time optimised,
and the bench's twelve runs must stay near 40 s together because gate-level
simulation and the mutants check repeat them. It is therefore not in the bench list of
``design.json``, and gate-level simulation, coverage and mutants do not see
it.

``make dab-feedback`` builds the testbench with Verilator
(``--binary --timing``, timescale 1ns/1ps, ``FUNCTIONAL`` defined) from the
design's and the bench's files in ``design.json``, the kit's SRAM models and
the testbench's own pad and cell models (``tb_kit_cells``). It runs
``+test=dab_feedback +standard=dab`` with seed 1 and ``+period_ns`` set to the
first clock's period, as the bench does. The target fails unless the run
exits normally, prints no ``BENCH FAIL`` and ends with ``BENCH PASS``, apart
from Verilator's own report lines after ``$finish``. The model is compiled
at -O0 (``BENCH_OPT``): optimised, the testbench's one long process took
12.6 minutes to compile, and without optimisation 48 s, while the run takes
about 270 s of CPU time in place of about 95 s. ``make dvbt-feedback`` reads
the same build. CI runs both beside the sign-off checks, and ``make signoff``
runs them among its own checks.

``make dab-late`` runs the same build with ``+test=dab_late +standard=dab``
and seed 1 in ``build/checks/dab_late`` and applies the same pass rule. It
takes about as long as the dab_feedback run, because its first counted
symbol is also symbol 2 of the second frame.

The runs of the bench and these runs are listed below.

========================= ================= =========== =====================
Run                       Standard          In bench    Run by
========================= ================= =========== =====================
Twelve runs of section    DVB-T and DAB     Yes         Sign-off command
4.1
test=dab_feedback,        DAB               No          ``make dab-feedback``
standard=dab
test=dab_late,            DAB               No          ``make dab-late``
standard=dab
test=feedback,            DVB-T             No          ``make dvbt-feedback``
feedback=largest
========================= ================= =========== =====================

4.5 DVB-T Feedback Run at the Largest Path Gain
-----------------------------------------------

``make dvbt-feedback`` checks that the DVB-T canceller trains on a closed
path at the largest path gain, with the loop delay where the loop gain
outside the band is worst (section 4.3). The bench keeps test=feedback at
0.3, so no bench run changes. The target runs the testbench that ``make
dab-feedback`` builds, in ``build/checks/feedback_bench``, with
``+test=feedback +feedback=largest`` and seed 1, in
``build/checks/dvbt_feedback``, and applies the same pass rule. ``make
signoff`` and CI run it after the DAB run.

``make dvbt-feedback-bad`` runs the same bench at a path gain of 0.9 into
``build/checks/dvbt_feedback_bad``. The in-band loop gain is then 0.9 while
the taps are still at zero, and the target passes only if the run fails on
EVENTS.UNLOCK. It reuses the same build while that is newer than the
sources, and builds it otherwise.

Both targets were run on this checkout with seed 1, on a machine shared with
another flow run. The results are given below, with a run at a path gain of
0.64 made by hand, where the model's loop gain outside the band reaches one
at the fixed point of the update. The run at 0.3 is test=feedback in the
sign-off command's bench check on this checkout (``--only lock,design,bench``,
18 of 18 items passed, 32.6 s of simulation in all), and its figures are
those of the bench before the change.

=========================== ========== ======= ==================================================
Run                         Result     CPU (s) Figures and notes
=========================== ========== ======= ==================================================
test=feedback               Pass       8.1     Reference RESIDUAL_POWER 196,077 (1.126 of the
                                               model), 139,647 four updates later; tap 4 at
                                               1,106; largest move 280; DAC level +0.08 dB
``make dvbt-feedback``      Pass       763     Build 730 s wall with 4 threads, run 10.6 s of
                                               CPU. Path delay 78 DAC samples; reference
                                               RESIDUAL_POWER 231,766 (1.099 of the model's
                                               210,793), 170,134 four updates later (0.734);
                                               taps 6 and 7 at 879 and 884; largest move 223;
                                               DAC level +0.08 dB; no ADC sample clipped
``make dvbt-feedback-bad``  Fails as   5.1     RESIDUAL_POWER 1,408,589 at update 1, above 1.5
(path gain 0.9)             required           times the model's 243,375, then BENCH FAIL on
                                               EVENTS.UNLOCK
Path gain 0.64              Fail       10.1    Reference RESIDUAL_POWER 6.49 times the model's
                                               settled value for 0.31. The loop stays stable
                                               (DAC level +1.45 dB, 3 ADC samples clipped),
                                               because four updates leave the taps far from
                                               the fixed point
=========================== ========== ======= ==================================================

5 Results
=========

5.1 Runs
--------

The results below are from the sign-off command's bench, coverage and mutants
checks (``signoff run --only bench,coverage,mutants``, run mut_h_final) on the
RTL of this checkout, on a machine shared with other jobs. CPU times vary by
about 25% with the load, and more above a load average of 15, where this run
was made. The same checks on the bench before the repeat path model and the
rate56 run (run mut_h_base, at a lower load) took 29.1 s in all. The command
notes a total above 40 s without failing the bench. The rows of test=workload
and test=dab describe those runs before the checks of sections 3.9 and 3.10
were folded into them. Section 5.5 gives both with those checks, and section
5.6 the bench after the DAB feedback check moved to its own run.

========================= ======== ======= ======================================================
Run                       Result   CPU (s) Figures and notes
========================= ======== ======= ======================================================
test=workload             Pass     9.2     repeat_latency_ns 2146.98, symbol_cycles 22,910;
                                           RESIDUAL_POWER 1.128, 1.111 and 0.942 of the model
test=dab                  Pass     7.6     repeat_latency_ns 1955.35, dab_symbol_cycles 22,706
test=guard32              Pass     2.9     symbol_cycles 22,706; RESIDUAL_POWER 17,254, 1.104
                                           of the model
test=rate56               Pass     4.4     Lock after 4.47 symbols; RESIDUAL_POWER of symbol 10
                                           8,764, 1.150 of the model times 1.69; SYMBOL_CYCLES
                                           last 22,706, largest 22,743; 8 ADC samples clipped
test=feedback             Pass     11.7    RESIDUAL_POWER 189,734 then 135,996, reference 1.086
                                           of the model; largest tap 4 with I 1,108; largest
                                           move at MU 0 280 LSB; 3,200 DAC samples equal to the
                                           repeat path model after each of the 8 commits
test=resets               Pass     0.8
test=resets,standard=dab  Pass     0.5
test=reset_sweep          Pass     3.1
test=reset_sweep,         Pass     1.8
standard=dab
test=adc_stop             Pass     0.4
test=adc_stop,            Pass     0.5
standard=dab
test=spi                  Pass     1.1     afc_out first rose 36.26 core_clk periods after
                                           edge 40
Total                              44.0
========================= ======== ======= ======================================================

The unchanged runs took up to 1.7 times their time in run mut_h_base, so
most of the rise in the total is load. The new work is the rate56 run and the
model in the feedback run. Run one after the other at the same load, from the
two runs' own builds, the whole bench took 27.8 s before and 35.9 s after.

In the feedback run the four updates at MU 15 leave every tap at zero. The
updates at MU 0 then move tap 4, at the loop delay, by 278, 278, 280 and 272
LSB, and RESIDUAL_POWER falls by 28%. In the workload and DAB runs the
correlation holds no echo, and every tap part stays within 7 LSB of zero
against a bound of 512 LSB per update at MU 2.

The mutants check runs with its own seed, which moves the adc_dco phase.
Before the fill-label change in the symbol capture (section 5.4), the guard32
run gave RESIDUAL_POWER 17,254 there against 17,073 in the bench, and every
other figure above was unchanged. With the change the bench gives 17,254
(1.104 of the model) too. The rate56 run gave the same RESIDUAL_POWER
with seeds 1, 2 and 5.

5.2 Coverage
------------

On the RTL of commit 77719c9 (tag rtl-freeze-3) the runs together reach 97.4% of the lines
and 93.8% of the branches, with no exclusion (sign-off runs SO6, SO7 and SO9,
the whole sign-off of runs 13 to 15, and the release run RL3). On the RTL before the DAB channel filter
and the DAB residual they reached 98.7% of the lines (3,771 of 3,819) and
96.4% of the branches (1,487 of 1,542) in run mut_h_final. The points not
reached include the 16-QAM cases of the residual and position stages, tap
saturation, the clip of the rotation operand and the clip of the DAC port.

5.3 Mutants
-----------

The sign-off command's mutants check (``signoff run --only
lock,design,bench,coverage,mutants``) was run three times on the RTL of this
checkout, on a machine shared with a routing job. Run h_mut_so1 used the bench
before the checks of section 3.11 and the DAB bound on SYMBOL_CYCLES of
section 3.10, and run h_mut_so2 the bench with them. Run h_mut_so3 repeated
run h_mut_so2 with ``patience = 4`` added to a copy of the sign-off
configuration. The scores are listed below.

========== =========== =========== =========== ===== ==========================
Draw       h_mut_so1   h_mut_so2   h_mut_so3   Bar   Result
========== =========== =========== =========== ===== ==========================
All        23 of 30    25 of 30    25 of 30    26    Fail, in ``signoff/pending``
Control    15 of 20    15 of 20    15 of 20    14    Pass
========== =========== =========== =========== ===== ==========================

The whole sign-off runs SO6, SO7 and SO9 (runs 13 to 15) and the release
runs RL2 and RL3 gave 25 of 30 and 15 of 20, with the same five survivors of the draw over all modules (mutants 1,
2, 6, 25 and 28) as run h_mut_so2.

Mutant 5 of the draw over all modules and mutant 104 of the control draw were
proved equivalent and replaced in every run. Runs h_mut_so2 and h_mut_so3
gave the same verdict for every mutant. The mutants check gave each bench
run a CPU limit of 65 s in run h_mut_so2 and 83 s in run h_mut_so3, and each
equivalence proof 20 s in both. The proofs of the survivors left no output
in either run.

The two mutants that the new checks catch are listed below with the check
that fails in run h_mut_so2.

====== ============================= ============== ====================================
Number Place                         Run            Check that fails
====== ============================= ============== ====================================
8      demod_carrier_pass, end of a  test=dab       Busiest symbol period 65,535 cycles,
       DAB carrier group compared                   limit 24,578 (section 3.10)
       with carrier 3 instead of 2
10     canceller, cancel subtraction test=feedback  Cancel saturation, 337 of 5,316 DAC
       of Q, the value returned                     samples differ from the repeat path
       above 8,191 stuck at 0                       model (section 3.11)
====== ============================= ============== ====================================

Mutant 8 keeps a DAB carrier group open, so the carrier pass never ends and
reads the channel memory only for the first group. Mutant 10 lies in the
cancel subtraction (Repeat Path, section 6.2), whose result is the channel
filter's input, and not in the filter's own saturation. The dab run's filter
check therefore does not reach it. A copy of the RTL with that value stuck at
0 in Q only passed test=dab and failed test=feedback with 310 of 5,316 DAC
samples different. A copy with the channel filter's value above 8,191 stuck
at 0 failed test=dab, with 4 of the 8 saturated outputs (those of Q) giving
another DAC word than 1,536. Mutant 9 (bit 0 of a row of the first
multiply-accumulate unit) is now caught by the dab run too, with 205 of 8,712
DAC words different from the DAB path model in run h_mut_so2, and by the
feedback run as before in run h_mut_so3.

The survivors of the draw over all modules are listed below with the reason
that no stimulus which the specification allows in the functional mode shows
them at the pins. At most 25 of 30 can therefore be caught on this draw, and
25 are.

====== ============================= ==========================================
Number Place                         Reason
====== ============================= ==========================================
1      demod_sequencer, fft_start    The flop is on the ungated core clock and
       not reset                     loads 0 in every cycle without a start.
                                     Every reset is released synchronously to
                                     a running core_clk (Interface Spec. 5.1),
                                     so it holds 0 from the first edge in
                                     reset, while the engine is held in the
                                     same datapath reset
2      adapt_residual, a_step_i_q    The stage loads it in every cycle of its
       not reset                     clock together with its reset valid flag,
                                     so no value from before the first load
                                     is used
6      adaptation, back_shift_q      It then follows MODE and the gain
       loaded in every cycle but     exponent in every cycle. MODE changes
       the start of a pass           only while every soft reset is held
                                     (Interface Spec. 4.2). The exponent
                                     changes only at the end of a phase
                                     search, which runs unlocked and waits for
                                     the residual pass to end, while a
                                     residual pass starts only at a boundary
                                     seen locked (Demodulator 5.1). TX_GAIN
                                     scales only the transmitted signal and
                                     never reaches the exponent
25     richmond_chip, scan_en stuck  scan_en is 0 in the functional mode
       at 0 at its pad               (Interface Spec. 6). Only shift mode
                                     reads it, which the bench does not run
28     halfband_decimator,           It changes the decimator only when an
       pending_valid_q in the        even input arrives in the cycle in which
       pending load                  a pending one starts its read, that is
                                     three even inputs (five inputs) within
                                     about ten cycles. The input FIFO gives at
                                     most two inputs in a row and otherwise
                                     four cycles or more apart (Repeat Path
                                     5.2), so five take at least 13 cycles
====== ============================= ==========================================

The survivors of the control draw, which passes, are mutants 91 (the end of
the DAB slide window in the adaptation's read request), 99 (the reorder
buffer's push), 102 (the traceback's upper_last), 103 (bit 1 of the
adaptation's lead_entry_q) and 105 (label_write_ready not reset). They were
not analysed against the specification.

The RTL of commit 2dde640 and d1664c9 (the restart, scan reset and FIFO
reset mends) moved the draw. Run MB17, the same check on commit 4fb969d with
the restart cases of section 4.2 in the bench, gave 25 of 30 over all
modules (bar 26, open in ``signoff/pending``) and 14 of 20 in control logic
(bar 14, pass). Mutants 1, 2 and 6 above survive as numbers 1, 2 and 6,
mutant 28 as number 27, and scan_en stuck at 0 left the draw. The new
survivor of the draw over all modules is listed below.

====== ============================= ==========================================
Number Place                         Reason
====== ============================= ==========================================
9      sample_fifo (input FIFO),     Writes then go on through a write-side
       write_enable_q stuck at 1     reset and the pointer never returns to
                                     zero, so after CTRL.ADC_RESET a word can
                                     be taken twice or out of order as the
                                     FIFO re-arms. The re-arm clears TX_GAIN
                                     (Interface Spec. 4.4), so no such word
                                     reaches the DAC pins, and the samples
                                     that the ADC port's reset drops already
                                     move the capture by an unknown number of
                                     samples. The own check fifo-reset
                                     (section 7.8 of the Own Checks) fails on
                                     this mutant in the input FIFO
====== ============================= ==========================================

The control draw's survivors in run MB17 are mutants 91 (the end of the DAB
slide window in the adaptation's read request), 97 (the input FIFO's stale
comparison inverted, which matters only at a re-arm by overflow, and the
input FIFO never overflows while the core runs), 100 (the reorder buffer's
push), 104 (the traceback's upper_last), 105 (bit 1 of the adaptation's
lead_entry_q) and 108 (label_write_ready not reset). Apart from mutant 97
they were not analysed against the specification.

The eight-window DAB search of commit de1ac76 moved the draw again. CI on
commit 76a3459 gave 24 of 30 over all modules (mutant 5 proved equivalent
and replaced, bar 26, open in ``signoff/pending``) and 14 of 20 in control
logic (bar 14, pass). Mutants 1, 2, 6, 9 and 27 survive as before, and the
new survivor is listed below. No test at the pins can catch it, so at most
24 of 30 can be caught on this draw.

====== ============================= ==========================================
Number Place                         Reason
====== ============================= ==========================================
3      demod_capture, position_sum   The hold path is taken only when a DAB
       bit 7 stuck at 0 on its hold  search window's peak is below G/2 and
       path where a weak window      the search returns to the null. Entry
       returns the search to the     into the first window clears the sum
       null                          before it is read again (Demodulator
                                     4.1), so the bit never reaches a window
                                     position
====== ============================= ==========================================

The bench's runs took 39.2 s of CPU time together in run h_mut_so1 and
54.5 s in run h_mut_so2, where the load was higher. The runs that did not
change took 1.06 to 1.88 times as long in run h_mut_so2 (test=workload 5.6 s
and 9.7 s). The new checks add 0.58 ms of simulated time to the dab run
(11.5 ms in all) and 0.56 ms to the feedback run (6.8 ms in all), about 5%
and 9%. The command notes a total above 40 s without failing the bench.

5.4 Gate-Level Simulation from a Random Start
----------------------------------------------

Sign-off's gate-level simulation runs every test on the synthesized and the
final netlist from all ones and from three random start states. On the
routed frozen RTL (run E3) test=feedback failed from random start seed1 on
both netlists, with a reference RESIDUAL_POWER of 221,010, 1.265 of the
model's, where the RTL and the all-ones start gave 189,734 (1.086). Every
flop and latch of the netlist leaves reset with the same value from both
starts. The difference came from the power-up content of the read register
of buffer 0, bank 1 (0xa3462c57 in the failing start), which no reset can
clear.

The symbol capture loads the old sample at step 4 of every sample, also
while the delay line fills and no read is issued. The last fill sample
leaves FILL at its product step, ahead of its label write, so its label was
formed from that register rather than zeroed. When the label left the
sliding sum one guard length later, the sum kept an error of one, the peak
moved from 88 to 85, and the symbol window stood 3 samples early for the
whole run. The value decides only whether the error shows, because only a
negative old I with a positive old Q moves the peak. The RTL fails in the
same way with the register preset to that value.

The label of that sample is now zeroed as well (``demod_capture``, the WARM
term of the fill label). With the change, the RTL passes test=feedback with
the register preset to 0xa3462c57, 0x00001000 and 0x02001000, and from the
zero and seed1 starts, with the figures of section 5.1, and the 18 bench
items pass. Gate-level simulation of the changed netlist passed from every
start in sign-off run SO4 (run 9b).

In sign-off run SO5 (run 12) test=dab failed on the synthesized netlist from
random start seed2: ``dac_d changed 0.000 ns before a dac_dci edge at
782733.3 ns``. That is the moment when the mode change after the channel
filter's saturation check writes CTRL with CORE_RESET, ADC_RESET and
DAC_RESET. DAC_RESET clears the lanes and DCI asynchronously and at once,
and the task that writes it (``apply_case_mode``) left the DAC model's window
check armed, which section 2.2 switches off from each reset of the DAC port.
Whether DCI was high and the lanes non-zero at that write depended on the
start state. The task now disarms the check before the write, as the soft
reset task did. With that bench, the same synthesized netlist of run 12 and
the same command passed test=dab from seed2 (side run gs, Verilator 5.046,
51 s of CPU time); the RTL bench passed as before (CI run on commit
686a9da, 18 of 18 items).

The same probe saw three further points, which no check fails on and which
were not analysed further. The RTL bench started from all ones stops at 5 ns
on the collision assertion of the 2P SRAM wrapper, which has no reset to
disable it. In the DAB run the channel memory is read unwritten on the first
DQPSK reference symbol, which the adaptation does not use. In DVB-T the top
4 bits of the channel memory are read but never written.

5.5 Folded Checks
-----------------

The checks of sections 3.9 and 3.10 were run by the sign-off command's bench
check (``signoff run --only lock,design,bench``) on a copy of the repository
at the symbol capture's fill-label change, holding this testbench and these
case files (run h_tb2 freeze), and on this checkout (run h_tb2), both with
seed 1. The RTL of this checkout had the DAB residual and channel filter in
progress, and the case files had the Reference Model's figures as it was
being brought to the specification. The results of the runs that these
checks changed are listed below.

================= ============ ======= ================================================
Run               RTL          CPU (s) Result and figures
================= ============ ======= ================================================
test=workload     Frozen       6.8     Fail. RESIDUAL_POWER of symbols 6, 8 and 10 is
                                       1.817, 2.051 and 3.568 of the model with the
                                       transmitted labels (and 1.784 of the model)
test=workload     This         6.6     Fail. 1.223, 1.184 and 1.286 of the model with
                  checkout             the transmitted labels, against 1.200, 1.184 and
                                       1.206 of the model. Bit sweep passed
test=dab          Frozen       101.0   Fail. First tap commit in frame 1 (period of
                                       symbol 7); RESIDUAL_POWER 0 for symbols 2 to 6
                                       of the second frame; tap 1 at -356,58 against
                                       tap 3 at 520,312 after 76 commits at MU 0
test=dab          This         102.0   Pass. Latency 2,199.49 ns; gain 0.9361 at
                  checkout             TX_GAIN 0x100; RESIDUAL_POWER 672,342 at symbol
                                       2 and 559,281 at symbol 6 (0.832); tap 3 at
                                       1,126 after four updates, tap 4 at 680, tap 5 at
                                       -327; DAC level 0.02 dB above the donor
================= ============ ======= ================================================

On the frozen RTL the workload run's own check fails first, and the one with
the transmitted labels fails in every update. The re-encoder starts each
symbol in the zero state there. On this checkout the labels still leave 18%
to 29% more residual than the transmitted ones in the first and third
updates, which the ordinary check no longer shows.

On the frozen RTL DAB forms the residual against the previous symbol, so the
taps move in the first frame and RESIDUAL_POWER stays 0. On this checkout the
residual of symbols 2 to 4, with the taps at zero, spread by 0.6%, and the
re-arm after the mode change moved the repeat delay by -61.86 ns. A run with
seed 3 moved it by +60.22 ns, put the loop delay at the same 5,004.1 ns and
gave the same figures. The DAC word offset of the dab run was 0.156 to 0.219
LSB.

A copy of this checkout's RTL with coefficient c[1] of the channel filter
set to 60 instead of 108 failed test=resets with standard=dab at bring-up,
with a passband gain of 0.7494 against 0.9152 to 1.0.

The other runs of this checkout gave the results below. The three DAB runs
that check the tone after a reset or stop now pass the passband check and
fail on the DAC offset after the first ADC port reset or adc_dco stop, 0.344
LSB against 0.25 LSB, where the bring-up gave 0.219 LSB. The offset limit of
section 3.2 was derived for a path without the channel filter, whose own
rounding (Design Specification, section 2.3) it did not cover. Section 3.2
now gives the DAB limit, and section 5.6 the runs with it.

========================= ======== ======= ==========================================
Run                       Result   CPU (s) Notes
========================= ======== ======= ==========================================
test=guard32              Pass     3.8
test=rate56               Pass     6.0
test=feedback             Pass     10.8
test=resets               Pass     0.8
test=resets,standard=dab  Fail     0.4     DAC offset 0.344 LSB after CTRL.ADC_RESET
test=reset_sweep          Pass     2.2
test=reset_sweep,         Fail     0.1     DAC offset 0.344 LSB after the first
standard=dab                               ADC_RESET
test=adc_stop             Pass     0.3
test=adc_stop,            Fail     0.2     DAC offset 0.344 LSB after the first stop
standard=dab
test=spi                  Pass     1.0
Total, twelve runs                 134     The dab run alone takes 102 s
========================= ======== ======= ==========================================

The total is more than three times the 40 s that the sign-off command asks
of the bench, because of the dab run (section 3.10). The frozen copy's twelve
runs took 133 s.

The bit sweep of TX_GAIN (section 3.2) gave the tone amplitudes below on the
frozen RTL, against 4, 8, 16 up to 512 LSB for 0x001 to 0x080 and 1,024
LSB for 0x101 and 0x180: 4.112, 8.143, 15.950, 32.256, 64.335, 128.893,
257.831, 515.365, 1,030.828 and 1,030.828 LSB, and the same on this checkout.
Each lies within 0.7% of its
value, the passband gain of 1.0067 included, and within 0.26 LSB beyond that.
With bit 0 of the canceller's gain register stuck at 1 in a copy of the RTL,
the workload run passed every one of the five earlier gains (1.0105 at
0x100, 0.9477 at 0x0F0) and failed the sweep at TX_GAIN 0x002, with
12.001 LSB against 8 within 0.732.

5.6 DAB Feedback Run and DAB Offset
-----------------------------------

The DAB feedback check was moved out of the dab run into its own run, and the
DAB offset limit of section 3.2 was set. The twelve runs of the bench were then
run by the sign-off command's bench check (``signoff run --only
lock,design,bench``) with seed 1, twice on this checkout. Run h_tb3 bench A
was made before a change of the symbol capture's window position in the RTL,
and run h_tb3 bench B after it, with a load average of about 15 and other
Verilator builds of these checks on the same three cores. The results of run
B are listed below.

========================= ======== ======= ==============================================
Run                       Result   CPU (s) Figures and notes
========================= ======== ======= ==============================================
test=workload             Pass     7.6     RESIDUAL_POWER of symbols 6, 8 and 10 is
                                           1.041, 1.009 and 1.132 of the model with the
                                           transmitted labels
test=dab                  Pass     10.3    repeat_latency_ns 2199.49, dab_symbol_cycles
                                           15,012; offset 0.219, 0.219, 0.188 and 0.156
                                           LSB; lock after 5.12 symbols; no commit and
                                           RESIDUAL_POWER 0 up to frame symbol 7
test=guard32              Pass     6.2     RESIDUAL_POWER 4,750, 1.243 of the model
test=rate56               Pass     5.7     RESIDUAL_POWER of symbol 10 0.934 of the
                                           model times 1.69; symbol_cycles 22,743
test=feedback             Pass     13.3    Reference RESIDUAL_POWER 196,077, 1.126 of
                                           the model; DAC samples equal to the repeat
                                           path model after every commit
test=resets               Pass     0.6
test=resets,standard=dab  Pass     0.6     Offset 0.219 and 0.344 LSB
test=reset_sweep          Pass     2.1
test=reset_sweep,         Pass     3.0     Offset 0.219 and 0.344 LSB
standard=dab
test=adc_stop             Pass     0.3
test=adc_stop,            Pass     0.6     Offset 0.219 and 0.344 LSB
standard=dab
test=spi                  Pass     1.5     afc_out first rose 36.26 core_clk periods
                                           after edge 40
Total, twelve runs                 51.7    134 s in run h_tb2
========================= ======== ======= ==============================================

The total lies above the 40 s of the sign-off command because of the load.
Run A took 49.4 s in all, with 9.5 s for the dab run, and in run h_tb2 the
eleven runs other than dab took 32 s, which with the dab run gives about
42 s.

The window change moved three runs, which all pass. The workload run failed
in run A on the same figures as in run h_tb2 (1.223, 1.184 and 1.286 of the
model with the transmitted labels) and passes in run B. The guard32 run's
RESIDUAL_POWER went from 4,136 (1.083 of the model) to 4,750 (1.243), 0.007
below the limit of 1.25, and the feedback run's reference from 1.069 to
1.126 of the model. The dab run and the DAB offsets did not move.

Every DAB offset that the RTL gave is one of the Reference Model's values for
the testbench's tone (section 3.2). The bring-up gave the values of
decimation phase 0 in all four DAB runs, and the later checks of the reset
and clock-stop runs those of phase 0 or phase 1. The DVB-T runs keep the
limit of 0.25 LSB.

The DAB feedback run was run by ``make dab-feedback`` on this checkout and
on a copy of the frozen RTL (the symbol capture's fill-label change) holding
this testbench, these make files and this checkout's DAB case files. The
results are listed below.

============= ======== ======= ===================================================
RTL           Result   CPU (s) Figures
============= ======== ======= ===================================================
Frozen        Fail     161     First tap commit in the period of frame 1 symbol
                               7; RESIDUAL_POWER 0 for symbols 2 to 6 of the
                               second frame; tap 1 at -356,58 against tap 3 at
                               520,312
This checkout Pass     136     RESIDUAL_POWER 672,342 at symbol 2 and 559,281 at
                               symbol 6 (0.832); tap 3 largest with I 1,126; DAC
                               level 0.02 dB above the donor; loop delay
                               5,004.1 ns
============= ======== ======= ===================================================

The run on this checkout was made after the window change and gave the same
figures as before it, and as run h_tb2. The frozen RTL commits its first
update in the period of frame 1 symbol 7.
The dab run, which polls up to that period, failed there too on the frozen
copy, with the commit seen 10,898 us into the run (15.6 s of CPU time).

A copy of this checkout's RTL with the rounding constant of the
multiply-accumulate unit set to 0, which truncates the filter's eight older
products, failed all four DAB runs that check the tone at their first tone
check, with an offset of -0.312 LSB, below the lower limit of 0.031 LSB. The
Reference Model's value for that case is -0.312 LSB.

5.7 Testbench Speed
-------------------

The bench's twelve runs took 40.6 s of CPU time together before commit
65646a5, over the 40 s that the sign-off command notes. A profile of the
workload run (``perf``) put 16.6% in Verilator's trigger evaluation and 24%
in its scheduler's resume queues, and none of the testbench's own work
(files, strings, stimulus) above about 1.5%. Verilator copies each task into
every place that calls it, and the waits ``wait (dac_count >= first +
TONE_SAMPLES)`` in ``measure_tone`` (49 copies) and ``wait (adc_index >
index)`` in ``impulse_latency`` (7 copies) each had a trigger of their own,
72 in all, checked at every time step. The waits are now loops on the events
of ``dac_count`` and ``adc_index``, which leave the same conditions and share
one trigger each (17 triggers in all). The watchdog's fork read its task
argument, which kept Verilator from merging the testbench into its top class,
so the sign-off command compiled its long process with optimisation; it now
reads a module variable. Every run prints the same lines as before. The
figures below were read with the runs pinned to 6 cores beside a 15-thread
flow run.

============================== ================ ================
Figure                         Before           After
============================== ================ ================
Bench CPU time, twelve runs    40.6 s           23.5 s
Bench check, wall time         731 s            60 s
Mutants check, wall time       1,648 s          529 s
Mutants caught                 25 of 30         25 of 30, the
                                                same survivors
CI (``.ci/run``), wall time    51 min           12 min
============================== ================ ================

CI runs its function checks side by side with the flow through placement
(``scripts/ci.sh``), each in a lane of its own, with the two feedback runs in
one lane on one testbench build and the scan flush after the placement. The
sign-off checks, almost all of it the mutants, are the longest lane.

5.8 DAB Acquisition over Eight Windows
--------------------------------------

The capture writer averages the peak positions of eight windows and tracks
from frame symbol 10 (Demodulator, section 4.1). The case dab_mode1_late is the noise draw
of seed 406, chosen because the reference model's search on it gives
+7.75 samples for one window and +0.75 for eight at the decimation phase that
the testbench's start-up gives. The model gives +0.75 for one window there on
the draws of seeds 533 and 661, and the run measured +0.60 on both, so the
testbench's measurement and the model's phase agree to 0.15 samples.

The dab_late run was run by ``make dab-late`` on this checkout, and with the
same testbench, seed and build options on a copy of the RTL before the
change. The results are listed below.

============= ======== ======= ===================================================
RTL           Result   CPU (s) Figures
============= ======== ======= ===================================================
One window    Fail     868     Lock after 5.12 symbol periods; window start
                               +7.61 samples; RESIDUAL_POWER 2,408,956 at symbol
                               2 and 2,406,066 at symbol 6 (0.999); tap 2 largest
                               with I 107, taps 4 and 5 at -63 and 67
Eight windows Pass     943     Lock after 12.11 symbol periods; window start
                               +0.62 samples; RESIDUAL_POWER 307,260 at symbol 2
                               and 231,624 at symbol 6 (0.754); tap 2 largest
                               with I 1,216; DAC level 0.28 dB below the donor
============= ======== ======= ===================================================

The other DAB runs passed on this checkout. The dab run locked after 12.11
periods, read RESIDUAL_POWER 0 with no commit in the periods of symbols 11 to
14 and gave a largest SYMBOL_CYCLES of 15,012 (162 s). Its simulated time went
from 11.5 ms to 20.2 ms, and its watchdog from 20 ms to 30 ms. The
dab_feedback run gave RESIDUAL_POWER 685,687 at symbol 2 and 541,897 at
symbol 6 (0.790) and tap 3 largest with I 1,201 (``make dab-feedback``,
964 s), and test=resets with standard=dab passed (7.0 s). The sign-off
command's bench, in which the dab run is now about 8.7 ms of simulated time
longer, was not run.

6 Not Covered
=============

The items below are not checked by any run.

- DAB frames after the second. The dab_feedback run holds the null symbol
  and phase reference of the second frame while locked, so the wrap of the
  frame count is seen once. The quarter turn that a DQPSK decision error leaves until the
  next phase reference is not provoked.
- The label-write hold on a buffer collision. The rate56 run provokes it and
  its timing shows in SYMBOL_CYCLES, but that the held write lands one cycle
  later is observed only by the assertions at the 2P SRAM wrappers.
- A conv_clk stop, an overflow of either FIFO, the UNLOCK event after four
  bad symbols, and acquisition restarted by CTRL.ACQUIRE while locked.
- DC removal of an offset. The feedback run follows the DC state bit for bit,
  but its donor has no offset, and the corner of 1.42 kHz needs milliseconds
  of offset to show.
- A frequency error in the stimulus. FREQUENCY_ERROR and afc_out are compared
  only near zero error, and the value of FREQUENCY_ERROR is not predicted.
- Decoded data, which no pin or register shows. Label errors show only
  through RESIDUAL_POWER (section 3.9).
- The exact value of RESIDUAL_POWER and of the taps. RESIDUAL_POWER is held
  to the model within the tolerance of section 3.5, which a change of up to
  about 10% can pass.
- Tap saturation at -32,768 and 32,767.
- The DAB channel filter's response away from the tone at 256 kHz, and the
  loop gain outside the ensemble. The dab_feedback run closes the largest
  path gain, 0.45, at one loop delay, and trains for four updates, far from
  the taps' fixed point.
- The DVB-T loop gain outside the band. The feedback run at the largest path
  gain, 0.31, trains for four updates at MU 0. They take taps 6 and 7 to 21%
  and 37% of their values at the fixed point of the update, so the loop gain
  of 0.47 that the model gives there at that delay is not reached.
- MISO during the command byte, TAP_SELECT at or above TAPS, and bits of RW
  registers outside their fields.
- Scan shift and test_mode, and pad timing, which the scan simulation and
  static timing cover.

.. include:: own_checks.rst
