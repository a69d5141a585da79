FIFO placement
==============

Build folders ``build/layout/c1`` and ``build/layout/c2``, and ``build/flow`` for the run of
``make route`` that followed. The floorplan is the committed one: a 4,389 x 1,254 um core, a 300 um
central channel, 60 um outer channels and the working banks in columns 1 and 2.

Failure
-------

In the committed flow both FIFOs were fenced with the port 0 registers along their whole outer
channel. The worst placement path ran through the LLR queue's read multiplexer::

    wns max -3.86    u_llr.read_pointer -> u_llr.head     (3_detailed_place.rpt)
    wns max -0.43    u_input.g_entry -> u_work_ports.g_bank[3].write_word   (5_global_route.rpt)

The LLR queue's storage (``u_llr.g_entry``, 15 entries of 32 bits) spread along the 4.3 mm north
channel, so its multiplexer spanned the strip. The sample FIFO (``u_input.g_entry``) stood in the
south channel, and its writes into the north row's working banks crossed a macro height through a
vertical channel.

First attempt (c1)
------------------

The outer channels were split into one fence a column, so that each bank's write registers sit in
front of its own macro. The LLR queue's storage was fenced with the north row's registers over
columns 4 and 5, under its ``llr_*`` pins. The sample FIFO was left free.

Placement timing improved to -0.88 ns, but the north channel at the west end of that fence
overflowed::

    Total          2147975        416014           19.37%            21 / 12 / 5499
    [INFO GRT-9011] Tightest area (2787.6, 1173.0) (2815.2, 1200.6) um: 568% of what detailed routing can fill

The 480 storage flip-flops and their 15-way multiplexer filled the 55 um channel where the beats
come up from the equalizer through vertical channel V3. The worst path was now a scan path: chain 6
ended on a queue flip-flop at the east end of the strip, 4 mm from its ``scan_out`` pin on the west
edge::

    u_llr.g_entry[4].stored[4]/Q -> scan_out[6]    -0.88 ns (output delay 5.0 ns)

Fix (c2)
--------

Neither FIFO is fenced now. The LLR queue takes its beats from the equalizer and feeds only its
head register, and the sample FIFO feeds the write registers of all four working banks, two in each
outer channel. Left free, placement puts both in the central channel, next to the logic that feeds
them, and only the wires to the head register and from the ``smp_*`` pins run out to the edges.
The per-column fences of the port 0 registers stay. ``make check-regions`` confirms it::

    Region density: unit u_input           803 cells, 100.0% in its central region
    Region density: unit u_llr            1079 cells, 100.0% in its central region
    Region density: central_2             12822       124795       259997    48.0%

Each scan chain now runs east along the southern half of its flip-flops and back west along the
northern half, so that its last flip-flop is at the west end of its band, nearer to the
``scan_out`` pins.

=========================  ==========  =========  ===========
figure                     committed   c1         c2, make route
=========================  ==========  =========  ===========
placement WNS (ns)         -3.86       -0.88      0 (worst +0.56)
placement TNS (ns)         -6.44       -0.88      0
setup after tree (ns)      +0.83       +1.02      +0.72
hold after tree (ns)       +0.15       +0.15      +0.15
global route WNS (ns)      -0.43       not run    0 (worst +0.80)
global route overflow      2,086       5,499      30
edges short of tracks      0           1,663      0
routed wire (um)           3,575,949   not run    2,168,921
detailed route DRC         0           not run    0
antenna violations         0           not run    0
=========================  ==========  =========  ===========

Overflow counts the tracks over the capacity derated by 20%. The timing figures are the flow's at
the ss corner with scan flip-flops, clock gates, 5% OCV and the setup uncertainty, with ideal
clocks before the tree. The SRAM timing rests on their typical view, derated by 10%, so the figures
are estimates. Hold at ff after the tree is the flow's repaired figure with its 0.15 ns margin.
Sign-off timing with extracted parasitics was not run.
