Release run 1.7
===============

Release 1.7 rests on one run of ``make signoff`` from a clean checkout of commit ef239bd, with an
empty ``build/`` folder, in a folder where sign-off's lock check could compare the locked files.
Against release 1.6 only the verification changed: the locked testbench's ``core_reset`` and
``reset_sweep`` runs now check ``smp_ready`` and ``llr_valid`` from the core's entry into reset at
the third rising ``clk`` edge after ``rst_n`` falls, and check that both change only at ``clk``
edges before it; ``reset_sweep`` pulses ``rst_n`` for the shortest time that *Brambling-DEMOD ports
and registers*, section Resets, allows. The testbench patches of changes 1 to 3 were rebased onto
it, and the six pending rows of the old runs (the two runs, their gate simulations, coverage and
mutants) were removed. The RTL, the constraints and the layout scripts are those of release 1.6.
The run synthesized and laid out the base, ran changes 1, 2 and 3, proved the three changed
netlists equal to their patched RTL, ran the whole sign-off of each level, the power report of the
base and the project's own checks. It ran on 15 cores, with CI of the same commit beside it for
about 14 minutes.

==============  ==============  ===============  =============  ==============================
level           verdict         setup, ss        hold, worst    cells of the change
==============  ==============  ===============  =============  ==============================
``demod``       SIGNOFF OPEN    +0.291 ns        +0.119 ns      --
``demod_eco1``  SIGNOFF PASS    +0.269 ns        +0.087 ns      240 (sign-off's count)
``demod_eco2``  SIGNOFF PASS    +0.269 ns        +0.087 ns      140 added, none moved
``demod_eco3``  SIGNOFF OPEN    +0.184 ns        +0.087 ns      none; 36 spares used
==============  ==============  ===============  =============  ==============================

``demod_eco1`` and ``demod_eco2`` passed every check. The two open levels failed only checks
listed in ``tb/pending``:

* ``goals`` on ``demod``: 26.572 mW of standard-cell power against 20.0 and 6.152 mW of clock
  power against 5.0, on the workload at tt (records Power recovery and Clock tree).
* ``electrical`` on ``demod_eco3``: 36 pins over the 0.75 ns slew limit at ss in each mode (worst
  1.441 ns at ``spare_eq_3_mux2_0/A0`` and ``spare_eq_3_a22oi_0/A1``, on the net that
  ``spare_eq_4_nor2_1`` drives) and 3 at tt (0.807 ns), as in release 1.6 (record Change 3 on the
  new base).

On every level the bench passed all its runs, ``core_reset`` and ``reset_sweep`` among them (11 on
``demod``, 12 on each revision with its ``late_changes`` run), the gate simulations passed every
run on the synthesized and the final netlist from every start, and ``lock`` and ``record``
passed. The
layouts are byte for byte those of releases 1.5 and 1.6: every physical, timing and power figure
equals release run 1.6's.

Coverage and mutants, measured for the first time since release 1.4:

==============  ===========  ============  ===============  ==================
level           lines        branches      mutants, all     mutants, control
==============  ===========  ============  ===============  ==================
``demod``       99.8%        99.3%         30 of 30         16 of 20
``demod_eco1``  99.8%        99.3%         30 of 30         16 of 20
``demod_eco2``  99.8%        99.3%         30 of 30         16 of 20
``demod_eco3``  99.8%        99.3%         30 of 30         16 of 20
==============  ===========  ============  ===============  ==================

The bars are 90% of lines and branches, 85% of all mutants and 70% of control mutants. Lines 160
and 161 of ``rtl/sequencer.sv`` are the only lines not reached. The four control mutants that
survive the bench on every level are bit 21 of ``SYMBOLS`` stuck at 0 (caught by
``tests/unit/symbol_count_tb.sv``), the lost reset of ``u_work_ports.write_select`` and of
``u_seq.he_start`` (caught by ``tests/unit/reset_state_tb.sv``), and ``u_input.port_open`` stuck at
1, new with the reset entry on ``clk``. In the RTL the reset tree has no delay, so the ready flag
clears in the same time step as the port flop and no top-level run can tell them apart. The new
unit bench ``tests/unit/port_close_tb.sv`` delays the core reset by a modelled tree of 0.5, 2.0
and 5.0 ns: it passes on the RTL, and it failed with 9 errors with ``port_open`` held at 1 in
``rtl/sample_input.sv`` and with 6 errors with the same mutant in ``rtl/llr_output.sv``, each a
port falling the tree's delay after the entry edge (run by hand on copies of the RTL).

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

    SIGNOFF OPEN demod (not signed off): 29 passed; open: goals; not applicable: frozen,
      rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN demod_eco3 (not signed off): 30 passed; open: electrical; not applicable:
      rebuilt, levels, faults

The project's own checks at the end of the run, each run even where one before it failed: the
power report (the groups add up to 90.515 mW), the floorplan, region and channel checks passed;
the own clock check passed with its three listed misses on the base (register skew 0.441 ns at
ss, latest register 3.616 ns, 8 of 20 macro pins beyond 0.25 ns) and on each revision (register
skew at ss 0.438, 0.440 and 0.428 ns); the scan flush passed on the base and on each revision (8
chains); the ``scan_en`` timing check passed with setup and hold timed at all 5,577 pins that
``scan_en`` reaches; change 2's unit bench passed. The four-state check failed on the RTL and on
the netlists of every level, as listed: ``smp_ready`` and ``llr_valid`` are unknown before the
core first enters reset, at the third ``clk`` edge after power-up. The run took 64 minutes and
exited with status 2, from that check.

``make handoff`` in the same folder afterwards passed its view check on ``demod``, ``demod_eco2``
and ``demod_eco3`` (``clk`` insertion on the base 3.13 to 3.74 ns at ss, ``hclk`` 1.13 to 1.19
ns, as in release 1.6), and ``make routed-picture`` drew the same picture of the base as release
1.6's, byte for byte.

CI (``.ci/run`` on a clean clone with an empty home folder) passed on ef239bd in 812 s; it runs
the new unit bench with the others (9 passed).
