Change 3: QPSK LLR scale in metal
=================================

Change 3 fixes review finding R11: QPSK LLRs take ``sat4((x + 16) >>> 5)`` in place of the 64-QAM
scale ``sat4((x + 4) >>> 3)``. The RTL patch feeds ``soft_bit`` at stage 5 with U shifted right by
two bits when ``qam_at[4]`` is low, which gives exactly the new rule for every 16-bit U. It adds
no register, stage or port. The model, the specification, the interface guide and the bench's
cases are patched with it (``eco/change3``), after changes 1 and 2.

The change is to be made in metal alone on change 2's routed layout, with the base's spare cells.
Its script (``make eco3``) runs to the route and stops there: the changed nets do not route with
every other wire held. ``demod_eco3`` therefore has no layout, and sign-off fails it.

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

The new cone holds 83 cells over 29 inputs. Two of its nets equal gate outputs that the routed
layout keeps by name and master, and are tapped there, which leaves 81. Synthesis onto the spare
kinds alone (``tools/eco_map.tcl``) gives 71 to 102 gates, depending on which kinds are barred.
The mapping that keeps every gate nearest its inputs and loads has 72 gates (9 ``a21oi_2``, 12
``inv_2``, 11 ``mux2_2``, 24 ``nand2_2``, 15 ``nor2_2`` and 1 ``o22ai_2``).

Spares and route
----------------

The stage 4 and 5 registers stand at the east end of the equalizer (x of 3,010 to 3,056 um).
Only three spare groups lie within 150 um of them, with 42 spares, so the 72 gates came from 12
groups between x of 2,044 and 3,061 um, the farthest 649 um from its target and 14,463 um in all
between the spares and their targets. The change touches 123 nets: 92 routed anew (new nets,
tie nets that lose a spare, the registers' old input nets), which ``tools/eco_held.py`` checks
have no wire on met4 or met5 at the start, and 31 that only gain pins and keep their wires.

The route (``tools/eco_metal_route.tcl``) holds every other net as special wiring and routes the
changed nets on met1 to met3. It failed in each of four attempts. In the first three the router
found spare pins walled in by held wires (``spare_tracker_1``, ``spare_host_0``), which the
script then left out. In the fourth it found one pin of a net that only gains pins walled in
(``rebuffer6895/A`` on ``qam_at[4]``), and stopped after its first pass with 6,837 violations,
nearly all shorts against held wires on met1 and met2, many in columns 3 and 4 of the central
channel, its densest spans. With the nets that only gain pins held as well, the first pass left 2,609 violations and the
router stopped as unable to close ("35214 nets met in far more places than rounds can part").
In an earlier attempt, letting the changed nets use met4 as well left 6,363.

The route stage itself was seen to work on a test edit of 9 spares and 13 nets (about 500 um of
wire) on the base: 0 violations, every other net and the met4, via3, met5 and via4 shapes equal
to the start, and its comparison failed on a DEF with one held met2 or met4 wire lengthened and on
a via3 added to a changed net.

What stays open
---------------

A metal-only form of this change needs about 70 gates where the pool holds 14 a group, and the
groups beside the stage 5 registers cannot hold it. The masks that a finished change 3 would
change are mcon, met1, via, met2, via2 and met3; met4, via3, met5 and via4 are held by
``signoff/demod_eco3.toml``. No layout, timing, equivalence proof, scan flush or clock report
exists for revision 3. The pool was not enlarged for this change.
