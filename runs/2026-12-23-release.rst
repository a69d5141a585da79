Release run 1.1
===============

Release 1.1 rests on one run of ``make signoff`` from a clean checkout of commit 69ef8c6, with an
empty ``build/`` folder, in a folder beside the shared lock so that the lock check compares. The
run synthesized and laid out the base on the 3.85 mm2 strip, applied both late changes to copies
of the sources and ran them on the routed layout, proved both changed netlists equal to their
patched RTL, ran the whole sign-off of each level and the project's own checks of each. It took
45 minutes on 15 cores, partly beside a CI run, and exited with status 0. A first release run
from commit c688732, before the route overflow check was added, took 47 minutes and gave the
same verdicts, layouts and figures.

==============  =============  ===============  =============  ==============================
level           verdict        setup, ss        hold, ff       cells of the change
==============  =============  ===============  =============  ==============================
``demod``       SIGNOFF PASS   +0.077 ns        +0.124 ns      --
``demod_eco1``  SIGNOFF PASS   +0.074 ns        +0.075 ns      238 added, 2 moved (240)
``demod_eco2``  SIGNOFF PASS   +0.065 ns        +0.077 ns      143 added, none moved
==============  =============  ===============  =============  ==============================

Every check passed on each level, ``lock`` and ``record`` among them and ``frozen`` on both
revisions. The die is 3,657.46 x 1,052.64 um (3,849,989 um2) against the goal of 3,850,000 um2.
The equivalence checker proved both changed netlists equal to their patched RTL. The own checks passed on each
level they cover: floorplan, macro channels and region density on the base, and the four-state
check, the scan flush of all eight chains and the clock report on all three. The floorplan check
reports the starting utilization as open, with the figure that ``tb/pending`` lists; sign-off
does not judge it.

Lines from the run::

    Route overflow: PASS 151 gcell edges short of free tracks after the last global route, limit 300
    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    Floorplan check: OPEN utilization: 34.2% against the target of 45% +- 3, 30268 cells of 325767 um2 in the 953310 um2 that the macros leave free, listed in tb/pending
    Macro channels: PASS, every macro pin faces a channel of at least 20 um
    Region density: PASS, no region above 70.0%

``make handoff`` is not part of ``make signoff``. It was run afterwards on the same checkout and
build, and wrote each level's timing model at each corner in a session with that corner alone::

    check_handoff: ok   clock to output at ff below ss on 76 of 76 outputs; scan_out[6] 7.784 ns at ss, 4.259 at tt, 2.760 at ff
    check_handoff: PASS, build/handoff/demod
    check_handoff: ok   clock to output at ff below ss on 76 of 76 outputs; scan_out[6] 7.867 ns at ss, 4.300 at tt, 2.785 at ff
    check_handoff: PASS, build/handoff/demod_eco2

The layouts are those of the workspace builds that the README's figures first came from: the
final DEFs of the base and of ``demod_eco2`` are byte for byte equal, and every sign-off figure of
the three levels, run times aside, equals the one in the workspace's report.

Repeat run at 6b30320
---------------------

Commit 6b30320 adds unit benches (the ``SYMBOLS`` count across bit 21, the reset state from
registers at one, and change 2's same-cycle clear and set) and runs change 2's bench in
``make signoff``, with no change to the RTL, the patches' RTL or the layout scripts. One more
``make signoff`` from a clean checkout of that commit, then ``make handoff``, took 50 and 2
minutes and exited with status 0. Every sign-off figure of the three levels, the RTL simulation
time aside, equals the one of the run of 69ef8c6, the final DEFs of the three levels are byte for
byte equal, and the GDS files differ only in their date records::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    Floorplan check: OPEN utilization: 34.2% against the target of 45% +- 3, 30268 cells of 325767 um2 in the 953310 um2 that the macros leave free, listed in tb/pending
    PASS err_rise
    check_handoff: PASS, build/handoff/demod
    check_handoff: PASS, build/handoff/demod_eco2
