Change 3, earlier forms
=======================

This record keeps the two earlier forms of change 3 and their layouts, of commits 0a4be3e and
038e58c, which sign-off failed on slew and, first, on setup. The form that replaced them, selects
on the old rounding's inputs, is in the record `change 3 <2026-12-24-eco3.rst>`_; the scale, bench
and cone sections below hold for it too. What follows is as it was recorded for 038e58c.

Change 3 fixes review finding R11: QPSK LLRs take ``sat4((x + 16) >>> 5)`` in place of the 64-QAM
scale ``sat4((x + 4) >>> 3)``. The RTL patch feeds ``soft_bit`` at stage 5 with U shifted right by
two bits when ``qam_at[4]`` is low, which gives exactly the new rule for every 16-bit U. It adds
no register, stage or port. The model, the specification, the interface guide and the bench's
cases are patched with it (``eco/change3``), after changes 1 and 2.

The change is made in metal alone on change 2's routed layout, with the base's spare cells
(``make eco3``). Its layout routes clean, changes no cell and no base layer, holds met5 and via4,
meets setup and hold and is proved equal to the patched RTL, but 118 pins miss the 0.75 ns slew
limit at ss (11 at tt), so sign-off fails ``demod_eco3`` on its electrical check alone. The
figures below are from the layout that ``make eco3`` built from the sources of commit 038e58c,
and from the sign-off run of that layout (``signoff run signoff/demod_eco3.toml --record``); a
first layout of an earlier form of the script is described at the end.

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
points; the equivalence check of a finished layout would prove the result.

The new cone holds 83 cells over 28 inputs and the select. A first form of the script tapped two
nets of the old netlist whose simulated values matched nets of the new cone on every pattern; on
the first finished layout the workload failed on the final netlist (``BENCH FAIL workload: 409
checks failed``, a QPSK field of slot 2 at -6 for -2), and without the taps sign-off's bench,
equiv and rtl checks pass. ``make eco3`` therefore runs the cone with ``--no-reuse``: simulation
proposes such nets, and one that agrees on every pattern may still differ.

Writing the change in spare kinds
---------------------------------

The cone tool gives the changed logic as 83 cells of the patched netlist. Mapped onto the spare
kinds by synthesis, it took 71 to 102 gates and, placed, reached spares up to 650 um away (see
First layout, below). ``eco/change3/spares.py`` writes the change in the spare kinds instead, and
uses the old logic where it already holds a term or a gate that the change needs:

- For bits 0 to 2 of each axis the old rounding ends in an ``o21ai`` whose output is the
  register's next state, old[k] = !((x[k] | S1) & S2), with S1 and S2 the axis's saturation
  terms. The change rewires its A2 and B1 pins and leaves A1 and the gate in place: A2 takes
  select ? S1 : 1 (one ``mux2`` an axis, A0 on the group's high tie) and B1 takes
  select ? S2 : !out[k] (``nand2(nand2(select, S2), out[k] | select)``). With the select high the
  gate gives the old value and with it low out[k]; no register input of bits 0 to 2 moves, and the
  weak old gate keeps only its short wire to the register.
- Bit 3 of each axis takes a ``mux2`` between the old next state and the new value, and the
  register's D pin moves onto it.
- With s = U[15], t = U[7:4] all ones, A8 = U[14:8] all ones and Z8 = U[14:8] all zeros, the new
  value is out[k] = a[k] & M | P for k = 0 to 2, with a = U[7:5] + U[4], M = !s | A8 and
  P = !s & (!Z8 | t), and out[3] = s & !(A8 & t).
- The gates read the stage 4 registers, the select and nets of the old logic (taps), each named
  by a pin of the start netlist: the two saturation terms, partial products of U[14:9] such as
  ``u_eq._05074_/Y`` (U[11] and U[12] not both set) and inverted register bits, which may come
  from an inverter of the old logic or a spare ``inv_2``.

The script checks its 53 gates (17 ``nand2``, 13 ``nor2``, 7 ``o21ai``, 6 ``a21oi``, 5 ``xor2``,
4 ``mux2``, one ``inv``) for every 16-bit U of both axes, with the select low against
sat4((U + 16) >>> 5) and high against the old value, with the old logic's x, S1, S2 and bit 3
taken from bits of U in four arrangements, so that each takes both values. The check failed on a mutant with ``pnq_r`` written as a ``nand2`` (81,640
failing cases); ``make ci`` runs it.

Placing it on spares
--------------------

``tools/eco_spares.py`` places the written patch with an estimate of each net's load: Liberty pin
capacitances at ss, 0.26 fF of wire for each um of the net's half perimeter (the median of
change 2's extracted nets lies between 0.24 and 0.28), against each driver's load at a 0.75 ns
output transition from a 0.5 ns input, less 10%. Simulated annealing from one fixed seed (10
million steps, ``PYTHONHASHSEED`` pinned) moves and swaps gates among free spares within 800 um,
lets a gate's input move onto another copy of its value through the old buffers and inverters,
and may put a free ``buf_4`` on any net of the patch or any of its inputs, or a free ``inv_2`` from
a register for an inverted tap; a repeater that no gate reads is dropped. Its cost is 1,000 for
each fF over a driver's load plus the wire length. The select is read from its buffered copy
``rebuffer6896/X``, whose net passes 48 um from the changed pins. Stand-ins of richer kinds, each
proved against the Liberty functions, are as in the first layout below.

The plan uses 65 spares, the 53 gates (16 on a richer kind) and 12 repeaters (6 ``buf_4``,
6 ``inv_2``), from 6 groups: ``spare_eq_3``, ``_4`` and ``_5`` (13 each), ``spare_llr_2`` (12),
``spare_llr_1`` (10) and ``spare_llr_0`` (4); 247 of the 312 free spare gates stay free. The
estimate leaves 28 of 125 nets over their driver's load, 250 fF in all. With 3 million steps and
repeaters only on nets with several readers it left 293 fF; with 30 million steps and every
repeater offered, 265.

A SAT proof in Yosys then takes the edited layout's cone, from the register outputs through the
taps, the spares and the rewired gates (131 cells), and proves the 8 changed register inputs equal
to the cone tool's patch with the old next states from the start netlist (63 cells). The proof
failed on a written patch with ``pnq_r`` given as a ``nand2_2``.

Route
-----

``tools/eco_metal_route.tcl`` holds the clock nets and the nets with a shape above the routing
layers as special wiring; every other signal net keeps its wires as regular wires, which the
router may move to make way. The changed nets route on met1 to met4. On the final layout of
``make eco3``:

- changed nets: 114 (77 routed anew: new nets, the group tie nets that lose a spare and the
  registers' old input nets; 37 that gain or lose branches), with 3,003, 2,615, 7,737 and 3,384 um
  of new wire on met1 to met4 and 275 mcon, 622 via, 482 via2 and 401 via3 cuts, in one call of
  the router (seed 5) that left no violation;
- neighbours: 304 of the 33,799 other signal nets changed their wiring, whose length grew by
  378 um in all (2,241,651 to 2,242,029 um); the 1,024 clock nets are held;
- masks: mcon, met1, via, met2, via2, met3, via3 and met4 change; met5 and via4, which carry the
  grid's top straps and their vias, are held and equal to the start (1,189 and 1,148 shapes), and
  sign-off's frozen check passes with placement, base layers, clock tree, pins, pin order, outline,
  ports and those two masks kept;
- router: 0 violations in the scratch session and in the whole layout, 0 wiring faults, 0 antenna
  violations.

The neighbour count is from a comparison of the NETS sections of the start and routed DEFs, run
by hand for this record.

Results
-------

Sign-off of ``demod_eco3`` on that layout passes 29 checks, slack, frozen, equiv, rtl, bench,
gatesim, drc, lvs and antenna among them, and fails electrical:

- slack: setup at ss is +0.393 ns, the worst path lying outside the change as in ``demod_eco2``;
  the eight changed registers have +2.82 ns or more (``u_eq.s5_la_r[2]``, from
  ``u_eq.s4_u_r[9]``). Hold is +0.077 ns at worst. The flow's report of the layout gives +0.11 ns
  and no negative slack;
- electrical: 118 pins over the 0.75 ns slew limit at ss, on 29 nets (worst 1.65 ns on
  ``u_eq.s4_u_r[6]``, whose ``sdfxtp_1`` drives 113.1 fF against its 102.5 fF limit), and 11 at tt
  (worst 0.98 ns); the fast corner passes. The nets over are of three sorts: stage 4 registers
  (``u_eq.s4_u_r[6]``, ``[7]``, ``[9]``, ``u_eq.s4_u_i[5]``, ``[6]``), taps of the old logic whose
  ``_1`` drivers now reach a spare (the two S2 nets, the bit 3 ``o31a`` of the r axis, and four
  partial products), and 16 nets of the patch that run between its groups, up to 420 um. The select's
  net reaches 0.769 ns.

The equivalence checker proves the routed netlist equal to the patched RTL (``make
eco3-equivalence``: equivalent). The own checks of revision 3 pass (``make eco3-checks``: four-state
after reset, scan flush of all eight chains, clock report with a register skew of 0.577 ns at ss).
``make handoff-demod_eco3`` writes the views of this layout and its view check passes. In their
models the earliest clocked pin of ``clk`` is reached at 3.56 ns at ss, against 3.47 ns in
``demod_eco2`` (the latest 4.11 ns in both), although the clock wiring is held; the cause was not
analysed.

Sign-off excerpt
----------------

The check lines of the recorded sign-off run of ``demod_eco3``, its notes left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  crossings    6 of 6 items passed, 65 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  frozen       9 of 9 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  placement    4 of 4 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  macros       7 of 7 items passed, 273 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 313 s
   PASS  corners      12 of 12 items passed, 314 s
   FAIL  electrical   13 of 19 items passed, 314 s
           fail slew/func/ss_100C_1v60: 118 pins over; worst spare_llr_2_xor2_0/A 1.65 ns (at most 0.75), spare_eq_3_inv_0/A 1.65 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_eq.s4_u_r[6]$_DFF_P_/Q 113.1 fF (at most 102.5)
           fail slew/func/tt_025C_1v80: 11 pins over; worst spare_llr_2_xor2_0/A 0.9829 ns (at most 0.75), spare_eq_3_inv_0/A 0.9828 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 118 pins over; worst spare_llr_2_xor2_0/A 1.65 ns (at most 0.75), spare_eq_3_inv_0/A 1.65 ns (at most 0.75)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_eq.s4_u_r[6]$_DFF_P_/Q 113.1 fF (at most 102.5)
           fail slew/shift/tt_025C_1v80: 11 pins over; worst spare_llr_2_xor2_0/A 0.9829 ns (at most 0.75), spare_eq_3_inv_0/A 0.9828 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 314 s
   PASS  bench        16 of 16 items passed, 371 s
   PASS  lvs          10 of 10 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 479 s
   PASS  constrained  19 of 19 items passed, 511 s
   PASS  clocks       16 of 16 items passed, 511 s
   PASS  exceptions   3 of 3 items passed, 511 s
   PASS  sdc          23 of 23 items passed, 511 s
   PASS  power        4 of 4 items passed, 548 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  gatesim      24 of 24 items passed, 813 s
   PASS  mutants      2 of 2 items passed, 855 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL demod_eco3 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

References
----------

Both reference documents were read after this form of the mapping was written, and neither
changed it. *Multiple Design Error Diagnosis and Correction in Digital VLSI Circuits*, section
1.2.2 (Design Error Model) and section 6.2 (Engineering Change), corrects a design by wrong-gate
and wrong-wire modifications that keep the structural change small; the rewired A2 and B1 pins of
the six ``o21ai`` are wrong-wire corrections in that sense, and its section 4.2.2 (Wrong Wire
Correction) asks that such a wire create no combinational loop, which holds here because every
new input comes from the stage 4 registers, the select or old nets ahead of the rewired gates. The
ITC paper on ATPG-based rewiring for soft error rate reduction, section 2 (ATPG-based Rewiring),
proves each correction by ATPG because it was found on a subset of the input vectors; here
simulation proposes the changed points, and the SAT proof of the edited cone and the equivalence
checker on the whole netlist prove the result.

First layout
------------

A first form of the script (commit 0a4be3e) mapped the cone by synthesis and placed it without a
load estimate; its layout routed clean and was proved equal to the RTL, but missed setup and slew.

Mapping by synthesis
~~~~~~~~~~~~~~~~~~~~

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

Route of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Results of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Earlier routes with every other net held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Change 3 has a routed, proved layout that meets timing but is not signed off: 118 pins at ss and
11 at tt miss the slew limit. The changed cone lies in a box of about 50 by 120 um at the east end
of the equalizer (x of 3,000 to 3,050 um), where only ``spare_eq_5`` stands within 30 um;
``spare_eq_4`` is 80 um away, ``spare_eq_3`` 130, ``spare_llr_2`` about 220, ``spare_llr_1`` 300
and ``spare_llr_0`` 420. The old drivers that the patch must read, ``sdfxtp_1`` registers and
``_1`` gates with loads of their own, can take about 20 to 45 fF more at 0.75 ns, 60 to 150 um of
wire, while the patch reads 38 such nets (18 stage 4 register bits, 18 old gates and the two old
bit 3 values) at 51 input pins, and the two nearest groups hold 26 cells. The pool was not enlarged for this change. A smaller form of the patch, or one that takes
copies of the old nets from more of the old buffers, was not found; a repair of the routed layout
with the free spares of the far groups was not tried.
