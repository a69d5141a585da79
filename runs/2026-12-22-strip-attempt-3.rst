Strip attempt 3: a hub channel between the working banks
========================================================

The congestion pictures of attempts 1 and 2 put the overflow in the central channel over
column 2 and in V1, the vertical channel between the two working-bank columns, while columns 3 to
5 stayed nearly empty. The third attempt gave the working banks room where their logic meets:
V1 took the width that the other vertical channels leave (a hub of 73 to 100 um, open to logic,
with the others at 26 to 36 um and closed), the sample pins moved to the hub's south mouth, the
LLR pins to the east channel, the west pins into line with the central channel, and global
placement ran without timing so that units stay compact. The settings were commits a3b3d32 to
9ab5057, taken back in 2ef40a4.

=========  ===================================================  ====  ========  ===========  ==================
run        floorplan (central 162 um unless named)              RTL   overflow  edges short  hot spot
=========  ===================================================  ====  ========  ===========  ==================
h1         hub 100, others 27, west 20                          old   13,393    3,925        west channel, V2
h2         as h1                                                new   17,490    3,923        west channel
h3         hub 77, V2 36, west 36                               old   17,884    741          hub mouth
h4         as h3                                                new   15,805    1,917        hub mouth
u1         hub 73, V2 36, V4 30, east 26, pins at the mouths    new   11,573    697          hub mouth
u2         as u1                                                old   23,093    2,071        west channel
p162       uniform channels, all pins moved, no timing          new   25,735    7,901        V1
p170       as p162, central 170                                 new   6,189     510          V2 south mouth
q170       as p170                                              old   10,619    2,017        V2 south mouth
=========  ===================================================  ====  ========  ===========  ==================

.. image:: 2026-12-22-strip-attempt-3-congestion.png

The picture (run h1) shows the central channel nearly clear, and the overflow moved to the
narrowed west channel, where the register file sits beside the AHB pins, and to V2, which carries
the port 0 buses of columns 2 and 3.

Result
------

The attempt missed. Each change moved the hot spot instead of removing it: what the hub gave the
working banks, the narrowed west channel and V2 lost, and moving the pins emptied one channel mouth
by filling another. Between neighbouring runs the overflow varied by a factor of two, so the
margin that the 3.85 mm2 die leaves is smaller than the spread of the placer's results.

The three attempts together put the limit at the working banks' side of the strip: the butterflies,
their crossbar, the bank ports and the sample input (about 160,000 um2 of cells and most of the
east-west wires) must stand beside two macro columns whose central channel, at the height that
3.85 mm2 allows, has too few horizontal tracks for them. The outline that was kept is given in
the record Strip outline.
