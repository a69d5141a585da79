Central channel and bank columns
================================

Build folders ``build/layout/b1`` to ``build/layout/a9``. Each run took the netlist through global
routing with the port 0 registers and both FIFOs fenced in the outer channels. The ``a`` runs put
the working banks in columns 1 and 2, the ``b`` runs in columns 2 and 3.

Failure
-------

Overflow fell as the central channel widened, and the ``b`` order was worse at every width::

    b1  central 131 um, vertical 40 um   Total ... 23 / 25 / 152189
    a7  central 300 um, vertical 188 um  Total ... 23 /  8 / 14703
    a8  central 301 um, outer 60 um      Total ... 18 /  9 /  7905

With the working banks in the middle columns, the estimate rows are split over both ends of the
strip, and the tracker's paths to them cross the whole central channel.

Diagnosis
---------

The fence of the north channel spread the LLR queue's 480 storage flip-flops along 4.3 mm, so
that the read multiplexer into the head register spanned the strip. That set the worst placement
path (-3.86 ns in the committed run). Run a9 confined both FIFOs to the columns of their pins:
placement met timing, but the sample FIFO and its multiplexer filled the south channel under
columns 1 and 2, and overflow rose to 13,436.

Fix
---

The committed flow keeps the 300 um central channel, 60 um outer channels and the working banks
in columns 1 and 2. With the routing layers derated by 20%, its global route had 2,086 tracks over
the derated capacity, none over the physical tracks, and it routed with no DRC or antenna
violation. The placement timing on the LLR queue was left open (see the FIFO placement record).

===  =======  ========  ===============  ==============  ================
run  banks    central   placement WNS    overflow        setup after tree
===  =======  ========  ===============  ==============  ================
b1   2, 3     131 um    -3.05 ns         152,189         -0.09 ns
a2   1, 2     131 um    -1.73 ns         125,510         +0.32 ns
b2   2, 3     131 um    -3.41 ns         139,113         +0.01 ns
a5   1, 2     232 um    -1.89 ns         32,810          0.00 ns
b5   2, 3     232 um    -1.24 ns         44,884          -0.24 ns
a7   1, 2     300 um    -1.79 ns         14,703          +0.31 ns
b8   2, 3     300 um    -1.46 ns         20,515          -0.37 ns
a8   1, 2     301 um    -6.15 ns         7,905           +0.20 ns
a9   1, 2     301 um    0.00 ns          13,436          +0.94 ns
===  =======  ========  ===============  ==============  ================

None of these runs reached detailed routing.
