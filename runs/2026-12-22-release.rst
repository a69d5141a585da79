Release run
===========

Release 1.0 rests on one run of ``make signoff`` from a clean checkout of commit 2efd983, with an
empty ``build/`` folder. The run synthesized and laid out the base, applied both late changes to
copies of the sources and ran them on the routed layout, proved both changed netlists equal to
their patched RTL, ran the whole sign-off of each level and the project's own checks of each. It
took 44 minutes on 15 cores and exited with status 0, since each level ends SIGNOFF OPEN on
misses that ``tb/pending`` lists and no check fails.

==============  =============  ===============  =============  ===================================
level           verdict        setup, ss        hold, ff       open
==============  =============  ===============  =============  ===================================
``demod``       SIGNOFF OPEN   +0.161 ns        +0.129 ns      die area (``tb/pending``)
``demod_eco1``  SIGNOFF OPEN   +0.121 ns        +0.022 ns      die area (``tb/pending``)
``demod_eco2``  SIGNOFF OPEN   +0.125 ns        +0.023 ns      die area (``tb/pending``)
==============  =============  ===============  =============  ===================================

Every other check passed on each level, ``record`` among them and ``frozen`` on both revisions.
The lock check found nothing to compare in the clean checkout and was not applicable there; it
passed in the recorded whole runs of eb6b958. By sign-off's count change 1
added 245 cells and moved 2 (247) and change 2 added 142, each within its 250. The equivalence checker proved both
changed netlists equal to their patched RTL. The own checks passed on each level they cover:
floorplan, macro channels and region density on the base, and the four-state check, the scan
flush of all eight chains and the clock report on all three. The floorplan check reports the
utilization as open, with the figure that ``tb/pending`` lists.

Lines from the run::

    SIGNOFF OPEN demod (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN demod_eco1 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    SIGNOFF OPEN demod_eco2 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
    Floorplan check: OPEN utilization: 27.0% against the target of 45% +- 3, 31243 cells of 333256 um2 in the 1236216 um2 that the macros leave free, listed in tb/pending
    Macro channels: PASS, every macro pin faces a channel of at least 20 um
    Region density: PASS, no region above 60.0%

``make handoff`` is not part of ``make signoff``. It was run afterwards on the same checkout and
build, with the result given below.

It built the GDS, abstract LEF, Liberty at ss, tt and ff, SPEF at each corner, both netlists and
both SDC files of ``demod`` and ``demod_eco2`` in 1 minute 41 seconds, and the view check passed
on both (``check_handoff: PASS``). Each corner's Liberty view was written in a session of its own,
and the check found clock to output lower at ff than at ss on all 76 outputs, so no view carries
another corner's delays.
