Release run 1.6
===============

Release 1.6 rests on one run of ``make signoff`` from a clean checkout of commit 04ff65e, with an
empty ``build/`` folder, in a folder where sign-off's lock check could compare the locked files.
Against release 1.5 only change 3's spare
placement changed: its repeaters go first to the nets whose drivers have the least load to spare
(record `change 3 on the new base <2026-12-25-change3.rst>`_), and ``tb/pending`` lists its slew
miss. The run synthesized and laid out the base, ran changes 1, 2 and 3, proved the three changed
netlists equal to their patched RTL, ran the whole sign-off of each level, the power report of
the base and the project's own checks. It ran on 15 cores, with CI of a later commit beside it.

==============  ==============  ===============  =============  ==============================
level           verdict         setup, ss        hold, worst    cells of the change
==============  ==============  ===============  =============  ==============================
``demod``       SIGNOFF OPEN    +0.291 ns        +0.119 ns      --
``demod_eco1``  SIGNOFF OPEN    +0.269 ns        +0.087 ns      240 (sign-off's count)
``demod_eco2``  SIGNOFF OPEN    +0.269 ns        +0.087 ns      140 added, none moved
``demod_eco3``  SIGNOFF OPEN    +0.184 ns        +0.087 ns      none; 36 spares used
==============  ==============  ===============  =============  ==============================

Every level failed only checks listed in ``tb/pending``, so each is open and none is signed off:

* ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on every level: the locked bench's
  ``core_reset`` run failed 1,426 checks and ``reset_sweep`` 12, on the RTL and on both netlists
  from every start, because they expect ``smp_ready`` and ``llr_valid`` low at the first falling
  edge after ``rst_n`` falls, and coverage and the mutant draw need every run to pass. The other
  runs passed everywhere.
* ``goals`` on ``demod``: 26.572 mW of standard-cell power against 20.0 and 6.152 mW of clock
  power against 5.0.
* ``electrical`` on ``demod_eco3``: 36 pins over the 0.75 ns slew limit at ss in each mode
  (worst 1.441 ns, the net ``u5_r`` from ``spare_eq_4_nor2_1``) and 3 at tt (0.807 ns).

``lock`` and ``record`` passed on all four levels. The base and changes 1 and 2 are byte for byte
the layouts of release 1.5: their 86 to 91 figures equal that run's but for the simulators'
times.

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

The lines of the run::

    SIGNOFF OPEN demod (not signed off): 25 passed; open: bench, coverage, mutants, gatesim,
      goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN demod_eco1 (not signed off): 27 passed; open: bench, coverage, mutants,
      gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN demod_eco2 (not signed off): 27 passed; open: bench, coverage, mutants,
      gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN demod_eco3 (not signed off): 26 passed; open: bench, coverage, mutants,
      gatesim, electrical; not applicable: rebuilt, levels, faults

The project's own checks at the end of the run: the power report (the groups add up to 90.515
mW), the floorplan, region and channel checks passed, and the own clock check passed with its
three listed misses (register skew 0.441 ns at ss, latest register 3.616 ns, 8 of 20 macro pins
beyond 0.25 ns). The four-state check failed on the RTL and on the netlists of every level, as
listed: ``smp_ready`` and ``llr_valid`` are unknown before the third clk edge after power-up.
Its failure stopped the scan flush and the ``scan_en`` timing of the base and each revision's
scan and clock checks. Run afterwards in the same folder with the same commands, all passed:
``make scan-check scan-en-timing`` (8 chains flushed, setup and hold timed at all 5,577 pins that
``scan_en`` reaches), the scan flush of each revision's final netlist, and the clock check of each
revision (register skew at ss 0.438, 0.440 and 0.428 ns, each with the same three listed misses).
Commit 6d4926e makes ``make signoff`` run every own check in turn. Change 2's unit bench passed.
The run took 77 minutes and exited with status 2, the four-state check's.

``make handoff`` in the same folder afterwards passed its view check on ``demod``, ``demod_eco2``
and ``demod_eco3`` (``clk`` insertion on the base 3.13 to 3.74 ns at ss, ``hclk`` 1.13 to 1.19
ns, as in release 1.5), and ``make routed-picture`` drew the same picture of the base as release
1.5's.
