Strip attempt 2: one bus a bank port
====================================

The second attempt changed the RTL along the net count (record Strip net count): the host
estimator, the equalizer and the sample input each present one write word with a bank number in
place of a bus for each working bank, take two read words selected beside the capture registers
in place of all four, and the estimate banks' read word runs as a chain from the east column to
the west, so that one 32-bit bus crosses each boundary. The change is commits cbdbf5c and d6b67a1,
on a branch that joins the history at commit eb6c07d and leaves the RTL as it was. The bench (11 runs), the unit benches, the four-state check, mutants (30 of 30, 17 of 20)
and coverage (99.80% and 99.33%) passed on it; no equivalence proof between the two RTLs was made.

Each run took the netlist through global routing at the strip outline, with the settings::

   make route FLOORPLAN_CHANNELS="west 30 vertical 40 east 16 south 20 central 164 north 20" \
       OUTER_FENCE_TYPE=INCLUSIVE VERTICAL_CHANNEL_LOGIC=1

The ``old`` runs used the RTL of commit 1503155 (that of 83bec0f), where the host estimator, the equalizer and the
sample input drove a write bus for each working bank and received all four read words, and the
estimate banks' six capture words met in one OR. The ``new`` runs used the one-word buses, the
first and second read words and the estimate read chain of commit d6b67a1. The crossings come from
``scripts/net_crossings.py`` on the placed DEF.

Result
------

The new interface did not lower the overflow. At the flow's placement density the new netlist
overflowed twice as much as the old one, and the spread between runs of one interface was as wide
as the difference between the interfaces::

    old, density 0.55   met1 4523   met3 6350   Total ... 12 / 12 / 15768
    new, density 0.55   met1 7031   met3 8264   Total ... 11 / 10 / 31574

=========================  =======  ========  ========  ==========  =========  =====  =====  =====  =====  =====  =====
run                        cells    WNS (ns)  overflow  met1, met3  wire (um)  col 1  col 2  col 3  col 4  south  north
=========================  =======  ========  ========  ==========  =========  =====  =====  =====  =====  =====  =====
old, density 0.55          22,868   0.00      15,768    4,523       3,455,123  532    698    527    463    771    946
                                                        6,350
old, density 0.53          22,868   0.00      26,047    3,921       3,784,553  708    727    567    551    1,073  1,066
                                                        6,013
old, density 0.57          22,868   0.00      27,631    5,471       3,721,944  --     --     --     --     --     --
                                                        8,123
old, estimate chain only   22,789   -0.74     31,347    6,214       3,776,922  613    758    658    518    1,071  1,158
                                                        8,786
new, density 0.55          22,993   -0.10     31,574    7,031       3,820,912  623    808    522    402    1,019  1,078
                                                        8,264
new, density 0.53          22,993   0.00      25,131    3,436       3,630,713  640    720    545    432    1,071  1,127
                                                        5,169
new, density 0.57          22,993   0.00      32,338    6,644       3,858,213  --     --     --     --     --     --
                                                        8,506
new, working ports only    22,924   -0.15     43,635    8,755       4,218,878  646    716    751    532    1,026  1,350
                                                        11,819
=========================  =======  ========  ========  ==========  =========  =====  =====  =====  =====  =====  =====

Cells are synthesized cells. WNS is the flow's figure after detailed placement with ideal clocks.
The columns headed col 1 to col 4 count the nets that cross the boundary east of that macro
column, and south and north the nets that cross those edges of the central channel. The
estimate-chain-only run is the old RTL with the estimate read chain alone, and the
working-ports-only run is the new RTL without it. Both are functionally the same as their
neighbours, and they show how far the overflow moves with a small change of the netlist. A
renamed register left the netlist's structure as it was and gave the same placement to the last
figure, so the spread comes from the structure and not from names.

Diagnosis
---------

The RTL buses between the units and the working-bank ports shrank from 844 to 264 bits (host
estimator 336 to 84, equalizer 336 to 132, sample input 172 to 48), and the estimate read chain
carries one 32-bit bus across each column boundary. The placed netlists show little of that.
Synthesis optimizes across the unit boundaries, and nets that touch both a unit and
``u_work_ports`` were few already in the old netlist (14 with the host estimator, 25 with the
equalizer, counted without scan pins). About 520 nets join ``u_input`` and ``u_work_ports`` in
both netlists, because the sample FIFO's read multiplexer is placed among the bank port cells.
Only the boundaries east of columns 3 and 4, where the estimate read chain runs, were crossed by
fewer nets with the new interface in both pairs of equal density (522 and 545 against 527 and
567, and 402 and 432 against 463 and 551).

Timing of the chain
-------------------

The estimate read chain stays combinational. With placement parasitics after the clock tree of
the ``new, density 0.55`` run, the worst path from an estimate capture register ends at
``u_host.residual[15]`` with 4.21 ns of slack at ss. The worst path from a working-bank capture
register through the first and second read selection ends at ``u_eq.s1_yh_i[8]`` with 1.27 ns,
against 1.41 ns for the same kind of path in the old run. Timing at this outline was not closed
in either run (worst slack after the tree -6.17 ns old and -8.72 ns new, on AHB and reset
paths).

Placement without timing
------------------------

The spread above comes from the placer: with timing-driven global placement the units with a
long pipeline (equalizer, host estimator) were stretched over most of the strip. The same two
netlists were placed with ``GPL_TIMING_DRIVEN=0`` at the flow of commit 905240a (build folders
``t1``, ``t2``, ``n175``, ``o175``, ``c185n``, ``c185o``, outer channels 21 um, east 20 um):

==============  ========  ===========  ========  ===========
central (um)    old       edges short  new       edges short
==============  ========  ===========  ========  ===========
162             13,500    1,830        9,698     782
175             4,728     115          5,421     127
185             10,289    2,382        9,454     2,076
==============  ========  ===========  ========  ===========

.. image:: 2026-12-22-strip-attempt-2-congestion.png

The picture (new RTL, 162 um, wirelength-driven placement) shows the overflow over column 2 and
at the south mouth of V2, where the sample pins and the sample FIFO sat.

Result
------

The attempt missed: no run at the strip's outline came within the tracks, and the difference
between the two interfaces is smaller than the spread between neighbouring runs. Since nothing
showed a gain, the RTL was not changed and stays frozen at 83bec0f.

Not done
--------

None of these runs reached detailed routing. The density 0.57 runs shared a synthesis folder with
the density 0.53 runs, their placed DEF target stopped on the shared stamp, and their crossings
are missing. The overflow comparison rests on four runs of each interface and can't
tell the two apart.
