.. ============================================================================
.. viterbi.rst    Viterbi decoder of the regenerator
.. ============================================================================

9.5 Viterbi Decoder
-------------------

9.5.1 Function
~~~~~~~~~~~~~~

``viterbi_decoder`` decodes the depunctured DVB-T inner code, the rate 1/2
convolutional code with K = 7 and the generators G1 = 171 and G2 = 133
(octal). It sits inside the regenerator as ``u_viterbi_decoder`` and runs on
the regenerator's gated core clock. Every accepted soft pair is one trellis
step. The add-compare-select array updates all 64 path metrics in the cycle
after a step is accepted and writes the step's 64 decision bits to one of the
two traceback macros in the same cycle. A traceback engine reads the
decisions back in passes and emits the decoded bits in step order.

The trellis is not terminated at a symbol's end. On the step marked by
``in_last`` the decoder looks for the state with the smallest path metric and
decodes the rest of the symbol by a truncated traceback from that state. The
path metrics are kept, so the next symbol continues the same trellis.

The main sizes are listed below.

============================== ========== =====================================
Quantity                       Value      Note
============================== ========== =====================================
States                         64
Path metric width              8 bits     Modulo arithmetic, no normalisation
Branch metric range            0 to 14
Decision storage               512 steps  Two 256x64 macros
Traceback depth                96 steps   Steps above the highest bit a pass decodes
Bits decoded per regular pass  192
Reads of a regular pass        288
============================== ========== =====================================

9.5.2 Ports
~~~~~~~~~~~

The decoder's ports are listed below. Both streams are valid/ready
handshakes, and a transfer takes place in a cycle where valid and ready are
both high.

============= ====== ===== =====================================================
Port          Dir.   Bits  Description
============= ====== ===== =====================================================
clk           in     1     Regenerator's gated core clock
rst_n         in     1     Asynchronous reset, active low, released synchronously
test_mode     in     1     Bypasses the path metric reset synchroniser while
                           high
scan_en       in     1     Disables both macros while high
in_valid      in     1     A soft pair is offered
in_ready      out    1     The decoder accepts the pair
in_soft0      in     4     Signed soft value of the G1 bit
in_soft1      in     4     Signed soft value of the G2 bit
in_last       in     1     Marks the symbol's last trellis step
out_valid     out    1     A decoded bit is offered
out_ready     in     1     The consumer takes the bit
out_bit       out    1     Decoded bit
out_last      out    1     Marks the symbol's last decoded bit
out_first     out    1     Marks the symbol's first decoded bit
out_state     out    6     State ahead of the symbol's first step, valid with
                           ``out_first``
busy          out    1     The decoder has work that needs the clock
============= ====== ===== =====================================================

``in_ready`` does not depend on ``in_valid``. Once ``out_valid`` is high,
``out_bit``, ``out_last``, ``out_first`` and ``out_state`` hold until the bit
is taken.

9.5.3 Soft Input
~~~~~~~~~~~~~~~~

A soft value runs from -7 to +7 in two's complement. A positive value favours
a 0 on that branch, a negative value favours a 1, and 0 is an erasure, which
is how the regenerator's depuncturer fills punctured positions. The value -8
must not be sent. It is read as an erasure.

Each soft value s adds a cost only to the hypothesis it argues against, as
given below. The branch metric of a transition is the sum of the costs of its
expected G1 and G2 bits, from 0 to 14.

================ =================== ===================
Soft value s     Cost of a 0         Cost of a 1
================ =================== ===================
s > 0            0                   s
s = 0            0                   0
s < 0            -s                  0
================ =================== ===================

9.5.4 Trellis and Path Metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

State bit 5 holds the most recent input bit u(t-1) and bit 0 the oldest,
u(t-6). An input bit u moves state p to state {u, p[5:1]}. The encoder
outputs of that transition are given below.

====== =========================================================
Output Function
====== =========================================================
G1     u xor p[5] xor p[4] xor p[3] xor p[0]
G2     u xor p[4] xor p[3] xor p[1] xor p[0]
====== =========================================================

The predecessors of state s are 2(s mod 32) and 2(s mod 32) + 1. The
decision bit of state s is 1 when the path from the odd predecessor wins,
which is also the bit that leaves the state register. A candidate wins only
when its metric is strictly smaller, so a tie gives decision 0.

The path metrics start at 0 after reset and are compared modulo 256 (the
sign of the 8-bit difference). Any two states are joined by paths of 6 steps,
so the spread of the path metrics is at most 6 x 14 = 84, and two candidates
differ by at most 98, which stays inside the window of 127.

9.5.5 Decision Memory
~~~~~~~~~~~~~~~~~~~~~

Steps are numbered from reset, and step t is stored as one 64-bit word, bit s
holding the decision of state s. The placement is given below.

================ ====================== =========================
Step t           Macro                  Word address
================ ====================== =========================
Even             ``u_traceback0``       (t / 2) mod 256
Odd              ``u_traceback1``       (t / 2) mod 256
================ ====================== =========================

Each macro takes one access per cycle. Decision writes and traceback reads
meet on the macros as follows:

* A decision write always takes its macro in the cycle after its step is
  accepted.
* A traceback read takes the other macro in the same cycle. A read that would
  fall on the macro being written waits one cycle.
* In a cycle without a decision write, the traceback reads two consecutive
  steps, one from each macro, and follows both.

A write and a read therefore never fall on one macro in one cycle, and an
assertion in ``viterbi_traceback`` checks this. A write never overwrites a
step that is still to be read, because ``in_ready`` is low while 512 accepted
steps wait to be traced back. Read data is registered at the macro pins and
used in the next cycle.

9.5.6 Traceback Passes
~~~~~~~~~~~~~~~~~~~~~~

The traceback works in passes. A pass starts at a given step with a given
state, reads one step per word down to the oldest undecoded step, and keeps
the bits of its lowest steps. The two kinds of pass are compared below, where
o is the oldest undecoded step and e the symbol's last step.

================ ===================== ========== =========================
Pass             Start step and state  Reads      Bits kept
================ ===================== ========== =========================
Regular          o + 287, state 0      288        Steps o to o + 191
Symbol end       e, best state         e - o + 1  Steps o up to o + 191
================ ===================== ========== =========================

A regular pass starts once steps o to o + 287 have been written and all belong
to the current symbol, so every kept bit has at least 96 steps above it. After
``in_last`` the remaining steps, fewer than 288, are decoded by one or two
symbol-end passes from the best state. The best state is found by a serial
search over the 64 path metrics that takes 66 cycles after the last step's
add-compare-select. Each metric passes two registered 8-way selects, first
within its group of eight states and then across the groups, before its
compare, because the path metrics are spread over the whole ACS array. The
lowest state number wins a tie.

The split into passes depends only on step numbers, never on stalls, so the
decoded bits are a fixed function of the soft input.

The first pass after reset or after a symbol's last end pass ends at the
symbol's first step. When its bottom word has landed, the trace register
holds the state from which the decoded path enters that step. This state is
kept as ``out_state`` and goes out with the symbol's first bit, which carries
``out_first``, because the re-encoder needs it to code the symbol's first six
steps.

Bits leave a pass from its highest step down. They are gathered into chunks of
64 steps, counted from o, and two stash registers hold a pass's upper chunks
until its bottom chunk has left, so that the output runs in step order.

9.5.7 Latency and Stalls
~~~~~~~~~~~~~~~~~~~~~~~~

``in_ready`` is low in the cases listed below.

====================================== =========================================
Condition                              Length
====================================== =========================================
Reset and the first cycle after it     Reset length plus one cycle
A step with ``in_last`` was accepted   Until the best state is handed to the
                                       traceback, at least 67 cycles, longer
                                       while the previous symbol's end passes
                                       still run
512 accepted steps not yet traced back Until the running pass ends
====================================== =========================================

The input is accepted back to back while none of these holds. The figures
below were measured in RTL simulation with ``out_ready`` high and input
offered in every cycle unless stated.

=============================================== ==============
Case                                            Cycles
=============================================== ==============
7,938 steps, first accept to last bit out       10,417
7,938 steps with input in 88% of cycles         10,481
Last accept to last bit out, 1-step symbol      71
Last accept to last bit out, 287-step symbol    506
Last accept to last bit out, 7,938-step symbol  543
=============================================== ==============

At 64-QAM rate 7/8 a symbol has 7,938 steps, so the data pass takes about
10,500 cycles. At rate 3/4 the depuncturer offers at most 0.75 steps per
cycle, and a 7,938-step run with input offered in 75% of cycles saw no
stall.

``busy`` is high while a step is in the add-compare-select stage, a symbol end
waits for its best state or its end passes, a pass is running or due, or
decoded bits are held. ``out_valid`` is low whenever ``busy`` is low.

9.5.8 Reset
~~~~~~~~~~~

rst_n clears every register asynchronously. The path metrics return to 0, the
step counters to step 0, and a pending symbol end, the running pass, the
collected and stashed bits and the output bit are dropped. Steps accepted
before the reset are never output. The macros keep their contents, but no
word is read before it has been written again. ``out_valid`` is low during
reset, and ``in_ready`` is low during reset and the first cycle after it.

The path metrics take rst_n through a ``reset_sync`` inside
``viterbi_acs_array``, so that their recovery paths start at a register in
the array's fence instead of at the chip's datapath synchroniser. They leave
reset on the second clock edge after rst_n is released. The first step
reaches the array no earlier than the third edge, so no step is lost, and the
metrics hold 0 until then as before. While test_mode is 1 the synchroniser
is bypassed and the path metrics follow rst_n directly, whatever scan_en is.

9.5.9 Implementation
~~~~~~~~~~~~~~~~~~~~

The submodules are listed below.

========================== ====================================================
Module                     Contents
========================== ====================================================
``viterbi_branch_metric``  Four branch metrics from one soft pair
``viterbi_acs_array``      64 path metric registers, their compare and select,
                           and the path metric reset synchroniser
``viterbi_best_state``     Serial search for the smallest path metric
``viterbi_traceback``      Step pointers, macro schedule, traceback and chunks
``viterbi_reorder``        Stash registers and the output shifter
========================== ====================================================

The add-compare-select loop runs from a path metric register through one
8-bit add, one modulo compare and the select back to a path metric register in
one cycle. The decision bits go from the compare outputs to the macros'
write data pins without a register.

The traceback register is loaded with the pass's start state when the pass
starts, which is allowed because a pass starts only with no read in flight.
From the two landed words, the decision bit of the upper step is selected in
both macros at once, and so are the two candidates of the lower step, before
the bank and the upper decision pick among them. One 64-way select and two
2-way selects therefore lie between trace_state and its next value. The
chunk flags of each read (bits to collect, chunk end, bottom chunk, last bit)
are formed at issue and travel with the read, so that the collection and the
reorder stash are driven from register outputs.
