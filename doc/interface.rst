=====================================
Brambling-DEMOD ports and registers
=====================================

``demod`` has three interfaces. Samples arrive from the channelizer on a
valid/ready port, one complex sample a cycle at most, tagged with the
station slot and a start-of-symbol flag. LLRs leave for the decoder on a
second valid/ready port, one subcarrier a beat. Software controls the block
and reads its status over a 32-bit AHB-Lite slave port on the fabric clock.
The sample and LLR ports run on ``clk``, the AHB-Lite port on ``hclk``, and
the two clocks are asynchronous. The arithmetic behind every LLR and error
sum is given in *Brambling-DEMOD specification*, section Arithmetic.

The module has one parameter, ``BUTTERFLIES`` (2 by default, or 1), which
changes only the processing time.


Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 89.30 MHz
   * - ``rst_n``
     - in
     - 1
     - async, sampled on ``clk``
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, up to 50 MHz
   * - ``hresetn``
     - in
     - 1
     - async assert, release on ``hclk``
     - fabric reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - the block can take a sample
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - ``clk``
     - in-phase and quadrature parts, two's complement
   * - ``smp_slot``
     - in
     - 5
     - ``clk``
     - station slot of the sample
   * - ``smp_sos``
     - in
     - 1
     - ``clk``
     - first sample of a symbol
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``llr_ready``
     - in
     - 1
     - ``clk``
     - the decoder can take a beat
   * - ``llr_data``
     - out
     - 24
     - ``clk``
     - LLRs of one subcarrier, packed as in the section LLR output
   * - ``llr_qam``
     - out
     - 1
     - ``clk``
     - 1 for a 64-QAM subcarrier, 0 for QPSK
   * - ``llr_slot``
     - out
     - 5
     - ``clk``
     - station slot of the symbol
   * - ``llr_first``, ``llr_last``
     - out
     - 1 each
     - ``clk``
     - first and last beat of a symbol
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - ``hclk``
     - AHB-Lite select, direction and bus ready
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address in the 4 KB window
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - ``hclk``
     - transfer done, ERROR response
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - scan shift enable (also the clock gates' test enable), test mode
   * - ``scan_in``
     - in
     - 8
     - test clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test clock
     - scan chain outputs, chain 7 on ``hclk``

The AHB-Lite port has no ``hburst`` or ``hprot`` input, and it decodes only
``haddr[11:0]``. In ``func`` mode ``scan_en`` and ``test_mode`` must be 0,
and ``scan_out`` carries no function.


Sample input
============

A sample is taken at a rising edge of ``clk`` at which ``smp_valid`` and
``smp_ready`` are both 1. The channelizer must hold the sample and its tags
stable while ``smp_valid`` is 1 and ``smp_ready`` is 0, and must keep
``smp_valid`` at 1 until the sample is taken. It must not wait for
``smp_ready`` before raising ``smp_valid``. ``smp_ready`` does not depend
on ``smp_valid`` in the same cycle.

``smp_ready`` is 1 when the core is out of reset and initialized, the
16-entry input FIFO is not full, and not both receive buffers hold a
complete symbol. Samples are taken from the FIFO and written to a receive
buffer only in cycles in which no other unit writes that memory bank, so the
FIFO absorbs the cycles in which the transforms write back. No accepted
sample is ever lost except as described below.

A symbol is 270 samples in a row of one slot, the first with ``smp_sos`` = 1
and the others with ``smp_sos`` = 0. Its slot is taken from the first sample.
The 270th sample completes it and hands it to processing. Symbols are
processed in the order in which they complete. Framing is applied where
samples leave the FIFO, so the effect of malformed input appears after the
FIFO's delay.

.. list-table:: Malformed input
   :header-rows: 1

   * - Input
     - Outcome
     - ``DROPS``
   * - ``smp_sos`` = 1 before the open symbol has 270 samples
     - the partial symbol is dropped and the new symbol starts with this
       sample
     - + 1
   * - ``smp_slot`` differs from the open symbol's slot
     - the symbol is dropped, and this sample and every following one are
       discarded until the next sample with ``smp_sos`` = 1
     - + 1 for the symbol, none for the discarded samples
   * - a sample with ``smp_sos`` = 0 while no symbol is open, after a
       complete symbol or before the first ``smp_sos`` after ``rst_n``
     - discarded. Such samples in a row form one stray run, which the next
       sample with ``smp_sos`` = 1 ends.
     - + 1 for each stray run, counted at its first sample
   * - ``smp_sos`` = 1 late, after one or more extra samples
     - the extra samples are a stray run, and the symbol that ``smp_sos``
       starts is processed normally
     - + 1

``DROPS`` therefore counts one for every dropped symbol and one for every
stray run, however long. The samples discarded after a slot change belong to
the dropped symbol and add nothing until the next sample with ``smp_sos`` =
1. A dropped symbol produces no LLR beat and no error-sum snapshot, leaves
the slot's estimates and history unchanged and is not counted in
``SYMBOLS``.


LLR output
==========

A beat is taken at a rising edge of ``clk`` at which ``llr_valid`` and
``llr_ready`` are both 1. While ``llr_valid`` is 1 and ``llr_ready`` is 0,
every ``llr_*`` output holds its value. ``llr_data``, ``llr_qam``,
``llr_slot``, ``llr_first`` and ``llr_last`` are defined only while
``llr_valid`` is 1.

Every processed symbol sends 162 beats, one for each digital subcarrier
s = 0 to 161 in that order, with ``llr_first`` = 1 on s = 0 and
``llr_last`` = 1 on s = 161. ``llr_slot`` is the symbol's slot on every
beat, and ``llr_qam`` is 1 for s = 56 to 105. The beats of two symbols never
interleave. The output FIFO holds 16 beats, and the equalizer starts a
subcarrier only when a place is reserved for its beat, so holding
``llr_ready`` low stalls processing and never drops a beat. A stall long
enough fills the receive buffers, and ``smp_ready`` then falls.

.. list-table:: ``llr_data`` packing
   :header-rows: 1

   * - Bits
     - 64-QAM (``llr_qam`` = 1)
     - QPSK (``llr_qam`` = 0)
   * - 3:0
     - la of the real axis
     - la of the real axis
   * - 7:4
     - lb of the real axis
     - la of the imaginary axis
   * - 11:8
     - lc of the real axis
     - 0
   * - 15:12
     - la of the imaginary axis
     - 0
   * - 19:16
     - lb of the imaginary axis
     - 0
   * - 23:20
     - lc of the imaginary axis
     - 0

Each field is a signed 4-bit LLR. Note that the QPSK fields are nearly
always at full scale, because they take the same scaling as the 64-QAM
fields (*Brambling-DEMOD specification*, section Limits of operation).


AHB-Lite port
=============

The port is an AHB-Lite slave. It samples an address phase at a rising edge
of ``hclk`` at which ``hsel``, ``hready`` and ``htrans[1]`` are 1. NONSEQ and
SEQ transfers are treated alike, each as a single access. An IDLE or BUSY
transfer, or a cycle without ``hsel``, gets a zero-wait OKAY and changes
nothing. Write data is taken from ``hwdata`` in the data phase, as AHB-Lite
requires.

Only word transfers are accepted, that is ``hsize`` = 3'b010 with
``haddr[1:0]`` = 0. Any other size or alignment gets an ERROR response and
changes nothing. An ERROR response always takes two cycles: ``hreadyout`` =
0 with ``hresp`` = 1, then ``hreadyout`` = 1 with ``hresp`` = 1.

A word transfer is carried to the register file in the core clock domain,
and the port inserts wait states (``hreadyout`` = 0, ``hresp`` = 0) until
the core has done it. The number of wait states depends on the phase of the
two clocks and on the return of the previous transfer's handshake, and your
testbench must accept any count. While the core is ready, every transfer
completes within 20 ``hclk`` cycles of its address phase. It completes with
``hreadyout`` = 1 and ``hresp`` = 0, and for a read ``hrdata`` is valid in
that cycle only. A write has taken effect in the core by the time it
completes.

While the core is in reset or initializing, every word transfer ends with an
ERROR response and changes nothing (see the section Resets).


Registers
=========

Addresses are byte offsets in the 4 KB window. An unmapped word reads 0 and
ignores writes, with an OKAY response. A write to a read-only register is
ignored with an OKAY response. Reserved bits read 0. Every register is in
the core clock domain and takes its reset value when the core enters reset.
``hresetn`` changes no register.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 32'h444D_0001
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``HOLD``: while 1, error-sum snapshots are not taken
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``INIT_DONE``, bit 1 ``BUSY`` (a symbol is in process), bit 2
       ``RESTART_BUSY`` (a slot restart is being applied), bits 31:8
       reserved for later status
   * - 0x00C
     - ``RESTART``
     - RW
     - 0
     - A write sets the pending restart of every slot whose bit is 1 and
       ignores 0 bits. A read returns the pending mask.
   * - 0x010
     - ``SYMBOLS``
     - RO
     - 0
     - symbols completed, wraps at 2\ :sup:`32`
   * - 0x014
     - ``DROPS``
     - RO
     - 0
     - dropped symbols and stray runs, one count each, wraps at
       2\ :sup:`32`
   * - 0x018
     - ``ERR_SLOT``
     - RO
     - 0
     - bits 4:0 slot of the snapshot, bits 15:8 snapshot sequence number
   * - 0x020 to 0x02C
     - ``ERR_SUM0`` to ``ERR_SUM3``
     - RO
     - 0
     - snapshot of the squared-error sums of passes 0 to 3

``SYMBOLS`` counts a symbol when its last pass ends, after its last LLR
beat has been sent to the output FIFO. Counting the ``clk`` edge at which
that beat enters the output FIFO as 0, the snapshot registers change at
edge 4 and ``SYMBOLS`` at edge 7, whatever ``llr_ready`` does. The snapshot
sequence number increments, modulo 256,
on every copy into ``ERR_SLOT`` and ``ERR_SUM0`` to ``ERR_SUM3``, so the
first copy after a reset shows 1.

A pending restart is applied between symbols. When no symbol is in process,
the block clears the slot's pending bit, sets ``RESTART_BUSY`` and writes
the slot's starting estimates and an empty history in 16 cycles. Several
pending restarts are applied one after another, each adding 19 cycles before
the next symbol starts, the 16 of its fill and three of control. A symbol of
the slot that is already in process finishes with the old estimates, and its
update is then overwritten by the restart. The slot's next symbol starts
from the starting estimates.

To read a consistent set of error sums, either set ``HOLD``, read, and clear
it, or read ``ERR_SLOT`` before and after the sums and repeat when the
sequence numbers differ.


Resets
======

A reset of one domain leaves the other running.

``rst_n`` is sampled on ``clk`` by the core reset synchronizer, so the core
enters and leaves reset on ``clk`` edges, and ``clk`` must run while
``rst_n`` is low. The core enters reset at the third rising edge of ``clk``
after ``rst_n`` falls, and leaves it at the third rising edge after
``rst_n`` rises. When ``rst_n`` changes inside the synchronizer's setup and
hold window of an edge, that edge may miss the change, and the core then
acts one edge later. ``smp_ready`` and ``llr_valid`` fall at the edge at
which the core enters reset, and they are timed to the ports like any other
output. A sample or beat that the neighbour takes at that edge is lost with
the core's state. ``rst_n`` must stay low for at least two ``hclk`` periods
and 28 ns (68 ns with ``hclk`` at 50 MHz), so that the core is still in
reset when the last request that the fabric raises reaches it
(*Brambling-DEMOD specification*, section Crossings and resets). After it
leaves reset, the core initializes every slot's estimates and history in 512
cycles.

``hresetn`` is asserted asynchronously, because the fabric is in reset with
it and ``hclk`` may stop while it is low. It must stay low for at least one
``hclk`` cycle and must be released synchronously to ``hclk``, as AHB-Lite
requires. The ``hclk`` logic leaves reset at once, so a transfer in the
first cycle after ``hresetn`` rises is taken.

The fabric side keeps its own copy of the core's ready level, through a
two-flop synchronizer that ``hresetn`` alone resets, and it resets to ready.
A transfer in the first cycle after ``hresetn`` rises therefore waits for the
core instead of ending with ERROR. If the core is in reset or initializing,
the copy falls two ``hclk`` cycles later and that transfer ends with ERROR.
The reset value can never send a request to a core that is not ready,
because no request is raised until the acknowledge synchronizer, which
resets to busy, has seen the acknowledge low. That happens on the same
``hclk`` edge at which the ready copy first shows the core's true state.

In ``test_mode`` the core reset synchronizer is bypassed, and ``rst_n``
reaches the core directly. The core then enters and leaves reset with the
pin, without the ``clk`` edges of synchronization, so the tester must
change ``rst_n`` only while both clocks are stopped.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Core (``clk``)
     - Fabric (``hclk``)
   * - ``rst_n``
     - Every register returns to its reset value. The input FIFO, the
       receive buffers and the output FIFO are emptied, and a symbol partly
       received, processed or sent is lost. After the reset the estimates
       and histories of all 32 slots are initialized.
     - Keeps running. A word transfer that the core has not done when it
       enters reset ends with ERROR, and so does every later one until
       ``STATUS.INIT_DONE`` rises. Of the transfers whose address phase is
       sampled after that rise, those at the first two ``hclk`` edges end
       with ERROR, one at the third may end either way, and from the fourth
       every one is served.
   * - ``hresetn``
     - Keeps processing with its last settings. Registers, pending
       restarts and counters keep their values.
     - The AHB-Lite port returns to idle. A transfer in progress is
       abandoned, and the rules below give its outcome.

At power-up ``smp_ready`` and ``llr_valid`` are undefined until the core
first enters reset, at the third rising edge of ``clk`` with ``rst_n`` low,
and the channelizer and the decoder must not act on them before that edge.

.. list-table:: Ports in and after reset
   :header-rows: 1

   * - Port
     - While the core is in reset
     - After the core leaves reset
     - While ``hresetn`` is low
   * - ``smp_ready``
     - 0 from the edge at which the core enters reset
     - 0 during initialization, then 1 from the 519th ``clk`` edge after
       ``rst_n`` rises (the 520th when the first edge misses the rise)
     - unaffected
   * - ``llr_valid``
     - 0 from the edge at which the core enters reset
     - 0 until the first processed symbol's first beat
     - unaffected
   * - other ``llr_*``
     - undefined
     - undefined while ``llr_valid`` is 0
     - unaffected
   * - ``hreadyout``, ``hresp``
     - a word transfer ends with ERROR
     - ERROR until the core-ready level rises, then normal
     - ``hreadyout`` = 1, ``hresp`` = 0
   * - ``hrdata``
     - undefined
     - valid only when a read completes
     - undefined
   * - ``STATUS.INIT_DONE``
     - 0
     - 1 from the 517th ``clk`` edge after ``rst_n`` rises, two edges
       before ``smp_ready`` (one edge later when the first edge misses the
       rise), so every read that completes shows 1
     - unaffected

A symbol whose LLR beats were partly sent when the core entered reset ends
without ``llr_last``. The next symbol starts with ``llr_first``, so the
decoder can always find the start of a symbol.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Software write to ``RESTART`` and the core's clear of the same bit in
       one cycle
     - The bit stays set, so the restart is applied again at the next
       symbol boundary.
   * - Write to ``RESTART`` for a slot whose symbol is in process
     - The restart is applied after that symbol, at the next symbol
       boundary. The symbol in process finishes with the old estimates. A
       restart whose write has completed before a symbol starts is applied
       before that symbol.
   * - Write to ``CONTROL.HOLD`` and a snapshot copy in the same cycle
     - The copy uses the old ``HOLD``. After the write completes no copy is
       taken while ``HOLD`` is 1.
   * - Snapshot copy and a read of ``ERR_SLOT`` or ``ERR_SUMn``
     - All five registers are copied together in one cycle, so one read
       returns either the old or the new value of its register, never a
       mix. A read served in the cycle of a copy returns the old value. A
       multi-word read can span a copy, and the sequence number in
       ``ERR_SLOT`` shows it. With ``HOLD`` set no copy is taken.
   * - Sample write to a working bank and a write by any other unit
     - The other unit writes, the sample waits in the input FIFO, and
       ``smp_ready`` falls only when the FIFO is full. No sample is lost.
   * - Malformed input (early or late ``smp_sos``, slot change inside a
       symbol, stray samples)
     - As in the table Malformed input.
   * - ``hresetn`` asserted during a word transfer
     - A write may or may not take effect. If it does, it writes exactly
       the address and data of that transfer, nothing else changes, and it
       takes effect before any transfer that follows the reset. A read has
       no effect. The master is reset with the port and sees no
       response.
   * - Transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - Taken normally, with wait states. It ends with ERROR only if the core
       is not ready.
   * - ``rst_n`` asserted while a word transfer waits for the core
     - ERROR if the core has not yet done the transfer. If the core had
       done it, OKAY or ERROR. Either way every register holds its reset
       value afterwards.
   * - ``rst_n`` asserted in the middle of a symbol's LLR beats
     - The symbol ends without ``llr_last``, and the next symbol starts
       with ``llr_first``.
   * - ``rst_n`` and ``hresetn`` asserted together
     - Both domains reset. Transfers end with ERROR until the core has
       initialized.
