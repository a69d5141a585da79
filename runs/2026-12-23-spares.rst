Spare cells in the base
=======================

The base now carries a pool of spare cells for changes made after the masks are cut. The plan is
the specification's section Spare cells: 24 groups of 15 cells (a ``sdfrtp_1``, two each of
``inv_2``, ``nand2_2`` and ``nor2_2``, one each of ``buf_4``, ``a21oi_2``, ``o21ai_2``,
``a22oi_2``, ``o22ai_2``, ``xor2_2`` and ``mux2_2``, and a ``conb_1`` tie), derived from the
cells that changes 1 and 2 took. ``flow/spares.tcl`` adds them after the last global placement,
ahead of scan stitching, at the median points of each unit's placed cells cut into slices west
to east: six groups beside the equalizer, three each beside the tracker, the LLR output and the
register file, two beside each butterfly and one beside each of five other units. Detailed
placement then legalized them with the rest, before the tree, so each spare flop got a leaf of
``clk`` and a place in the nearest chain. Every group landed in the central channel, within
about 40 um.

The figures below come from ``make final`` on the scripts of commit dfb6f6a (d4e819f for the
changes) and the whole sign-off of those layouts (``signoff run signoff/demod.toml --record``), against the release run
1.1 of the base without the pool.

===================================  ==================  ==================
figure                               without the pool    with the pool
===================================  ==================  ==================
spare cells (area)                   none                360 (3,483 um2)
utilization, floorplan check         34.2%               34.17% judged, 34.54% with the pool
edges short after global routing     151                 132
setup, func, ss (sign-off)           +0.077 ns           +0.715 ns
hold, ff (sign-off)                  +0.124 ns           +0.119 ns
change 1, cells added and moved      240                 244
change 2, cells added and moved      143                 243
===================================  ==================  ==================

The floorplan check now counts the pool (it fails unless all 360 cells are placed) and reports
the utilization with and without it. It judges the figure without the pool, which stays 34.2%
and open, since the pool is held for later changes and is not sized by that target.

Two fixes came out of the first builds with the pool:

- The routed slew split left two ``llr_data`` paths at 0.82 and 0.79 ns against the 0.75 ns
  limit at ss, where a split ``buf_8`` was fed by an ``inv_4`` across the north macro row. The
  split may now size a driver up to drive 8 and runs four rounds; it sized ``rebuffer7233`` to
  ``inv_8``, and sign-off's electrical check passed.
- The netlist step of changes 1 and 2 rebuilds the patched netlist, which has no spares. It now
  adds the start's spares with their ties, clock and scan enable, and the change script stops
  when a spare is removed, moved, resized, rewired or left with an input that nothing drives.
  The first form left the spare flops' scan enables open, which sign-off's structure, constrained
  and equivalence checks all failed; the new check, run on that layout, reported all 24.

Changes 1 and 2 ran again on the new base and kept their budgets, using and moving no spare.
Change 1 first took 267 cells: the stage 8 and 9 unit registers, whose outputs run 100 to 200 um,
kept the weakest drive and their nets took 23 buffers. New flops with outputs over 100 um now take
the strongest drive, which gave 247. Sizing the new gates up as well gave 253 and was dropped.
An ``llr_data`` net of change 1 then stayed at 0.77 ns after six rounds of the slew split, whose
buffers stood at the macro row's edge beside their drivers. A change's split now goes to the
vertical channel nearer the net's midpoint, which cleared it in one round, and change 1 took 244.
Change 2's setup repair before routing builds buffer paths on the 32-bit compare where it had
sized gates on the old base, and the change took 182 cells on the first layout of change 1 and
243 on the last, within its 250 with little to spare.

The worst setup path of release 1.1, ``u_eq.s1_yh_i[4]`` to ``u_eq.s2_ir[22]`` at +0.077 ns, did
not lose margin. Its counterpart on the new layout, ``u_eq.s1_yh_i[5]`` to ``u_eq.s2_ii[23]``, has
+0.787 ns, and it still spends about 2.7 ns in the buffers between the register and its loads
(from the sign-off report ``timing/func/ss_100C_1v60/setup.rpt``), so that cause stays for a
later pass. The worst path of the base is now the shift chain's tail to ``scan_out[6]``.
