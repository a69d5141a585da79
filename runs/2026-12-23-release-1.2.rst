Release run 1.2
===============

Release 1.2 rests on one run of ``make signoff`` from a clean checkout of commit c635d15, with an
empty ``build/`` folder, in a folder beside the shared lock so that the lock check compares. The
run synthesized and laid out the base with the spare pool, ran changes 1 and 2 on it, ran change 3
up to its route, proved the two changed netlists equal to their patched RTL, and ran the whole
sign-off of each of the four levels and the project's own checks. It took 43 minutes on 15 cores, beside a CI run of the same commit for its
first ten, and exited with status 2, make's status for a failed recipe, for change 3 alone.

==============  ==============  ===============  =============  ==============================
level           verdict         setup, ss        hold, ff       cells of the change
==============  ==============  ===============  =============  ==============================
``demod``       SIGNOFF PASS    +0.715 ns        +0.119 ns      --
``demod_eco1``  SIGNOFF PASS    +0.678 ns        +0.060 ns      240 added, 2 moved (242)
``demod_eco2``  SIGNOFF PASS    +0.393 ns        +0.059 ns      243 added, none moved
``demod_eco3``  SIGNOFF FAIL    --               --             no layout
==============  ==============  ===============  =============  ==============================

The base and the first two revisions passed every check, ``lock`` and ``record`` among them and
``frozen`` on both revisions, with the figures of ``runs/signoff.csv``. The layouts of changes 1
and 2 used and moved no spare. Change 3 stopped at its route, as in its record: four attempts, the
last with 6,837 router violations, so ``demod_eco3`` has no layout and sign-off fails it, and
``make signoff`` exits with status 1 for it. The own checks passed on each level they cover: floorplan
(the spare pool count among them), macro channels and region density on the base, the four-state
check, the scan flush of all eight chains and the clock report on the base and both revisions,
and change 2's unit bench. On revision 3 the four-state check passed on its synthesized netlist and
the scan flush failed all nine of its runs, since no layout exists. The lines of the run::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL demod_eco3 (not signed off): 6 passed; failed: gatesim, equiv, rtl, ...
    Floorplan check: OPEN utilization: 34.2% against the target of 45% +- 3, 30270 cells of
      325774 um2 in the 953310 um2 that the macros leave free, listed in tb/pending
    Floorplan check: PASS spare pool: 360 spare cells placed, 360 planned in 24 groups of 15
    ECO cells: 242 added, 2 moved, 24 removed, 2 resized (change 1, the script's count)
    ECO cells: 243 added, 0 moved, 2 removed, 0 resized (change 2)

The floorplan check reports the starting utilization as open (34.2%, 34.54% with the spare pool),
with the figure that ``tb/pending`` lists; sign-off does not judge it. ``make handoff`` was not run
after this release run.

Second run, with change 3 laid out
----------------------------------

A second run of ``make signoff`` from a clean checkout of commit 0a4be3e, which lays out change 3
in metal (record Change 3), with an empty ``build/`` folder beside the shared lock, took 57
minutes on 15 cores, beside a CI run of the same commit for its first twelve, and exited with
status 2 for change 3 alone. The base and the first two revisions gave the verdicts and figures of
the first run, and ``demod_eco3`` those of its record, with ``record`` passing on all four levels
against ``runs/signoff.csv``:

==============  ==============  ===============  =============  ==============================
level           verdict         setup, ss        hold, worst    cells of the change
==============  ==============  ===============  =============  ==============================
``demod``       SIGNOFF PASS    +0.715 ns        +0.119 ns      --
``demod_eco1``  SIGNOFF PASS    +0.678 ns        +0.060 ns      240 added, 2 moved (242)
``demod_eco2``  SIGNOFF PASS    +0.393 ns        +0.059 ns      243 added, none moved
``demod_eco3``  SIGNOFF FAIL    -6.49 ns         +0.067 ns      none; 77 spares used
==============  ==============  ===============  =============  ==============================

The three equivalence proofs (changes 1, 2 and 3 against their patched RTL) gave "equivalent".
The own checks passed on each level they cover: floorplan (utilization open as before, the spare
pool count passing), macro channels and region density on the base, the four-state check, the
scan flush of all eight chains and the clock report on the base and on each of the three
revisions, and change 2's unit bench. The lines of the run::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    FAIL  electrical   7 of 19 items passed, 90 s
    FAIL  slack        47 of 48 items passed, 90 s
      fail setup/func/ss_100C_1v60: -6.49 ns (at least 0), u_eq.s4_u_i[5]$_DFF_P_/Q to
      u_eq.s5_la_i[1]$_DFF_P_/D; 6 of 11562 endpoints miss, by 24.12 ns in all
    SIGNOFF FAIL demod_eco3 (not signed off): 29 passed; failed: slack, electrical; not
      applicable: rebuilt, levels, faults
    Floorplan check: OPEN utilization: 34.2% against the target of 45% +- 3, 30270 cells of
      325774 um2 in the 953310 um2 that the macros leave free, listed in tb/pending
    Floorplan check: PASS spare pool: 360 spare cells placed, 360 planned in 24 groups of 15

``make handoff`` was run on the layouts of the working build after that commit (record Change 3),
not on those of this run.

Third run, with change 3 written in spare kinds
-----------------------------------------------

A third run of ``make signoff`` from a clean checkout of commit 038e58c, which writes change 3 in
spare kinds and rewires the old gates that end its rounding (record Change 3), with an empty
``build/`` folder beside the shared lock, took 55 minutes on 15 cores, beside a CI run of the same
commit for its first twelve, and exited with status 2 for change 3 alone. Change 3's plan equals,
line for line, the one that the working build of the same sources wrote. The base and the first
two revisions gave the verdicts and figures of the first run, and ``demod_eco3`` those of its
record, with ``record`` passing on all four levels against ``runs/signoff.csv``:

==============  ==============  ===============  =============  ==============================
level           verdict         setup, ss        hold, worst    cells of the change
==============  ==============  ===============  =============  ==============================
``demod``       SIGNOFF PASS    +0.715 ns        +0.119 ns      --
``demod_eco1``  SIGNOFF PASS    +0.678 ns        +0.060 ns      240 added, 2 moved (242)
``demod_eco2``  SIGNOFF PASS    +0.393 ns        +0.059 ns      243 added, none moved
``demod_eco3``  SIGNOFF FAIL    +0.393 ns        +0.077 ns      none; 65 spares used
==============  ==============  ===============  =============  ==============================

The three equivalence proofs gave "equivalent", and the own checks passed on each level they
cover, as in the second run. The lines of the run that differ from the second run's::

    FAIL  electrical   13 of 19 items passed, 134 s
      fail slew/func/ss_100C_1v60: 118 pins over; worst spare_llr_2_xor2_0/A 1.65 ns (at most
      0.75), spare_eq_3_inv_0/A 1.65 ns (at most 0.75)
      fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_eq.s4_u_r[6]$_DFF_P_/Q 113.1 fF
      (at most 102.5)
      fail slew/func/tt_025C_1v80: 11 pins over; worst spare_llr_2_xor2_0/A 0.9829 ns (at most
      0.75), spare_eq_3_inv_0/A 0.9828 ns (at most 0.75)
    PASS  slack        48 of 48 items passed, 135 s
    PASS  frozen       9 of 9 items passed, 146 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL demod_eco3 (not signed off): 30 passed; failed: electrical; not applicable:
      rebuilt, levels, faults

The shift mode repeats the two ss lines and the tt line. ``make handoff`` was not run in this
run; the views of ``demod_eco3`` that the integration notes quote come from the working build of
the same sources.

Fourth run, with change 3 as selects on the old rounding's inputs
-----------------------------------------------------------------

A fourth run of ``make signoff`` from a clean checkout of commit 0a4b58c, which writes change 3 as
selects and saturation terms on 28 input pins of the old rounding (record Change 3), with an empty
``build/`` folder beside the shared lock, took 61 minutes on 15 cores, beside a CI run of the same
commit for its first twelve minutes and one of the tag ``v1.1`` for the next nine, and exited
with status 0. Change 3's plan and final DEF equal, byte for byte, those that the working build of commit
e6d6646 wrote. Every level gave SIGNOFF PASS, with ``record`` passing on all four against
``runs/signoff.csv``:

==============  ==============  ===============  =============  ==============================
level           verdict         setup, ss        hold, worst    cells of the change
==============  ==============  ===============  =============  ==============================
``demod``       SIGNOFF PASS    +0.715 ns        +0.119 ns      --
``demod_eco1``  SIGNOFF PASS    +0.678 ns        +0.060 ns      240 added, 2 moved (242)
``demod_eco2``  SIGNOFF PASS    +0.393 ns        +0.059 ns      243 added, none moved
``demod_eco3``  SIGNOFF PASS    +0.393 ns        +0.065 ns      none; 36 spares used
==============  ==============  ===============  =============  ==============================

The three equivalence proofs (changes 1, 2 and 3 against their patched RTL) gave "equivalent".
The own checks passed on each level they cover: floorplan (utilization open as before, the spare
pool count passing), macro channels and region density on the base, the four-state check (0
unknown values), the scan flush of all eight chains and the clock report on the base and on each
of the three revisions, and change 2's unit bench. The lines of the run::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco3: 31 passed; not applicable: rebuilt, levels, faults
    Floorplan check: OPEN utilization: 34.2% against the target of 45% +- 3, 30270 cells of
      325774 um2 in the 953310 um2 that the macros leave free, listed in tb/pending
    ECO cells: 242 added, 2 moved, 24 removed, 2 resized (change 1, the script's count)
    ECO cells: 243 added, 0 moved, 2 removed, 0 resized (change 2)

``make handoff`` then ran in the same tree, on the layouts of this run, in 2.5 minutes: it wrote the
views of ``demod``, ``demod_eco2`` and ``demod_eco3``, and its view check passed on each. Their
clock insertion delays are those that the integration notes give; ``demod_eco3``'s Liberty view at
ss is byte for byte the one that ``make handoff-demod_eco3`` wrote in the working build of
e6d6646.
