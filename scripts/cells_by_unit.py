#!/usr/bin/env python3
# Cell count by unit
import collections
import re
import sys

netlist, report = sys.argv[1], sys.argv[2]
instance = re.compile(r"^\s*(sky130_\w+)\s+\\?(\S+)\s*\(")

# Count instances by the top-level instance that holds them
counts = collections.Counter()
macros = collections.Counter()
with open(netlist) as source:
    for line in source:
        match = instance.match(line)
        if not match:
            continue
        cell, name = match.groups()
        parts = name.split(".")
        if len(parts) == 1:
            unit = "demod (top level)"
        elif parts[0].startswith("g_") and len(parts) > 2:
            unit = ".".join(parts[:2])
        else:
            unit = parts[0]
        if cell.startswith("sky130_sram"):
            macros[unit] += 1
        else:
            counts[unit] += 1

if not counts:
    sys.exit(f"cells_by_unit: no cell instances found in {netlist}")

# Write the table, largest unit first
width = max(len(unit) for unit in counts)
with open(report, "w") as target:
    target.write(f"{'unit':<{width}}  {'cells':>7}  macros\n")
    for unit, count in counts.most_common():
        target.write(f"{unit:<{width}}  {count:>7}  {macros[unit] or ''}\n")
    target.write(f"{'total':<{width}}  {sum(counts.values()):>7}  {sum(macros.values())}\n")
print(f"cells_by_unit: {sum(counts.values())} cells and {sum(macros.values())} macros in {len(counts)} units")
