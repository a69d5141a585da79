Change 2 on the routed layout
=============================

Change 2 (the sticky error-rise status, *Brambling-DEMOD ports and registers*, section Registers,
as patched by ``eco/change2``) applied by ``make eco2`` to the layout of change 1, in
``build/eco2``.

Change
------

The register file gains ``STATUS.ERR_RISE`` and ``STATUS.ERR_RISE_SLOT``: six new flops with an
enable, the compare of the last error sum with the first, and the write-one-to-clear decode. The
new cells are placed beside the register file in the central channel, with every start cell
locked; the six flops join an existing leaf of ``clk`` and the nearest scan chain.

=========================  ======
cells added                167
cells moved                0
cells removed              0
cells resized              0
=========================  ======

The 167 are the six flops, about 70 gates of the 32-bit compare and the decode, 23 tie cells and
about 65 buffers and inverters of the repairs. The change stays within its 250-cell budget.

Timing
------

===================================  ===============  ==============
figure                               change 1         with change 2
===================================  ===============  ==============
setup slack, func, ss (sign-off)     +0.090 ns        +0.093 ns
hold slack, ff (sign-off)            +0.041 ns        +0.042 ns
register skew, clk, ss (own report)  0.606 ns         0.602 ns
===================================  ===============  ==============

Checks
------

eqcheck proves the changed netlist equal to the patched RTL (``make eco2-equivalence``), and the
four-state check, the scan flush and the clock report pass (``make eco2-checks``). The patched
bench adds the run ``late_changes``: the last sum above the first sets the bit and the slot, an
equal sum does not, the bit stays set over later symbols until a clearing write, and ``rst_n`` and
``hresetn`` each alone in mid-traffic, with an access in the first cycle after each. A clearing
write and a setting symbol end in the same cycle cannot be arranged from the ports and is not
tested. The reference documents were not used.
