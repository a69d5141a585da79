Change 3: QPSK LLR scale in metal
=================================

Change 3 fixes review finding R11: QPSK LLRs take ``sat4((x + 16) >>> 5)`` in place of the 64-QAM
scale ``sat4((x + 4) >>> 3)``. The RTL patch feeds ``soft_bit`` at stage 5 with U shifted right by
two bits when ``qam_at[4]`` is low, which gives exactly the new rule for every 16-bit U. It adds
no register, stage or port. The model, the specification, the interface guide and the bench's
cases are patched with it (``eco/change3``), after changes 1 and 2.

The change is made in metal alone on change 2's routed layout, with the base's spare cells
(``make eco3``). Its layout routes clean, changes no cell and no base layer, holds met5 and via4,
and is proved equal to the patched RTL, but it misses setup by 6.49 ns and the slew limit on the
patch's long nets, so sign-off fails ``demod_eco3``. The figures below are from the layout that
``make eco3`` built from the sources of the commit that adds this record, and from the sign-off
run of that layout.

Scale
-----

On the workload case (8 symbols, 1,792 QPSK LLRs), counted by ``model/llr_scale.py`` on the
sources of revision 3 (``eco/apply.sh eco3``, then ``python3 model/llr_scale.py`` in
``build/eco3/src``):

======================  =========================  =====================
                        QPSK LLRs at 7 or -8       per symbol
======================  =========================  =====================
shift 3 (revision 2)    1,757 of 1,792 (98.0%)     95.1% to 100%
shift 5 (revision 3)    58 of 1,792 (3.2%)         0% to 10.3%
======================  =========================  =====================

All 58 are in slot 17, whose channel gain reaches 1.5. Counted as magnitude 7 or more, the new
figure is 122 (6.8%).

Bench
-----

The tests patch adds the case ``llr_scale``: a symbol whose QPSK soft values sit at the rounding
and saturation edges of the new rule in both parts (for instance 128, which saturates at shift 3
and gives 4 at shift 5, and 15/16, 239/240, -272/-273), 64-QAM values at the edges of their three
LLRs in the same symbol, and six symbols with one full-scale bin each. The bench's ``late_changes``
run checks every beat against the model and against LLRs that it computes from the case's soft
values by the specification's formulas (sign-off allows 12 runs, so ``llr_scale`` is a run of its
own only by hand). On the sources of revision 2 with the bench patch applied, it failed
(``BENCH FAIL llr_scale: 1400 checks failed``, 700 QPSK beats differing from the formulas); on
revision 3 sign-off's bench passed all 12 runs.

Changed cone
------------

``tools/eco_cone.py`` simulates the synthesized netlists of revisions 2 and 3 from the same
random register and port values (2,048 patterns, in slices from near zero to near all ones, so
that words also take small values) and compares every register input and output. Eight points
changed, ``u_eq.s5_la_r[3:0]`` and ``u_eq.s5_la_i[3:0]``. Uniform random values found only four of
them and a first weighted form seven, since random 16-bit values nearly always saturate both
rules. Under
``qam_at[4]`` high the old logic still holds, so the patch is a select per bit between the old
next state and the new cone's value under ``qam_at[4]`` low. Simulation only proposes these
points; the equivalence check of a finished layout would prove the result. Neither reference
document was read for this change.

The new cone holds 83 cells over 28 inputs and the select. A first form of the script tapped two
nets of the old netlist whose simulated values matched nets of the new cone on every pattern; on
the first finished layout the workload failed on the final netlist (``BENCH FAIL workload: 409
checks failed``, a QPSK field of slot 2 at -6 for -2), and without the taps sign-off's bench,
equiv and rtl checks pass. ``make eco3`` therefore runs the cone with ``--no-reuse``: simulation
proposes such nets, and one that agrees on every pattern may still differ.

Mapping onto spares
-------------------

Synthesis onto the spare kinds alone (``tools/eco_map.tcl``) gives 71 to 102 gates, depending on
which kinds are barred. Each group has two of ``inv_2``, ``nand2_2`` and ``nor2_2`` and one of each
other kind, while a mapping wants two dozen ``nand2_2``, so a one-to-one assignment spread the
patch over 12 groups. ``tools/eco_spares.py`` now lets the richer kinds stand in: ``a21oi_2``,
``o21ai_2``, ``a22oi_2`` and ``o22ai_2`` for ``nand2_2`` with the spare inputs left on the
group's low tie, the same for ``nor2_2`` with inputs moved to the group's high tie, ``nor2_2``,
``nand2_2`` and ``xor2_2`` for ``inv_2``, ``a22oi_2`` for ``a21oi_2`` and ``o22ai_2`` for
``o21ai_2``. Each of the 18 stand-ins is proved against the Liberty functions before use, and the
script's check failed on a stand-in given a wrong tie. A ``mux2_2`` that would land over 250 um
from its target is built of three ``nand2_2`` and an inverter of its select. The select
(``qam_at[4]``, whose register stands at x of 2,361 um) counts as lying beside the stage 5
registers, since the old logic there reads it already. Gates that read nets of the old logic come
first, then those on the deepest chains, and a local search of moves and swaps shortens the wire
weighted by chain depth. The written plan, with every held pin, is proved equal to the patch by
SAT in Yosys; that proof failed on a plan with one ``nand2_2`` given as a ``nor2_2``.

The plan taken has 77 gates (4 ``a21oi_2``, 15 ``inv_2``, 5 ``mux2_2``, 27 ``nand2_2``, 11
``nor2_2`` and 15 ``o21ai_2`` as mapped, with three ``mux2_2`` in the nand form; 26 on another
kind), the farthest 278 um from its target and 6,357 um in all, from 9 groups: ``spare_eq_3`` to
``_5`` (32), ``spare_llr_0`` to ``_2`` (31), ``spare_tracker_2`` (6), ``spare_eq_2`` (5) and
``spare_est_ports_0`` (3). 235 of the 312 free spare gates stay free.

Route
-----

The route of the changed nets with every other net held failed in each form tried (see below).
``tools/eco_metal_route.tcl`` now holds only the clock nets and the nets with a shape above the
routing layers as special wiring. Every other signal net keeps its wires as regular wires, which
the router loads and may move to make way. With met1 to met3 as the routing layers and met4 held,
nine routes (seeds 1, 2, 3, 5, 7 and 11, some going on from an earlier call) each left 1 to 13
violations, all in the central channel at x of 2,174 and 2,383 to 2,413 um where the nets from
the western spares cross the vertical channel's wiring, and one with met4 open to the router but
not to the comparison moved neighbours onto met4 and was refused by it. With met1 to met4 as the
routing layers the patch routed clean in one call of 32 s (seed 5).

On the final layout of ``make eco3``:

- changed nets: 127 (94 routed anew: new nets, the group tie nets that lose a spare and the
  registers' old input nets; 33 that gain branches), with 5,307, 3,399, 12,707 and 5,912 um of new
  wire on met1 to met4 and 372 mcon, 1,103 via, 723 via2 and 734 via3 cuts;
- neighbours moved: 1,208 of 33,798 signal nets changed their wiring, which grew by 1,173 um in all
  (2,242,313 to 2,243,486 um); no clock net moved;
- masks: mcon, met1, via, met2, via2, met3, via3 and met4 change; met5 and via4, which carry the
  grid's top straps and their vias, are held and equal to the start (1,189 and 1,148 shapes), and
  sign-off's frozen check passes with placement, base layers, clock tree, pins, pin order, outline,
  ports and those two masks kept; the supply wiring, including the met4 straps, equals the start;
- router: 0 violations in the scratch session and in the whole layout, 0 wiring faults, 0 antenna
  violations.

Results
-------

Sign-off of ``demod_eco3`` on that layout (``signoff run signoff/demod_eco3.toml``) passes equiv,
rtl, bench, frozen, routing, clocks, ir and power, and fails two checks:

- slack: setup at ss is -6.49 ns, from ``u_eq.s4_u_i[5]`` to ``u_eq.s5_la_i[1]``, and 6 of 11,562
  endpoints miss (24.12 ns in all), the worst five ``u_eq.s5_la_i[1]``, ``[2]``, ``[0]`` and
  ``[3]`` (-6.49 to -4.27 ns) and ``u_eq.s5_la_r[0]`` (-1.41 ns). In the flow's report of the same
  layout (-6.41 ns) the worst path leaves the stage 4 register at 6.58 ns, runs through spares in
  ``spare_tracker_2`` and ``spare_eq_2`` about 650 um to the west, where ``spare_eq_2_a21oi_0``
  drives 483 fF back east in 6.6 ns, and reaches the register at 21.05 ns against 13.9 ns
  required;
- electrical: 281 pins over the 0.75 ns slew limit at ss (worst 8.98 ns at
  ``spare_llr_1_inv_1/A``) and 25 over their capacitance limit, on the patch's long nets.

``make handoff`` writes the views of ``demod``, ``demod_eco2`` and ``demod_eco3`` and its view
check passes on each (run after commit 0a4be3e, 365 s). In ``demod_eco3``'s models the earliest
clocked pin of ``clk`` is reached 0.13 ns later at ss than in ``demod_eco2`` (3.60 against 3.47 ns;
the latest 4.11 ns in both), although the clock wiring is held; the cause was not analysed.

The equivalence checker proves the routed netlist equal to the patched RTL (``make
eco3-equivalence``: equivalent). The own checks of revision 3 pass (``make eco3-checks``: four-state
after reset, scan flush, clock report). Before the changes above, layouts of earlier plans missed
setup by 13.6 to 20.4 ns (the flow's report), where ``mux2_2`` spares 500 um away left gates of
the old logic such as ``o21ai_0`` driving the wire there and back.

Sign-off excerpt
----------------

The check lines of the recorded sign-off run of ``demod_eco3``
(``signoff run signoff/demod_eco3.toml --record``), its notes left out::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  grid         7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  crossings    6 of 6 items passed, 62 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  macros       7 of 7 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 103 s
   FAIL  electrical   7 of 19 items passed, 104 s
           fail slew/func/ss_100C_1v60: 281 pins over; worst spare_llr_1_inv_1/A 8.979 ns (at most 0.75), spare_eq_2_a21oi_0/Y 8.955 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 25 pins over; worst spare_eq_2_a21oi_0/Y 482.8 fF (at most 77.83), u_eq.s4_u_r[6]$_DFF_P_/Q 258.5 fF (at most 102.5)
   PASS  corners      12 of 12 items passed, 106 s
   FAIL  slack        47 of 48 items passed, 107 s
           fail setup/func/ss_100C_1v60: -6.49 ns (at least 0), u_eq.s4_u_i[5]$_DFF_P_/Q to u_eq.s5_la_i[1]$_DFF_P_/D; 6 of 11562 endpoints miss, by 24.12 ns in all
   PASS  bench        16 of 16 items passed, 110 s
   PASS  constrained  19 of 19 items passed, 153 s
   PASS  clocks       16 of 16 items passed, 154 s
   PASS  exceptions   3 of 3 items passed, 156 s
   PASS  sdc          23 of 23 items passed, 160 s
   PASS  frozen       9 of 9 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  routing      6 of 6 items passed, 236 s
   PASS  power        4 of 4 items passed, 339 s
   PASS  ir           2 of 2 items passed, 369 s
   PASS  rtl          7 of 7 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  lvs          10 of 10 items passed, 455 s
   PASS  drc          3 of 3 items passed, 717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL demod_eco3 (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

Earlier routes with every other net held
-----------------------------------------

The first form of the route held every net but the changed ones as special wiring and routed the
changed nets on met1 to met3 (72 gates then, from 12 groups as far as x of 2,044 um). It failed in
each of four attempts: spare pins walled in by held wires (``spare_tracker_1``, ``spare_host_0``,
then ``rebuffer6895/A`` on ``qam_at[4]``), then 6,837 violations after the router's first pass,
nearly all shorts against held wires on met1 and met2; with the nets that only gain pins held as
well, 2,609; with met4 open, 6,363. That route stage was seen to work on a test edit of 9 spares
and 13 nets on the base, and its comparison failed on a DEF with one held met2 or met4 wire
lengthened and on a via3 added to a changed net.

What stays open
---------------

Change 3 has a routed, proved layout but is not signed off: its setup and slew misses come from
gates placed up to about 650 um from the stage 5 registers, because the patch needs 77 gates where
the five groups within 300 um of them hold about 60 usable cells of the right kinds. The pool was
not enlarged for this change. The unused ``buf_4`` spares could repeat the longest nets, and a
mapping that keeps every chain within those five groups would have to take fewer gates; neither
was tried. Neither reference document was read for this change.
