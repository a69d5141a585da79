Placement guides: the base placed again for release 1.5
========================================================

Release 1.5 changes the RTL in three flops and two gates (the core reset's entry on ``clk``), and
the base had to be laid out again. The flow of release 1.4 left 6,583 gcell edges short of free
tracks at the first global route of the new netlist, against 204 at release 1.4. The placement
of release 1.4 was one draw of a placement that splits the large units between the halves of
the strip at random: the netlist of release 1.4 itself, placed with ``-random_seed 2``, left
2,815 edges short, and an earlier form of the reset change left 3,013, after which detailed
routing stopped with 3,031 violations. Each run below went from the floorplan to the first
global route in a folder of its own (``make build/flow/results/sky130hd/demod/base/4_cts.odb``,
then ``do-5_1_grt``), on the netlist of the release unless the row says otherwise.

Cause and fixes
---------------

Global placement starts every cell at the middle of its region, and with nothing to hold them
the butterflies, the equalizer and the tracker went to either half. In the bad runs the
butterflies stood over the estimate banks (x 1,472 to 3,012 um) and the tracker over the
working banks, and thousands of nets ran back across the central channel over columns 2 and 3.
The pins followed the first placement too: the LLR pins spread over 2,221 to 3,611 um in one run
and 2,880 to 2,963 um in another.

Fences for the units closed their rows to every other cell, so a fence over each half of the
central channel left the other 30,000 um2 of cells no room (GPL-0301, 232% of the rows outside
the fences). The guides are therefore fences that hold only global placement: each large unit is
fenced over the central channel of its columns, placement runs, the fences are removed, and a
second, incremental pass spreads every unit from there. The pins were fixed to spans of 48 um
beside the vertical channels next to their units. The split that decided the route was where
the working banks' ports stand: with the middle span, their write buses to the outer channels
went down V2, and V2 ran short over its whole height; with the butterflies, over columns 1 and
2, they went down V1 and V2 alike.

The reset synchronizer, free, followed the port flops of its second stage to x 2,145 um, 2 mm
from ``rst_n``, and sign-off timed the wire from the pin at -0.64 ns against its 11.198 ns bound.
A fence of its three cells changed the whole placement (599 edges short became 1,628), so the
three cells are moved beside the pin after global placement instead.

The wire from ``rst_n`` had only about 2.5 ns because its input delay counted from the
registers' mean clock arrival (3.7 ns at ss). Counted from the clock's edge at the pin, as for an
asynchronous input, the same bound leaves the wire 6.2 ns, and with that constraint the runs
below (X) met setup at ss with the reset synchronizer's two stages moved to the pin and its third
stage left where placement put it. Two ports then lost their buffers to repair (``scan_in[7]``,
whose chain's first flop took the pin straight, and ``rst_n`` next to its moved first stage), so
the scan stitch and the move now insert a buffer at each and keep it.

With V2 crowded, the tree builder moved the write gate of working bank 2 from its tap to the
outer channel, on a leaf net that also fed the capture gate at the tap. That net's route ran
down V2, the routed repair split it with six buffers, and the capture registers' clock arrived
at 7.03 ns against a mean of 3.7 ns: sign-off failed 49 setup endpoints (-1.99 ns) and 21 hold
endpoints (-2.48 ns at ss). The gates are now held while the builder runs and released after.

=====  ====================================================================  =====  =====================
run    placement                                                             short  outcome
=====  ====================================================================  =====  =====================
R1     release 1.4 netlist and flow                                          204    release 1.4
R2     release 1.4 netlist, ``-random_seed 2``                               2,815
A      first form of the reset change, release 1.4 flow                      3,013  3,031 routing faults
B      release netlist, release 1.4 flow                                     6,583
P1     as B, without timing-driven placement                                 4,809
F      as B, fences over the two halves                                      --     GPL-0301
G      guides over columns 1 and 2 and columns 3 to 5, one pass              9,493
P4     two guides split in the middle of column 3, one pass                  14,972
P6     as P4, with the second pass                                           7,560
P7     two guides split at V3, with the second pass                          3,266
P8     pins fixed in 48 um spans, no guides                                  8,719
V1     pins fixed, three guides split at V2 and V3, second pass              2,040  6,188 faults after
                                                                                    9 minutes
V2     as V1 without the second pass                                         10,445
V4     three guides, bank ports in the middle span, split at 1.8 and 3.0     2,167  routed; clock 3.4 ns
                                                                                    late at bank 2
W1     bank ports with the butterflies, split at 2.0 and 2.7                 599    routed; rst_n wire
                                                                                    -0.64 ns
W2     as W1, split at 2.0 and 3.0                                           425    routed; rst_n wire
                                                                                    -1.06 ns
W1F    as W1, reset synchronizer fenced at the pin                           1,628
W1M    as W1, reset synchronizer moved to the pin after placement            280    routed; bank 2 clock
                                                                                    late as in V4
X1     as W1, ``rst_n`` counted from the clock's edge                         398    setup +0.51 ns; hold -0.40
                                                                                    ns, slew 0.96 ns
X2     as X1, synchronizer's two stages moved to the pin                     311    setup +1.19 ns, DRC and
                                                                                    routing pass;
                                                                                    ``scan_in[7]`` unbuffered
X3     as X1, split at 2.0 and 3.0                                           432    setup +0.07 ns; slew
X2F    as X2, ``scan_in`` buffered                                           450    setup +0.69 ns; ``rst_n``
                                                                                    unbuffered
=====  ====================================================================  =====  =====================

The flow of the release is X2F with the ``rst_n`` buffer kept; its figures are in the release
run's record.

Not run: a sweep of seeds. Each change above follows from the congestion map and the placed
units of the run before it.
