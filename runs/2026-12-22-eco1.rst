Change 1 on the routed layout
=============================

Change 1 (the tracker's skip and hold, *Brambling-DEMOD specification*, section Later changes, as
patched by ``eco/change1``) applied by ``make eco1`` to the routed base (``build/flow``), in
``build/eco1``. The base's placement, clock tree and grid are kept. The change was first built on
the strip outline's base (commit eb6b958) and then again, with the same patches and script, on the
3.85 mm2 base (commits b5d2b70 and 5df2e3b). The figures below are those of the 3.85 mm2 base and
its whole sign-off run; the table of how the count came down is from the strip outline.

Change
------

The patch carries the slicer's unit t from stage 5 to stage 9 of the equalizer beside the 64-QAM
flag, compares the squared error of stage 9 with 8t or 128t in a cycle of its own, and registers
the result as ``track_skip``. The tracker keeps the even subcarrier's skip, counts skips and
drives a keep bit for each half of the word it writes. The estimate ports register the inverted
keep bits beside each row bus's write data and drive them to the banks' ``wmask0``, so a skipped
or held half keeps its stored coefficient and no old coefficient is stored in logic.

Synthesis of the patched copy gives 51 new flops and 80 new gates. The router takes on the patched
netlist, removes the 24 tie cells that held the estimate banks' masks, and places each new cell at
the median of the pins it connects with, each new flop beside the nearest register of its own
clock gate, with every start cell locked. The stage 6 to 9 registers of t stand with their stages
in the central channel between x = 1,995 and 3,111 um, the compare's register beside the tracker
(x = 2,471 um), and the mask registers in V3 and over column 4, next to the write ports of the
estimate banks. Flops whose output runs over 200 um take the strongest drive of their kind. Each
new flop is clocked from a leaf of its own clock gate, 8 new leaf drivers stand beside full leaves,
and the new flops join the nearest scan chains.

=========================  ======
cells added                238
cells moved                2
cells removed              24
cells resized              2
=========================  ======

The 238 are 51 flops, 72 gates, 107 buffers and inverters and 8 leaf drivers.
The two moved and resized cells are the enable gates of the tracker's control clock gate, which
take the new even-skip term. About half the buffers repeat the unit's bits along the stages and the mask
bits along the three banks of each row, and the rest carry the stage 9 sum from the equalizer's
west end, where half of its register lies, to the compare.

Timing
------

===================================  =============  ==============
figure                               base           with change 1
===================================  =============  ==============
setup slack, func, ss (sign-off)     +0.077 ns      +0.074 ns
hold slack, ff (sign-off)            +0.124 ns      +0.075 ns
setup slack, change's own report     --             +0.105 ns
register skew, clk, ss (own report)  0.517 ns       0.536 ns
skew with SRAM pins, ss (own)        0.759 ns       0.751 ns
===================================  =============  ==============

On the strip outline's base the latest SRAM clock pin arrived 0.13 ns later with the change
(4.34 against 4.21 ns at ss). The path was traced afterwards: the net driven by
``clkbuf_10_12_0_clk``, which feeds a chain of five ``clkbuf_1`` cells to ``u_work3``'s read
clock and ``u_est3``'s write clock, was rerouted by the change's detailed route. Its length rose
from 486 to 508 um but its wire capacitance from 0.088 to 0.117 pF, with new neighbours and
layers, so its slew rose from 0.29 to 0.38 ns and the weak chain after it added the rest. On the
3.85 mm2 base the latest SRAM clock pin is 4.063 ns in both.

How the count came down
-----------------------

Each row is one ``make eco1`` run on the same base, with the change of its row added to the row
above it, except the two rows marked as not kept. The first row is the first form of the change,
built at commit 8c92bdc. The last two rows are on the 3.85 mm2 base: there the slew split after
routing put 17 buffers on the short nets of the compare, three rounds running on the same nets,
because a split buffer's input loaded a weak ``o21ai_0`` further. Sizing such a driver up first
took two cells up in size instead. The pre-route buffers were not counted on that base.

===============================================================  =====  =================
change form and router script                                    cells  pre-route buffers
===============================================================  =====  =================
old halves stored, limit from g2 carried as power bits             768  219
byte mask, limit in units of t, compare in the delta cycle         411  154
as above, start tie cells held, new cells at the median of pins    394  121
as above, new flops beside their own gate's registers              370  129
compare registered in a cycle of its own                           376  128
30 rounds of the median                                            343  132
no slew margins before routing                                     324  129
t on the control clock, not kept                                   370  113
compare as a tree of greater and equal pairs                       279  122
mask registers per bank beside each select, not kept               302  131
strongest drive on new flops with long outputs                     248  98
3.85 mm2 base, same script                                         256  --
weak drivers sized up before a slew split                          240  --
===============================================================  =====  =================

The largest single cause was the compare: synthesis mapped ``s9_term > limit`` to a ripple of
majority gates about 10 ns deep at ss before any wire, which setup repair then rebuilt with about
170 buffers and new gates. Written as a tree it is a few gates deep, and no setup repair is needed
on placement. The mask registers per bank and the unit on the control clock both cost more than
they saved and were not kept. Weighting a gate's output pins three times in the median clustered
the compare so tightly that detailed routing took eight minutes a pass; that run was stopped.

Checks
------

The equivalence checker proves the changed netlist equal to the patched RTL (``make eco1-equivalence``). The
four-state check, the scan flush of all eight chains and the clock report pass
(``make eco1-checks``). The patched bench passes its 12 runs, ``tracker_hold`` among them. Three
wrong forms of the RTL were each seen to fail the bench: masks that always write (8 of 16 items
fail), the tree without its equal terms (9 fail), and the even skip taken in the delta cycle
instead of the next (8 fail). The sign-off figures are those of its whole run, recorded in the
README.

The reference documents (*Multiple Design Error Diagnosis and Correction in Digital VLSI
Circuits*; the ITC paper on ATPG-based rewiring for soft error rate reduction, paper 29.3) were not
used: the change's cones came from synthesis of the patched RTL.
