# Brambling-DEMOD

Brambling-DEMOD is the AM demodulator of a broadcast-monitoring receiver that follows 32 hybrid
AM IBOC (NRSC-5) stations at once. It takes one station's OFDM symbol at a time from the
channelizer (16-bit I and Q on valid/ready), removes the AM host by four passes of
decision-directed regeneration, slices the 64-QAM and QPSK subcarriers, tracks each station's
channel estimates, and sends 4-bit LLRs to the FEC decoder. A 32-bit AHB-Lite port on its own
50 MHz clock carries control and status. The block is one flat level in sky130hd at 89.30 MHz,
with ten 512x32 SRAMs and about 35,000 placed cells.

![Routed layout](runs/demod-routed.png)

The routed base layout on the 3.5:1 strip: the four working banks sit in columns 1 and 2, the six
estimate banks in columns 3 to 5, and the logic in the central and vertical channels (picture from
`make routed-picture`).

## Targets and results

Release 1.0 is tagged `v1.0`. Every figure below comes from one `make signoff` run from a clean
checkout of commit 2efd983, the release run (record [release run](runs/2026-12-22-release.rst)):
it built the base, both late changes and their proofs, ran the whole sign-off of each level and
the project's own checks. The commit that carries the tag adds only documents to that commit:
this README, the run records and the integration notes. Timing and power that involve the SRAMs
rest on their typical-only view with a 10% derate, so they are estimates. The changes are described in the records
[change 1](runs/2026-12-22-eco1.rst) and [change 2](runs/2026-12-22-eco2.rst).

| target | required | base `demod` | `demod_eco1` | delivered `demod_eco2` |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | **SIGNOFF OPEN**, 28 checks passed, die area open | **SIGNOFF OPEN**, 29 passed, die area open | **SIGNOFF OPEN**, 29 passed, die area open |
| core clock at ss, 1.60 V, 100 C with 5% OCV | 89.30 MHz (11.198 ns), setup met | +0.161 ns (func), +4.042 ns (shift) | +0.121 ns (func), +4.042 ns (shift) | +0.125 ns (func), +3.212 ns (shift) |
| hold at ff, also at ss and tt | 50 ps uncertainty, met | +0.129 ns at ff, +0.246 ns at tt, +0.439 ns at ss | +0.022 ns at ff, +0.093 ns at tt, +0.337 ns at ss | +0.023 ns at ff, +0.093 ns at tt, +0.338 ns at ss |
| fabric clock, asynchronous | 50 MHz, 0.6 ns uncertainty | met; 765 crossings listed and checked | met; 765 crossings | met; 837 crossings |
| scan shift | full scan, 20 MHz | 8 chains, every chain flushed | 8 chains, every chain flushed | 8 chains, every chain flushed |
| port budgets | 4.5 ns in, 5.0 ns out, 9 ns AHB-Lite | met; port register skew 0.264 ns | met; 0.254 ns | met; 0.254 ns |
| die area | at most 3,850,000 um2 | **4,134,767 um2, missed** (die 3,790.86 x 1,090.72 um) | same outline | same outline |
| outline | 3.5:1 strip | core 3,779.82 x 1,079.84 um (3.50:1) | same | same |
| starting utilization | 45% | **27.0% at placement, missed** | | |
| pin sides, routing layers | samples south, LLRs north, the rest west; signals met1 to met4 | met | met | met |
| static IR drop | 3% a rail, 5 mW a SRAM | 0.53% (9.5 mV) | 0.53% | 0.53% |
| butterfly read to write-back | at most 8 cycles | 7 cycles for all 16,128 pairs (unit bench) | unchanged RTL | unchanged RTL |
| one channel-symbol | at most 8,100 cycles | `bench_symbol_cycles` 6,704 | 6,704 | 6,704 |
| size | about 37,000 placed cells | 22,858 synthesized, 34,986 placed | 23,077 synthesized, 35,208 placed | 23,115 synthesized, 35,348 placed |
| late changes | at most 250 cells added or moved each | | change 1: 245 added, 2 moved (247) | change 2: 142 added, none moved |
| equivalence | proved | sign-off equiv and rtl | eqcheck, sign-off equiv and rtl | eqcheck, sign-off equiv and rtl |
| frozen start | placement, clock tree, pins and outline kept | | passed | passed |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 router markers, 0 antenna | same | same |
| power | reported | 92.50 mW on the workload, 63.92 mW of it the SRAMs' 5 mW each | 92.50 mW | 92.57 mW |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.8% of lines, 99.3% of branches; 30 of 30, 17 of 20 | 99.8%, 99.3%; 30 of 30, 17 of 20 | 99.8%, 99.3%; 30 of 30, 17 of 20 |
| clock tree | reported | clk 4.09 ns at ss, register skew 0.49 ns (sign-off); own report 0.60 ns over registers, 0.66 ns with the SRAM pins | clk 4.10 ns, skew 0.59 ns; own report 0.63 ns over registers, 0.79 ns with the SRAM pins | clk 4.11 ns, skew 0.59 ns; own report 0.63 ns, 0.78 ns |

## Status

Release 1.0 is marked by the tag `v1.0`. No level is signed off: the release run gives
**SIGNOFF OPEN** on `demod`, `demod_eco1` and `demod_eco2`, and the only open items are the misses
in [tb/pending](tb/pending), the only pending list, with their figures and causes.

- Die area: 4,134,767 um2 against 3,850,000 um2. The die shrank 25.7% from 5,564,990 um2, but four
  attempts at the 3.85 mm2 strip missed (records [net count](runs/2026-12-22-strip-net-count.rst),
  [attempt 1](runs/2026-12-22-strip-attempt-1.rst), [attempt 2](runs/2026-12-22-strip-attempt-2.rst),
  [attempt 3](runs/2026-12-22-strip-attempt-3.rst), [attempt 4](runs/2026-12-23-strip-attempt-4.rst)).
  The logic of the working banks must stand beside two macro columns, and at the height that
  3.85 mm2 allows the central channel there has too few horizontal tracks for its wires: at a
  167 um channel about 1,260 nets must leave the region over column 2 across about 1,170 tracks.
  205 um is the narrowest channel that routed.
- Utilization: 27.0% of the free core area against the 45% starting target, for the same cause and
  because the netlist is half the planned size.

Both late changes meet their 250-cell budgets. Change 1 now writes a skipped or held half through
the estimate banks' byte mask and takes its limit in the slicer's units, and its router script
places new cells at the median of their pins and beside their own clock gate's registers; it fell
from 768 to 247 cells. Both changed netlists are proved equal to their patched RTL by eqcheck,
and their four-state, scan and clock checks pass. Hold at ff is thinner on the revisions (+0.022
ns) than on the base (+0.129 ns), since the changes' routed repair keeps no hold margin.

Closed: the strip floorplan and its clock tree, the routed repair, both late changes as patches
and as scripts on the routed layout within their budgets, their benches, the hand-off views (`make
handoff`), the second floorplan review (S1 to S10 in [the review table](doc/design_review.rst)),
and release 1.0. Open: the two misses above and the model's limits R8 to R12 in the review table.

The RTL is frozen at commit 83bec0f. The one-bus-a-bank-port RTL of attempt 2 gave no gain at
global route and joins the history at commit eb6c07d without its changes.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about ten minutes on 15 cores and runs sign-off's lock, design, bench, mutants and coverage checks, the same
lock, design and bench checks on the delivered revision's patched sources, sign-off's early check
on each revision's synthesized netlist (`make eco1-early eco2-early`), the unit benches
(`tests/run_unit.sh`), the model's own checks (`model/check_model.py`), and then the flow through
placement with its checks (`check-place`, `check-floorplan`, `check-regions`, `check-channels`),
sign-off's early check on the placed DEF and the equivalence proof of the placed netlist against the
RTL.

| target | what it does |
| --- | --- |
| `make synth` | synthesis at the slow corner into `build/synth/demod.v` |
| `make place` | floorplan, scan swap, placement, chain stitching and `check-place` |
| `make route`, `make gds`, `make final` | clock tree, routing, repair, fill, GDS and the views sign-off reads |
| `make eco1`, `make eco2` | the late changes applied to copies of the sources (`eco/apply.sh`) and scripted on the routed layout, change 2 on change 1 |
| `make eco1-early`, `make eco2-early` | synthesis of each revision's patched RTL and sign-off's early check on that netlist |
| `make eco1-equivalence`, `make eco2-equivalence`, `make eco1-checks`, `make eco2-checks` | equivalence of each changed netlist with its patched RTL, and its own checks |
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
