Change 2 on the routed layout
=============================

Change 2 (the sticky error-rise status, *Brambling-DEMOD ports and registers*, section Registers,
as patched by ``eco/change2``) applied by ``make eco2`` to the layout of change 1, in
``build/eco2``. It was first built on the strip outline's layouts (commit eb6b958) and then
again, with the same patches and script, on those of the 3.85 mm2 strip (commits b5d2b70 and
5df2e3b). The figures below are those of the 3.85 mm2 strip and its whole sign-off run.

Change
------

The register file gains ``STATUS.ERR_RISE`` and ``STATUS.ERR_RISE_SLOT``: six new flops with an
enable, the compare of the last error sum with the first, and the write-one-to-clear decode. The
new cells are placed beside the register file in the central channel, with every start cell
locked. The six flops stand beside the register file's own registers, whose leaf of ``clk`` was
full, so they hang on two new leaf drivers beside it, and join the nearest scan chain.

=========================  ======
cells added                143
cells moved                0
cells removed              2
cells resized              0
=========================  ======

The 143 are the six flops, 71 gates of the 32-bit compare and the decode, 64 buffers and
inverters of the repairs and two leaf drivers. One slow net, whose driver is a locked start cell,
was split by a buffer after routing. Since the start's tie cells are now held through the change, no tie
cell is added. The change stays within its 250-cell budget.

Timing
------

===================================  ===============  ==============
figure                               change 1         with change 2
===================================  ===============  ==============
setup slack, func, ss (sign-off)     +0.074 ns        +0.065 ns
hold slack, ff (sign-off)            +0.075 ns        +0.077 ns
register skew, clk, ss (own report)  0.536 ns         0.553 ns
===================================  ===============  ==============

Checks
------

The equivalence checker proves the changed netlist equal to the patched RTL (``make eco2-equivalence``), and the
four-state check, the scan flush and the clock report pass (``make eco2-checks``). The patched
bench adds the run ``late_changes``: the last sum above the first sets the bit and the slot, an
equal sum does not, the bit stays set over later symbols until a clearing write, and ``rst_n`` and
``hresetn`` each alone in mid-traffic, with an access in the first cycle after each. A clearing
write and a setting symbol end in the same cycle cannot be arranged from the ports, so the unit
bench ``tests/unit/err_rise_tb.sv``, which the change's tests patch adds, drives the register file
alone and strobes the symbol end in the cycle in which the write is served (``make eco2-unit``,
run by CI and by ``make signoff``): the set wins and loads the new slot with the flag clear and
with it set, a clearing write with an equal sum clears, and a read served in the cycle of a set
returns the old value. It failed on copies of the changed RTL in which the clear won, the meet
kept the old slot, or an equal sum set the flag. The reference documents were not used.
