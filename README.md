# Brambling-DEMOD

Brambling-DEMOD is the AM demodulator of a broadcast-monitoring receiver that follows 32 hybrid
AM IBOC (NRSC-5) stations at once. It takes one station's OFDM symbol at a time from the
channelizer (16-bit I and Q on valid/ready), removes the AM host by four passes of
decision-directed regeneration, slices the 64-QAM and QPSK subcarriers, tracks each station's
channel estimates, and sends 4-bit LLRs to the FEC decoder. A 32-bit AHB-Lite port on its own
50 MHz clock carries control and status. The block is one flat level in sky130hd at 89.30 MHz,
with ten 512x32 SRAMs and about 33,000 placed cells.

![Routed layout](runs/demod-routed.png)

The routed base layout on the 3.85 mm2 strip at 3.5:1: the four working banks sit in columns 1 and
2, the six estimate banks in columns 3 to 5 (column 3 mirrored), and the logic in the central and
vertical channels (picture from `make routed-picture`).

## Targets and results

Release 1.1 is tagged `v1.1`. Sign-off gives **SIGNOFF PASS** on all three levels, but the design
is **not signed off**: the 45% starting utilization, which the project's floorplan check judges, is
missed and stays open. Every figure below comes
from one `make signoff` run from a clean checkout of commit 69ef8c6, the release run (record
[release run 1.1](runs/2026-12-23-release.rst)): it built the base, both late changes and their
proofs, ran the whole sign-off of each level and the project's own checks. Its figures equal those
recorded in [runs/signoff.csv](runs/signoff.csv). A repeat run of `make signoff` from a clean
checkout of commit 6b30320, which adds unit benches and runs change 2's in `make signoff`, exited 0
with the same verdicts, figures and final DEFs (same record). The commit that carries the tag adds only
documents to that commit: this README, the run records and the specification's results. Timing and power that involve the SRAMs rest on their typical-only view with a
10% derate, so they are estimates. The 3.85 mm2 floorplan is described in the record
[strip attempt 4](runs/2026-12-23-strip-attempt-4.rst), and the changes in the records
[change 1](runs/2026-12-22-eco1.rst) and [change 2](runs/2026-12-22-eco2.rst).

| target | required | base `demod` | `demod_eco1` | delivered `demod_eco2` |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed | **SIGNOFF PASS**, 31 passed | **SIGNOFF PASS**, 31 passed |
| core clock at ss, 1.60 V, 100 C with 5% OCV | 89.30 MHz (11.198 ns), setup met | +0.077 ns (func), +3.360 ns (shift) | +0.074 ns (func), +3.356 ns (shift) | +0.065 ns (func), +2.724 ns (shift) |
| hold at ff, also at ss and tt | 50 ps uncertainty, met | +0.124 ns at ff, +0.201 ns at tt, +0.446 ns at ss | +0.075 ns at ff, +0.201 ns at tt, +0.445 ns at ss | +0.077 ns at ff, +0.201 ns at tt, +0.445 ns at ss |
| fabric clock, asynchronous | 50 MHz, 0.6 ns uncertainty | met; 765 crossings listed and checked | met; 765 crossings | met; 837 crossings |
| scan shift | full scan, 20 MHz | 8 chains, every chain flushed | 8 chains, every chain flushed | 8 chains, every chain flushed |
| port budgets | 4.5 ns in, 5.0 ns out, 9 ns AHB-Lite | met; port register skew 0.252 ns | met; 0.238 ns | met; 0.242 ns |
| die area | at most 3,850,000 um2 | 3,849,989 um2 (die 3,657.46 x 1,052.64 um) | same outline | same outline |
| outline | 3.5:1 strip | core 3,646.42 x 1,041.76 um (3.50:1) | same | same |
| starting utilization | 45% | **34.2% at placement, missed** | | |
| pin sides, routing layers | samples south, LLRs north, the rest west; signals met1 to met4 | met | met | met |
| static IR drop | 3% a rail, 5 mW a SRAM | 0.46% (8.3 mV) | 0.46% | 0.46% |
| butterfly read to write-back | at most 8 cycles | 7 cycles for all 16,128 pairs (unit bench) | unchanged RTL | unchanged RTL |
| one channel-symbol | at most 8,100 cycles | `bench_symbol_cycles` 6,704 | 6,704 | 6,704 |
| size | about 37,000 placed cells | 22,858 synthesized, 32,596 placed | 23,077 synthesized, 32,810 placed | 23,115 synthesized, 32,951 placed |
| late changes | at most 250 cells added or moved each | | change 1: 238 added, 2 moved (240) | change 2: 143 added, none moved |
| equivalence | proved | sign-off equiv and rtl | eqcheck, sign-off equiv and rtl | eqcheck, sign-off equiv and rtl |
| frozen start | placement, clock tree, pins and outline kept | | passed | passed |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 router markers, 0 antenna | same | same |
| power | reported | 88.94 mW on the workload, 63.97 mW of it the SRAMs' 5 mW each | 88.89 mW | 88.95 mW |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.8% of lines, 99.3% of branches; 30 of 30, 17 of 20 | 99.8%, 99.3%; 30 of 30, 17 of 20 | 99.8%, 99.3%; 30 of 30, 17 of 20 |
| clock tree | reported | clk 3.74 ns at ss, register skew 0.49 ns (sign-off); own report 0.52 ns over registers, 0.76 ns with the SRAM pins | clk 3.76 ns, skew 0.53 ns; own report 0.54 ns, 0.75 ns | clk 3.77 ns, skew 0.55 ns; own report 0.55 ns, 0.75 ns |

## Status

Release 1.1 is marked by the tag `v1.1`. All three levels, `demod`, `demod_eco1` and `demod_eco2`,
give SIGNOFF PASS in the release run, and every own check passes except one. The design is not
signed off, because the starting utilization, which sign-off does not judge, is missed: the
project's floorplan check reports it as open, and it stands in [tb/pending](tb/pending), the only
pending list, with its figure and cause. Release 1.0 (tag `v1.0`) was the strip outline of 4,134,767 um2, which missed the die-area
goal.

- Utilization: 34.2% of the free core area against the 45% starting target. The netlist is half
  the planned size, and the channels are sized by their wires, so a denser core does not route.
  Four floorplan attempts stand behind the figure, and a fifth built the outlines that meet the
  target (42.0% and 45.1% at placement, with central channels of 142.8 and 137.4 um and vertical
  ones of 23.8 and 19.0 um): their first global routes left 15,278 and 20,934 gcell edges short of
  free tracks, against 1 as built (record [utilization attempt](runs/2026-12-23-utilization.rst),
  runs made with the flow of commit ba6f6db). The hand-off and the release go on from this routed
  database.

The die meets its goal with 11 um2 to spare after four attempts (records
[net count](runs/2026-12-22-strip-net-count.rst), [attempt 1](runs/2026-12-22-strip-attempt-1.rst),
[attempt 2](runs/2026-12-22-strip-attempt-2.rst), [attempt 3](runs/2026-12-22-strip-attempt-3.rst),
[attempt 4](runs/2026-12-23-strip-attempt-4.rst)). At the 167.28 um central channel that the
outline allows, column 3 is mirrored so that one copy of each estimate row's write bus serves two
banks, placement targets a density of 0.65, the repair after the tree keeps 0.6 ns of setup and
repairs slew with a 25% margin, and global routing may end with 151 gcell edges short of free
tracks (`make check-route` fails above 300), which detailed routing clears with no violation.

The three control mutants that survive sign-off's bench (bit 21 of `SYMBOLS`, and the lost reset
of `u_work_ports.write_select` and `u_seq.he_start`) are caught by the unit benches
`tests/unit/symbol_count_tb.sv` and `tests/unit/reset_state_tb.sv`, each seen to fail on a copy of
the RTL with the mutant in it; sign-off's mutant figure, taken on its own bench, stays 17 of 20.

Both late changes meet their 250-cell budgets: change 1 takes 240 and change 2 143. Change 1
writes a skipped or held half through the estimate banks' byte mask and takes its limit in the
slicer's units, and its router script places new cells at the median of their pins and beside
their own clock gate's registers and sizes a weak driver up before it splits a slow net. Both
changed netlists are proved equal to their patched RTL by eqcheck, and their four-state, scan and
clock checks pass. The one case of change 2 that the ports cannot reach, a clearing write and a
rising symbol end in one cycle, has a unit bench on the revision's sources (`make eco2-unit`,
run by CI and by `make signoff`).

Closed: the 3.85 mm2 floorplan and its clock tree, the routed repair, both late changes as
patches and as scripts on the routed layout within their budgets, their benches, the hand-off
views (`make handoff`), the second floorplan review (S1 to S10 in
[the review table](doc/design_review.rst)), release 1.0 and release 1.1. Open: the starting utilization and the
model's limits R8 to R12 in the review table.

The RTL is frozen at commit 83bec0f. The one-bus-a-bank-port RTL of attempt 2 gave no gain at
global route and joins the history at commit eb6c07d without its changes.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about ten minutes on 15 cores and runs sign-off's lock, design, bench, mutants and coverage checks, the same
lock, design and bench checks and change 2's unit bench on the delivered revision's patched sources, sign-off's early check
on each revision's synthesized netlist (`make eco1-early eco2-early`), the unit benches
(`tests/run_unit.sh`: bank map, butterfly latency, amplitude, the `SYMBOLS` count across bit 21 and
the reset state from registers at one and at random values), the model's own checks (`model/check_model.py`), and then the flow through
placement with its checks (`check-place`, `check-floorplan`, `check-regions`, `check-channels`),
sign-off's early check on the placed DEF and the equivalence proof of the placed netlist against the
RTL.

| target | what it does |
| --- | --- |
| `make synth` | synthesis at the slow corner into `build/synth/demod.v` |
| `make place` | floorplan, scan swap, placement, chain stitching and `check-place` |
| `make route`, `make gds`, `make final` | clock tree, routing, repair, fill, GDS and the views sign-off reads; `make check-route` holds the global route's overflow to its bound |
| `make eco1`, `make eco2` | the late changes applied to copies of the sources (`eco/apply.sh`) and scripted on the routed layout, change 2 on change 1 |
| `make eco1-early`, `make eco2-early` | synthesis of each revision's patched RTL and sign-off's early check on that netlist |
| `make eco1-equivalence`, `make eco2-equivalence`, `make eco1-checks`, `make eco2-checks`, `make eco2-unit` | equivalence of each changed netlist with its patched RTL, its own checks, and change 2's unit bench |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists and SDC of `demod` and `demod_eco2` in `build/handoff/` |
| `make signoff` | everything above from a clean checkout, the whole sign-off of all three levels, and the own checks of each |
| `make equivalence`, `make early` | equivalence of the placed netlist, sign-off's early check |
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
| `signoff/` | the sign-off configurations of the three levels and the locked limits |
| `eco/` | the patches of the two late changes and the make rules that apply and run them |
| `designs/` | the design descriptions of the two revisions |
| `doc/` | [specification](doc/plan.rst), [ports and registers](doc/interface.rst), [integration notes](doc/integration.rst), [review table](doc/design_review.rst) |
| `runs/` | the run table and a record of each run that decided something |
