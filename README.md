# Brambling-DEMOD

Brambling-DEMOD is the AM demodulator of a broadcast-monitoring receiver that follows 32 hybrid
AM IBOC (NRSC-5) stations at once. It takes one station's OFDM symbol at a time from the
channelizer (16-bit I and Q on valid/ready), removes the AM host by four passes of
decision-directed regeneration, slices the 64-QAM and QPSK subcarriers, tracks each station's
channel estimates, and sends 4-bit LLRs to the FEC decoder. A 32-bit AHB-Lite port on its own
50 MHz clock carries control and status. The block is one flat level in sky130hd at 89.30 MHz,
with ten 512x32 SRAMs and about 31,000 placed cells.

![Routed layout](runs/demod-routed.png)

The routed layout: the four working banks sit in columns 1 and 2, the six estimate banks in
columns 3 to 5, and the logic in the central channel (picture from `make routed-picture`).

## Targets and results

All figures come from the whole sign-off run of commit 83bec0f (`signoff run signoff/demod.toml
--record`, recorded in `runs/signoff.csv` and [its record](runs/2026-12-22-signoff-pass.rst)) and the
project's own checks on the same build, unless the row says otherwise. Timing and power that involve
the SRAMs rest on their typical-only view with a 10% derate, so they are estimates.

| target | required | measured |
| --- | --- | --- |
| core clock at ss, 1.60 V, 100 C with 5% OCV | 89.30 MHz (11.198 ns), setup met | setup slack +0.915 ns (func), +4.279 ns (shift) |
| hold at ff, also at ss and tt | 50 ps uncertainty, met | +0.136 ns at ff, +0.253 ns at tt, +0.474 ns at ss |
| fabric clock, asynchronous | 50 MHz, 0.6 ns uncertainty | met; 765 crossings listed and checked |
| scan shift | full scan, 20 MHz | 8 chains (7 of 756 to 764 flops on clk, 1 of 83 on hclk), every chain flushed |
| clock gating | throughout | 117 gate cells in the routed netlist |
| port budgets | 4.5 ns in, 5.0 ns out, 9 ns AHB-Lite | sign-off sdc and constrained checks pass; port register skew 0.159 ns |
| outline | 3.5:1 strip | core 4,388.86 x 1,253.92 um (3.50:1), die 4,399.90 x 1,264.80 um |
| starting utilization | 45% | **12.2% at placement, missed** (listed, see Status) |
| pin sides | samples south, LLRs north, AHB-Lite, clocks and scan west | met (`check-floorplan`) |
| routing layers | signals met1 to met4, grid on met4 and met5 | met (sign-off routing check) |
| static IR drop | 3% a rail, 5 mW a SRAM | VDD 0.46%, VSS 0.47% (8.46 mV) |
| butterfly read to write-back | at most 8 cycles | 7 cycles for all 16,128 pairs (unit bench) |
| one channel-symbol | at most 8,100 cycles | `bench_symbol_cycles` 6,704; `symbol_latency` 6,700 |
| size | about 37,000 placed cells | 22,858 synthesized, 31,524 placed (`BUTTERFLIES` = 2) |
| DRC, LVS | clean | 0 markers, LVS clean, 0 router markers, 0 antenna |
| power | reported | 87.10 mW on the workload, 63.93 mW of it the SRAMs' 5 mW each |
| coverage, mutants | 90%, 85% and 70% | 99.8% of lines, 99.3% of branches; 100% of 30, 85% of 20 in control |
| clock tree | reported | clk insertion 4.25 ns at ss, register skew 0.52 ns; macro pins 0.03 ns before the registers on average, 0.57 ns of skew over both at ss ([macro clock record](runs/2026-12-22-macro-clock.rst)) |

## Status

The whole sign-off run of commit 83bec0f gave **SIGNOFF PASS**: 29 checks passed and five had
nothing to judge (frozen, rebuilt, levels, faults, and record, which that run wrote). The limits
have since gained the die-area goal of the block's column, so the same layout is now **not signed
off**. The open items stand in [tb/pending](tb/pending), the only pending list:

- die area: 5,564,990 um2 (die 4,399.90 x 1,264.80 um) against 3,850,000 um2. The central channel
  is 300 um wide for the east-west wires between the butterflies and the equalizer.

- utilization: 12.2% of the free core area against the 45% starting target. The netlist is
  244,000 um2 of cells against the 520,000 um2 planned, and the macros block met1 to met4, so the
  central channel is sized at 300 um by the east-west wire count. The records under `runs/` show
  the floorplans that were tried.

Closed: the specification, the reference model, the full RTL, the bench and unit benches, the
constraints for both modes, the flow from synthesis to GDS, every sign-off check, the four-state
and scan simulations, and the second review's six cases (see [the review table](doc/design_review.rst)).
Open: the miss above, the model's limits R8 to R12 in the review table, and the two
late changes (`demod_eco1`, `demod_eco2`), which are not built yet.

The RTL is frozen at commit 83bec0f. A later RTL change needs a reason from a report, a review or a
failing test. Flat timing across a hierarchy does not apply, because the block is one flat level.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about nine minutes on 15 cores and runs sign-off's lock, design, bench, mutants and coverage checks, the unit benches
(`tests/run_unit.sh`), the model's own checks (`model/check_model.py`), and then the flow through
placement with its checks (`check-place`, `check-floorplan`, `check-regions`, `check-channels`),
sign-off's early check on the placed DEF and the equivalence proof of the placed netlist against the
RTL.

| target | what it does |
| --- | --- |
| `make synth` | synthesis at the slow corner into `build/synth/demod.v` |
| `make place` | floorplan, scan swap, placement, chain stitching and `check-place` |
| `make route`, `make gds`, `make final` | clock tree, routing, repair, fill, GDS and the views sign-off reads |
| `make signoff` | everything above from a clean checkout, the whole sign-off, and the own checks (`xstate`, `scan-check`, `check-clocks`) |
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
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | [specification](doc/plan.rst), [ports and registers](doc/interface.rst), [integration notes](doc/integration.rst), [review table](doc/design_review.rst) |
| `runs/` | the run table and a record of each run that decided something |
