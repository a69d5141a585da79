Layout runs
===========

Each row is a run that decided something. Runs before the FIFO placement record came from the
first synthesized netlist. Placement WNS and TNS are from the flow's report after detailed
placement, with ideal clocks. Hold is the flow's figure after the tree and its repair, with a
0.15 ns margin. Overflow is the global router's total over the capacity derated by 20%. Timing is
at ss, with the SRAMs' typical view derated by 10%, so every figure is an estimate until sign-off.

==================  ===============  ============  ========  ========  =========  ========  ===  ==================
run                 record           stage         WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  utilization
==================  ===============  ============  ========  ========  =========  ========  ===  ==================
run (plan, fenced)  plan floorplan   global route  0.00      0.00      +0.15      80,869    --   23.8% at floorplan
nofence             plan floorplan   global route  0.00      0.00      +0.15      67,222    --   23.8% at floorplan
b1                  central channel  global route  -3.05     -301.88   +0.15      152,189   --   28.6% at floorplan
a2                  central channel  global route  -1.73     -86.29    +0.15      125,510   --   28.6% at floorplan
b2                  central channel  global route  -3.41     -386.24   +0.15      139,113   --   28.6% at floorplan
a5                  central channel  global route  -1.89     -134.33   +0.15      32,810    --   16.0% at floorplan
b5                  central channel  global route  -1.24     -67.86    +0.15      44,884    --   16.0% at floorplan
a7                  central channel  global route  -1.79     -24.24    +0.15      14,703    --   12.1% at floorplan
b8                  central channel  global route  -1.46     -43.68    +0.15      20,515    --   12.1% at floorplan
a8                  central channel  global route  -6.15     -870.67   +0.15      7,905     --   10.5% at floorplan
a9                  central channel  global route  0.00      0.00      +0.15      13,436    --   10.5% at floorplan
committed           FIFO placement   routed        -3.86     -6.44     +0.15      2,086     0    13.2%
c1                  FIFO placement   global route  -0.88     -0.88     +0.15      5,499     --   --
c2                  FIFO placement   global route  0.00      0.00      +0.15      30        --   --
make final          final run        GDS           0.00      0.00      +0.15      30        0    12.7%
port slew           port slew        GDS           0.00      0.00      +0.15      47        0    12.7%
macro clock         macro clock      GDS           0.00      0.00      +0.15      36        0    12.8%
exp8                strip attempt 1  global route  --        --        --         12,531    --   29.8% at floorplan
exp10               strip attempt 1  global route  --        --        --         14,851    --   29.8% at floorplan
exp9                strip attempt 1  routed        --        --        --         4,014     0    23.3% at floorplan
new, 0.55           strip attempt 2  global route  -0.10     --        --         31,574    --   29.9% at floorplan
t2                  strip attempt 2  global route  --        --        --         9,698     --   29.9% at floorplan
h1                  strip attempt 3  global route  --        --        --         13,393    --   29.8% at floorplan
u1                  strip attempt 3  global route  --        --        --         11,573    --   29.9% at floorplan
k205                strip outline    routed        +0.58     --        +0.15      7,486     0    22.5% at floorplan
make final          strip outline    GDS           +0.161    0.00      +0.129     8,837     0    27.0%
eco1, first form    change 1         GDS           +0.090    0.00      +0.041     --        0    --
eco2, first form    change 2         GDS           +0.093    0.00      +0.042     --        0    --
make eco1           change 1         GDS           +0.121    0.00      +0.022     --        0    --
make eco2           change 2         GDS           +0.125    0.00      +0.023     --        0    --
F                   strip attempt 4  global route  --        --        --         9,173     --   29.2% at floorplan
M2                  strip attempt 4  global route  --        --        --         9,304     --   29.2% at floorplan
P                   strip attempt 4  global route  --        --        --         9,332     --   29.2% at floorplan
make final          strip attempt 4  GDS           +0.077    0.00      +0.124     9,366     0    34.2%
make eco1           change 1         GDS           +0.074    0.00      +0.075     --        0    --
make eco2           change 2         GDS           +0.065    0.00      +0.077     --        0    --
u43                 utilization      global route  -7.56     --        --         46,338    --   42.0%
u45                 utilization      global route  -11.38    --        --         58,217    --   45.1%
make final          spare cells      GDS           +0.715    0.00      +0.119     --        0    34.2%
make eco1           spare cells      GDS           +0.678    0.00      +0.060     --        0    --
make eco2           spare cells      GDS           +0.393    0.00      +0.059     --        0    --
make eco3, held     change 3         route         --        --        --         --        --   --
eco3, first form    change 3         GDS           -6.49     -24.12    +0.067     --        0    --
eco3, spare kinds   change 3         GDS           +0.393    0.00      +0.077     --        0    --
eco3, first select  change 3         GDS           +0.393    --        +0.064     --        0    --
make eco3, selects  change 3         GDS           +0.393    0.00      +0.065     --        0    --
power attempt 1     power recovery   global route  -0.51     --        --         --        --   --
power attempt 2     power recovery   global route  +1.70     --        --         --        --   --
power attempt 3     power recovery   global route  +0.86     --        --         --        --   --
power attempt 4     power recovery   GDS           +0.538    0.00      +0.115     --        2    34.2%
==================  ===============  ============  ========  ========  =========  ========  ===  ==================

In the strip rows the overflow counts the gcell edges' demand over the capacity derated by 20%,
as above; the records also give the edges over their physical tracks. WNS of the strip rows is
the flow's figure after the clock tree, of the rows from ``make final`` on sign-off's at ss, and
their hold is sign-off's at ff. The three GDS rows of strip attempt 4 are the 3.85 mm2 strip and
its changes; the two utilization rows are the outlines that meet the starting utilization, with
the flow's WNS after the repairs on global routes. The last eight are the base with the spare pool, changes 1
and 2 on it, and change 3: first the route of the changed nets with every other wire held, which
stopped with 6,837 router violations, then the first layout, whose route may move other signal
wires, the layout of the patch written in spare kinds, and the first and the last layout of the
change as selects on the old rounding's inputs, the last the one that ``make eco3`` builds at
e6d6646 (WNS and TNS sign-off's at ss, hold sign-off's worst; the first select layout's from a run
of the slack and electrical checks alone). The four power rows are the attempts at lower
standard-cell power on the base: the first three stopped at global route with 6,097, 1,918 and
525 gcell edges short of tracks, where ``make check-route`` allows 300, and their WNS is the
flow's after the tree; the fourth is sign-off's, and its DRC column counts two ``ct.1_b``
markers.

Records:

- ``2026-12-22-strip-net-count.rst``: nets across each column boundary of the wide strip.
- ``2026-12-22-strip-attempt-1.rst``, ``-2.rst``, ``-3.rst`` and ``2026-12-23-strip-attempt-4.rst``:
  the four attempts at 3.85 mm2.
- ``2026-12-22-strip-outline.rst``: the strip that routes, its clock tree and routed repair.
- ``2026-12-22-eco1.rst``, ``2026-12-22-eco2.rst``: the two late changes on the routed layout.
- ``2026-12-22-release.rst``: the release run of ``make signoff`` from a clean checkout.
- ``2026-12-23-release.rst``: the release run 1.1 on the 3.85 mm2 strip.
- ``2026-12-23-utilization.rst``: the strip at 42% and 45% starting utilization does not route.
- ``2026-12-23-spares.rst``: the spare pool in the base, and changes 1 and 2 on it.
- ``2026-12-24-eco3.rst``: change 3 in metal as selects on the old rounding's inputs: the form, its check, placement, route, the layouts of this form and the sign-off that passes.
- ``2026-12-23-eco3.rst``: change 3's earlier forms: the patch in spare kinds and the slew it misses; the first layout and its setup miss.
- ``2026-12-23-release-1.2.rst``: the release run 1.2.
- ``2026-12-24-power.rst``: where the base's standard-cell power goes, the clock tree, four
  attempts at lower power and why the goal of 20 mW is missed.
- ``2026-12-24-clock-tree.rst``: the designed ``clk`` distribution against the builder's own
  tree, five attempts and what limits insertion, skew, clock power and setup.
- ``2026-12-24-release-1.4.rst``: the release run of 4d94ab3, its two failed levels and the fix
  after it.
- ``2026-12-25-placement-guides.rst``: the base's placement on the new netlist, why the
  release 1.4 flow no longer routed, and the guides, pin spans and reset stages that route it.
- ``2026-12-25-release-1.5.rst``: the release run of 4e641a6: the base and changes 1 and 2 pass
  every physical check, change 3 misses setup and slew, and the locked bench's reset runs fail.
- ``2026-12-25-change3.rst``: change 3 on the new base: three placements of its patch, and why
  the spare pool beside the rounding registers cannot meet the slew limit.
- ``2026-12-25-release-1.6.rst``: the release run of 04ff65e: every level open on listed items
  alone, change 3 with its slew miss.
- ``2026-12-25-release-1.7.rst``: the release run of ef239bd on the locked testbench that
  checks the ports from the core's entry into reset: changes 1 and 2 pass, the base's power goals
  and change 3's slew stay open, and coverage and mutants are measured again.
- ``2026-12-24-release-1.3.rst``: the release run 1.3.

- ``2026-12-22-plan-floorplan-overflow.rst``: the plan's floorplan does not route.
- ``2026-12-22-central-channel.rst``: channel widths and bank columns.
- ``2026-12-22-fifo-placement.rst``: the LLR queue and sample FIFO leave the outer channels.
- ``2026-12-22-final-run.rst``: the run of ``make place``, ``make route`` and ``make final``.
- ``2026-12-22-port-slew.rst``: repair of the output port nets after global routing, and the scan
  tie cells.
- ``2026-12-22-macro-clock.rst``: delay after each SRAM clock gate, so that the SRAM clock pins
  arrive with the registers.

A dash means the run did not reach that stage. The pictures come from the run of ``make route``
in ``build/flow`` with the flow of the commit that adds this record.

Sign-off runs:

==========  =================  ==============  ============  ==========  ==========================================
commit      record             verdict         setup ss      hold ff     failed checks
==========  =================  ==============  ============  ==========  ==========================================
038ca54     signoff first      SIGNOFF FAIL    +0.863 ns     +0.108 ns   structure, crossings, electrical, slack, record
0a27de9     signoff pass       SIGNOFF PASS    +0.881 ns     +0.131 ns   none
83bec0f     signoff pass       SIGNOFF PASS    +0.915 ns     +0.136 ns   none
d78e3f6     strip outline      SIGNOFF FAIL    +0.377 ns     +0.110 ns   electrical (105 slew pins), record
61ff9ac     strip outline      SIGNOFF OPEN    +0.083 ns     +0.112 ns   none; die area open (``--record``)
c538013     strip outline      SIGNOFF FAIL    +0.111 ns     +0.102 ns   clocks (one port register 0.586 ns off)
1d22408     strip outline      SIGNOFF FAIL    +0.161 ns     +0.129 ns   antenna (one net at a ratio of 400)
8c92bdc     strip outline      SIGNOFF OPEN    +0.161 ns     +0.129 ns   none; die area open (``--record``)
8c92bdc     change 1           SIGNOFF FAIL    +0.090 ns     +0.041 ns   record; goals die area and cells listed after the run
8c92bdc     change 1           SIGNOFF OPEN    +0.090 ns     +0.041 ns   none; die area and cell count open (``--record``)
8c92bdc     change 2           SIGNOFF OPEN    +0.093 ns     +0.042 ns   none; die area open (``--record``)
b0989d4     change 1           SIGNOFF FAIL    +0.067 ns     +0.026 ns   record (cells 322 against the recorded 765); release rehearsal
b0989d4     change 2           SIGNOFF FAIL    +0.062 ns     +0.026 ns   record (cells 145 against the recorded 166); release rehearsal
eb6b958     change 1           SIGNOFF OPEN    +0.121 ns     +0.022 ns   none; die area open (``--record``)
eb6b958     change 2           SIGNOFF OPEN    +0.125 ns     +0.023 ns   none; die area open (``--record``)
2efd983     release run        SIGNOFF OPEN    +0.161 ns     +0.129 ns   none; base, die area open (``make signoff``)
2efd983     release run        SIGNOFF OPEN    +0.121 ns     +0.022 ns   none; change 1, die area open
2efd983     release run        SIGNOFF OPEN    +0.125 ns     +0.023 ns   none; change 2, die area open
b5d2b70     strip attempt 4    SIGNOFF FAIL    +0.077 ns     +0.124 ns   goals (die-area row no longer fails), record
b5d2b70     strip attempt 4    SIGNOFF PASS    +0.077 ns     +0.124 ns   none (``--record``)
5df2e3b     change 1           SIGNOFF PASS    +0.074 ns     +0.075 ns   none (``--record``)
5df2e3b     change 2           SIGNOFF PASS    +0.065 ns     +0.077 ns   none (``--record``)
c688732     release run 1.1    SIGNOFF PASS    +0.077 ns     +0.124 ns   none; base (``make signoff``)
c688732     release run 1.1    SIGNOFF PASS    +0.074 ns     +0.075 ns   none; change 1
c688732     release run 1.1    SIGNOFF PASS    +0.065 ns     +0.077 ns   none; change 2
69ef8c6     release run 1.1    SIGNOFF PASS    +0.077 ns     +0.124 ns   none; base (``make signoff``)
69ef8c6     release run 1.1    SIGNOFF PASS    +0.074 ns     +0.075 ns   none; change 1
69ef8c6     release run 1.1    SIGNOFF PASS    +0.065 ns     +0.077 ns   none; change 2
6b30320     release run 1.1    SIGNOFF PASS    +0.077 ns     +0.124 ns   none; base, repeat run (``make signoff``)
6b30320     release run 1.1    SIGNOFF PASS    +0.074 ns     +0.075 ns   none; change 1, repeat run
6b30320     release run 1.1    SIGNOFF PASS    +0.065 ns     +0.077 ns   none; change 2, repeat run
0a4be3e     change 3           SIGNOFF FAIL    -6.49 ns      +0.067 ns   slack, electrical; first form (``--record``)
038e58c     change 3           SIGNOFF FAIL    +0.393 ns     +0.077 ns   electrical (118 slew pins at ss) (``--record``)
038e58c     release run 1.2    SIGNOFF FAIL    +0.393 ns     +0.077 ns   electrical; change 3, third run (``make signoff``)
e6d6646     change 3           SIGNOFF PASS    +0.393 ns     +0.065 ns   none; selects on the old rounding's inputs (``--record``)
0a4b58c     release run 1.2    SIGNOFF PASS    +0.715 ns     +0.119 ns   none; base, fourth run (``make signoff``)
0a4b58c     release run 1.2    SIGNOFF PASS    +0.678 ns     +0.060 ns   none; change 1, fourth run
0a4b58c     release run 1.2    SIGNOFF PASS    +0.393 ns     +0.059 ns   none; change 2, fourth run
0a4b58c     release run 1.2    SIGNOFF PASS    +0.393 ns     +0.065 ns   none; change 3, fourth run
eedfc20     power recovery     SIGNOFF FAIL    +0.538 ns     +0.115 ns   drc (two ct.1_b markers), record; goals open; attempt 4
5b6ed78     release run 1.3    SIGNOFF OPEN    +0.715 ns     +0.119 ns   none; base, power goal open (``make signoff``)
5b6ed78     release run 1.3    SIGNOFF PASS    +0.678 ns     +0.060 ns   none; change 1
5b6ed78     release run 1.3    SIGNOFF PASS    +0.393 ns     +0.059 ns   none; change 2
5b6ed78     release run 1.3    SIGNOFF PASS    +0.393 ns     +0.065 ns   none; change 3
efc2020     clock tree         SIGNOFF PARTIAL +0.378 ns     +0.128 ns   none of slack, clocks, electrical, routing, power (``--only``); attempt 5
7b56df8     release run 1.4    SIGNOFF FAIL    +0.378 ns     +0.128 ns   drc (two ct.1_b markers), record; base, first run, stopped after it
4d94ab3     release run 1.4    SIGNOFF FAIL    +0.378 ns     +0.128 ns   drc (two m1.2 markers), routing; goals open; base (``make signoff``)
4d94ab3     release run 1.4    SIGNOFF PASS    +0.355 ns     +0.073 ns   none; change 1
4d94ab3     release run 1.4    SIGNOFF FAIL    +0.337 ns     +0.070 ns   frozen (a slew buffer on a clock net); change 2
4d94ab3     release run 1.4    SIGNOFF PASS    +0.339 ns     +0.070 ns   none; change 3
4e641a6     release run 1.5    SIGNOFF FAIL    +0.291 ns     +0.119 ns   record; bench, coverage, mutants, gatesim, goals open; base
4e641a6     release run 1.5    SIGNOFF FAIL    +0.269 ns     +0.087 ns   record; bench, coverage, mutants, gatesim open; change 1
4e641a6     release run 1.5    SIGNOFF FAIL    +0.269 ns     +0.087 ns   record; bench, coverage, mutants, gatesim open; change 2
4e641a6     release run 1.5    SIGNOFF FAIL    -0.043 ns     +0.087 ns   slack, electrical (43 slew pins), record; open as above; change 3
7642d84     pin via fix        SIGNOFF PARTIAL --            --          none of drc, routing (``--only``); base
8ab05c6     change 3 new base  SIGNOFF FAIL    +0.184 ns     +0.087 ns   electrical (36 slew pins), record; open as above; change 3, attempt a
3e3e08a     change 3 new base  SIGNOFF FAIL    -0.102 ns     +0.087 ns   slack, electrical (28 slew pins) (``--only``); change 3, attempt b
04ff65e     release run 1.6    SIGNOFF OPEN    +0.291 ns     +0.119 ns   none; bench, coverage, mutants, gatesim, goals open; base
04ff65e     release run 1.6    SIGNOFF OPEN    +0.269 ns     +0.087 ns   none; bench, coverage, mutants, gatesim open; change 1
04ff65e     release run 1.6    SIGNOFF OPEN    +0.269 ns     +0.087 ns   none; bench, coverage, mutants, gatesim open; change 2
04ff65e     release run 1.6    SIGNOFF OPEN    +0.184 ns     +0.087 ns   none; electrical (36 slew pins) open as well; change 3
ef239bd     release run 1.7    SIGNOFF OPEN    +0.291 ns     +0.119 ns   none; goals open; base
ef239bd     release run 1.7    SIGNOFF PASS    +0.269 ns     +0.087 ns   none; change 1
ef239bd     release run 1.7    SIGNOFF PASS    +0.269 ns     +0.087 ns   none; change 2
ef239bd     release run 1.7    SIGNOFF OPEN    +0.184 ns     +0.087 ns   none; electrical (36 slew pins) open; change 3
==========  =================  ==============  ============  ==========  ==========================================

The strip rows name the commit whose flow built the layout; the RTL is that of 83bec0f. The
first b5d2b70 row is the run on the same layout built from the flow's local copy, before that
commit.

- ``2026-12-22-signoff-first.rst``: the first whole sign-off run and its five failures.
- ``2026-12-22-signoff-pass.rst``: the whole run that passes, recorded in ``signoff.csv``.
