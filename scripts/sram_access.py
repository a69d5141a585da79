#!/usr/bin/env python3
# SRAM port access rate on the workload
import argparse
import os
import re

from power_tables import (fail, open_input, read_activity, read_figures, read_instances,
                          read_macro_allowance, say)

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw], which names the macros")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Accesses that one symbol needs, from the specification's sections Cycle budget, Memory maps,
# Host estimator and Equalizer, slicer and LLRs
TRANSFORM = 8 * 8 * 64
RESIDUALS = 270
BINS = 256
DIGITAL_BINS = 162
PASSES = 4
WORK_BANKS = 4
work_reads = {
    "transforms": TRANSFORM * WORK_BANKS,
    "host estimator, receive samples": RESIDUALS * PASSES,
    "host estimator, digital replica (passes 1 to 3)": RESIDUALS * (PASSES - 1),
    "equalizer, spectrum and host spectrum": 2 * DIGITAL_BINS * PASSES,
}
work_writes = {
    "transforms": TRANSFORM * WORK_BANKS,
    "host replica": BINS * PASSES,
    "re-encoded replica (passes 0 to 2)": BINS * (PASSES - 1),
    "receive samples": RESIDUALS,
}
# The equalizer reads the estimate word of every digital bin, and the host estimator reads 14
# history samples a pass, one a cycle.
estimate_reads = {"equalizer, estimates": DIGITAL_BINS * PASSES, "host estimator, history": 14 * PASSES}
estimate_writes = {"tracker, estimates": 81, "host estimator, history": 15}
ESTIMATE_BANKS = 6
INITIAL_WORDS = 512

# Read the figures, the macros and the activity
figures = read_figures(os.path.join(arguments.signoff, "report.json"),
                       ["bench_symbol_cycles", "period_clk_ns", "workload_ns"])
macros = read_macro_allowance(arguments.limits)
instances = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
banks = sorted(name for name, (cell, _) in instances.items() if cell in macros)
if not banks:
    fail("the power table holds none of the macros that the limits name")

# Count the symbols that left during the workload run, and its initializations
bench_log = os.path.join(arguments.signoff, "activity", "run.log")
with open_input(bench_log) as source:
    log = source.read()
symbols = len(re.findall(r"workload: symbol \d+ out", log))
initializations = len(re.findall(r"workload: initialized \d+ cycles after rst_n", log))
if symbols == 0 or initializations == 0:
    fail(f"{bench_log} reports {symbols} symbols out and {initializations} initializations")
symbol_cycles = figures["bench_symbol_cycles"]
run_cycles = figures["workload_ns"] / figures["period_clk_ns"]
say(f"{len(banks)} macros, {symbols} symbols and {initializations} initializations in "
    f"{run_cycles:.0f} cycles, symbol_cycles {symbol_cycles:.0f}")

# Turn each chip select's share of time low into accesses
rows = []
for bank in banks:
    for pin, port in (("csb0", "write"), ("csb1", "read")):
        key = f"{bank}.{pin}"
        if key not in activity:
            fail(f"the activity has no entry for {key}")
        toggles, duty = activity[key]
        active = 1.0 - duty
        rows.append((bank, port, toggles, active, active * symbol_cycles, active * run_cycles / symbols))


def need_of(bank, port):
    if "work" in bank:
        return sum((work_writes if port == "write" else work_reads).values()) / WORK_BANKS
    return None


lines = [
    f"SRAM port accesses on the workload of {arguments.signoff}",
    "",
    f"The workload ran {run_cycles:.0f} clk cycles and {symbols} symbols left, one every "
    f"{run_cycles / symbols:.0f} cycles on average. symbol_cycles is {symbol_cycles:.0f}.",
    "A port is active while its chip select is low (share = 1 - duty). 'at symbol_cycles' is that share",
    "times symbol_cycles, and 'per symbol out' is the run's accesses over the symbols that left.",
    "",
    f"{'macro':<30} {'port':<6} {'toggles/s':>10} {'active':>7} {'at symbol_cycles':>16} "
    f"{'per symbol out':>14} {'need':>8} {'out/need':>8}",
]
for bank, port, toggles, active, at_symbol, per_symbol in rows:
    need = need_of(bank, port)
    need_text = f"{need:8.1f}" if need else f"{'':>8}"
    ratio_text = f"{per_symbol / need:8.3f}" if need else f"{'':>8}"
    lines.append(f"{bank:<30} {port:<6} {toggles:10.4g} {active:7.4f} {at_symbol:16.1f} "
                 f"{per_symbol:14.1f} {need_text} {ratio_text}")

# Add up the estimate banks, whose words a slot spreads over all six
estimate_rows = [row for row in rows if "work" not in row[0]]
lines += [
    "",
    "Estimate banks together, per symbol",
    "",
    f"{'port':<6} {'at symbol_cycles':>16} {'per symbol out':>14} {'need':>8} {'with init':>9} {'out/need':>8}",
]
initial = initializations * INITIAL_WORDS * ESTIMATE_BANKS / symbols
for port, need, run_need in (("write", sum(estimate_writes.values()), sum(estimate_writes.values()) + initial),
                             ("read", sum(estimate_reads.values()), sum(estimate_reads.values()))):
    at_symbol = sum(row[4] for row in estimate_rows if row[1] == port)
    per_symbol = sum(row[5] for row in estimate_rows if row[1] == port)
    lines.append(f"{port:<6} {at_symbol:16.1f} {per_symbol:14.1f} {need:8.1f} {run_need:9.1f} "
                 f"{per_symbol / run_need:8.3f}")
lines += ["", "Needs per symbol, all banks of the kind", ""]
for title, needs in (("working reads", work_reads), ("working writes", work_writes),
                     ("estimate reads", estimate_reads), ("estimate writes", estimate_writes)):
    for item, count in needs.items():
        lines.append(f"{title:<16} {item:<50} {count:>6}")
lines.append(f"'with init' adds the {INITIAL_WORDS} words a bank written after each of the run's "
             f"{initializations} core resets, shared over its {symbols} symbols.")

with open(arguments.out, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
say(f"wrote {arguments.out}")
