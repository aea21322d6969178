=============
Regenerator
=============

1. Function
===========

The regenerator turns the demodulator's soft bits of a DVB-T symbol back into
the transmitted constellation bits of every data carrier. It depunctures the
soft bits, decodes them with the Viterbi decoder, re-encodes and re-punctures
the decoded bits, and writes each regenerated coded bit into the label of the
carrier and label bit that its soft value came from. It runs on a gated clock
whose enable is soft_valid or busy. In DAB it is idle and its clock stays off.

The submodules are listed below.

=========================  =====================================================
Module                     Contents
=========================  =====================================================
``regen_depuncture``       Erasure insertion, 5-bit to 4-bit soft values
``viterbi_decoder``        K = 7 decoder, instance u_viterbi_decoder
``regen_encoder``          Re-encoder (G1 = 171, G2 = 133 octal) and re-puncture
``regen_label_writer``     Re-interleave and re-map by a second copy of
                           ``demod_position``, bit-masked label writes
=========================  =====================================================

2. Ports
========

The ports are those that the core connects.

===================  ====  =====  =================================================
Port                 Dir   Width  Description
===================  ====  =====  =================================================
clk                  in    1      Gated core clock
rst_n                in    1      Asynchronous active-low reset
test_mode            in    1      Passed to the decoder
scan_en              in    1      Passed to the decoder
constellation        in    2      QAM_4, QAM_16 or QAM_64
code_rate            in    3      RATE_1_2 to RATE_7_8
symbol_phase         in    2      Phase of the symbol in the demodulate buffer
soft_valid           in    1      Soft value offered
soft_ready           out   1      Soft value accepted in this cycle
soft_value           in    5      Signed, -15 to +15, positive favours 0
soft_first           in    1      First coded bit of the symbol
soft_last            in    1      Last coded bit of the symbol
label_write_enable   out   1      Label write offered
label_write_address  out   11     Buffer address of the carrier
label_write_mask     out   6      One bit set, the label bit of the coded bit
label_write_bits     out   6      Regenerated bit in the masked position
label_write_ready    in    1      Label write accepted in this cycle
busy                 out   1      Holds the gated clock on
done                 out   1      One-cycle pulse after the last label write
===================  ====  =====  =================================================

3. Depuncture
=============

The puncturing patterns of EN 300 744, 4.3.3 are listed below in transmitted
order (X is the G1 branch, Y the G2 branch). Each soft value except X1
completes one decoder step, and a missing branch is given the value 0
(erasure).

=======  ==============================  ==================================
Rate     Transmitted                     Decoder steps
=======  ==============================  ==================================
1/2      X1 Y1                           (X1 Y1)
2/3      X1 Y1 Y2                        (X1 Y1) (0 Y2)
3/4      X1 Y1 Y2 X3                     (X1 Y1) (0 Y2) (X3 0)
5/6      X1 Y1 Y2 X3 Y4 X5               (X1 Y1) (0 Y2) (X3 0) (0 Y4) (X5 0)
7/8      X1 Y1 Y2 Y3 Y4 X5 Y6 X7         (X1 Y1) (0 Y2) (0 Y3) (0 Y4) (X5 0)
                                         (0 Y6) (X7 0)
=======  ==============================  ==================================

The pattern restarts at soft_first. Every 2k symbol holds a whole number of
periods at every constellation and rate. The soft value is halved
(arithmetic shift) and limited to -7..+7. The step with the last soft value
carries in_last.

4. Re-encoder and Re-puncture
=============================

The decoded bits are encoded again with X = u + u(-1) + u(-2) + u(-3) + u(-6)
and Y = u + u(-2) + u(-3) + u(-5) + u(-6), and the bits kept by the pattern are
emitted X first. The encoder state uses the decoder's convention, with bit 5
holding u(-1) and bit 0 holding u(-6).

The transmitter's code runs on across symbols, but the last bits of the
previous symbol are not decoded (odd symbols are skipped, see the demodulator
section). The decoder therefore marks the first decoded bit of each symbol
(out_first) and gives with it the state from which the decoded path enters
the symbol's first trellis step (out_state). The encoder codes that bit from
out_state in place of its own state register and runs on from there, so the
state is never cleared between symbols. The coded bits of the first six steps
are then right wherever the decoded path is right.

5. Label Writes
===============

The label writer runs its own copy of the data pass's position generator,
started by the first soft value of the symbol. It walks the same coded-bit
order, so the n-th regenerated coded bit goes to the carrier address and label
bit i of the n-th soft value. Because the bit is the constellation bit y_i
itself, re-mapping is the choice of label bit. One coded bit is written per
cycle, with mask 1 << i.

Every label write port is driven from a register. A coded bit taken in cycle
t is offered in cycle t + 1 and held there while label_write_ready is low. A
second register (skid) takes the next coded bit in the cycle the offer is
refused, and the label writer takes no further bit while the skid is full. The
writer's in_ready therefore depends only on the position generator and the
skid, and label_write_ready goes no further than these two registers. With
label_write_ready high one bit is written per cycle.

The copy was chosen over a per-block table because it needs no storage of
positions across the decoder's variable latency. It costs five chunk starts
and two block starts, the six sub-stream pointers and the per-phase carrier
table.

6. Timing
=========

The depuncturer takes one soft value per cycle when the decoder accepts. The
re-encoder accepts one decoded bit per cycle and holds up to two coded bits, so
rate 1/2 writes one label per cycle and takes two cycles per step. The
decoder's latency and its traceback stalls set the distance between the data
pass and the label writes. The times measured in the unit simulation, from the
last soft value to done and from data_start to the last soft value, are listed
below.

=======================  =========  ===========================
Mode                     To done    Data pass
=======================  =========  ===========================
64-QAM rate 7/8          606        10,222
QPSK rate 1/2            793        3,175
=======================  =========  ===========================

7. Completion and Clock Gating
==============================

done is asserted for one cycle after the write of the symbol's last coded bit
is accepted, that is, after it has left the label write register. busy is high from the first soft value until done has been
asserted, during the done cycle, and while the decoder reports busy, so the
clock gate closes only after done has returned to 0.

8. Reset
========

rst_n clears the depuncture position, the pair register, the encoder state and
coded-bit register, the position generator, the label write and skid
registers and the completion flags. The
regenerator then accepts soft values at once (soft_ready is high) and makes no
label write until a symbol's first soft value has started the position
generator. The decoder's path metrics leave reset two clock edges after the
rest of the unit (Viterbi Decoder, Reset).

9. Limitations
==============

The decoder starts each symbol from the path metrics of the previous labelled
symbol, two periods earlier, so labels of about the first 96 coded bits can be
wrong. The start state that the encoder takes from the decoded path can be
wrong for the same reason, and it then spoils labels of the first six trellis
steps. The traceback at the symbol end is truncated from the best state, so
labels of about the last 48 coded bits can be wrong as well. Inside these ends
the labels of a clean symbol match the transmitted bits.
