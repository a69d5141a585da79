# Brambling-DEMOD

Brambling-DEMOD is the AM demodulator of a broadcast-monitoring receiver that follows 32 hybrid
AM IBOC (NRSC-5) stations at once. It takes one station's OFDM symbol at a time from the
channelizer (16-bit I and Q on valid/ready), removes the AM host by four passes of
decision-directed regeneration, slices the 64-QAM and QPSK subcarriers, tracks each station's
channel estimates, and sends 4-bit LLRs to the FEC decoder. A 32-bit AHB-Lite port on its own
50 MHz clock carries control and status. The block is one flat level in sky130hd at 89.30 MHz,
with ten 512x32 SRAMs, about 33,200 placed cells and 360 spare cells.

![Routed layout](runs/demod-routed.png)

The routed base layout on the 3.85 mm2 strip at 3.5:1: the four working banks sit in columns 1 and
2, the six estimate banks in columns 3 to 5 (column 3 mirrored), and the logic in the central and
vertical channels (picture from `make routed-picture`).

## Targets and results

Release 1.7 is judged by the locked testbench whose `core_reset` and `reset_sweep` runs check
`smp_ready` and `llr_valid` from the core's entry into reset, at the third rising `clk` edge
after `rst_n` falls, and check that both change only at `clk` edges before it. Its RTL, constraints
and layouts are those of release 1.6. With it the changed levels `demod_eco1` and `demod_eco2`
reach **SIGNOFF PASS**, and coverage and mutants are measured again on every level. The mutant
that holds the sample input's port flop open survives every top-level run, because the RTL's
reset tree has no delay; the unit bench `tests/unit/port_close_tb.sv`, which delays it, catches it
(record [release run 1.7](runs/2026-12-25-release-1.7.rst)).

Release 1.6 placed change 3 again on the base of release 1.5, with its repeaters offered first
to the nets whose drivers have the least load to spare: change 3 meets setup (+0.184 ns at ss),
and its slew miss, which the spare pool beside the rounding registers cannot close, is listed
(record [change 3 on the new base](runs/2026-12-25-change3.rst)).

Release 1.5 mended three faults and laid the base out again. The core reset enters on a `clk`
edge: `rst_n` passes two synchronizer flops with no asynchronous clear and a third that drives the
core reset, and `smp_ready` and `llr_valid` are closed by port flops on the same edge, the third
after `rst_n` falls, so the channelizer and the decoder, which keep running, see them change only
at clock edges (specification, section Control and crossings). At power-up both ports are
undefined until that first entry, and the channelizer and the decoder must not act on them before
it (ports and registers, section Resets). Change 1 holds the odd subcarrier of a word whose even
one is its symbol's 24th skip. `scan_en` is timed in the `shift` mode at every pin it reaches.
The base has unit guides for global placement, fixed pin spans, the reset synchronizer's stages
at `rst_n` and a time limit for detailed routing (record
[placement guides](runs/2026-12-25-placement-guides.rst)).

The design is **not signed off**. On the base, sign-off passes every check but its two power
goals (standard-cell power 26.57 mW against 20.0, clock power 6.15 mW against 5.0). Change 3,
made in metal on 36 spares, passes every check but the slew limit, with 36 pins over 0.75 ns at
ss (worst 1.441 ns): only one spare group lies within 100 um of the rounding registers that it
reads, and ten of them are weak `sdfxtp_1`. The project's four-state check finds the two ports
unknown before the core first enters reset, and the starting utilization is 34.2% against 45%.
Each is listed in [tb/pending](tb/pending).

Every figure below comes from one `make signoff` run from a clean checkout of commit ef239bd, the
release run of 1.7 (record [release run 1.7](runs/2026-12-25-release-1.7.rst)). Timing and power
that involve the SRAMs rest on their typical-only view with a 10% derate, so they are estimates.

| target | required | base `demod` | `demod_eco1` | delivered `demod_eco2` | `demod_eco3` |
| --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 29 checks passed; goals open | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | **SIGNOFF OPEN**, 30 passed; electrical open |
| core clock at ss, 1.60 V, 100 C with 5% OCV | 89.30 MHz (11.198 ns), setup met | +0.291 ns (func), +1.962 ns (shift) | +0.269 ns, +1.954 ns | +0.269 ns, +1.562 ns | +0.184 ns, +1.562 ns |
| setup kept for later changes | +0.6 ns at ss in `func` | **+0.291 ns, missed** | | | |
| hold at ff, also at ss and tt | 50 ps uncertainty, met | +0.119 ns at ff, +0.230 ns at tt, +0.375 ns at ss | +0.087, +0.186, +0.375 ns | +0.087, +0.186, +0.375 ns | +0.087, +0.186, +0.375 ns |
| port budgets | 4.5 ns in, 5.0 ns out, 9 ns AHB-Lite | met; port register skew 0.254 ns | met; 0.270 ns | met; 0.270 ns | met; 0.274 ns |
| `scan_en` in `shift` | setup and hold timed and met at every pin | timed at 5,574 pins (`make scan-en-timing`), met | same constraints | same | same |
| `clk` insertion at ss | at most 3.0 ns over the registers | **3.57 ns sign-off, missed** | 3.59 ns | 3.59 ns | 3.60 ns |
| `clk` register skew at ss | at most 0.25 ns | **0.384 ns sign-off, missed** | 0.418 ns | 0.422 ns | 0.431 ns |
| clock power | at most 5.0 mW on the workload at tt (sign-off goal of `demod`) | **6.15 mW, missed** (listed) | 6.19 mW | 6.22 mW | 6.22 mW |
| standard-cell power | at most 20.0 mW on the workload at tt (sign-off goal of `demod`) | **26.57 mW, missed** (listed) | | | |
| power | reported | 90.52 mW on the workload, 63.94 mW of it the SRAMs | 90.45 mW | 90.52 mW | 90.53 mW |
| global route | at most 1,000 gcell edges short (`make check-route`) | 272 | | | |
| die area | at most 3,850,000 um2 | 3,849,989 um2 (die 3,657.46 x 1,052.64 um) | same outline | same outline | same outline |
| starting utilization | 45% | **34.2% at placement, missed** | | | |
| late changes | at most 250 cells added or moved each | | change 1: 240 (sign-off's count) | change 2: 140 added | change 3: 0 added, moved, resized or removed; 36 spares used; **36 pins over the slew limit** (listed) |
| equivalence | proved | sign-off equiv and rtl | equivalence checker, sign-off equiv and rtl | same | same |
| static IR drop | 3% a rail, 5 mW a SRAM | 0.48% (8.6 mV) | 0.48% (8.6 mV) | 0.48% (8.6 mV) | 0.48% (8.6 mV) |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, antennas clean | same | same | same |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.8% of lines, 99.3% of branches; 30 of 30 and 16 of 20 | same | same | same |

## Status

Closed in release 1.7: the locked testbench's `core_reset` and `reset_sweep` runs pass on
every level, on the RTL and on both netlists, and the testbench patches of changes 1 to 3 apply
to it without offset; `demod_eco1` and `demod_eco2` are SIGNOFF PASS; coverage and mutants are
measured on every level, and the one new survivor has a unit bench that catches it. The ports and
registers and the integration notes say what `smp_ready` and `llr_valid` do at power-up.

Closed in release 1.6: change 3's setup on the new base (+0.184 ns at ss, from -0.043 ns), with
its repeaters offered by need; `make signoff` runs every own check even when one before it fails.

Closed in release 1.5: the core reset's entry on `clk` with the ports closed on the same edge;
change 1's hold from the subcarrier after the 24th skip, in its RTL, model, case and
specification patches; `scan_en` timed in `shift`, with the comments of `scripts/flow_sdc.sh` and
`flow/config.mk` true of what they do; the documents' corrections (restart cost, outputs that are
not a buffered flop, the limits R13 and R14, the port rules of `smp_valid`, `hresetn` and
`hclk`, the edges of `SYMBOLS`, the snapshot and `INIT_DONE`, the hand-off constraints'
`clock_tree_built`); the base placed by guides and routed with no violation; change 2's clock-net
split of release 1.4, which does not occur on the new base (its frozen clock tree passes). No ECO
script or patch became unneeded.

Open:

- SIGNOFF PASS on the base: standard-cell power 26.57 mW against 20.0 mW and clock power 6.15 mW
  against 5.0 mW on the workload at tt, sign-off goals of `demod` (listed; records
  [power recovery](runs/2026-12-24-power.rst) and [clock tree](runs/2026-12-24-clock-tree.rst)).
- SIGNOFF PASS on change 3: 36 pins over the 0.75 ns slew limit at ss (worst 1.441 ns) and 3 at
  tt, listed in [tb/pending](tb/pending). Only `spare_eq_5` lies within 100 um of the rounding
  registers, whose ten `sdfxtp_1` outputs have about 25 fF left at the limit; three placements
  missed it (record [change 3 on the new base](runs/2026-12-25-change3.rst)). Closing it needs
  more spares beside those registers in the base.
- The own four-state check fails: `smp_ready` and `llr_valid` are unknown from power-up until the
  core first enters reset at the third `clk` edge, since their port flops have no asynchronous
  clear (listed in [tb/pending](tb/pending)); the documents give both undefined until that entry,
  and from it both are 0.
- `clk` insertion, register skew and macro clock pins miss their budgets (listed).
- Setup at ss in `func` is +0.291 ns against the +0.6 ns that the base was to keep for later
  changes.
- Utilization: 34.2% of the free core area against the 45% starting target, listed in
  [tb/pending](tb/pending) (record [utilization attempt](runs/2026-12-23-utilization.rst)).
- The model's limits R8, R9, R10, R12, R13 and R14 in [the review table](doc/design_review.rst);
  R11 is fixed by change 3 in `demod_eco3`.

## Releases

A release is the commit that its release run built. The commits that record the run add only
documents to it, unless its row says otherwise. Tags are not carried by every clone, so create them from this table when you
need them:

    git tag -a v1.0 2efd983 -m "Release 1.0"
    git tag -a v1.1 69ef8c6 -m "Release 1.1"
    git tag -a v1.2 0a4b58c -m "Release 1.2"
    git tag -a v1.3 5b6ed78 -m "Release 1.3"
    git tag -a v1.4 4d94ab3 -m "Release 1.4"
    git tag -a v1.5 4e641a6 -m "Release 1.5"
    git tag -a v1.6 04ff65e -m "Release 1.6"
    git tag -a v1.7 ef239bd -m "Release 1.7"

| release | built from | recorded at | contents |
| --- | --- | --- | --- |
| 1.0 | 2efd983 | 713472a | the base, changes 1 and 2; missed the die-area goal |
| 1.1 | 69ef8c6 | ba6f6db | the base on the 3.85 mm2 strip, changes 1 and 2, route overflow check |
| 1.2 | 0a4b58c | 4370306 | the spare pool, changes 1 and 2 again, change 3 in metal |
| 1.3 | 5b6ed78 | 1d77f0e | power measurement and goal, cone proofs on the equivalence checker; layouts of 1.2 |
| 1.4 | 4d94ab3 | 8b05ee0 | the designed `clk` distribution, changes 1 to 3 on the new base |
| 1.5 | 4e641a6 | ebd1a9f | the core reset's entry on `clk`, change 1's odd-half hold, `scan_en` timed in `shift`, the base placed by guides, changes 1 to 3 again |
| 1.6 | 04ff65e | 21a31e7 | change 3's repeaters offered by need, its slew miss listed; layouts of 1.5 for the base and changes 1 and 2; 6d4926e, after it, makes `make signoff` run every own check |
| 1.7 | ef239bd | the commit that adds this row | the locked testbench's reset runs from the core's entry into reset, the patches rebased onto it, the port close unit bench, the power-up state of the two ports in the documents; layouts of 1.6 |

The four control mutants that survive sign-off's bench in release 1.7 (16 of 20 caught) are
caught by the unit benches `tests/unit/symbol_count_tb.sv`, `tests/unit/reset_state_tb.sv` and
`tests/unit/port_close_tb.sv`. The RTL was frozen at commit
83bec0f and changed at cfced19 for the core reset's entry; the late changes are patches in `eco/`.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It takes 10 to 15 minutes on 15 cores and runs sign-off's lock, design, bench, mutants and coverage checks, the same
lock, design and bench checks on the patched sources of revisions 2 and 3, change 2's unit bench, sign-off's early check
on each revision's synthesized netlist (`make eco1-early eco2-early eco3-early`), the unit benches
(`tests/run_unit.sh`: bank map, butterfly latency, amplitude, the `SYMBOLS` count across bit 21,
the reset state from registers at one and at random values, the core reset's entry, and the port flops against a delayed reset tree), the model's own checks (`model/check_model.py`), and then the flow through
placement with its checks (`check-place`, `check-floorplan`, `check-regions`, `check-channels`,
`scan-en-timing`),
sign-off's early check on the placed DEF and the equivalence proof of the placed netlist against the
RTL.

| target | what it does |
| --- | --- |
| `make synth` | synthesis at the slow corner into `build/synth/demod.v` |
| `make place` | floorplan, scan swap, placement, chain stitching and `check-place` |
| `make route`, `make gds`, `make final` | clock tree, routing, repair, fill, GDS and the views sign-off reads; `make check-route` holds the global route's overflow to its bound |
| `make eco1`, `make eco2` | the late changes applied to copies of the sources (`eco/apply.sh`) and scripted on the routed layout, change 2 on change 1 |
| `make eco3` | change 3 in metal on change 2's layout, with spare cells |
| `make eco1-early`, `make eco2-early`, `make eco3-early` | synthesis of each revision's patched RTL and sign-off's early check on that netlist |
| `make eco1-equivalence`, `make eco2-equivalence`, `make eco3-equivalence`, `make eco1-checks`, `make eco2-checks`, `make eco3-checks`, `make eco2-unit` | equivalence of each changed netlist with its patched RTL, its own checks, and change 2's unit bench |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists and SDC of `demod`, `demod_eco2` and `demod_eco3` in `build/handoff/` |
| `make signoff` | everything above from a clean checkout, the whole sign-off of all four levels, the power report of the base, and the own checks of each |
| `make check-clocks`, `make clock-tree` | the clock budget of each clock on the routed base at every corner, with the misses that `tb/pending` lists; the `clk` tree by part, level and kind with sign-off's power of each cell, in `build/clock/` |
| `make power-report` | power by cell group, repeater trees with the worst setup path through their roots, and SRAM port accesses, in `build/power/`, from the sign-off folder `POWER_SIGNOFF_DIR` (default `build/signoff/demod`) and the stage databases in `POWER_RESULTS` (default the flow's results); it fails unless the groups add up to sign-off's `power_mw` |
| `make equivalence`, `make early` | equivalence of the placed netlist, sign-off's early check |
| `make scan-en-timing` | checks on the placed base that every pin `scan_en` reaches has a setup and a hold path in some sign-off mode |
| `make picture`, `make routed-picture` | layout pictures |

`build/` holds every result and is never committed. A stage is redone when the content of its
inputs changes.

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS
counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in
`$PDK_ROOT`, Verilator, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which gives their versions and
the step each one runs.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` lists it |
| `tb/`, `tests/` | the top-level bench, the SRAM model, unit benches, the four-state and scan checks, and the cases the model generates (`tests/cases/`) |
| `model/` | the bit-exact reference model and its checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `scripts/` | the layout flow's settings and hooks, and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of the four levels and the locked limits |
| `eco/` | the patches of the three late changes and the make rules that apply and run them |
| `designs/` | the design descriptions of the three revisions |
| `doc/` | [specification](doc/plan.rst), [ports and registers](doc/interface.rst), [integration notes](doc/integration.rst), [review table](doc/design_review.rst) |
| `runs/` | the run table and a record of each run that decided something |
