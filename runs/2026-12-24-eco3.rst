Change 3: QPSK LLR scale in metal
=================================

Change 3 fixes review finding R11: QPSK LLRs take ``sat4((x + 16) >>> 5)`` in place of the 64-QAM
scale ``sat4((x + 4) >>> 3)``. The RTL patch feeds ``soft_bit`` at stage 5 with U shifted right by
two bits when ``qam_at[4]`` is low, which gives exactly the new rule for every 16-bit U. It adds
no register, stage or port. The model, the specification, the interface guide and the bench's
cases are patched with it (``eco/change3``), after changes 1 and 2.

The change is made in metal alone on change 2's routed layout, with the base's spare cells
(``make eco3``). It is written as two-input selects and saturation terms that take over 28 input
pins of the old rounding, so that the old logic itself rounds the shifted value; placed on 36
spares of 4 groups, it routes clean with met5 and via4 held, changes no cell, and passes sign-off.
The figures below are from the layout that ``make eco3`` built from the sources of commit e6d6646
and from the sign-off run of that layout (``signoff run signoff/demod_eco3.toml --record``). The
earlier forms of the change, which failed sign-off on slew and, first, on setup, are in the record
`change 3, earlier forms <2026-12-23-eco3.rst>`_.

Scale
-----

QPSK LLRs at full scale on the sustained workload case (``tests/cases/workload``), from the model
on the sources of revision 2 and of revision 3 (``eco/apply.sh eco3``, then ``python3
model/llr_scale.py`` in ``build/eco3/src``):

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
values by the specification's formulas. On the sources of revision 2 with the bench patch applied
it failed (``BENCH FAIL llr_scale: 1400 checks failed``); on revision 3 sign-off's bench passed all
12 runs, in the run below too.

Changed cone
------------

``tools/eco_cone.py`` simulates the synthesized netlists of revisions 2 and 3 from the same
register and port values (2,048 patterns, weighted so that words also take small values) and
finds eight changed points, ``u_eq.s5_la_r[3:0]`` and ``u_eq.s5_la_i[3:0]``. The new cone holds 83
cells over 28 inputs and the select. Simulation only proposes these points; the SAT proof of the
edited cone and the equivalence checker on the whole netlist prove the result.

The change as selects on the old logic's inputs
-----------------------------------------------

The old logic that loads ``s5_la`` of each axis computes f(U) = sat4((U + 4) >>> 3). In change
2's final netlist it is 32 cells for the r axis and 31 for the i axis (``eco/change3/old_cone.txt``,
written from that netlist by ``eco/change3/spares.py --write-cone``). It reads U[6:2] in its
rounding and U[14:7] only in saturation terms that ask whether those bits are all ones (used with
the sign set) or all zeros (used with it clear). The new QPSK value is f(U >>> 2). U >>> 2 has bits
6:2 equal to U[8:4], and bits 14:7 equal to U[15:9], whose terms, judged with the sign U[15],
equal those over U[14:9]. So, with the select low:

- each of the old logic's input pins that reads U[j] for j from 2 to 6, or its inverse through an
  old inverter, takes select ? U[j] : U[j + 2], or its inverse: 20 pins, two for each bit of each
  axis;
- the two pins of each saturation gate that read bits 7 and 8 both take one net that equals their
  old value with the select high and leaves the term to U[14:9] with it low:
  sel & !(U7 & U8) on the ``nor3`` of the inverses (the ones term, both axes), sel & (U7 | U8) on
  the ``nor4`` of the bits (zeros, r axis) and !(sel & (U7 | U8)) on the ``and3`` of the inverses
  (zeros, i axis): 8 pins.

No gate is added behind the old logic: its gates keep their place and drive their registers over
the wire they had, and the patch ends on 14 nets, each driving two pins of the old logic. The
spare kinds decide the forms. Each group has one ``mux2_2``, ``a22oi_2``, ``o22ai_2``,
``a21oi_2`` and ``o21ai_2``, two ``nand2_2``, ``nor2_2`` and ``inv_2``, and one ``buf_4``, and the
complex kinds drive 34 to 38 fF at the slew limit, against about 90 for ``mux2_2`` and ``nand2_2``
and 100 for ``inv_2``. So a select of true values is a ``mux2``, three ``nand2`` or an inverter
behind an ``a22oi`` or ``o22ai``, and one of inverses an inverter behind an ``a22oi`` or
``o22ai``; the r axis's terms are a ``nor2`` of a ``nor2`` and an inverter behind an ``o21ai``,
the i axis's an ``a21oi`` and an ``o21ai``; the select has a ``buf_4`` copy beside the old logic
and an inverse for each axis; and the stage 4 register of U[5] of the r axis, an ``sdfxtp_1``
with six other loads, is read once, through two inverters. The patch is 29 gates: 11 ``inv``, 3 ``nand2``, 3 ``mux2``, 3 ``a22oi``, 3 ``o22ai``,
2 ``o21ai``, 2 ``nor2``, one ``a21oi`` and the ``buf``. It reads the stage 4 registers, the select
and the old inverters of bits 4, 6, 7 and 8 (taps, each named by a pin of the start netlist).

``eco/change3/spares.py`` checks the whole: it simulates the old logic from the Liberty functions,
with its 28 pins moved onto the patch, for every 16-bit U of both axes at once, with the select
low against sat4((U + 16) >>> 5) and high against sat4((U + 4) >>> 3). The check failed on three
mutants (``m2_r`` with its select inputs swapped: 600 values of U; one pin of the r axis's zeros
term left in place: 80; ``a78_r`` written as a ``nand2``: 120) and ``make ci`` runs it. Within
``make eco3`` the script first compares its copy of the old logic with change 2's final netlist;
that comparison failed on a copy of the netlist with one cell of the old logic given another drive
strength.

Placing it on spares
--------------------

``tools/eco_spares.py`` places the written patch against an estimate of each net's load at ss:
Liberty pin capacitances; for an old net, the wire that the start's parasitics give it plus 0.30
fF for each um from a new pin to the nearest pin already on it; for a net of the patch, 0.30 fF
for each um of its half perimeter, raised for nets of more than three pins by the Steiner factor
of Cheng's RISA table; and
each driver's load at a 0.75 ns output transition from a 0.5 ns input, less 10%. The 0.30 fF/um
is the average of the 20 patch nets of two or three pins over 20 um long in the first layout of
this form (0.20 to 0.60; change 2's routed nets had a median of 0.24 to 0.28, and the router here
detours round held wires). Simulated annealing from one fixed seed (10 million steps,
``PYTHONHASHSEED`` pinned) moves and swaps the gates among free spares, lets an input move onto
another copy of its value through the old buffers and inverters, and may put a free ``buf_4`` on
a net of the patch or one of its inputs, or an ``inv_2`` from a register for an inverted tap. A
repeater may stand only on ``inv_2``, ``nand2_2`` or ``buf_4``.

The plan uses 36 spares: the 29 gates (9 on another kind: 7 inverters on a ``nand2_2``,
``nor2_2`` or ``xor2_2``, 2 ``nor2`` on an ``o21ai_2`` or ``a21oi_2``) and 7 repeaters (3
``buf_4``, 4 ``inv_2``), from ``spare_eq_5`` (13), ``spare_eq_4`` (13), ``spare_eq_3`` (6) and
``spare_llr_2`` (4); 276 of the 312 free spare gates stay free. The estimate leaves two register nets at or just over their
driver's load (46.1 and 45.0 fF of 45.0); both stay within the limit in sign-off.

A SAT proof in Yosys then takes the edited layout's cone, from the register outputs through the
taps, the spares and the old logic with its moved pins (97 cells), and proves the 8 changed
register inputs equal to the cone tool's patch with the old next states from the start netlist (63
cells). From release 1.3 the equivalence checker makes this proof and the plan's proof in place
of Yosys (the tool notes give its runs on this layout's files).

Route
-----

``tools/eco_metal_route.tcl`` holds the clock nets and the nets with a shape above the routing
layers as special wiring; every other signal net keeps its wires as regular wires, which the
router may move to make way. The changed nets route on met1 to met4. From the route's log:

- changed nets: 66 (56 routed anew: the patch's nets, the group tie nets that lose a spare and
  the old nets that lose a pin; 10 that gain branches), with 1,180, 1,203, 2,890 and 1,143 um of
  new wire on met1 to met4 and 298 mcon, 381 via, 208 via2 and 126 via3 cuts, in one call of the
  router (seed 5) that left no violation;
- neighbours: of the 33,818 other signal nets, whose wire grew by 58 um in all (2,242,695.5 to
  2,242,753.8 um), 84 changed their wiring (a comparison of the start's and the final DEF's NETS
  sections, run by hand for this record); the 1,350 nets held as special wiring, the 1,024 clock
  nets among them, are identical;
- masks: mcon, met1, via, met2, via2, met3, via3 and met4 change; met5 and via4, which carry the
  grid's top straps and their vias, are held and equal to the start (1,189 and 1,148 shapes), and
  sign-off's frozen check passes with placement, base layers, clock tree, pins, pin order,
  outline, ports and those two masks kept;
- router: 0 violations in the scratch session and in the whole layout, 0 wiring faults, 0 antenna
  violations. ``make eco3`` took 190 s.

Layouts of this form
--------------------

Each layout below was built by ``make eco3`` and judged by ``signoff run --only slack,electrical``;
setup stayed at +0.393 ns and hold at +0.064 to +0.067 ns in each. The change between them is
the cause found in the one before.

==========================================================  ======  =================================
form and placement                                          groups  pins over 0.75 ns at ss
==========================================================  ======  =================================
26 gates, one inverse of the select, 0.26 fF/um             3       21 on 3 nets, worst 0.859 ns
an inverse for each axis, U[5] read once, 0.30 fF/um        4       10 on 2 nets, worst 0.886 ns
the same, loads taken at 85%                                3       12 on 1 net, 0.763 ns
old nets' wire from the start's parasitics, 85% or 90%      3       3 on 1 net (0.900), 2 on 1 (0.886)
repeaters on strong kinds alone, 85% or 90%                 5, 4    none; worst patch pin 0.722, 0.694
==========================================================  ======  =================================

- First layout: an ``o22ai`` in ``spare_eq_3`` drove its inverter in ``spare_eq_4`` over a 66 um
  span that the router took round held wires (40 fF, 0.60 fF/um); the one inverse of the select
  drove 10 pins in three groups (0.807 ns); U[5] of the r axis was read from two groups (0.798).
- Second: the old ``inv_1`` of bit 8 of the i axis, read from ``spare_eq_4``, whose estimate had
  been within 1% of its load (0.886 ns), and a ``nor2_2`` standing in for a repeater inverter
  (0.757). With loads taken at 85%, the old ``inv_2`` of bit 8 of the r axis, with 11 loads,
  reached 0.763 ns: half perimeters misjudge the old nets of many pins.
- Third: with each old net's extracted wire, the misses were only ``nor2_2`` spares standing in
  for repeater inverters on 100 um nets. With repeaters on ``inv_2``, ``nand2_2`` or ``buf_4``
  alone, both margins passed; 90% is kept, with four groups and the worst patch pin at 0.694 ns.

An earlier form that ended every select in its four-input gate (19 gates) was only placed: its
estimate left six nets over, 40 fF in all, three of them four-input spares in ``spare_eq_3``
driving back to the old logic.

Results
-------

Sign-off of ``demod_eco3`` on that layout (``signoff run signoff/demod_eco3.toml --record``, 13
minutes) gives SIGNOFF PASS, 30 checks passed:

- slack: setup at ss +0.393 ns in the functional mode and +2.516 ns in shift, the worst path
  lying outside the change as in ``demod_eco2``; the eight changed registers have +3.43 ns or
  more at ss (``u_eq.s5_la_i[0]``; the r axis +4.28 ns or more), in a report of this layout's
  slow-corner parasitics with the functional constraints, run by hand for this record. Hold is
  +0.065 ns at ff, +0.158 ns at tt and +0.364 ns at ss, each on a path outside the change;
- electrical: no pin over the slew, capacitance or fanout limits at any corner. The worst pin of
  the patch's nets is 0.694 ns at ss (``spare_eq_3_o21ai_0/A1`` on ``u_eq.s4_u_r[7]``), in the
  same kind of report;
- frozen: placement, base layers, clock tree, pins, pin order, outline, ports, met5 and via4 have
  no change;
- equiv and rtl: the routed netlist equals the synthesized netlist of revision 3 and its RTL;
  bench: all 12 runs pass, ``late_changes`` with ``llr_scale`` among them; drc 0 markers, lvs
  clean, antennas clean; IR drop 0.45% and 0.47%; power 89.10 mW on the workload at tt.

Timing before and after the change, at ss with the functional constraints: the eight changed
registers had +6.81 ns or more on ``demod_eco2``'s layout and have +3.43 ns or more on this one
(the same report on both); the block's worst setup stays +0.393 ns, and its worst hold goes from
+0.059 to +0.065 ns at ff, on a path outside the change.

The equivalence checker proves the routed netlist equal to the patched RTL (``make
eco3-equivalence``: equivalent). The own checks of revision 3 pass (``make eco3-checks``: the
four-state check on its synthesized netlist, the scan flush of all eight chains on the routed
netlist, and the clock report, with a register skew of 0.466 ns at ss). ``make
handoff-demod_eco3`` writes the views of this layout and its view check passes; in their models
the earliest clocked pin of ``clk`` is reached at 3.52 ns at ss, against 3.47 ns in
``demod_eco2`` (the latest 4.11 ns in both), although the clock wiring is held. The next section
gives the cause.

Clock arrival
-------------

The earliest clocked pin is the same register in both layouts,
``u_est_ports.g_capture[5].captured[18]$_DFF_P_/CLK``. The clock wiring is held: all 1,024 clock
nets have the same NETS statement, connections and wiring included, in the final DEFs of
``demod_eco2`` and ``demod_eco3``, and the same resistance in their slow-corner SPEF files.

The delay comes from wires beside two trunk nets of the tree, ``clknet_6_5_0_clk`` and
``clknet_7_6__f_clk``, which run on met3 through the spare groups of the central channel (x from
2,815 to 3,044 um, y from 517 to 533 um). Both carry the tree's non-default rule ``CTS_NDR_0``,
which asks for 0.705 um of spacing on met3 and 1.24 um on met4. The route holds the clock nets as
special wiring, and the router kept the new wires only the layer's minimum spacing from them. On
``demod_eco2`` no wire lies closer to these two nets than the rule allows. On this layout 27
wires of other nets lie on the next track, 0.315 um edge to edge, over 552.7 um of parallel run:
24 belong to changed nets (the longest are ``eco3_rep_buf_10``, ``eco3_rep_inv_24``,
``u_eq.s4_u_i[4]`` and ``eco3_m6n_r``) and 3 to moved neighbours. The router's check of the whole
layout reports no violation with these wires in place, and sign-off's routing check holds nets
with a non-default rule to the LEF's spacing. Counted the same way, the base already has 44 such
pairs on 16 other clock nets (333.7 um), and ``demod_eco2`` has 62 (412.5 um).

The figures below come from the slow-corner SPEF of the hand-off views and from a timing report
of those views with the model constraints at the early derate of 0.95, in OpenSTA.

=================================================  ===================  ===================
                                                   ``demod_eco2``       ``demod_eco3``
=================================================  ===================  ===================
``clknet_6_5_0_clk``, total and coupling           103.9 and 32.1 fF    118.8 and 54.3 fF
``clknet_7_6__f_clk``, total and coupling          87.0 and 14.9 fF     97.9 and 31.6 fF
``clkbuf_6_5_0_clk`` (``clkinv_8``) delay          0.207 ns             0.223 ns
``clkbuf_7_6__f_clk`` (``buf_12``) delay           0.316 ns             0.337 ns
``clkbuf_8_5__f_clk`` (``buf_2``) delay            0.252 ns             0.260 ns
earliest clocked pin, derated                      3.295 ns             3.341 ns
earliest clocked pin in the model                  3.469 ns             3.518 ns
=================================================  ===================  ===================

With the sections of these two nets taken from ``demod_eco2``'s SPEF into that of
``demod_eco3``, the same report puts the earliest pin at 3.295 ns again, so the two nets account
for the whole shift. Sign-off's own extraction shows the same rise (110.7 to 124.0 fF and 87.6 to
96.9 fF). In all, 47 clock nets gain capacitance and none changes resistance, and 960 of the
5,431 clocked pins of ``clk`` arrive 4 to 91 ps later at ss. The latest pin,
``u_work_ports.u_work2.u_macro/clk1``, is not among them.

The models give the right figures for this layout, and the integration notes quote them. Keeping
the rule's spacing would need the route to hold a clearance round the held clock wires. That was
not tried, and no crosstalk analysis was run on the two nets. These figures are of the layout of
release 1.2, from an analysis of its hand-off views, SPEF files and DEFs with scripts that are not
part of the repository.

Sign-off excerpt
----------------

The check lines of the recorded sign-off run of ``demod_eco3``, its notes left out::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  crossings    6 of 6 items passed, 77 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  macros       7 of 7 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        48 of 48 items passed, 157 s
   PASS  corners      12 of 12 items passed, 157 s
   PASS  frozen       9 of 9 items passed, 181 s
   PASS  clocks       16 of 16 items passed, 212 s
   PASS  constrained  19 of 19 items passed, 212 s
   PASS  exceptions   3 of 3 items passed, 212 s
   PASS  sdc          23 of 23 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  routing      6 of 6 items passed, 280 s
   PASS  power        4 of 4 items passed, 362 s
   PASS  ir           2 of 2 items passed, 406 s
   PASS  rtl          7 of 7 items passed, 416 s
   PASS  mutants      2 of 2 items passed, 441 s
   PASS  lvs          10 of 10 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 504 s
   PASS  drc          3 of 3 items passed, 747 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

References
----------

*Multiple Design Error Diagnosis and Correction in Digital VLSI Circuits*, section 1.2.2 (Design
Error Model) and section 6.2 (Engineering Change), corrects a design by wrong-gate and wrong-wire
modifications that keep the structural change small, and its section 4.2.2 (Wrong Wire Correction)
asks that a corrected wire create no combinational loop. The 28 moved pins are wrong-wire
corrections in that sense; no loop arises, since every new source is a stage 4 register, the
select or an old inverter of a register. The ITC paper on ATPG-based rewiring for soft error rate
reduction, section 2 (ATPG-based Rewiring), proves each rewiring by ATPG because it was found on a
subset of the input vectors. Here the moved pins come from a reading of the old logic's function,
the script's simulation covers every input word, and the SAT proof and the equivalence checker
prove the result. Both documents were read after the earlier forms were written; neither led to
this form, which came from the old logic's structure.
