=============================
Brambling-DEMOD specification
=============================

Brambling-DEMOD demodulates hybrid AM IBOC (NRSC-5) signals for 32 stations at
once. It sits between a wideband channelizer, which delivers one station's
symbol at a time, and the FEC decoder, which takes 4-bit LLRs. For every
symbol the block removes the AM host by four passes of decision-directed
regeneration, slices the 64-QAM and QPSK subcarriers, sends their LLRs and
updates the station's channel estimates for its next symbol. A 32-bit
AHB-Lite port carries control and status.

The block is one flat level, top module ``demod``, in sky130hd
(``sky130_fd_sc_hd`` cells) with ten ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros and about 31,000 placed cells. The core clock ``clk`` runs at
89.30 MHz (11.198 ns), which is 1,920 times the 46.51 kHz sample rate, and
the fabric clock ``hclk`` at up to 50 MHz, asynchronous to it. The ports, the
registers and the outcome of every reset and collision that can be seen at
the ports are specified in *Brambling-DEMOD ports and registers*. This
document specifies the function, the arithmetic, the memories and the
physical design.

The block has been synthesized, placed and routed to GDS, and the testbench
passes on the RTL. The section Verification lists each result with the run
that made it. Timing and power figures that rest on the SRAMs' typical-only
Liberty view are estimates, and the sign-off checks that have not yet passed
are listed there as well.


Processing
==========

A symbol is 270 samples: a 14-sample guard followed by the 256 samples of
one transform period. Because the guard is a cyclic copy, the block
transforms samples 0 to 255 and places sample *m* at time index
(*m* − 14) mod 256. Samples 256 to 269 then repeat the guard and serve as the
host estimator's look-ahead.

The sample input fills two receive buffers alternately. Complete symbols are
processed one at a time, in arrival order, while the next one is received.
For each symbol the sequencer runs these steps:

#. The receive transform takes the receive buffer to the received spectrum.
#. Four passes (0 to 3) follow. In each, the host estimator filters the
   in-phase residual (received samples less the digital replica, which is
   zero in pass 0) into the host replica, the host transform takes that
   replica to the frequency domain, and the equalizer subtracts the host
   spectrum, applies the channel estimate, slices every digital subcarrier
   and adds its squared errors to the pass's error sum.
#. After passes 0 to 2 the equalizer writes the re-encoded decisions, and
   the inverse transform turns them into the digital replica for the next
   pass.
#. In pass 3 the equalizer sends the LLRs of the final decisions, the
   tracker writes the updated channel estimates, and the host estimator
   rewrites the station's audio history.

The receive buffer is released for new samples when pass 3's host estimate
ends. Slot restarts requested by software are applied between symbols, never
inside one. A complete symbol that is waiting starts (``STATUS.BUSY`` rises)
at the ``clk`` edge at which ``SYMBOLS`` counts the previous symbol, or 19
cycles later for each pending restart.

Every slot keeps 162 channel estimates and the last 30 residual samples of
its previous symbol. The host filter is a centred 29-tap window, so it reads
only history samples 16 to 29. The statement of work asks for 30 samples of
history, and all 30 are kept.


Cycle budget
============

A slot's symbol arrives every 16,200 cycles (270 samples, one sample of some
slot every 60 cycles across the 32 slots), and one symbol must be processed in
at most 8,100 cycles. The design aims at less than 7,000.

A transform has eight stages. Each stage starts 128/``BUTTERFLIES`` pair
operations, one group a cycle, and then waits the 7-cycle read to write-back
latency, because the next stage reads what this one wrote. A stage therefore
takes 64 + 7 = 71 cycles with two butterflies and 128 + 7 = 135 with one.

.. list-table:: Cycles per symbol
   :header-rows: 1

   * - Step
     - Count
     - Two butterflies
     - One butterfly
   * - Transform (1 receive, 4 host, 3 inverse)
     - 8
     - 568 each, 4,544
     - 1,080 each, 8,640
   * - Host estimate (14 history and 270 residual samples, one a cycle,
       plus the read and write latency)
     - 4
     - 284 to 300 each, at most 1,200
     - at most 1,200
   * - Equalize, slice and re-encode (256 bins, one a cycle, plus latency)
     - 4
     - about 264 each, 1,056
     - 1,056
   * - Sequencer and tracker tail
     - 1
     - 100
     - 100
   * - Total
     -
     - 6,836 to 6,900
     - 10,932 to 10,996
   * - Bound
     -
     - 8,100
     - 12,000

With two butterflies the margin is about 1,200 cycles (15%). Each pending
slot restart adds 19 cycles before the next symbol starts, so restarts of
all 32 slots add 608 cycles, which both bounds still hold. An added pipeline
stage in the butterfly costs 8 cycles a transform and 64 a symbol. If the
decoder holds ``llr_ready`` low, pass 3 waits for room in the output FIFO and
the symbol takes longer.

The figure ``symbol_cycles`` is the largest interval, in ``clk`` cycles,
between the ``llr_last`` beats of consecutive symbols after the first, in
the workload run with the input saturated and ``llr_ready`` held high. A
complete symbol is then always waiting, so the interval is the processing
time of one symbol. The figure ``symbol_latency`` is the largest time from a
symbol's last accepted sample to its ``llr_last`` beat at the nominal rate of
one sample every 60 cycles. It is reported and not bounded. The testbench
prints both as ``FIGURE symbol_cycles N`` and ``FIGURE symbol_latency N``.

The sign-off bench run at commit f19f1da measured ``symbol_cycles`` at 6,704
cycles against the bound of 8,100, which is 132 cycles below the lower end of
the estimate above. ``symbol_latency`` was 6,700 cycles.


Arithmetic
==========

All arithmetic is two's complement. In the formulas below ``>>>`` is an
arithmetic right shift (it rounds towards minus infinity), and ``sat16``,
``sat8`` and ``sat4`` clamp to the signed range of that width. ``sat32u``
clamps to 0 to 2\ :sup:`32` − 1. ``bitrev(x)`` reverses the eight bits of an
index. A complex word holds the real part (I) in bits 31:16 and the
imaginary part (Q) in bits 15:0, 16-bit signed each. The reference model
implements exactly these formulas, and the RTL must match it bit for bit.

Transforms
----------

The transforms are radix-2, decimation in time, with bit-reversed input and
natural-order output. Stage *s* (0 to 7) has span *h* = 2\ :sup:`s` and
pairs every index *i* whose bit *s* is 0 with *i* + *h*. The twiddle
exponent is *k* = (*i* mod *h*) · 2\ :sup:`7−s`. The twiddle ROM holds, for
*k* = 0 to 127, in Q1.15::

   wr[k] = floor(32767 * cos(2*pi*k/256) + 0.5)
   wi[k] = floor(-32767 * sin(2*pi*k/256) + 0.5)

The forward transforms use (wr, wi) and the inverse transform uses
(wr, −wi). The ROM contents are generated by a script in the repository and
committed with it. For a pair (a, b) with twiddle W::

   tr = br*wr - bi*wi            (exact, 34 bits)
   ti = br*wi + bi*wr

   forward (receive and host), one half a stage:
   a'r = sat16((ar*2^15 + tr + 2^15) >>> 16)
   b'r = sat16((ar*2^15 - tr + 2^15) >>> 16)

   inverse (digital replica), no scaling:
   a'r = sat16((ar*2^15 + tr + 2^14) >>> 15)
   b'r = sat16((ar*2^15 - tr + 2^14) >>> 15)

The imaginary parts use ai and ti in the same way. a' is written to index
*i* and b' to index *i* + *h*. The forward transforms divide by 256 in all,
and the inverse transform does not divide, so a subcarrier re-encoded at the
amplitude at which it was received returns at that amplitude in the time
domain.

Host estimator
--------------

The residual stream r[m] runs over m = −14 to 269::

   m < 0:   r[m] = history sample j = 30 + m   (j = 16..29)
   m >= 0:  r[m] = sat16(I(m) - dre(m))

I(m) is the in-phase part of received sample m, and dre(m) is the real part
of the digital replica (time domain, after the inverse transform) at index
(m − 14) mod 256. In pass 0, dre = 0. The window and the host sample are::

   S(n) = r[n-14] + ... + r[n+14]          (29 terms, n = 0..255)
   h[n] = sat16((S(n) * 2260 + 2^15) >>> 16)

(2260/65536 is close to 1/29.) The word {h[n], 16'h0000} is written to the
host array at index bitrev((n − 14) mod 256). In pass 3 only, the slot's
history is rewritten with history sample j = r[240 + j] for j = 0 to 29.

Equalizer, slicer and LLRs
--------------------------

Bins k = 0 to 255 are visited in increasing order. The digital bins are 1
to 81 and 175 to 255 (162 in all). Bin k carries subcarrier s = k − 1 for
k ≤ 81 and s = k − 94 for k ≥ 175, so s runs from 0 to 161. A bin is 64-QAM
when 57 ≤ k ≤ 81 or 175 ≤ k ≤ 199 (subcarriers 56 to 105) and QPSK
otherwise. Non-digital bins produce no decision, error or LLR.

For a digital bin with received spectrum Y = SPEC[k] and host spectrum
H = HOST[k], the channel estimate G of subcarrier s is the half s & 1 of
estimate word s >> 1 (bits 15:0 for even s, 31:16 for odd s). A half is
{re[15:8], im[7:0]}, 8-bit signed, Q1.6 (64 is 1.0), and starts at 64 + 0j.
The slicer works on U = Yh · conj(G) with thresholds scaled by the squared magnitude of G,
so no division is needed::

   Yh = sat16(Y - H)                           per part
   ur = yr*gr + yi*gi
   ui = yi*gr - yr*gi
   U  = sat16((u + 32) >>> 6)                  per part
   g2 = gr*gr + gi*gi                          unsigned
   t  = (g2 + 64) >> 7                         one unit in the U domain

For each axis value q (ur or ui of U) the decided point component P is::

   64-QAM: L = number of j in {-3..3} with q >= 2*j*t    (0..7)
           P = (2*L - 7) * 32
   QPSK:   P = 128 if q >= 0, else -128

The LLRs are each ``sat4((x + 4) >>> 3)`` of::

   64-QAM, per axis:  la = q,   lb = 4*t - |q|,   lc = 2*t - ||q| - 4*t|
   QPSK, per axis:    la = q

Their packing into ``llr_data`` is given in *Brambling-DEMOD ports and
registers*, section LLR output.

Re-encoder, error sums and tracker
----------------------------------

The re-encoder multiplies each decided point by the channel estimate, so the
replica is rebuilt through the channel::

   Rr = sat16((gr*pr - gi*pi + 32) >>> 6)
   Ri = sat16((gr*pi + gi*pr + 32) >>> 6)
   er = sat16(yhr - Rr)
   ei = sat16(yhi - Ri)
   acc[pass] = sat32u(acc[pass] + er*er + ei*ei)

In passes 0 to 2 the equalizer writes DIG[bitrev(k)] = R for every digital
bin and 0 for every other bin (all 256), and the inverse transform follows.
Pass 3 writes no digital replica.

In pass 3 the tracker updates each estimate from the final error::

   dr  = er*pr + ei*pi
   di  = ei*pr - er*pi
   G'r = sat8(gr + ((dr + 2048) >>> 12))
   G'i = sat8(gi + ((di + 2048) >>> 12))

After odd s = 2w + 1 the word {G'(2w+1), G'(2w)} is written back to estimate
word w. Both the old and the new coefficient of each subcarrier are present
at the tracker's write register, and ``wmask0`` stays all ones.

The four accumulators are cleared when a symbol starts. When pass 3 has
added its last term, the slot number and the four sums are copied together
into the readable snapshot registers, unless ``CONTROL.HOLD`` is 1, in which
case that symbol's copy is skipped.


Limits of operation
===================

The reference model shows the limits of the arithmetic given below. The
block works as specified inside them, and every test case keeps its stimulus
inside them at every symbol: the 64-QAM band stays within 2% and 2 degrees
of 1 + 0j, the audio tones lie between 60 and 170 Hz, each station's carrier
rises from zero over its first symbol, and every QPSK point in bin k goes
with its complementary partner in bin 256 − k. Each limit is an open finding
of *Brambling-DEMOD design review*, named in the table, where any proposed
fix is given.

.. list-table:: Limits of operation
   :header-rows: 1

   * - Limit
     - Outcome outside it
     - Finding
   * - Channel acquisition. Every estimate starts at 1 + 0j without
       training, so at a slot's first symbol the channel across the 64-QAM
       band must be within a few percent of 1 + 0j.
     - A channel of gain 0.5 at 40 degrees gives 29% wrong decisions, and the
       tracker cannot follow the channel from wrong decisions.
     - R8
   * - First symbol after reset or restart. The slot's history is empty, so
       the window reads zeros in place of the previous symbol's samples.
     - Under a steady 10,000 LSB carrier the host estimate of samples 0 to 13
       is short by up to 4,828 LSB, and about five QPSK decisions of that
       symbol are wrong.
     - R9
   * - Host filter passband. The 29-tap window has a gain of 0.473 at 1 kHz.
     - The host is cancelled by more than 20 dB only below about 400 Hz. A
       1 kHz tone is cancelled by 5.6 dB.
     - R10
   * - QPSK LLR scale. QPSK LLRs take the same shift (``>>> 3``) as 64-QAM.
     - 92% to 100% of QPSK LLRs are at full scale, so they carry almost no
       reliability.
     - R11
   * - Tracker step. The update is rounded after ``>>> 12``.
     - Small errors fall in a dead zone, and QPSK estimates settle up to
       4 LSB away from the channel.
     - R12
   * - Subcarriers beside the carrier. The 29-tap window passes bins 1 and
       255 (gain 0.98) and bins 2 and 254 (gain 0.92), so the host estimate
       takes in the in-phase part of their QPSK points. That part is zero
       when each point goes with its complementary partner,
       X[256 − k] = −conj(X[k]).
     - With independent QPSK points on every bin, 11 to 28 of the 96
       decisions on these four bins in 24 symbols (eight slots, three
       symbols each) are wrong, nearly all on bins 1 and 255, and every
       other decision is right. A wrong decision enters the host estimate,
       and the later passes keep it.
     - R13


Memory maps
===========

All ten macros sit behind the wrapper ``sram_512x32``. Port 0 is used only
for writes and port 1 only for reads, so every bank can take one read and one
write each cycle. The design never lets a port 1 read and a port 0 write
address the same word in the same cycle.

Working banks
-------------

The working banks ``u_work0`` to ``u_work3`` hold five arrays at the same
local addresses in every bank. 328 of the 512 words of each bank are used.

.. list-table:: Working-bank arrays
   :header-rows: 1

   * - Array
     - Contents
     - Base
     - Words a bank
     - Bank constant C
   * - RXA, RXB
     - receive buffers A and B, 270 samples each
     - 0, 68
     - 68 each
     - 0
   * - SPEC
     - received spectrum
     - 136
     - 64
     - 2
   * - HOST
     - host replica, time then frequency domain
     - 200
     - 64
     - 3
   * - DIG
     - digital replica, frequency then time domain
     - 264
     - 64
     - 1

Element index x (0 to 255) of an array lies in bank B(x) ^ C at local
address base + x[7:2], where bit 1 of B(x) is the parity of the odd bits of
x and bit 0 the parity of the even bits::

   B(x) = { ^(x & 8'hAA), ^(x & 8'h55) }

The four elements that share x[7:2] differ in bits 1 and 0, which feed
different bits of B, so they fall in four different banks and every bank
holds exactly one element at each local address.

Receive sample m is written as index bitrev((m − 14) mod 256) of its buffer
when m < 256. Samples 256 to 269 go to the bank of index bitrev(m − 14) at
local address base + 64 + ((m − 254) >> 2). Each group of up to four of
these samples that share an address differs in the low bits of m − 14,
which become bits 7 and 6 of the index and so select different banks.

The bank function is free of conflicts for every access pattern the units
use:

* **Butterflies, two at a time.** In stage *s* the four indices of a cycle
  are base, base + 2\ :sup:`s`, base + 2\ :sup:`q` and
  base + 2\ :sup:`q` + 2\ :sup:`s`, with q = s + 1 for s < 7 and q = 6 for
  s = 7. Bits *s* and *q* have opposite parity in every stage, so flipping
  one toggles bank bit 1 and flipping the other toggles bank bit 0. The four
  reads fall in four banks, and so do the four writes, which go to the same
  indices (stage 0 of the receive transform writes SPEC, whose constant is
  the same for all four).
* **Butterfly, one at a time.** The two indices of a pair differ only in
  bit *s* and so in one bank bit.
* **Host estimator.** It reads receive sample m at index bitrev(a) and the
  digital replica at index a, with a = (m − 14) mod 256. Reversing the bits
  moves odd bits to even positions, so B(bitrev(a)) is B(a) with its two bits
  swapped. With B(a) = (p1, p0) the two reads fall in banks (p0, p1) and
  (p1, ¬p0). These would be equal only if p0 = p1 and p1 = ¬p0, which is
  impossible.
* **Equalizer.** It reads SPEC[k] in bank B(k) ^ 2 and HOST[k] in bank
  B(k) ^ 3, which differ in bit 0.

Within a transform stage every index is read once and written back seven
cycles later, and a stage starts only after the last write-back of the
previous one, so a read and a write never meet on one word. The host
estimator and the equalizer read arrays other than the one they write.

A unit test checks the bank function over every stage of both butterfly
counts and over every paired read.

Sample writes share port 0 of the working banks at the lowest priority. A
sample is written only in a cycle in which no other unit writes its bank,
and a 16-entry FIFO at the input holds samples meanwhile. During a transform
a bank is free for the 7 cycles at the start of each stage, 56 cycles a
transform. At the nominal rate about ten samples arrive during one
transform, well within the FIFO.

Estimate banks
--------------

The estimate banks ``u_est0`` to ``u_est5`` hold 96 words a slot. Slot word
w (0 to 95) is in bank w mod 6 at address 16 · slot + w / 6, so the 32 slots
fill all 512 addresses.

.. list-table:: Slot words
   :header-rows: 1

   * - Words
     - Contents
     - Initial value
   * - 0 to 80
     - channel estimates, subcarrier 2w in bits 15:0 and 2w + 1 in bits 31:16
     - 32'h4000_4000
   * - 81 to 95
     - audio history, word 81 + j/2 holds sample j in bits 15:0 and j + 1 in
       bits 31:16 (even j)
     - 0

The banks ``u_est0`` to ``u_est2`` form the south row and share one write
bus (``din0``, ``addr0``, ``wmask0``) with a chip select each. ``u_est3`` to
``u_est5`` form the north row in the same way. At any address a row holds
only estimates or only history (the south row holds estimates for local
address a = 0 to 13 and the north row for a = 0 to 12), so initialization
writes one value to a whole row.

After ``rst_n`` is released the block writes address 16 · slot + a in both
rows every cycle for 512 cycles. The south row gets 32'h4000_4000 when
a ≤ 13 and 0 otherwise, and the north row 32'h4000_4000 when a ≤ 12 and 0
otherwise. ``smp_ready`` stays low until this is done. A slot restart writes
the same values to that slot's 16 addresses in 16 cycles.


Transform engine
================

Each butterfly is radix-2 with a twiddle ROM and 16-bit complex arithmetic as
given above. With two butterflies, stage *s* enumerates in cycle c (0 to 63)
the six index bits other than *s* and *q*, with bit 0 of c on the lowest free
bit. Butterfly 0 takes (base, base + 2\ :sup:`s`) and butterfly 1 takes
(base + 2\ :sup:`q`, base + 2\ :sup:`q` + 2\ :sup:`s`). With one butterfly,
c runs from 0 to 127 over the seven bits other than *s*.

The read to write-back latency is 7 cycles, within the bound of 8. Edges are
counted from the one at which the macro takes the read address. The unit
bench ``tests/unit/butterfly_latency_tb.sv`` follows every read of one
symbol to its write-back, and all 16,128 pairs take exactly 7 cycles.

.. list-table:: Butterfly pipeline
   :header-rows: 1

   * - Edge
     - Register loaded
     - Placed in
   * - 0
     - macro takes the read address
     - macro
   * - 1
     - read capture register, beside the macro's ``dout1`` pins
     - central channel
   * - 2
     - bank-to-butterfly crossbar into the butterfly input register
     - central channel
   * - 3
     - partial products of the four real multiplications (radix-4 Booth)
     - butterfly
   * - 4
     - product sums (tr, ti)
     - butterfly
   * - 5
     - add, subtract, round and saturate
     - butterfly
   * - 6
     - write crossbar into the bank write register
     - channel beside port 0
   * - 7
     - macro takes the write
     - macro

Every unit that uses the working banks presents its requests combinationally
from its own registers in cycle c. The bank port logic registers them at the
end of cycle c, the macro takes them at the end of cycle c + 1, and the read
capture register loads at the end of cycle c + 2, so the word requested in
cycle c is available to the unit during cycle c + 3. The transform, the host
estimator and the equalizer are never active together, so their requests
are merged by OR.

A macro read gets half a period, wire included, because the macros drive
read data after the falling edge of their clock. Nothing but wire lies
between ``dout1`` and its capture register.


Crossings and resets
====================

The AHB-Lite interface runs on ``hclk`` and reaches the register file on
``clk`` through a four-phase request and acknowledge handshake. The request
is a level, held with its word address, write data and direction until the
acknowledge is seen, and the AHB side inserts wait states meanwhile. The
hold registers for address, data and direction have no reset, so a request
cut off by ``hresetn`` can never present cleared values to the core. Each
side passes the other's level through a two-flop synchronizer
(``sync_2ff``). The core answers a change of its synchronized request at the
next ``clk`` edge, with the read data in a hold register that is stable
while the acknowledge is high. Every path between the domains is bounded by
``set_max_delay`` of 11.198 ns, and its hold is declared false, because it
ends at a two-flop synchronizer or at a hold register that one qualifies.
The ``shift`` constraints do the same for the paths that start at
registers.

``rst_n`` is asserted and released through ``reset_sync``, three flops on
``clk`` without an asynchronous clear, so the core enters reset at the third
``clk`` edge after ``rst_n`` falls and leaves it at the third edge after it
rises. The flops that close the sample and LLR ports sample the second
stage, so ``smp_ready`` and ``llr_valid`` fall at the edge at which the core
enters reset, and the neighbours, which keep running, see them change only
at ``clk`` edges. The ``func`` constraints bound the wire from the pin to
the first stage by one ``clk`` period and skip its hold. In ``test_mode``
the synchronizer is bypassed so that scan controls the reset, and ``rst_n``
then reaches every core flop directly. The tester changes it only while the
clocks are stopped, and the ``shift`` constraints hold it at 1 by case
analysis. ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
requires, and is used directly as the asynchronous reset of every ``hclk``
flop. Its release is timed by recovery and removal checks against ``hclk``,
so a transfer in the first cycle after ``hresetn`` rises is taken.

The fabric side learns whether the core is ready from the core's
initialization-done level, which clears when the core enters reset. It
passes through a ``sync_2ff`` on ``hclk`` whose flops are reset by
``hresetn`` only, to ready, and the ``hclk`` logic uses only the
synchronized level. While that level is low every AHB transfer, including
one already waiting, ends with an ERROR response, changes nothing and drops
its request. It rises at the second or third ``hclk`` edge after the core
finishes initializing. Resetting the synchronizer to ready lets a transfer
in the first cycle after ``hresetn`` proceed. If the core is not ready, the
level falls two cycles later and that transfer ends with ERROR. The reset
value is never acted on alone, because the fabric raises no request until
its acknowledge synchronizer has seen the acknowledge low, and that happens
on the same ``hclk`` edge at which the core-ready level first shows the
core's true state.

Both handshake synchronizers reset to busy. After ``rst_n`` the core serves
nothing until it has seen the request low. After ``hresetn`` the fabric
raises no request until it has seen the acknowledge low. An acknowledge of a
request cut off by ``hresetn`` ends at most three ``clk`` cycles (33.6 ns plus
clock-to-output) after ``hresetn`` asserts, because the core answers within
one cycle of its synchronizer. The first acknowledge sample that the fabric
uses after the release is taken one ``hclk`` period (20 ns) after the
release, and the next one, which guards the new request, 40 ns after it. The
stale acknowledge is therefore over before the fabric can mistake it for the
answer to a new request. This margin of about 5 ns depends on the core
answering within one cycle. If that answer ever takes a second cycle, the
fabric must instead wait for two low samples in a row.

The core's busy reset holds off only a request that is already raised when
the core leaves reset, so the core must stay in reset until the fabric can
raise no more. The initialization-done level reaches the fabric's
synchronizer within 11.198 ns of the core's entry into reset, the
synchronized copy falls at most two ``hclk`` periods later, and a request
raised at that edge reaches the core's synchronizer within another
11.198 ns, with about 3 ns of setup windows in all. Counted from the first
and the last ``clk`` edges that sample ``rst_n`` low, the core enters reset
two edges after the first and first samples a request four edges after the
last, and those two edges make up for the two crossings. The last sampling
edge must therefore follow the first by more than two ``hclk`` periods and
3 ns. With one ``clk`` period for the phase of the edges and the first
stage's setup and hold window (under 2.5 ns at ss in the flops' Liberty),
``rst_n`` must stay low for at least two ``hclk`` periods and 28 ns, 68 ns
with ``hclk`` at 50 MHz. With a shorter reset, a write that the fabric
raises after the entry can take effect during initialization.

The outcome at the ports of each reset alone, and of each reset during a
transfer, is specified in *Brambling-DEMOD ports and registers*, section
Resets.


Clocking
========

``clk`` enters at the west edge in line with the central channel. ``hclk``
enters at the west edge and serves only the AHB interface and the fabric
half of the crossings in the west end; its tree is the tree builder's own.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind the wrapper
``clock_gate``) stop every register group and every macro port that is idle.
Each macro port's clock is gated by its own chip select, which therefore
comes from a register. The test enable of every clock gate is ``scan_en``,
so every gate passes the clock in scan shift. The netlist has 117 gates: 114
on ``clk``, 20 of them for the macro ports, and three on ``hclk``. 87 flops
take ``clk`` ungated, 24 of them spares.

The ``clk`` distribution has four parts: a root and an express line to the
middle of the strip, two spine halves along the central channel, six taps
with the clock gates beside them, and the tree builder's trees below the
taps and below each gate.

.. code-block:: text

   clk pin (x 0.4, y 499.5)
     root: clkinv_16 at the pin
       express line, met3, 1,655 um east along the central channel
         spine point (x 1,655): two clkinv_16, back to back
           west spine, 1,635 um: taps W (x 20), 1 (377), 2 (1,105)
           east spine, 1,635 um: taps 3 (1,833), 4 (2,562), 5 (3,290)
             tap: clkbuf_16 on the spine, its region's clock gates beside it
               tree builder: gates and ungated flops of the region
                 clock gate
                   tree builder: its registers, or one macro pin

Trunk
-----

The figures are at ss, 1.60 V, 100 C, from a timing run of the trunk on
placement estimates (release 1.4's clock tree record). Sign-off extracts
about 11% more at the slow corner.

* **Layer.** The central channel runs east and west, met3 is the horizontal
  layer below the grid's met4 straps, and met1 carries the rails. The
  trunk nets are held to met3 and met4 (``set_net_routing``) with a
  non-default rule of twice the width and the layer's own spacing. The
  width halves the resistance to 0.078 ohm/um. Twice the spacing would not
  clear the grid's via stacks, whose met3 pads at every met4 strap leave
  about two of every four met3 tracks free. The express line and the west
  spine run side by side over columns 1 and 2, six tracks of the about 120
  that pass the straps there.
* **Delay is the driver's, not the wire's.** A 1,635 um met3 wire has
  257 ohm and 0.35 pF. Its own delay to the far end is about 45 ps, and
  half that at double width, while a driver's delay grows by 0.5 to 1 ns a
  picofarad. Repeaters in a line would only add their intrinsic delay, so
  each trunk net is one stage.
* **Repeater kind.** ``clkinv_16`` is the kit's strongest clock inverter: it
  drives the express line's 0.40 pF in 0.41 ns, where ``clkbuf_16`` takes
  0.67 ns, because a buffer's first stage is small. The root and the spine
  drivers are two inversions, so the taps see the clock's own polarity.
* **Express and spine point.** The pin is at the west end, and the
  registers stand from x 160 um to 3,100 um. A spine driven from the pin
  would reach the east end one stage after the west end, about 0.6 ns
  later. The root instead drives an express line with no taps to the spine
  point, and the two spine halves leave it back to back, so that every tap
  is one spine stage from the spine point. The spine point is where the
  halves are of equal length: (20 + 3,290) / 2 = 1,655 um.
* **Taps.** A tap is a ``clkbuf_16`` on its spine half at the centre of its
  region: the west end (x 20 um, in the west channel) and the centre of
  each macro column (x 377, 1,105, 1,833, 2,562 and 3,290 um).

.. list-table:: Trunk delays at ss
   :header-rows: 1

   * - Stage
     - Load
     - Placement estimate
     - Routed
   * - root
     - 0.40 pF
     - 0.41 ns
     - 0.44 to 0.47 ns
   * - spine driver
     - 0.34 pF
     - 0.51 ns
     - 0.55 to 0.66 ns
   * - tap
     - 0.05 to 0.16 pF
     - 0.38 to 0.54 ns
     - 0.40 to 0.60 ns
   * - pin to tap output
     -
     - 1.42 to 1.58 ns
     - 1.52 to 1.73 ns

Regions and gates
-----------------

A sink of the top-level tree (a clock gate or an ungated flop) goes to the
tap nearest to it east and west. The boundaries are half-way between the
taps, at x 198, 741, 1,469, 2,197 and 2,926 um, so that each column's tap
also serves the vertical channel half on either side and the outer channel
pieces above and below its macros. The west tap serves the west channel.

A clock gate goes to the region that holds the centroid of its loads, and
stands beside that region's tap, 20 um towards the centroid. The part of
the tree above the gates switches every cycle and the part below only while
a group is enabled, so the gates stand where the switching part is short.
The gate's own tree then carries the clock to its registers. The placer
left the gates where their one clock input pulls them, near the middle of
the strip and up to 1,100 um from their registers. Placed at the centroids
of their loads instead, the gates needed the taps' trees to reach the whole
region, and the part above the gates rose to 3.8 mW (record Clock tree,
attempts). The tree builder leaves the gates where they are placed
(``-no_gate_clones``).

Trees and balance
-----------------

The tree builder runs once, from the clock's source, on the netlist with the
trunk in place. It keeps the trunk, which is ``dont_touch``, builds a tree
below each tap and below each gate, and balances the gated branches against
the rest, so that a gate whose tree is shallow gets its clock later. Its
settings:

* ``-max_sink_slew 0.2`` ns. Sign-off's clock check allows 150 ps at tt,
  and an edge of 0.2 ns at ss is about 0.13 ns at tt. The builder aims its
  leaves at 4/5 of the bound, 160 ps, so a leaf drives at most about
  0.06 pF and keeps room for the few flops that a later change hangs on it.
* ``-max_skew 0.15`` ns within the builder's trees, which leaves 0.1 ns of
  the budget below for the trunk and routing.
* ``-apply_ndr none``: below the taps no net is longer than a region, and
  the builder's default rule doubles the spacing of half the levels, which
  costs tracks at the mouths of the vertical channels.

After the tree, the registers behind each gate and the ungated flops of each
leaf are a clock group. A group whose mean arrival at ss is 0.12 ns or more
before the latest group's gets a ``clkbuf_8`` at its root, and
``clkbuf_2`` or ``clkdlybuf4s25_1`` cells ahead of it until it is within
0.12 ns. A gated group's cells stand behind its gate.

The macro clock pins are sinks of their own gates, one each. A macro pin
that arrives more than 0.25 ns before the registers' mean at ss is driven by
a ``clkbuf_4`` behind its gate with ``clkdlybuf4s25_1`` delay cells ahead of
it, about 0.48 ns each, until it is within 0.25 ns.

Insertion and skew
------------------

Levels from the pin to a register are 7 to 13: the root, a spine driver, a
tap, one to three levels of the tap's tree, the gate, and two to five levels
below the gate. A gate's group spreads up to 2.1 mm (``u_eq``'s stage
gates), and its tree then takes four or five levels.

The budget for ``clk`` at ss, which the own clock check holds, is 0.25 ns of
register skew (0.05 ns between taps, 0.15 ns within the builder's trees and
0.05 ns for routing), 3.0 ns of latest register arrival and 0.25 ns between
each macro clock pin and the registers' mean. The insertion limit is out of
reach on this floorplan: the trunk alone takes 1.5 to 1.7 ns to the taps'
outputs, the gate about 0.3 ns, and four to six levels of trees at 0.2 to
0.3 ns each follow. The release's own clock check lists the misses in
``tb/pending`` with their figures.

Two registers under one gate share the path to that gate, so the derated
tree outside the common path is the local skew plus 5% of the two local
trees (about 1.4 ns each), 0.29 ns, within the timing budget's 0.1 to
0.35 ns. A path between taps shares only the express line and, on one half,
the spine driver: its skew plus 5% of about 2.4 ns twice, about 0.6 ns.
Such paths run across region boundaries, and the repair keeps 0.6 ns of
setup in hand after the tree for them. In ``shift`` every gate passes the
clock, so scan paths see the whole tree; their hold at ff is repaired by
the flow with its 0.15 ns margin, and no lockup latch is used.

.. list-table:: Clocks and modes
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 11.198 ns
     - 50 ns
     - 0.35 ns
     - 0.05 ns
   * - ``hclk``
     - 20 ns
     - 50 ns
     - 0.6 ns
     - 0.05 ns

The ``func`` constraints hold ``scan_en`` and ``test_mode`` at 0. The
``shift`` constraints run both clocks at 20 MHz, in phase, and hold
``test_mode`` and ``rst_n`` at 1. They leave ``scan_en`` free with the
tester's budget of 20 ns (``-max 20.0`` and ``-min 0.0`` against the
registers' mean ``clk`` arrival), because the tester switches it between
shift and capture, so its setup and hold at every scan enable, clock-gate
test enable and SRAM select are timed in sign-off. Setup is met at ss,
1.60 V, 100 C with 5% OCV, and hold at ss and ff.

Timing budget
=============

At ss, 1.60 V, 100 C a scan flop's clock-to-output is about 0.7 ns and its
setup up to 0.7 ns. The logic and wire of one ``clk`` stage get::

   (11.198 - 0.35 - 0.7 - 0.7) / 1.05 = 9.00 ns
   less 0.1 to 0.35 ns of derated clock tree outside the common path
   = about 8.7 ns

A full adder takes about 1.2 ns at this corner, so a 16-bit multiplication is
split over two stages (edges 3 and 4), and radix-4 Booth encoding keeps the
first under 8.5 ns. A stage found above 8.5 ns at placement is split in the
RTL, at the cost given in the section Cycle budget.

The port budgets are the time left inside the block between the pin and the
first or last flop:

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - External delay
     - Derivation
     - Budget
   * - sample and LLR inputs
     - 4.5 ns
     - (11.198 − 4.5 − 0.35 − 0.7 setup) / 1.05
     - 5.3 ns
   * - sample and LLR outputs
     - 5.0 ns
     - (11.198 − 5.0 − 0.35 − 0.7 clock-to-output) / 1.05
     - 4.9 ns
   * - AHB-Lite in and out
     - 9.0 ns
     - (20 − 9.0 − 0.6 − 0.7) / 1.05
     - 9.2 ns

A port register whose clock arrives away from the mean insertion delay loses
up to a further 0.5 ns. Every output is therefore driven from a flop through
buffers only, except four that add one gate: ``hreadyout`` is the NOR of two
flops and ``hresp`` their OR, and ``smp_ready`` and ``llr_valid`` are each
the AND of the port's flag and the flop that closes the port when the core
enters reset. Every input reaches its first flop through at most the decode
of its valid and ready.

The macro read gets half a period: 5.60 ns less 0.35 ns of uncertainty,
0.7 ns of setup at the capture register and about 0.58 ns of derated access
time after the falling edge leaves about 3.9 ns for wire and skew between
``dout1`` and its capture register. The access time comes from the only
Liberty model of the macro, which is typical-only, so this figure is an
estimate at the slow corner.


Floorplan
=========

The core is a strip 3.5 times as wide as it is tall, with the channelizer on
the south edge, the decoder on the north and the AHB-Lite, clock, reset and
scan pins on the west. The ten macros stand in two rows of five, and every
macro edge faces a channel, because every edge carries pins. Most of the
logic sits in the central channel between the rows, and the rest in the
vertical channels. The figures in this section come from the layout of
``make final`` at the commit that sets this floorplan (record Strip attempt 4
under ``runs/``).

.. code-block:: text

                        north edge: llr_* pins over columns 4 and 5
   +----+---------------------------------------------------------------+--+
   |    | north channel, 20.7 um: write registers of work1 and work3    |  |
   |    |  +-------+ V1 +-------+ V2 +-------+ V3 +-------+ V4 +-------+  |
   | W  |  | work1 |    | work3 |    | est3< |    | est4  |    | est5  |  |E |
   | 30 |  +-------+    +-------+    +-------+    +-------+    +-------+  |20|
   | um |  central channel, 167.28 um                                     |um|
   |    |  +-------+    +-------+    +-------+    +-------+    +-------+  |  |
   |    |  | work0 |    | work2 |    | est0< |    | est1  |    | est2  |  |  |
   |    |  +-------+    +-------+    +-------+    +-------+    +-------+  |  |
   |    | south channel, 20.7 um: write registers of work0 and work2    |  |
   +----+---------------------------------------------------------------+--+
                        south edge: smp_* pins under columns 1 and 2

The drawing is not to scale. The vertical channels V1 to V4 are 45.23 um
wide, and ``<`` marks the mirrored column 3.

Outline
-------

A macro is 683.1 um by 416.54 um, so the ten take 2,845,385 um². The limits
hold the die to 3,850,000 um², a strip whose core is about 3,646 um by
1,042 um. The macros block met1 to met4, so an east-west wire passes a
column only in the central or an outer channel, on met1 and met3, and the
logic of the working banks (butterflies, bank ports, transform control,
sample input, about 160,000 um²) must stand in the central channel over
columns 1 to 3, since two columns' span holds about 226,000 um² of rows and
would be 71% full. The outer channels and the 3.5:1 ratio leave the central
channel 167.2 um, and the outline follows:

.. code-block:: text

   H = 2 * 416.54 + 20.7 + 167.2 + 20.7      = 1,041.68 um, 1,041.76 um in whole rows
   W = 3.5 * H                               = 3,646.42 um in whole sites
   vertical channel = (W - 5 * 683.1 - 30 - 20) / 4 = 45.23 um
   die = core + 5.52 um west and east, 5.44 um south and north
       = 3,657.46 um by 1,052.64 um, 3,849,989 um²

The rounding of the height to whole rows goes to the central channel, which
is 167.28 um before the macros snap to the tracks. The macros fill 74.9% of
the core and leave 953,310 um² free.

At this height the central channel over column 2 is the limit: about 1,250
nets must leave the region over that column, where the butterflies sit,
across about 1,170 tracks (the global router's GRT-1285 line). Three
settings bring the route within reach, and detailed routing then ends with
no violation (record Strip attempt 4):

* Column 3 is mirrored, so that the write ports of columns 3 and 4 face
  each other across V3 and V2 carries only port 1 addresses (below).
* Global placement targets a density of 0.65 instead of 0.55, which keeps
  the working banks' logic over columns 1 to 3 and shortens the nets that
  leave column 2.
* The repair after the clock tree keeps 0.6 ns of setup in hand and repairs
  slew and capacitance with a 25% margin. Global routes time the long
  port 0 paths up to 2.5 ns slower than placement does, and without the
  margin the repair on global routes met 116 failing endpoints and inserted
  1,296 buffers in the crowded channel. With it, 8 endpoints failed there
  and sizing alone repaired them, so most buffers are placed before any
  wire is routed. The remaining setup is closed on global and then on
  extracted routes.

Global routing still ends with 272 gcell edges over their free tracks, most
of them in the south half of V2, and the flow lets it finish with them
(``-allow_congestion``). Detailed routing has 25 minutes
(``-droute_time_limit 1500``), without which it rests after four starts that
leave as many violations, and clears them. Sign-off's routing and DRC checks
judge the result. ``make check-route``, which ``make final`` runs, fails
when the count passes 1,000, so a floorplan or netlist that drifts far is
stopped at its first routed build.

Macro placement and channels
----------------------------

The south row is placed R0 and the north row MX, so port 1 (``dout1``,
``addr1[1:0]``, ``clk1``) of every macro faces the central channel and
port 0 (``din0``, ``wmask0``, ``addr0[1:0]``) faces an outer channel. The
other port 0 controls (``addr0[8:2]``, ``csb0``, ``clk0``, ``web0``) sit on
the macro's west edge near the outer channel, ``addr1[6:2]`` and ``csb1`` on
its east edge, and ``addr1[8:7]`` on its port 0 edge. The working banks take
the two west columns, next to the butterflies, and the estimate banks the
three east columns, next to the equalizer and the tracker. With the working
banks in columns 2 and 3, the estimate rows were split over both ends of the
strip and the overflow rose (records Central channel and bank columns, Strip
attempt 1 and 4).

Column 3 is mirrored (MY in the south row, R180 in the north). The estimate
banks of a row share one write bus (``south_data``, ``south_addr``), and
with every column in the same orientation each bank took its copy of the bus
down the vertical channel to its west, V2 for column 3. Mirrored, the port 0
edges of columns 3 and 4 face each other, one copy of the bus in V3 serves
both, and V2, beside the working banks, keeps only the port 1 addresses of
columns 2 and 3.

Each macro snaps to the met3 and met4 track patterns at the offset that puts
most of its pins on tracks, computed for each orientation. All 16 met3 pins
then lie on tracks; the met4 pins stand on a 0.68 um grid against 0.92 um
tracks, so at most 12 of 107 can, and the router reaches the others off
track.

.. list-table:: Macro sites (lower left corner, um)
   :header-rows: 1

   * - Column
     - South row
     - North row
     - x
   * - 1
     - ``u_work0``, R0
     - ``u_work1``, MX
     - 35.39
   * - 2
     - ``u_work2``, R0
     - ``u_work3``, MX
     - 763.11
   * - 3
     - ``u_est0``, MY
     - ``u_est3``, R180
     - 1,491.35
   * - 4
     - ``u_est1``, R0
     - ``u_est4``, MX
     - 2,220.39
   * - 5
     - ``u_est2``, R0
     - ``u_est5``, MX
     - 2,948.11

The south row stands at y = 25.99 um and the north row at y = 609.43 um, with
a halo of 5 um around every macro.

The channel widths come from these needs:

* **Central channel, 167.28 um, 166.90 um as placed.** It takes what the
  outer channels leave at the die area's limit, and its wires set the
  settings above. The macros snap down to the tracks, which takes 0.38 um
  from it. About 250 to
  450 nets cross each column boundary on the wide strip, and 450 to 700 once
  the channel narrows and the placer spreads the units (record Strip net
  count).
* **Outer channels, 20.7 um.** Each holds the write registers of the two
  working banks of its row, fenced in front of their macros (the clock
  gates of the macro ports stay free, since fenced there they clocked
  ``u_work3``'s write port 1.0 ns after the registers), so that only
  wire lies between a write register and its macro. The estimate rows' shared
  write registers are not fenced: the placer puts them in the central
  channel, and the bus goes down V3 for columns 3 and 4 and down V4 for
  column 5. The macros snap down to the tracks, so 20.7 um leaves at least
  20 um (20.55 um south and 21.23 um north as placed).
* **Vertical channels V1 to V4, 45.23 um.** They take what the 3.5:1 outline
  leaves, and they hold logic as well as the port buses. As placed they are
  44.62, 45.14, 45.94 and 44.62 um. The outline script stops with an error if
  they would be narrower than 40 um, and the macro channel check fails below
  20 um as placed.
* **East channel, 20 um (20.73 um as placed).** It gives the last column's east-edge pins room to
  turn and reach the central channel.
* **West channel, 30 um (29.87 um as placed).** It holds the reset synchronizer and part of the
  AHB interface and takes the 108 west-edge pins.

The macro placer fills every gap narrower than its notch limit with a soft
blockage. The region script removes those from every channel, because the
channels hold the fences and the logic.

Regions
-------

The working banks' write registers are fenced in the outer channels. The
large units are guided while global placement runs, because the placer
starts every cell at the middle of the core and splits the units between
the halves of the strip at random: the netlist of release 1.4 left 204
gcell edges short at one seed and 2,815 at another, and this release's
netlist 6,583 (record Placement guides). A guide is a fence over the
central channel that holds its units for a first pass. The guides are then
removed, since a fence closes its rows to the buffers that repair and the
clock tree add, and a second, incremental pass spreads every unit from
there.

.. list-table:: Unit guides
   :header-rows: 1

   * - Guide
     - Span of the central channel
     - Units
   * - transform
     - west end to the middle of V2 (x 31 to 1,469 um)
     - butterflies and the working banks' ports
   * - middle
     - to 0.7 of the way to the middle of V3 (x 1,979 um)
     - sample input, transform control, sequencer, register file
   * - estimate
     - to the east end
     - host estimator, equalizer, tracker, estimate ports, LLR queue

The reset synchronizer's two stages are moved beside ``rst_n`` after the
placement, since the wire from the pin has about 2.5 ns at ss, and a fence
of them changed the whole placement. The units are measured by region after
global placement (``make check-regions``), which fails when a region exceeds
70%, five points over the placer's target density. The central channel is
measured in five spans, one a column. The table gives the release run 1.5.

.. list-table:: Regions as built
   :header-rows: 1

   * - Region
     - Cells
     - Density
   * - Central channel, columns 1 to 5
     - 28,064
     - 60.6%, 42.6%, 51.6%, 54.9%, 55.4%
   * - Vertical and east channels
     - 1,907
     - 17.5%
   * - West channel
     - 265
     - 9.1%
   * - South channel
     - 275
     - 6.6%
   * - North channel
     - 255
     - 6.6%

Utilization
-----------

The placed cells (30,270 cells, 325,774 um² without fill, taps and spares) fill
34.2% of the free area, against the starting target of 45%. This target is
missed and stands in ``tb/pending``. The netlist is 244,000 um² after
synthesis, not the 520,000 um² of the first estimate, and the central
channel is sized by its wires, not by its cells. With this netlist the 45%
target, the 3.5:1 ratio and a routable central channel cannot all hold.

Spare cells
-----------

A change that comes after the masks are cut can alter only metal and via
masks, so the base carries a pool of spare cells for it: 24 groups of 15
cells, 360 cells and 3,483 um² in all. The pool serves later changes only.
Changes made with the full flow, such as changes 1 and 2, leave it as it is,
and their scripts stop when a spare is used, moved or rewired.

Each group holds one tie cell and 14 spares. The mix follows what changes 1
and 2 took (143 gates, 57 flops and about 170 buffers and inverters, most of
those for timing repair) and what a small fix in metal needs: a few gates
of general logic, a select, and drive for a new wire, since such a fix can
add no repair buffer. Every spare gate has drive strength 2, because it
cannot be resized once it is wired.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sdfrtp_1``
     - 1
     - A register. Changes 1 and 2 added 51 and 6. A scan flop with reset
       serves as a plain or a reset register.
   * - ``inv_2``
     - 2
     - Polarity, for the inverting gates of the group.
   * - ``buf_4``
     - 1
     - Drive for a new net of more than about 200 um.
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - General logic. The two changes used 24 ``nand2`` and 10 ``nor2``.
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - The complex gates that both changes used most (6 and 11).
   * - ``a22oi_2``, ``o22ai_2``
     - 1 each
     - Select and compare terms (9 and 13 in change 2).
   * - ``xor2_2``
     - 1
     - Compares and increments.
   * - ``mux2_2``
     - 1
     - A choice between the old and a corrected value.
   * - ``conb_1``
     - 1
     - The tie cell of the group.

The groups are added by ``flow/spares.tcl`` after global placement, ahead
of scan stitching. At that point every unit's cells stand near their final
place, so a group can be put among them, and detailed placement then
legalizes the spares with the rest of the logic before the clock tree is
built. Free sites of the placed design would have kept the spares out of
the densest logic, which is where changes land. The script cuts each unit's
placed cells into as many slices, west to east, as the unit takes groups,
and puts a group at the median point of each slice. Every group therefore
stands in the central channel, among the logic it can serve.

.. list-table:: Spare groups by unit
   :header-rows: 1

   * - Unit
     - Groups
   * - Equalizer
     - 6
   * - Tracker, LLR output, register file
     - 3 each
   * - Butterflies
     - 2 each
   * - Working-bank ports, estimate-bank ports, host estimator, sample
       input, sequencer
     - 1 each

The equalizer, the tracker, the LLR output and the register file take most
of the pool, because changes 1 and 2 and the open review findings reach
them.

The tie cell's low output ties every spare input, and its high output ties
the flop's ``RESET_B``. Spare outputs are left open. Spare gates, tie cells
and tie nets are ``dont_touch``, so that timing repair neither uses nor
removes them. The flops stay free of it, because the tree builder stops at
a ``dont_touch`` sink. A spare flop is clocked from ``clk`` without a clock
gate and gets a leaf of the tree like any register, so a change can use it
without touching the tree. It is stitched into the nearest scan chain with
the other flops, with ``D`` tied low. A change that uses it rewires only
``D`` and ``Q``, the chains stay as they are, and the new state can be
shifted in and out.

The pool adds 0.4 points to the utilization, which is reported with and
without it by the floorplan check. The starting utilization is judged
without the pool.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Place
   * - South
     - ``smp_*``
     - 40
     - met2
     - the east 48 um of column 2, beside V2
   * - North
     - ``llr_*``
     - 34
     - met2
     - the east 48 um of column 4, beside V4
   * - West
     - ``clk``, ``rst_n``
     - 2
     - met3
     - 10 um north and 10 um south of the central channel's middle
   * - West
     - AHB-Lite (86), ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 106
     - met3
     - anywhere on the edge
   * - West and east
     - ``VDD``, ``VSS``
     - one at each strap end
     - met5
     - at both ends of every met5 strap

The spans are fixed and narrow, because the pin placer follows a first
placement that moves with every netlist, and the units then follow the pins.
The sample input stands next to its pins at the east end of column 2, and the
LLR queue under its pins over column 4. The placed positions of every pin
are given in *Brambling-DEMOD integration notes*. Signals route on met1 to
met4. The pin script stops with an error on
a port that no edge takes.


Power grid
==========

The grid uses met1 rails along the cell rows, met4 straps 1.6 um wide at a
pitch of 56 um, and met5 straps 3.2 um wide running east to west across the
whole die, 54.4 um apart on each rail (19 straps a rail). The met4 pattern
is phased on the centre of the first vertical channel, with 13 pairs a
column pitch at 56 um, so it stands within 0.6 um of the other placed
channels' centres. Every 45.23 um vertical channel still
holds at least one pair, and sign-off's grid check finds every rail joined
to the met5 straps. The met5 straps reach each macro's met4 supply pins through
via4. Supply enters only at the west and east ends of the met5 straps, where
the supply pins stand and the chip's straps continue, and the IR-drop
analysis feeds it there alone. Each macro is counted at 5 mW on top of its
Liberty power.

The static drop is dominated by the met5 straps. The estimate takes 50 mW
for the ten macros and about 30 mW for the logic and clock tree, 80 mW in
all or 44 mA at 1.8 V. Each of the 19 straps of a rail is 3,657 um long and
carries 2.3 mA spread along its length, fed at both ends. Such a strap drops
I · R / 8 at its middle::

   R  = 0.0285 ohm/sq * 3,657 um / 3.2 um = 32.6 ohm
   dV = 2.3 mA * 32.6 ohm / 8            = 9.4 mV, about 0.5% of 1.8 V

The met1 rails add microvolts between met4 straps. Spread evenly, the
estimate is 0.5% per rail. The logic draws its current mostly through the
three straps of a rail over the central channel, since the macros block
met4 elsewhere: 88% of the 25 mW of logic on three straps is 4.1 mA a strap
and about 16.6 mV (0.92%) at their middle, a coarse upper estimate. The
3% limit is shared with the chip's grid, whose drop up to the strap ends
adds to the block's. The block takes 1% of it and leaves 2% to the chip.
The static IR analysis of the sign-off run of the 3.85 mm² strip, fed only
at the 38 met5 pin shapes of each net, found a worst drop of 8.3 mV (0.46%)
at 88.94 mW in all. The macro power in it is the assumed 5 mW each, so that
figure is an estimate as well.


Scan and test
=============

Full scan uses ``sky130_fd_sc_hd__sdfrtp`` and ``sdfxtp`` flops in eight
chains stitched by location. Chains 0 to 6 hold the ``clk`` flops and chain
7 the ``hclk`` flops, so no chain mixes clocks. No chain ends on the first
stage of a synchronizer. In shift (``scan_en`` = 1, ``test_mode`` = 1) both
clocks run at 50 ns, every clock gate passes the clock, the reset
synchronizer is bypassed and the macro wrappers hold both chip selects
inactive. The ``shift`` constraints leave ``scan_en`` free, so that its own
paths are timed (section Clocking). The scan ports stand in the RTL with
``scan_out`` tied low and are rewired when the chains are stitched. A scan
shift simulation checks every chain.


Sizing
======

Synthesis gives 22,762 cells, 10 of them macros, with 5,469 registers and
244,000 um² of standard cells. The table sets the count of each unit
instance against the first estimate. The clock gates and macro wrappers are
counted in the unit that instantiates them, and the re-encoder is part of the
equalizer.

.. list-table:: Cells by unit, before scan and repair
   :header-rows: 1

   * - Unit
     - Instance
     - First estimate
     - Synthesized
   * - Butterflies
     - ``u_butterfly0``, ``g_second.u_butterfly1``
     - 5,500 each
     - 4,048 and 4,061
   * - Equalizer, slicer and re-encoder
     - ``u_eq``
     - 5,800
     - 5,447
   * - Working-bank ports and read capture registers
     - ``u_work_ports``
     - 3,500 with the estimate-bank ports
     - 1,955
   * - Estimate-bank ports
     - ``u_est_ports``
     -
     - 525
   * - Host estimator
     - ``u_host``
     - 2,500
     - 1,537
   * - Tracker
     - ``u_tracker``
     - 4,500
     - 1,185
   * - LLR output
     - ``u_llr``
     - 1,500
     - 991
   * - Sample input (the FIFO takes 608 flops)
     - ``u_input``
     - 1,000
     - 797
   * - AHB interface and register file
     - ``u_ahb``, ``u_regs``
     - 2,500
     - 100 and 738
   * - Transform control and twiddle ROM
     - ``u_transform``
     - 1,500
     - 167
   * - Sequencer
     - ``u_seq``
     - 1,200
     - 162
   * - Reset synchronizer, wrappers, clock gates
     - ``u_reset``
     - 500
     - 2
   * - Top level, outside the unit instances
     - ``demod``
     -
     - 1,037
   * - Total standard cells
     -
     - 35,500
     - 22,752

Placement adds the larger scan flops, repair and clock buffers and antenna
diodes, and the final run placed 30,724 standard cells (fill and taps left
out). The planned size is therefore about 31,000 placed cells, not 37,000.
``BUTTERFLIES`` stays 2, because one butterfly removes about 4,050 cells and
moves the count further from 37,000. It would also raise the symbol time to
about 11,000 cycles, against a bound of 12,000 for that case.

.. list-table:: RTL modules
   :header-rows: 1

   * - Module
     - Function
   * - ``demod``
     - top level
   * - ``demod_pkg``
     - constants, bank function, bit reversal, local addresses
   * - ``sram_512x32``
     - macro wrapper, gates each port clock by its chip select, holds the
       chip selects inactive while ``scan_en`` is 1
   * - ``clock_gate``
     - wrapper of ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``sync_2ff``, ``reset_sync``
     - two-flop synchronizer, reset synchronizer with ``test_mode`` bypass
   * - ``ahb_port``, ``reg_file``
     - AHB-Lite slave and fabric half of the handshake, register file and
       core half
   * - ``sample_input``
     - FIFO, framing, receive buffer writes
   * - ``sequencer``
     - step schedule, passes, buffer release, slot restarts
   * - ``work_ports``, ``est_ports``
     - working-bank and estimate-bank ports, initialization and restart
       writes
   * - ``transform_ctrl``, ``twiddle_rom``, ``butterfly``
     - transform engine
   * - ``host_estimator``, ``equalizer``, ``tracker``
     - signal processing
   * - ``llr_output``
     - output FIFO with credits, LLR port


Later changes
=============

Two changes follow netlist freeze as engineering change orders on the routed
database, each at most 250 added or moved cells, with new flops on existing
clock leaves and scan chains. Neither has been built yet. The tracker and
the register file are placed beside whitespace to receive them.

#. The tracker skips its update on any subcarrier whose slicer error exceeds
   a quarter of the constellation spacing, and it holds the slot's remaining
   estimate words once 24 subcarriers are skipped. A word holds two
   subcarriers, so the tracker selects the old coefficient per subcarrier at
   its write register and counts 0, 1 or 2 skips a word in a 5-bit counter.
   From the 24th skip it holds the remaining estimate words, while the
   history words are still written. The estimate is about 110 cells. The
   change awaits the customer's field trials.
#. A sticky status bit with a slot field is set when the last pass's error
   sum exceeds the first pass's. It goes into ``STATUS[31:8]`` and is about
   130 cells. It belongs to the next stepping.

The exact comparisons and the status bit positions are fixed when each
change is specified. Each is an RTL patch and a script on the routed
database, proved equivalent to the patched RTL and signed off again.


Verification
============

The reference model implements the arithmetic above and writes the test
vectors. The self-checking testbench drives ``demod`` from them and compares
every LLR beat and error-sum snapshot.

Each case is a folder under ``tests/cases/`` with four files in hexadecimal,
one value a line, read with ``$readmemh``:

.. list-table:: Case files
   :header-rows: 1

   * - File
     - Contents
   * - ``meta.hex``
     - seven lines: number of samples, number of expected LLR beats, number
       of expected error-sum records, sample spacing in ``clk`` cycles (0 is
       saturated), expected ``DROPS``, index of the completed symbol before
       which a slot is restarted (32'hFFFF_FFFF for none), and that slot
   * - ``stim.hex``
     - one sample a line, 10 digits: {2'b0, sos, slot[4:0], i[15:0], q[15:0]}
   * - ``llr.hex``
     - one expected beat a line, 8 digits: {first, last, qam, slot[4:0],
       data[23:0]}
   * - ``err.hex``
     - five lines per completed symbol in completion order: slot and sums 0 to 3

The model rewrites every case deterministically with fixed seeds.

.. list-table:: Tests and runs
   :header-rows: 1

   * - Test or run
     - What it covers
   * - workload
     - saturated input, at least six symbols over several slots with repeats,
       bit-exact LLRs and error sums, ``symbol_cycles``, activity for power
   * - nominal
     - one sample every 60 cycles, three symbols, ``symbol_latency``
   * - backpressure
     - bursty input, random ``llr_ready`` and a 20,000-cycle output stall
       that must bring ``smp_ready`` low, every beat still checked
   * - malformed
     - early and late ``smp_sos``, slot change inside a symbol, stray samples,
       then good symbols and ``DROPS``
   * - restart
     - a slot restarted between two of its symbols
   * - amplitude
     - one subcarrier pair through re-encoding and the inverse transform
       returns its received amplitude (the model check adds a channel of
       gain 0.5 at 90 degrees)
   * - ahb
     - every register after reset, sizes and alignments that get ERROR,
       IDLE and BUSY, other slaves' transfers and wait states, unmapped and
       read-only addresses, back-to-back transfers
   * - snapshot
     - error sums read during the next symbol, ``HOLD`` and the sequence
       number
   * - core_reset, fabric_reset, reset_sweep
     - each reset alone, in mid-traffic, at every cycle of a handshake, as the
       shortest pulse that the section Resets of *Brambling-DEMOD ports and
       registers* allows, and an access in the first cycle after it ends;
       ``smp_ready`` and ``llr_valid`` change only at ``clk`` edges after
       ``rst_n`` falls and are low from the core's entry into reset at the
       third edge, and a write's refusal is counted from that entry
   * - reset entry unit test
     - ``rst_n`` falls 1.3, 5.6 and 9.9 ns after an edge with samples and
       beats flowing; both ports change only at ``clk`` edges, fall at the
       third, and no transfer is taken after it
   * - port close unit test
     - the sample input and the LLR output with the core reset delayed by a
       modelled reset tree of 0.5, 2.0 and 5.0 ns: both ports still fall at
       the entry edge and change only at ``clk`` edges
   * - bank map unit test
     - every butterfly stage and every paired read
   * - butterfly latency unit test
     - every read to write-back pair of one symbol takes exactly 7 cycles,
       and the symbol gives 162 beats
   * - four-state simulation
     - no control output unknown after reset
   * - scan shift simulation
     - every chain
   * - ``scan_en`` timing (``make scan-en-timing``)
     - every scan enable, clock-gate test enable and SRAM select that
       ``scan_en`` reaches has a setup and a hold path in some mode, on the
       placed design
   * - synthesis, placement, routing and sign-off runs
     - cell count, region densities, stage and port timing, macro read
       timing, IR drop, pin sides, routing layers

Results
-------

The table gives the results of release run 1.7 (commit ef239bd, record Release run 1.7), which
ran the whole sign-off of the base and of the three revisions and the project's own checks from a
clean checkout. The figures are the base's unless a row names a revision; the revisions' other
figures are in that record. Timing and power figures that touch the SRAMs rest on their
typical-only view, derated by 10%, and are estimates.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - sign-off, both modes, three corners
     - ``demod_eco1`` and ``demod_eco2``: SIGNOFF PASS, 31 checks passed;
       ``demod``: SIGNOFF OPEN, 29 passed, the two power goals open;
       ``demod_eco3``: SIGNOFF OPEN, 30 passed, the slew limit open
     - release run 1.7
   * - testbench on the RTL and on both netlists
     - all 11 runs pass (12 on each revision), from zero, from ones and
       from three random starts
     - sign-off bench and gate simulation
   * - ``symbol_cycles``, ``symbol_latency``
     - 6,704 cycles (bound 8,100), 6,700 cycles
     - workload and nominal runs
   * - butterfly read to write-back
     - 7 cycles for all 16,128 pairs (bound 8)
     - butterfly latency unit test
   * - coverage
     - 99.8% of lines, 99.3% of branches, on every level
     - sign-off coverage
   * - mutants
     - 30 of 30 over all modules, 16 of 20 in control logic, on every level
     - sign-off mutants
   * - equivalence and RTL comparison
     - proved, final netlist to synthesis and to the RTL, and each
       revision's netlist to its patched RTL
     - sign-off equiv and rtl, ``make eco1-equivalence`` to
       ``eco3-equivalence``
   * - setup at ss, func and shift
     - +0.291 ns and +1.962 ns (+0.6 ns kept for later changes: missed)
     - sign-off slack
   * - hold at ff, tt and ss
     - +0.119 ns, +0.230 ns and +0.375 ns
     - sign-off slack
   * - clock tree
     - ``clk`` latency 3.57 ns at ss, skew 0.384 ns, port register skew
       0.254 ns, clock slew 124 ps; 6.15 mW of clock power against the
       5.0 mW goal (open)
     - sign-off clocks and power
   * - clock budget
     - register skew 0.441 ns at ss and 0.186 ns at ff, latest register
       3.616 ns against the 3.0 ns budget, 8 of 20 macro pins beyond
       0.25 ns of the registers' mean at ss; each miss listed
     - own clock check
   * - power and static IR drop
     - 90.52 mW on the workload (63.94 mW in the SRAMs, 26.57 mW of
       standard-cell power against the 20.0 mW goal, open), 0.48% (8.6 mV)
     - sign-off power and ir
   * - DRC, LVS, routing, antenna
     - 0 markers, clean, 0 router markers, 0 violations
     - sign-off decks and layout checks
   * - four-state simulation
     - ``smp_ready`` and ``llr_valid`` unknown from power-up until the core
       first enters reset at the third ``clk`` edge, on the RTL and on the
       netlists of every level, and known from there (listed)
     - ``make xstate``
   * - scan shift simulation
     - 8 chains flushed, 5,440 scan flops in all
     - ``make scan-check``
   * - ``scan_en`` timing
     - setup and hold timed at all 5,577 pins that ``scan_en`` reaches
     - ``make scan-en-timing``
   * - die area
     - 3,849,989 um² against 3,850,000
     - sign-off goals
   * - utilization
     - 34.2% of the free area at placement (target 45%, open)
     - ``make check-floorplan``
   * - size
     - 22,882 synthesized and 33,198 placed cells
     - sign-off size and placement

The four control mutants that survive sign-off's bench (bit 21 of ``SYMBOLS``, the lost reset of
``u_work_ports.write_select`` and ``u_seq.he_start``, and ``u_input.port_open`` held at 1) are
caught by the unit benches ``symbol_count_tb`` (2^21 + 1 symbols), ``reset_state_tb`` (every
register at one before ``rst_n`` asserts) and ``port_close_tb`` (the core reset delayed by a
modelled reset tree).

The design is not signed off. Sign-off passes on ``demod_eco1`` and ``demod_eco2``, but the base
misses its two power goals and change 3 misses the slew limit; the starting utilization, which
the floorplan check judges, and the four-state check, which finds the two ports unknown before
the first entry into reset, are missed too. All stay open in ``tb/pending``.

RTL freeze
----------

The RTL is frozen at commit 83bec0f. None of the sign-off items, the coverage
or the mutants asked for an RTL change, and the strip outline's attempt at
narrower bank-port buses (record Strip attempt 2) gave no gain, so it was not
kept. A later RTL change needs a reason from a report, a review or a failing
test. The frozen netlist on the 3.85 mm² floorplan gives a core of 3,646.42 x
1,041.76 um and a die of 3,657.46 x 1,052.64 um (3.850 mm²) at 3.50:1. With
45% of the free area the central channel would be too narrow to route, so
the channels set the outline, as the section Floorplan derives.
