Change 1 on the routed layout
=============================

Change 1 (the tracker's skip and hold, *Brambling-DEMOD specification*, section Later changes, as
patched by ``eco/change1``) applied by ``make eco1`` to the routed base of commit 8c92bdc
(``build/flow``), in ``build/eco1``. The base's placement, clock tree and grid are kept.

Change
------

Synthesis of the patched copy (``build/eco1/src``) gives the new and changed registers of the
equalizer and the tracker: the skip decision at stages 3 to 9 of the equalizer (the squared error
against the power of the channel estimate) and the skip count, the held halves and the per-half
selection at the tracker's write register. The router takes on the patched netlist on the routed
database, keeps every start cell that the patch does not change, removes the 50 start cells that
lose their loads, and places the new cells in free sites beside the cells they connect with, with
every start cell locked. Each new flop is clocked from a leaf of its own clock gate, and new leaf
drivers stand beside leaves that were full. The new flops join the nearest scan chain. Setup of the
change's logic is repaired before routing, then the changed nets are routed, repaired on
extracted parasitics, split where they near the slew limit, given antenna diodes and filled.

=========================  ======
cells added                768
cells moved                0
cells removed              50
cells resized              0
=========================  ======

Of the 768, 126 are new scan flops: 69 carry the estimate's power and the limit from stage 3 to
the compare at stage 8, 48 hold the old halves (``write_old``, ``even_old``), which the base's
synthesis had dropped as unread, and 9 count, flag and select. About 440 are buffers, inverters
and clock buffers of the repairs and the new clock leaves, 28 are tie cells and the rest the
change's gates.

Timing
------

===================================  =============  ==============
figure                               base           with change 1
===================================  =============  ==============
setup slack, func, ss (sign-off)     +0.161 ns      +0.090 ns
hold slack, ff (sign-off)            +0.129 ns      +0.041 ns
register skew, clk, ss (own report)  0.599 ns       0.606 ns
===================================  =============  ==============

Without the repair before routing, the compare behind the stage 8 adder missed setup by 0.54 ns
(``u_eq.s8_low_i[1]`` to ``u_eq.s9_skip``), because the routed repair undid each round that broke
a limit elsewhere.

Checks
------

eqcheck proves the changed netlist equal to the patched RTL (``make eco1-equivalence``). The
four-state check, the scan flush of all eight chains and the clock report pass on this revision
(``make eco1-checks``). The sign-off figures are those of its whole run, recorded in the README.

Miss
----

The 250-cell budget is missed by 518 cells, and the goal stays in ``tb/pending``. The patch alone
is about 330 cells, since the base does not keep the old halves at its write register and the
estimate's power is not carried to the stage where the squared error exists; the repairs of the
new nets that reach the estimate banks' write registers add the rest. A cheaper form would write
a skipped half with the SRAM's byte mask in place of the old coefficient, which needs no stored
halves, and take the limit from the slicer's unit, which the equalizer already carries. Neither
was tried.

The reference documents (*Multiple Design Error Diagnosis and Correction in Digital VLSI
Circuits*; the ITC paper on ATPG-based rewiring for soft error rate reduction, paper 29.3) were not
used: the change's cones came from synthesis of the patched RTL.
