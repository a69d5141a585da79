Release run 1.3
===============

Release 1.3 rests on one run of ``make signoff`` from a clean checkout of commit 5b6ed78, with an
empty ``build/`` folder, in a folder beside the shared lock so that the lock check compares. The
run synthesized and laid out the base, ran changes 1, 2 and 3 on it, proved the three changed
netlists equal to their patched RTL, ran the whole sign-off of each of the four levels, the power
report of the base and the project's own checks. It took 55 minutes on 15 cores, beside a CI run
of the same commit for its first twelve, and exited with status 0.

The flow scripts of this commit are those of release 1.2, and every final DEF of the run (base and
three revisions) equals, byte for byte, the one of the fourth release run of 1.2 (0a4b58c). Only the
GDS files differ, in the date that the stream writes.

==============  ==============  ===============  =============  ==============================
level           verdict         setup, ss        hold, worst    cells of the change
==============  ==============  ===============  =============  ==============================
``demod``       SIGNOFF OPEN    +0.715 ns        +0.119 ns      --
``demod_eco1``  SIGNOFF PASS    +0.678 ns        +0.060 ns      240 added, 2 moved (242)
``demod_eco2``  SIGNOFF PASS    +0.393 ns        +0.059 ns      243 added, none moved
``demod_eco3``  SIGNOFF PASS    +0.393 ns        +0.065 ns      none; 36 spares used
==============  ==============  ===============  =============  ==============================

``demod`` passed every check but the goal ``standard_cell_power_mw`` (25.057 mW against at most
20.0), which ``tb/pending`` lists, so its verdict is SIGNOFF OPEN. ``record`` passed on all four
levels against ``runs/signoff.csv``, which now holds the base's standard-cell power. Standard-cell
power on the workload at tt is 25.06, 25.06, 25.12 and 25.14 mW on the four levels.

The three equivalence proofs (changes 1, 2 and 3 against their patched RTL) gave "equivalent",
and inside ``make eco3`` the equivalence checker proved the 8 changed register inputs of the
edited layout equal to the patch with the old logic. ``make power-report`` on the base gave the
groups of the record Power recovery, adding up to sign-off's 89.019 mW. The own checks passed on
each level they cover: floorplan (utilization open as before, the spare pool count passing),
macro channels and region density on the base, the four-state check (0 unknown values), the scan
flush of all eight chains and the clock report on the base and on each of the three revisions, and
change 2's unit bench. The lines of the run::

    SIGNOFF OPEN demod (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt,
      levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco3: 31 passed; not applicable: rebuilt, levels, faults
    make: power report of build/signoff/demod in build/power
    Floorplan check: OPEN utilization: 34.2% against the target of 45% +- 3, 30270 cells of
      325774 um2 in the 953310 um2 that the macros leave free, listed in tb/pending
    ECO cells: 242 added, 2 moved, 24 removed, 2 resized (change 1)
    ECO cells: 243 added, 0 moved, 2 removed, 0 resized (change 2)

``make handoff`` then ran in the same tree, on the layouts of this run, in 2 minutes: it wrote the
views of ``demod``, ``demod_eco2`` and ``demod_eco3``, and its view check passed on each. Their
Liberty views at ss equal, byte for byte, those of release 1.2, so the clock insertion delays of
the integration notes stand.

The commit that carries the tag ``v1.3`` adds only documents to 5b6ed78: the README, the run
records and the integration and tool notes.
