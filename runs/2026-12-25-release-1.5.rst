Release run 1.5
===============

Release 1.5 rests on one run of ``make signoff`` from a clean checkout of commit 4e641a6, with an
empty ``build/`` folder. The run synthesized and laid out the base with the unit guides of record
Placement guides, ran changes 1, 2 and 3 on it, proved the three changed netlists equal to their
patched RTL, ran the whole sign-off of each of the four levels, the power report of the base and
the project's own checks. It ran on 15 cores beside other runs, in a folder without the locked
files, so sign-off's lock check was not applicable there; CI compares them.

==============  ==============  ===============  =============  ==============================
level           verdict         setup, ss        hold, worst    cells of the change
==============  ==============  ===============  =============  ==============================
``demod``       SIGNOFF FAIL    +0.291 ns        +0.119 ns      --
``demod_eco1``  SIGNOFF FAIL    +0.269 ns        +0.087 ns      240 (sign-off's count)
``demod_eco2``  SIGNOFF FAIL    +0.269 ns        +0.087 ns      140 added, none moved
``demod_eco3``  SIGNOFF FAIL    -0.043 ns         +0.087 ns         none; 36 spares used
==============  ==============  ===============  =============  ==============================

The base and changes 1 and 2 passed every check of layout, timing, power grid, crossings,
equivalence and the frozen database (23 on ``demod``, 25 on each change). ``demod_eco3`` failed
``slack`` (setup -0.043 ns at ss, one endpoint, ``u_eq.qam_at[4]`` to ``u_eq.s5_point_r[1]``) and
``electrical`` (43 pins over the 0.75 ns slew limit, worst 1.016 ns at ``spare_eq_4_a22oi_0/B1``):
change 3 is made in metal on 36 spares, and on this base its spares and repeaters lie farther from
the old rounding than on release 1.4's. On every level these groups did not pass either:

* ``record`` failed on every level, because ``runs/signoff.csv`` held the figures of release
  1.4 (on ``demod``: 14 exceptions recorded as 15, 26.572 mW of standard-cell power as 25.837,
  29,300 timed endpoints as 23,713, and 2.45 m of wire as 2.31 m). The file now holds this run's
  figures.
* ``bench``, ``gatesim``, ``coverage`` and ``mutants`` are open on every level: the locked
  bench's ``core_reset`` run failed 1,426 checks and ``reset_sweep`` 12, on the RTL and on both
  netlists from every start, because they expect ``smp_ready`` and ``llr_valid`` low at the first
  falling edge after ``rst_n`` falls, and coverage and the mutant draw need every run to pass.
  The other 13 runs (14 on the changes) passed everywhere.
* ``goals`` on ``demod``: 26.572 mW of standard-cell power against 20.0 and 6.152 mW of clock
  power against 5.0, both listed.

Figures of the run, from its four reports:

==================================  ============  ============  ============  ============
figure                              ``demod``     ``_eco1``     ``_eco2``     ``_eco3``
==================================  ============  ============  ============  ============
setup at ss in ``shift``            +1.962 ns     +1.954 ns     +1.562 ns     +1.562 ns
hold at tt and ss                   +0.230,       +0.186,       +0.186,       +0.186,
                                    +0.375 ns     +0.375 ns     +0.375 ns     +0.375 ns
clk latency at ss (sign-off)        3.572 ns      3.590 ns      3.594 ns      3.598 ns
clock skew (sign-off)               0.384 ns      0.418 ns      0.422 ns      0.431 ns
port register skew                  0.254 ns      0.270 ns      0.270 ns      0.274 ns
clock power                         6.152 mW      6.185 mW      6.216 mW      6.224 mW
power                               90.515 mW     90.452 mW     90.516 mW     90.531 mW
static IR drop                      0.48%         0.48%         0.48%         0.48%
placed cells                        33,198        33,415        33,554        33,554
==================================  ============  ============  ============  ============

Against release 1.4 the base's setup fell from +0.378 to +0.291 ns, its clock skew from 0.584
to 0.384 ns and its clock power from 7.01 to 6.15 mW; the global route leaves 272 gcell edges
short, against 204.

The lines of the run::

    SIGNOFF FAIL demod (not signed off): 23 passed; failed: record; open: bench, coverage,
      mutants, gatesim, goals; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL demod_eco1 (not signed off): 25 passed; failed: record; open: bench, coverage,
      mutants, gatesim; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL demod_eco2 (not signed off): 25 passed; failed: record; open: bench, coverage,
      mutants, gatesim; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL demod_eco3 (not signed off): 23 passed; failed: slack, electrical, record; open:
      bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults

The project's own checks at the end of the run: the power report, the floorplan, region and
channel checks passed, and the own clock check passed with its three listed misses (register
skew 0.441 ns at ss, latest register 3.616 ns, 8 of 20 macro pins beyond 0.25 ns). The four-state
check failed on the RTL and on the netlists of every level: ``smp_ready`` and ``llr_valid`` are
unknown at its first four samples, before the third clk edge after power-up, since their port
flops have no asynchronous clear, and this failure stopped the scan and ``scan_en`` checks in
that step. Run afterwards in the same folder, ``make scan-check scan-en-timing`` passed (8 chains
flushed; setup and hold timed at all 5,577 pins that ``scan_en`` reaches on the routed base).
Change 2's unit bench passed. The run took 63 minutes and exited with status 2.
