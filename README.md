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

FIGURES_TABLE

## Status

STATUS_TEXT

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, mutants and coverage checks, the unit benches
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
