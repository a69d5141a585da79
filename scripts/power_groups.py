#!/usr/bin/env python3
# Power by cell group
import argparse
import collections
import os

from power_tables import (fail, family_of, kind_of, read_clock_groups, read_figures,
                          read_instances, read_macro_allowance, read_stages, say, unit_of)

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
parser.add_argument("--out", required=True)
parser.add_argument("stages", nargs="+", help="stage cell lists in flow order, synthesis first")
arguments = parser.parse_args()

# Read sign-off's figures and tables
report_path = os.path.join(arguments.signoff, "report.json")
figures = read_figures(report_path, ["power_mw", "macro_power_mw", "clock_power_mw",
                                     "sequential_power_mw"])
instances = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
clock_cells, sequential_cells = read_clock_groups(
    os.path.join(arguments.signoff, "power", "clocks.log"), instances)
allowance = read_macro_allowance(arguments.limits)
stages, first_stage, final_masters = read_stages(arguments.stages)
synthesized = {name for name, stage in first_stage.items() if stage == stages[0]}

# Hold the stage lists to the layout that sign-off measured
if set(final_masters) != set(instances):
    extra = sorted(set(instances) - set(final_masters))[:3]
    lacking = sorted(set(final_masters) - set(instances))[:3]
    fail(f"stage {stages[-1]} and the power table hold different instances "
         f"(only in the table: {extra}, only in the stage: {lacking})")
resized = [name for name, (cell, _) in instances.items() if final_masters[name] != cell]
if resized:
    fail(f"{len(resized)} instances have other masters in stage {stages[-1]}, such as {resized[0]}")
say(f"stage {stages[-1]} holds the {len(instances)} instances that sign-off measured")


# Put each instance in exactly one group, the first that takes it
def group_of(name, cell):
    if cell in allowance:
        return "SRAMs", "Liberty power"
    if "__" not in cell:
        fail(f"{name} is a {cell}, which is no kit cell and has no [power.macro_mw] entry")
    if name in clock_cells:
        if name not in synthesized:
            return "clock network", kind_of(name, cell)
        return "clock network", "clock gates" if "dlclkp" in cell else "netlist cells"
    if name.startswith("spare_"):
        return "spares", "flops" if name in sequential_cells else "gates, ties and repeaters"
    family = family_of(cell)
    if family.startswith(("tap", "fill", "decap", "diode")):
        return "rest", {"tapvpwrvgnd": "taps", "diode": "antenna diodes"}.get(family, "fill and decap")
    if name in sequential_cells:
        return "flops", unit_of(name)
    if name not in synthesized:
        return "repair", kind_of(name, cell)
    return "unit logic", unit_of(name)


cells = collections.Counter()
power = collections.Counter()
repair_cells = collections.Counter()
repair_power = collections.Counter()
for name, (cell, total) in instances.items():
    group = group_of(name, cell)
    cells[group] += 1
    power[group] += total * 1e3
    if group[0] == "repair":
        repair_cells[group[1], first_stage[name]] += 1
        repair_power[group[1], first_stage[name]] += total * 1e3
say(f"grouped {len(instances)} instances into {len(cells)} groups")

# Add the per-macro allowance that sign-off counts on top of Liberty power
macro_counts = collections.Counter(cell for cell, _ in instances.values() if cell in allowance)
macro_extra = sum(count * allowance[cell] for cell, count in macro_counts.items())
power["SRAMs", "allowance of the limits"] = macro_extra
cells["SRAMs", "allowance of the limits"] = 0

# Hold the groups to sign-off's own figures
total = sum(power.values())
standard_cells = figures["power_mw"] - figures["macro_power_mw"]
clock_total = sum(instances[name][1] for name in clock_cells) * 1e3
sequential_total = sum(instances[name][1] for name in sequential_cells
                       if instances[name][0] not in allowance) * 1e3
macro_total = sum(power[group] for group in power if group[0] == "SRAMs")
checks = [
    ("groups against power_mw", total, figures["power_mw"]),
    ("SRAMs against macro_power_mw", macro_total, figures["macro_power_mw"]),
    ("clock group against clock_power_mw", clock_total, figures["clock_power_mw"]),
    ("sequential group less SRAMs against sequential_power_mw", sequential_total,
     figures["sequential_power_mw"]),
]
failed = [check for check in checks if abs(check[1] - check[2]) > 1e-4]

# Write the tables, largest group first within each class
order = ["SRAMs", "clock network", "flops", "repair", "unit logic", "spares", "rest"]
lines = [
    f"Power by cell group of {report_path}",
    f"Stages, in flow order: {' '.join(stages)}",
    "",
    f"{'class':<14} {'group':<40} {'cells':>7} {'mW':>9} {'% power':>8} {'% std':>8}",
]


def row(group_class, group, count, milliwatts):
    share = 100 * milliwatts / figures["power_mw"]
    cell_share = f"{100 * milliwatts / standard_cells:8.2f}" if group_class not in ("SRAMs", "total") else f"{'':>8}"
    count_text = str(count) if count else ""
    return f"{group_class:<14} {group:<40} {count_text:>7} {milliwatts:9.3f} {share:8.2f} {cell_share}"


for group_class in order:
    members = sorted((group for group in power if group[0] == group_class),
                     key=lambda group: -power[group])
    for group in members:
        lines.append(row(group_class, group[1], cells[group], power[group]))
    if len(members) > 1:
        lines.append(row(group_class, "all", sum(cells[group] for group in members),
                         sum(power[group] for group in members)))
standard_groups = [group for group in power if group[0] != "SRAMs"]
lines += [
    row("standard cells", "all", sum(cells[group] for group in standard_groups),
        sum(power[group] for group in standard_groups)),
    row("total", "", sum(cells.values()), total),
    "",
    f"Standard-cell power (power_mw less macro_power_mw) is {standard_cells:.3f} mW, and '% std' is "
    "the share of it.",
    "",
    "Repair cells by kind and the first stage that holds them",
    "",
    f"{'kind':<40} {'stage':<20} {'cells':>7} {'mW':>9} {'% std':>8}",
]
for kind, stage in sorted(repair_power, key=lambda key: -repair_power[key]):
    milliwatts = repair_power[kind, stage]
    lines.append(f"{kind:<40} {stage:<20} {repair_cells[kind, stage]:>7} {milliwatts:9.3f} "
                 f"{100 * milliwatts / standard_cells:8.2f}")
lines += ["", "Checks against sign-off's figures", ""]
for name, measured, expected in checks:
    verdict = "FAIL" if (name, measured, expected) in failed else "pass"
    lines.append(f"{verdict}  {name}: {measured:.6f} mW against {expected:.6f} mW")

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    fail(f"{len(failed)} of {len(checks)} sums differ from sign-off's figures by over 0.1 uW")
say(f"the groups add up to power_mw {figures['power_mw']:.3f} mW; wrote {arguments.out}")
