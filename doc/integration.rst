=================================
Brambling-DEMOD integration notes
=================================

Brambling-DEMOD (``demod``) is a hard block for one column of the receiver,
between the wideband channelizer to its south and the FEC decoder to its
north. The fabric's AHB-Lite interconnect, the clocks, the resets and the
scan ports reach it from the west. Its die is 3,657.46 um by 1,052.64 um
around a core of 3,646.42 um by 1,041.76 um, and it contains ten SRAM
macros, about 33,400 placed cells and 360 spare cells. The function of every port is
specified in *Brambling-DEMOD ports and registers*.

The outline below is that of the release runs 1.1 to 1.7, and the pin
positions are those of release runs 1.5 to 1.7, which built the same layouts
(commit 4e641a6, record Release run 1.5). The clock insertion delays were read from the Liberty views that
``make handoff`` wrote from that run's layouts, and the power figures come
from its whole sign-off of the base layout. The late changes keep the base's
outline and pins. Timing and power that touch the SRAMs rest on their
typical-only view and are estimates. The third revision, ``demod_eco3``,
makes change 3 in metal alone on ``demod_eco2``. Sign-off passes on
``demod_eco1`` and ``demod_eco2`` in release run 1.7 (commit ef239bd), but
the design is not signed off (the README's status gives what is open), and
none of what is open changes its boundary. Coordinates are in um from
the die's south-west corner.


Hand-off views
==============

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``: ``demod`` is the base layout, ``demod_eco2``
the delivered revision, which carries the first two late changes, and
``demod_eco3`` the revision with change 3 in metal alone, as it would be
made after the masks are cut. Each
level's views are made from its own final database, DEF, GDS and netlist,
and are remade when the content of any of these changes. Take the views of
``demod_eco2``, or of ``demod_eco3`` where QPSK LLRs should take the scale
of change 3; both have the same outline and pins.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``demod.gds``
     - The final layout with the SRAMs and the cells merged in. Pin shapes
       stand on the pin datatype (16) and also on the drawing datatype
       (20) of their metal.
   * - ``demod.lef``
     - The abstract, a ``CLASS BLOCK`` macro of the die's size. It has
       every signal pin and the ``VDD`` and ``VSS`` pins at the strap
       ends, and blocks every layer from the wells to met5 over the whole
       die.
   * - ``demod.v``
     - The netlist without supply pins, as the layout flow wrote it. Tap,
       filler and antenna diode cells are left out.
   * - ``demod_supply.v``
     - The netlist with ``VDD`` and ``VSS`` on every cell's and SRAM's
       supply pins, tap and antenna diode cells included and filler cells
       left out, for LVS and power-aware simulation.
   * - ``demod_func_ss.lib``, ``demod_func_tt.lib``,
       ``demod_func_ff.lib``
     - Timing models of the ``func`` mode at each corner, one cell
       ``demod`` in libraries of the same names.
   * - ``demod_ss.spef``, ``demod_tt.spef``, ``demod_ff.spef``
     - Parasitics of every routed net at each corner, for flat timing of
       the chip with ``demod.v``.
   * - ``demod_func.sdc``, ``demod_shift.sdc``
     - The constraints of each mode.
   * - ``outline.txt``
     - The die, the core and every pin, printed from the final database.
   * - ``check.log``
     - The result of the view check.

The corners are those of sign-off (``ss_100C_1v60``, ``tt_025C_1v80`` and
``ff_n40C_1v95``). Each SPEF is extracted with the kit's
OpenRCX rules for its corner, and each model is written in a session that
has that corner alone loaded, because a model written with several corners
loaded can carry the slow corner's arcs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - Extraction rules
   * - ss
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
   * - tt
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
   * - ff
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``

The SRAMs have a typical view only, so every corner times them by it with
the 10% derate of the constraints, and their arcs in the models are
estimates.

The models are written from ``constraints/func.sdc`` with its
``set_driving_cell`` lines removed and the clocks propagated through the
built tree. A model would otherwise count the ``sky130_fd_sc_hd__buf_4``
port driver into every arc, and your own drivers are timed at chip level.
The models have setup and hold arcs on every input and a clock-to-output
arc on every output, each on the port's own clock, with these exceptions:

.. list-table::
   :header-rows: 1

   * - Port
     - Arcs in the model
     - Reason
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0 in ``func``
   * - ``htrans[0]``
     - none
     - not read by the block
   * - ``rst_n``
     - setup only, against ``clk``
     - asynchronous, bounded by one ``clk`` period to its synchronizer,
       with no hold check

No model is given for ``shift``. The models leave out the maximum-delay
and hold exceptions between ``clk`` and ``hclk``. No port path crosses
between the clocks, so no arc changes by it.

The handed-off constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc`` as committed, because sign-off times the block
by exactly these at every corner and the models are made from the first.
The layout flow's own final SDC is not handed off: it leaves ``scan_en``
free for hold repair and covers the functional mode alone. Both files take
the port budgets from the registers' mean clock arrival through the
sign-off command's ``sdc.tcl``, which your timing session must be able to
source. They propagate the clocks only when ``::clock_tree_built`` is set,
so set it to 1 before you read them with the delivered netlist and SPEF.
Otherwise the block is timed with ideal clocks, and nothing warns.

The view check (``scripts/check_handoff.py``, run by ``make handoff``)
fails unless every one of these holds:

* Both netlists read and link against the cell and SRAM libraries, and
  they have the same ports, the supply netlist with ``VDD`` and ``VSS``
  added.
* The LEF has every port of the netlist and the supply pins, and its size
  equals the die of the DEF.
* Each model has every port, ``clk`` and ``hclk`` as its clocks, and the
  arcs described above. Every clock-to-output arc is shorter at ff than at
  ss.
* The three SPEF files differ, and the total capacitance rises from ff to
  tt to ss.
* The SDC files equal the committed ones, and the GDS has the die's extent
  and every pin shape on the drawing datatype.

``make handoff-outline-LEVEL`` prints the outline and the pins of a level
from its final database, and the check prints the insertion delays of the
clocks at each corner. These are the figures that you should take again
whenever the layout is rebuilt.


Pins and edges
==============

Signal pins are 0.3 um wide on met3 at the west edge and 0.14 um wide on
met2 at the north and south edges. The LEF gives the shape of every pin,
and ``outline.txt`` its position.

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
     - met2, x = 1,409.60 to 1,445.62, under the east end of the second
       macro column
   * - North
     - FEC decoder
     - ``llr_valid``, ``llr_ready``, ``llr_data[23:0]``, ``llr_qam``,
       ``llr_slot[4:0]``, ``llr_first``, ``llr_last``
     - 34
     - met2, x = 2,872.40 to 2,902.90, over the east end of the fourth
       macro column
   * - West
     - AHB-Lite interconnect
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``,
       ``hresp``, ``hrdata[31:0]``
     - 86
     - met3, ``haddr`` at y = 882.98 to 1,025.78, ``hwdata`` at y = 791.86 to
       1,029.86, ``hrdata`` at y = 65.62 to 479.06, ``htrans[0]`` at
       y = 12.58 (the south-west corner), the others near the north-west
       corner
   * - West
     - clock and reset sources
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - 4
     - met3, ``clk`` at y = 540.26, ``rst_n`` at 513.06, ``hresetn`` at
       338.98 and ``hclk`` at 955.06 (pin centres)
   * - West
     - scan controller
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - met3, the chain pins near the south-west and north-west corners,
       ``scan_en`` at y = 413.78 and ``test_mode`` at 363.46 (pin
       centres)
   * - West and east
     - your supply straps
     - ``VDD``, ``VSS``
     - 19 of each on each edge
     - met5, 3.2 um wide, one at each end of every met5 strap, from
       y = 17.44 to 1,027.04
   * - East
     - none
     - no signal pin
     - 0
     -

The block routes signals on met1 to met4 and uses met4 and met5 for its
grid. You can route over it on layers above met5 only. The AHB-Lite port
has no ``hburst`` or ``hprot`` pin, and it decodes ``haddr[11:0]`` only, so
the interconnect must select it for a 4 KB window.


Spare cells
===========

The base carries 24 groups of spare cells for changes made after the masks
are cut, in metal and vias alone. Each group holds 15 cells, placed
together within about 40 um:

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 1
   * - ``sky130_fd_sc_hd__inv_2``, ``sky130_fd_sc_hd__nand2_2``,
       ``sky130_fd_sc_hd__nor2_2``
     - 2 each
   * - ``sky130_fd_sc_hd__buf_4``, ``sky130_fd_sc_hd__a21oi_2``,
       ``sky130_fd_sc_hd__o21ai_2``, ``sky130_fd_sc_hd__a22oi_2``,
       ``sky130_fd_sc_hd__o22ai_2``, ``sky130_fd_sc_hd__xor2_2``,
       ``sky130_fd_sc_hd__mux2_2``
     - 1 each
   * - ``sky130_fd_sc_hd__conb_1``, the group's tie cell
     - 1

Every group stands in the central channel. A group's cells are named
``spare_UNIT_N_KIND_M``, its tie cell ``spare_UNIT_N_tie`` and its tie nets
``spare_UNIT_N_low`` and ``spare_UNIT_N_high``.

.. list-table:: Spare groups
   :header-rows: 1

   * - Groups
     - Beside
     - x (um)
   * - ``spare_eq_0`` to ``spare_eq_5``
     - equalizer
     - 1,815 to 3,061
   * - ``spare_tracker_0`` to ``spare_tracker_2``
     - tracker
     - 2,183 to 2,362
   * - ``spare_llr_0`` to ``spare_llr_2``
     - LLR output
     - 2,592 to 2,830
   * - ``spare_regs_0`` to ``spare_regs_2``
     - register file
     - 1,781 to 1,964
   * - ``spare_butterfly0_0``, ``_1`` and ``spare_butterfly1_0``, ``_1``
     - butterflies
     - 250 to 1,109
   * - ``spare_work_ports_0``, ``spare_input_0``, ``spare_seq_0``,
       ``spare_host_0``, ``spare_est_ports_0``
     - bank ports, sample input, sequencer, host estimator
     - 1,453 to 2,527

A free spare has every input on its group's tie net and its output open.
Its gates are ``dont_touch`` in the base's database. The spare flops are
clocked from ``clk`` by leaves of the tree and stitched into the scan chains
with ``D`` tied low and ``RESET_B`` tied high.

A later change in metal uses the pool as the script of change 3 does
(``make eco3``): it takes the changed cone from the netlists before and
after the change and writes the change in the spare kinds, where it can as
new inputs to the old logic, so that the old gates keep their place and
their loads: change 3 moves 28 input pins of the old rounding onto selects
and saturation terms, so that the old logic rounds the shifted value. It
places the gates on free spares against an estimate of each net's load and
its driver's limit (an old net's wire from the start's parasitics), may put
free ``buf_4``, ``inv_2`` and ``nand2_2`` spares on long nets as repeaters,
lets a richer kind stand in for a simpler one with its spare inputs on the
group's low or high tie (``a21oi_2``, ``o21ai_2``, ``a22oi_2`` or
``o22ai_2`` for ``nand2_2`` and ``nor2_2``, for instance), proves the
edited layout's changed register inputs equal to the patch, and routes the
changed nets on met1 to met4. The router may move other signal wires on those layers
to make way; clock wires, met5 and via4 stay as they are. A group whose tie
net already runs on met5 is left out, because freeing a spare from it would
change that mask. A used spare flop keeps its clock and its place in its
chain, and only ``D`` and ``Q`` are rewired. The repeaters go first to
the nets whose drivers have the least load to spare. Change 3 takes 36
spares from ``spare_eq_3`` to ``spare_eq_5`` and ``spare_llr_0``. Its logic
lies at the east end of the equalizer, where only ``spare_eq_5`` stands
within 100 um, and ten of the fourteen registers that it reads are
``sdfxtp_1`` with about 25 fF left at the slew limit. On the base of
release 1.5 the change meets timing and every physical check but leaves 36
pins over the slew limit at ss (record Change 3 on the new base).

Modes
=====

The block is timed in two modes, each with its own constraints. The
functional mode is the only one in which the block does its work, and the
models describe it alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - 0
     - asynchronous, synchronized inside
     - ``clk`` 11.198 ns, ``hclk`` 20 ns
     - ``demod_func.sdc``
   * - ``shift``
     - timed, 20 ns budget
     - 1
     - held at 1
     - both 50 ns, in phase
     - ``demod_shift.sdc``

The ``func`` constraints hold ``scan_en`` and ``test_mode`` at 0 by case
analysis, and the ``shift`` constraints hold ``test_mode`` and ``rst_n`` at
1. The tester switches ``scan_en`` between shift and capture, so the
``shift`` constraints leave it free with the tester's budget (``-max 20.0``
and ``-min 0.0`` against the registers' mean ``clk`` arrival, at the 50 ns
period), and its setup and hold at every scan enable, clock-gate test enable
and SRAM select are timed at ss and ff in sign-off. While ``scan_en`` is 1
every flop shifts, the clock gates pass every edge and the SRAMs are
deselected, and in ``test_mode`` ``rst_n`` reaches the flops past its
synchronizer. The tester's other inputs and outputs are budgeted at 20 ns
against either clock.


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
     - up to 50 MHz (20 ns), asynchronous to ``clk``, and may stop while
       ``hresetn`` is low
     - 20 MHz
     - AHB-Lite port

Neither clock is divided or generated inside the block, and every port is
timed against the clock at the block's own pin. The internal trees are
built from the pins, and every register group and macro port is gated by
``sky130_fd_sc_hd__sdlclkp`` cells whose test enable is ``scan_en``. The
models give the insertion delay of each tree as clock-tree-path arcs on
the clock pin. For a rising edge with no slew at the pin, the earliest and
the latest clocked pins inside the block are reached at:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, ``demod``
     - ``clk``, ``demod_eco2``
     - ``clk``, ``demod_eco3``
     - ``hclk``, all three
   * - ss
     - 3.13 to 3.74 ns
     - 3.14 to 3.74 ns
     - 3.15 to 3.74 ns
     - 1.13 to 1.19 ns
   * - tt
     - 1.72 to 2.01 ns
     - 1.72 to 2.01 ns
     - 1.72 to 2.01 ns
     - 0.62 to 0.66 ns
   * - ff
     - 1.12 to 1.29 ns
     - 1.12 to 1.30 ns
     - 1.12 to 1.30 ns
     - 0.41 to 0.44 ns

``clk`` enters a root inverter at its pin and reaches the registers through an express line, two
spine halves along the central channel and six taps (see *Brambling-DEMOD specification*, section
Clocking). The register skew inside the block is 0.44 ns at ss, over the block's own budget of
0.25 ns, and 0.19 ns at ff, and eight of the twenty SRAM clock pins arrive up to 0.45 ns after
the registers' mean at ss; both are listed as open. Balance your tree against the figures of the revision that you integrate.

Your chip-level tree must balance the channelizer and decoder flops against
these delays. The block assumes 0.35 ns of setup uncertainty on ``clk``,
0.6 ns on ``hclk`` and 0.05 ns of hold uncertainty on both.

All crossings between ``clk`` and ``hclk`` are inside the block and bounded
there by a maximum delay of one ``clk`` period. You need no constraint
between the two clocks at chip level other than declaring them
asynchronous.


Resets
======

``rst_n`` resets the core. It can be asserted and released at any time, and
the block samples it on ``clk``, so ``clk`` must run while it is low. The
core enters reset at the third rising edge of ``clk`` after ``rst_n`` falls
and leaves it at the third edge after ``rst_n`` rises, or one edge later
when ``rst_n`` changes inside the synchronizer's setup and hold window.
``smp_ready`` and ``llr_valid`` fall at the edge at which the core enters
reset, so your channelizer and decoder, which keep running, see them change
only at ``clk`` edges, and a sample or beat that they take at that edge is
lost with the core's state. At power-up ``smp_ready`` and ``llr_valid`` are
undefined until the core first enters reset, at the third rising edge of
``clk`` with ``rst_n`` low, and your channelizer and decoder must not act on
them before that edge. ``rst_n`` must stay low for at least two ``hclk``
periods and 28 ns, 68 ns with ``hclk`` at 50 MHz. After it rises, the block
initializes and raises ``smp_ready`` at the 519th ``clk`` edge.

``hresetn`` resets the AHB-Lite port. It is asserted asynchronously, because
the fabric is in reset with it and ``hclk`` may stop while it is low. It
must stay low for at least one ``hclk`` cycle, and it must be released
synchronously to ``hclk`` by a flop on the fabric's reset tree, as AHB-Lite
requires, because the block uses it directly as the asynchronous reset of
its ``hclk`` flops.
The release is checked by recovery and removal against ``hclk`` at the
block's pin, which the models carry as setup and hold arcs on ``hresetn``,
and your reset tree must meet them. ``rst_n`` has only a setup arc
against ``clk`` in the models, the bound of its wire to the synchronizer.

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
     - 90.5 mW on the workload, with the ten macros counted at 5 mW each
   * - Of which standard cells
     - 26.6 mW (clock network 6.2 mW, flops 6.3 mW, the rest repair cells and logic)
   * - Of which SRAMs
     - 50.0 mW of allowance and 13.9 mW of Liberty power
   * - Current, estimate
     - about 50 mA at 1.8 V
   * - Static IR drop inside the block, estimate
     - 0.47% from the feed points (8.4 mV), limit 3%

The 3% limit is shared between the block and the chip. The block takes 1%,
measured from its feed points, and its drop of 0.47% meets that share. The
drop of the chip's grid up to those points adds to it, so your grid must
keep to the remaining 2%.


Timing at the ports
===================

Every output is driven from a flop through buffers only, except four that
add one gate: ``hreadyout`` is the NOR of two flops and ``hresp`` their OR,
and ``smp_ready`` and ``llr_valid`` are each the AND of two flops, the
port's flag and the flop that closes the port when the core enters reset.
The block is closed against these external delays, with a
``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on each output:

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
passed in both modes and at every corner in the whole sign-off run of the
base layout, and so did every slew limit. Hold at the inputs is met with
the 0 ns minimum delay measured from the clock at the block's pin. If your
clock reaches the neighbours' flops later than the block's pin, add that
difference to the hold check at chip level.


What the block expects
======================

From the channelizer:

* Samples on valid/ready, held stable while ``smp_valid`` is 1 and
  ``smp_ready`` is 0, with ``smp_valid`` kept at 1 until the sample is
  taken and raised without waiting for ``smp_ready``.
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
* Both clocks driven in phase at 20 MHz in scan test, with ``test_mode`` and
  ``rst_n`` at 1, and ``scan_en`` at 1 to shift and 0 to capture, changed
  within 20 ns of a clock edge. Chain 7 holds the 83 ``hclk`` flops, chains
  0 to 6 the 5,357 ``clk`` flops (766 in chains 0 and 2, 765 in the
  others).
* ``rst_n`` changed only while the clocks are stopped in test mode.
