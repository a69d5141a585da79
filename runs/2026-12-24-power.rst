Power recovery
==============

The base of release 1.2 takes 89.02 mW on the workload at tt in sign-off's power check: the SRAMs'
allowance of 50 mW, 13.96 mW of SRAM Liberty power and 25.06 mW in standard cells. The goal of
this job was 20.0 mW of standard-cell power, which ``signoff/demod.toml`` now states as the goal
``standard_cell_power_mw`` (``power_mw`` less ``macro_power_mw``). The goal is missed, and
``tb/pending`` lists it. The delivered base is the layout of release 1.2, because the one attempt
that gained power on a routed base took change 1 over its budget.

Where the power goes
--------------------

``make power-report`` groups sign-off's power table (``power/instances.tsv``, with the clock and
sequential groups of ``power/clocks.log``) by cell group, puts every repair cell in the stage
whose database first holds it, and walks each repeater up to the driver of its tree. On the
release 1.2 base (its release run of 0a4b58c) the groups add up to sign-off's ``power_mw``:

=====================================  =======  =======  ==================
Group                                  Cells    mW       Standard cells, %
=====================================  =======  =======  ==================
Clock tree, leaf buffers                   554    3.264   13.0
Clock tree, other buffers                  331    2.671   10.7
Clock gates and SRAM clock buffers         137    0.416    1.7
Flops                                    5,413    6.289   25.1
Repair cells                             9,930    7.539   30.1
Butterflies' own logic                   6,725    3.542   14.1
Other units' own logic                   9,367    1.233    4.9
Spare flops                                 24    0.101    0.4
Spare gates, taps, fill and diodes      81,944    0.000    0.0
Standard cells                         114,425   25.057  100.0
=====================================  =======  =======  ==================

The flops of the two butterflies take 3.41 mW and those of the working-bank ports 1.28 mW, since
their clock gates are open through the transforms. Of the repair cells, the rebuffers that
timing-driven global placement keeps take 4.75 mW (4,506 cells), the rebuffers of the repair
after the tree 1.06 mW (1,290), slew buffers 1.10 mW (1,426) and the rest 0.63 mW:

================  ====================  ======  =====
Kind              First stage           Cells   mW
================  ====================  ======  =====
rebuffer          global placement       4,506  4.752
rebuffer          clock tree             1,290  1.056
load_slew         placement repair         724  0.592
load_slew         global route             541  0.413
remap             clock tree             1,691  0.313
max_cap           placement repair          44  0.194
load_slew         clock tree               150  0.083
max_cap           global route              38  0.039
hold              global route, tree       743  0.060
================  ====================  ======  =====

The 8,464 repeaters hang on 4,113 trees and take 7.30 mW. Trees that start in the working-bank
ports take 4.04 mW: 1.52 mW behind gate outputs of the write crossbar, 1.30 mW behind SRAM read
data and 1.23 mW behind flops. Trees in the butterflies take 1.19 mW. Seventeen of the 20 costliest
trees are read-data nets from a working bank's ``dout1`` to its ``captured_word`` register, 785 to
1,172 um of wire at 56 to 73 million toggles a second, with one or a few repeaters each. Their
worst setup paths at ss have 2.1 to 3.6 ns of slack, so the repeaters serve the 0.75 ns slew limit
of the constraints, not timing, and the switching of these wires stays with whatever cell drives
them. The other three are write-data nets of ``u_work_ports`` (``_2669_``, ``_2689_``), 1,505 and
1,531 um long, on the path from ``u_input.read_ptr[2]`` to ``g_bank[1].write_word``.

The SRAM ports make exactly the accesses that the algorithm needs. Over the workload's 8
symbols each working bank is written 4,611.5 times a symbol and read 4,892.5 times, which are the
transforms' 4,096 writes and reads plus the host estimator's, the equalizer's and the sample
writes of the specification. The six estimate banks take 480 writes and 704 reads a symbol in
all. This is analysis only: SRAM power is not part of the goal.

The clock tree
--------------

``clk`` has 5,374 sinks on the base, behind 117 clock gates. The tree builder gives each gated
group its own tree below its gate and balances them against each other within the 0.2 ns skew
bound of ``CTS_ARGS``: 861 buffers, 549 of them leaves, 12 to 16 levels from the pin on the west
edge, and a latency of 3.56 to 3.76 ns at ss on placement estimates (4.09 ns at sign-off, 2.24 ns
at tt and 1.46 ns at ff, with 0.47 ns of register skew). The tree's nets drive 1 to 37 loads, most
5 to 17, because the 0.2 ns sink slew bound keeps the clusters small on the long strip. The part above the
gates, which toggles every cycle, is 132 buffers for 201 sinks (114 clock gates and 87 flops) and
takes 2.82 mW, as much as all the gated trees together (2.88 mW). ``hclk`` has 83 sinks behind 24
buffers.

A sink slew bound of 0.25 ns, tried with the repairs of attempt 4 below, gave 804 buffers, 481 leaves, 15 levels and 3.25 to
3.37 ns of latency with 121 ps of skew, but 6.99 mW of clock power against 6.38, since its trunk
buffers and leaves drive longer wires, and its global route left 315 gcell edges short on one
layout. The tree therefore stays as it is.

Attempts
--------

Each attempt was judged at global route, and by sign-off's power check where it routed. The
figures are from runs of the flow on the release 1.2 sources with the named change, in
build folders of their own.

#. Placement without its own repairs (``GPL_KEEP_OVERFLOW = 0``), with setup repair after the tree
   on failing paths alone (``-few_cells``) and power recovery on global routes. Placement used
   273,577 um² of cells in place of 311,820, but the repair after placement then added 3,432
   buffers in 2,223 nets, the tree stage ended at -0.51 ns, and the global-route repairs added
   5,978 buffers and left 6,097 gcell edges short of tracks (``make check-route`` allows 300; the
   base has 132). Detailed routing did not close.
#. Placement and repair priced by the workload's power (``set_power_test`` with the ports of the
   workload run as VCD, ``set_opt_config -area_per_power 1``, so that placement lines registers
   up for their clocks). Placement kept 15.5% of area for repair and estimated 2.49 m of wire
   against 2.15 m, and global routing ended with 1,918 gcell edges short of tracks.
   Detailed routing had 3,914 violations at its fifth iteration and was stopped.
#. Setup repair after the tree on failing paths alone, with the repairs on global routes made
   by ``flow/route_repair.tcl``. The tree stage sized 3,318 cells (2,974 up) in place of 12,004
   (7,983 up) and moved no buffer, but the drivers that it left small took 1,247 slew buffers on
   global routes (467 on the base) and left 525 gcell edges short (549 with the tree stage's
   slew margin at 10%). Detailed routing had 2,055
   violations at its eighth iteration and was stopped.
#. Power recovery after the repairs, on global routes (``repair_timing -recover_power 100``)
   and in the first round of the routed repair (``-recover`` with 0.3 ns kept at ss). On global
   routes the router takes the recovery back, because the worst path (``scan_out[6]``) is at
   0.125 ns, its own allowance for wires. The routed round sized 4,090 cells (2,790 down) and
   added 166 buffers. Sign-off then gives 24.85 mW of standard-cell power, setup +0.538 ns and
   hold +0.115 ns. It fails the power goal, and DRC on two ``ct.1_b`` markers (an mcon over its
   0.17 um length at (2571.29, 551.05) um) that the release 1.2 base does not have, and the record
   check failed because the figure was not yet in ``runs/signoff.csv``. On that base change 1 needs 254
   of its 250 cells, since the patch's nets, now driven by smaller cells, take 105 slew buffers
   where they took 94. The gain of 0.21 mW does not pay for that, so the flow was taken back.

Two probes added nothing. Recovery after the tree, above the tree stage's 0.6 ns margin, resized
no cell (24.96 mW). The routed round alone on the release 1.2 base was taken back by the router
(worst slack 0.300 ns and 0.1 ns of total negative slack at the margin), so no cell was sized
down.

Before and after
----------------

The table compares the base of release 1.2, which release 1.3 delivers unchanged, with the base
of attempt 4, each from a whole sign-off run and ``make power-report``.

===========================================  ====================  ====================
Figure                                       Release 1.2 and 1.3   Attempt 4
===========================================  ====================  ====================
Standard-cell power on the workload at tt    25.06 mW              24.85 mW
Clock tree                                   6.35 mW, 1,022 cells  6.38 mW, 1,022 cells
Flops                                        6.29 mW               6.27 mW
Repair cells                                 7.54 mW, 9,930 cells  7.42 mW, 10,093 cells
Rebuffer, load_slew, remap, max_cap, hold    5,810, 1,426, 1,697,  5,976, 1,421, 1,697,
                                             93, 743               93, 743
Units' own logic                             4.78 mW               4.68 mW
Placed cells                                 32,917                33,150
Cell area                                    352,898 um²           346,323 um²
Clock tree levels and leaves                 12 to 16, 549         12 to 16, 549
``clk`` insertion at ss, tt, ff              4.09, 2.24, 1.46 ns   4.11, 2.25, 1.47 ns
Register skew at ss, clock slew at tt        0.471 ns, 119 ps      0.468 ns, 123 ps
Setup, func, at ss, tt, ff                   +0.715, +3.15, +3.89  +0.538, +3.16, +3.88
Setup, shift, at ss                          +3.080 ns             +2.081 ns
Hold, func, at ff, tt, ss                    +0.119, +0.192,       +0.115, +0.191,
                                             +0.334 ns             +0.344 ns
Signal wire length                           2.312 m               2.330 m
Global-route gcell edges short of tracks     132                   129
Static IR drop                               0.47% (8.43 mV)       0.47% (8.39 mV)
===========================================  ====================  ====================

The hold slack of the shift mode equals that of the functional mode on both. The release 1.2
figures are from its fourth release run (0a4b58c), and those of attempt 4 from a whole sign-off
run of its base and ``make power-report`` on it.

What limits the figure
----------------------

The clock tree and the flops take 12.64 mW, half of the standard-cell power. They are set by
the 5,413 scan flops and the RTL's 117 clock gates, whose enables the workload keeps open for
the transforms, and by the strip outline, across which the free part of the tree runs. The
repeaters of the read and write wires between the working banks and the butterflies carry
switching that their wires need whatever drives them, since the floorplan puts the banks in
columns 1 and 2 and the butterflies in the central channel. The repair cells' own internal
power is 1.17 mW, and the rest of their 7.54 mW is the switching of the wires and pins that they
drive. The butterflies' own logic takes 3.54 mW. A base below 20 mW needs fewer clocked flops or a floorplan that brings the butterflies
to the working banks' read ports, and so an RTL or floorplan change with a review of its own.

Margins
-------

The repair margins stay as they are. The repair after the tree keeps 0.6 ns of setup in hand,
because global routes time the port 0 paths over 1 ns slower than placement does: on the base,
global-route repair starts at -0.391 ns on ``u_work_ports.g_bank[1].write_word[21]`` after the
tree stage ended at +1.60 ns. The slew margins (25% after the tree, 20% on global routes, 30% in
the routed repair) account for the load_slew cells of those stages, 691 cells and 0.50 mW, and
the routed repair still finds 7 to 10 nets over its margin. Two probes of the router's own
pricing after the tree, with every other setting as built, moved the global route over the
bound of ``make check-route``: ``set_opt_config -spend_slack 1`` (tree stage at +0.74 ns, 2,099
gcell edges short) and ``-area_per_period 0.3`` (+1.00 ns, 541 edges short). The base keeps
+0.715 ns at sign-off for the later changes, and changes 1 and 2 end at +0.678 and +0.393 ns,
since their scripts repair their own paths with the margins of their own steps.

Not run or not checked
----------------------

The attempts' layouts were not signed off as a whole, except attempt 4's base. The changes were
run only on attempt 4's base, and only change 1 and change 2. The power test of attempt 2 takes
at most 2,048 cycles of the workload's port VCD, which was not checked against the whole run's
activity. Glitch power is not counted by sign-off.
