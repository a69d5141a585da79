=================================
Brambling-DEMOD integration notes
=================================

Brambling-DEMOD (``demod``) is a hard block for one column of the receiver,
between the wideband channelizer to its south and the FEC decoder to its
north. The fabric's AHB-Lite interconnect, the clocks, the resets and the
scan ports reach it from the west. Its die is 4,399.90 um by 1,264.80 um
around a core of 4,388.86 um by 1,253.92 um, and it contains ten SRAM
macros and about 31,000 placed cells. The function of every port is
specified in *Brambling-DEMOD ports and registers*.

The figures below come from the final layout run recorded under ``runs/``
and from the first whole sign-off run (commit 038ca54). Timing and power
that touch the SRAMs rest on their typical-only view and are estimates. The
block is not yet signed off, and the open items are named where they
concern you. Coordinates are in um from the die's south-west corner.


Pins and edges
==============

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Pins
     - Count
     - Layer and position
   * - South
     - channelizer
     - ``smp_valid``, ``smp_ready``, ``smp_i[15:0]``, ``smp_q[15:0]``,
       ``smp_slot[4:0]``, ``smp_sos``
     - 40
     - met2, x = 64.83 to 1,655.05, under the two west macro columns
   * - North
     - FEC decoder
     - ``llr_valid``, ``llr_ready``, ``llr_data[23:0]``, ``llr_qam``,
       ``llr_slot[4:0]``, ``llr_first``, ``llr_last``
     - 34
     - met2, x = 2,784.35 to 4,373.65, over the two east macro columns
   * - West
     - AHB-Lite interconnect
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata[31:0]``
     - 86
     - met3
   * - West
     - clock and reset sources
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 4
     - met3, ``clk`` and ``rst_n`` at y = 486.98 to 777.82, in line with
       the central channel
   * - West
     - scan controller
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - met3
   * - West and east
     - your supply straps
     - ``VDD``, ``VSS``
     - one at each strap end
     - met5, as wide as the strap, at both ends of every met5 strap
   * - East
     - none
     - no signal pin
     - 0
     -

The block routes signals on met1 to met4 and uses met4 and met5 for its
grid. You can route over it on layers above met5 only. The AHB-Lite port
has no ``hburst`` or ``hprot`` pin, and it decodes ``haddr[11:0]`` only, so
the interconnect must select it for a 4 KB window.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Serves
   * - ``clk``
     - 89.30 MHz (11.198 ns), 1,920 times the 46.51 kHz sample rate
     - 20 MHz
     - core, sample and LLR ports
   * - ``hclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 20 MHz
     - AHB-Lite port

Neither clock is divided or generated inside the block, and every port is
timed against the clock at the block's own pin. The internal trees are
built from the pins, and every register group and macro port is gated by
``sky130_fd_sc_hd__sdlclkp`` cells whose test enable is ``scan_en``. The
insertion delay of the ``clk`` tree is 2.9 to 4.7 ns and that of ``hclk``
0.9 ns, as estimated by the clock tree step of the final run before routing.
Your chip-level tree must balance the channelizer and decoder flops against
it. The block assumes 0.35 ns of setup uncertainty on ``clk``,
0.6 ns on ``hclk`` and 0.05 ns of hold uncertainty on both.

All crossings between ``clk`` and ``hclk`` are inside the block and bounded
there by a maximum delay of one ``clk`` period. You need no constraint
between the two clocks at chip level other than declaring them
asynchronous.


Resets
======

``rst_n`` resets the core. It can be asserted and released at any time, and
the block synchronizes its release. It must stay low for at least two
``clk`` cycles. After it rises, the block initializes for about 514 cycles
and then raises ``smp_ready``.

``hresetn`` resets the AHB-Lite port. It must be released synchronously to
``hclk`` by a flop on the fabric's reset tree, as AHB-Lite requires, because
the block uses it directly as the asynchronous reset of its ``hclk`` flops.
The release is checked by recovery and removal arcs against ``hclk`` at the
block's pin, and your reset tree must meet them.

Each reset acts on its own domain only. The core keeps processing while the
fabric is in reset, and the AHB-Lite port answers every transfer with ERROR
while the core is in reset or initializing. In ``test_mode`` the ``rst_n``
synchronizer is bypassed so that the tester controls the core reset
directly. The tester must then change ``rst_n`` only while both clocks are
stopped, because nothing synchronizes its release.


Power
=====

The block's grid is met5 straps 3.2 um wide running east to west across the
whole die, 54.4 um apart on each rail, with met4 straps at a 56 um pitch and
met1 rails in the cell rows. Supply enters only at the west and east ends of
the met5 straps, where a ``VDD`` or ``VSS`` pin stands on every strap end.
Your met5 straps must continue from every strap end on both edges, and both
ends must be fed. The supply nets are ``VDD`` and ``VSS``,
which join the cells' ``VPWR`` and ``VGND`` and the macros' ``vccd1`` and
``vssd1``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Power, estimate
     - 86.5 mW, with the ten macros counted at 5 mW each
   * - Current, estimate
     - about 48 mA at 1.8 V
   * - Static IR drop inside the block, estimate
     - 0.46% per rail from the feed points (8.2 mV on ``VDD``, 8.4 mV on
       ``VSS``), limit 3%

The 3% limit is the block's own, measured from its feed points. The drop of
the chip's grid up to those points adds to it, so your grid must keep its
own share small enough that the sum meets the chip's limit.


Timing at the ports
===================

Every output is driven straight from a flop through buffers only. The block
is closed against these external delays, with a ``sky130_fd_sc_hd__buf_4``
driving each input and 20 fF on each output:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, max
     - External delay, min
     - Time left inside the block
   * - ``smp_*`` and ``llr_ready`` in
     - ``clk``
     - 4.5 ns from the channelizer or decoder flop
     - 0 ns
     - 5.3 ns
   * - ``smp_ready`` and ``llr_*`` out
     - ``clk``
     - 5.0 ns to the decoder or channelizer flop
     - 0 ns
     - 4.9 ns
   * - AHB-Lite in and out
     - ``hclk``
     - 9.0 ns
     - 0 ns
     - 9.2 ns
   * - all ports in ``shift``
     - 50 ns
     - 20 ns
     - 0 ns
     -

The time left inside shrinks by up to 0.5 ns where a port register's clock
arrives away from the mean insertion delay. Every setup and hold check
passed in both modes and at every corner in the first whole sign-off run. That
run found the output slew of ``llr_first`` at 2.03 ns at ss, against the
0.75 ns limit, and this is still open. Hold at the inputs is met with
the 0 ns minimum delay measured from the clock at the block's pin. If your
clock reaches the neighbours' flops later than the block's pin, add that
difference to the hold check at chip level.


What the block expects
======================

From the channelizer:

* Samples on valid/ready, held stable while ``smp_valid`` is 1 and
  ``smp_ready`` is 0, with ``smp_valid`` raised without waiting for
  ``smp_ready``.
* Symbols of exactly 270 samples of one slot in a row, the first marked by
  ``smp_sos``. Other sequences are dropped and counted.
* On average one sample every 60 ``clk`` cycles across all 32 slots. The
  block can take samples faster in bursts, and it holds them off with
  ``smp_ready`` when its two receive buffers are full. The channelizer must
  buffer while ``smp_ready`` is 0.

From the decoder:

* Beats on valid/ready. A symbol is 162 beats, from ``llr_first`` to
  ``llr_last``. A symbol cut by a core reset has no ``llr_last``, and the
  decoder must resynchronize on ``llr_first``.
* Enough acceptance to keep up. The block needs ``llr_ready`` mostly high
  during pass 3 of each symbol to stay within its budget of 8,100 cycles a
  symbol. Holding it low stalls the block and, in time, the channelizer.

From the fabric:

* Word accesses only. Other sizes end with ERROR.
* Tolerance of wait states. A transfer waits while it crosses to the core
  clock domain, up to 20 ``hclk`` cycles while the core is ready.
* ``hresetn`` released synchronously to ``hclk``.

From the test controller:

* ``scan_en`` and ``test_mode`` tied to 0 in functional mode.
* Both clocks driven at 20 MHz in scan shift, with ``scan_en`` and
  ``test_mode`` at 1. Chain 7 holds the 83 ``hclk`` flops, chains 0 to 6 the
  5,330 ``clk`` flops (764 in chain 0, 762 in chains 1 to 5 and 756 in
  chain 6).
* ``rst_n`` changed only while the clocks are stopped in test mode.
