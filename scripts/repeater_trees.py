#!/usr/bin/env python3
# Repeater trees by root driver
import argparse
import collections
import os

from power_tables import (fail, kind_of, open_input, read_activity, read_clock_groups,
                          read_figures, read_instances, read_stages, say, unit_of)

parser = argparse.ArgumentParser()
parser.add_argument("--nets", required=True, help="buffers, inverters and their nets, from repeater_trees.tcl")
parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
parser.add_argument("--top", type=int, default=20)
parser.add_argument("--roots", help="write the costliest root pins here and stop")
parser.add_argument("--paths", help="worst setup paths of those roots, from repeater_paths.tcl")
parser.add_argument("--table", help="every tree, tab-separated")
parser.add_argument("--out", help="the report")
parser.add_argument("stages", nargs="+", help="stage cell lists in flow order, synthesis first")
arguments = parser.parse_args()
if not arguments.roots and not (arguments.paths and arguments.table and arguments.out):
    fail("give --roots, or --paths with --table and --out")


def plain(name):
    return name.replace("\\", "")


def instance_of(pin):
    return plain(pin.rsplit("/", 1)[0])


# Read the tables
instances = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
figures = read_figures(os.path.join(arguments.signoff, "report.json"),
                       ["power_mw", "macro_power_mw", "setup_slack_func_ss_100C_1v60_ns"])
clock_cells, sequential_cells = read_clock_groups(os.path.join(arguments.signoff, "power", "clocks.log"), instances)
activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
stages, first_stage, final_masters = read_stages(arguments.stages)

# Read the buffers, inverters and nets of the layout
buffers = {}
nets = {}
ended = False
with open_input(arguments.nets) as source:
    for number, line in enumerate(source, start=1):
        fields = line.rstrip("\n").split("\t")
        if ended:
            fail(f"{arguments.nets} line {number} follows the END line")
        if fields[0] == "R" and len(fields) == 5:
            buffers[fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "N" and len(fields) == 5:
            length = None if fields[2] == "-" else float(fields[2])
            nets[fields[1]] = (length, fields[3], fields[4].split())
        elif len(fields) == 1 and fields[0].startswith("END "):
            ended = fields[0].split()[1:] == [str(len(buffers)), str(len(nets))]
            if not ended:
                fail(f"{arguments.nets} is cut short: its END line does not match what it holds")
        else:
            fail(f"{arguments.nets} line {number} is not understood: {line.strip()[:80]}")
if not ended:
    fail(f"{arguments.nets} has no END line")
say(f"read {len(buffers)} buffers and inverters on {len(nets)} nets from {arguments.nets}")
if {plain(name) for name in buffers} - set(instances):
    fail(f"{arguments.nets} names buffers that sign-off's power table lacks")
if {plain(name) for name in buffers} - set(final_masters):
    fail(f"{arguments.nets} names buffers that stage {stages[-1]} lacks")

# Keep those that the layout flow added, off the clock network and outside the spare pool
repeaters = {}
for name, entry in buffers.items():
    name_plain = plain(name)
    if first_stage[name_plain] == stages[0] or name_plain in clock_cells or name_plain.startswith("spare_"):
        continue
    repeaters[name] = entry
say(f"{len(repeaters)} of them are repeaters added by the layout flow")

# Walk up from each repeater through repeaters to its root driver
roots = {}


def root_of(name):
    chain = []
    while name not in roots:
        if name in chain:
            fail(f"repeaters {chain[0]} to {name} form a loop")
        chain.append(name)
        net = repeaters[name][1]
        driver = nets[net][1] if net in nets else "-"
        upstream = driver.rsplit("/", 1)[0] if "/" in driver else None
        if upstream in repeaters:
            name = upstream
            continue
        roots[name] = (driver, net)
    for member in chain:
        roots[member] = roots[name]
    return roots[name]


trees = collections.defaultdict(list)
for name in repeaters:
    trees[root_of(name)].append(name)
say(f"{len(repeaters)} repeaters hang on {len(trees)} root pins")


def unit_or_kind(pin):
    if pin.startswith("port:"):
        return "ports"
    inst = instance_of(pin)
    if inst.startswith("spare_"):
        return "spares"
    if first_stage.get(inst) == stages[0]:
        return unit_of(inst)
    return kind_of(inst, final_masters.get(inst, ""))


def counted(counter, limit=3):
    text = ", ".join(f"{key} {count}" for key, count in counter.most_common(limit))
    return text + (f", {len(counter) - limit} more" if len(counter) > limit else "")


# Sum each tree's repeaters, wire and loads
rows = []
for (driver, root_net), members in trees.items():
    member_set = set(members)
    tree_nets = [root_net] + [repeaters[name][2] for name in members]
    wire = 0.0
    unrouted = 0
    loads = []
    for net in tree_nets:
        if net == "-":
            continue
        if net not in nets:
            fail(f"{arguments.nets} lacks net {net} of the tree of {driver}")
        length, _, pins = nets[net]
        if length is None:
            unrouted += 1
        else:
            wire += length
        loads += [pin for pin in pins if pin.rsplit("/", 1)[0] not in member_set]
    milliwatts = sum(instances[plain(name)][1] for name in members) * 1e3
    if driver.startswith("port:"):
        driver_cell, driver_class, root_unit = "port", "input port", "ports"
        toggle_key = driver[5:]
    elif driver == "-":
        driver_cell, driver_class, root_unit = "none", "undriven", "none"
        toggle_key = None
    else:
        root_inst = instance_of(driver)
        master = final_masters.get(root_inst, "?")
        if "__" not in master:
            driver_cell, driver_class = "macro", "macro output"
        else:
            driver_cell = master.split("__")[-1]
            driver_class = "flop output" if root_inst in sequential_cells else \
                "clock network" if root_inst in clock_cells else "gate output"
        root_unit = unit_or_kind(driver)
        toggle_key = f"{root_inst}.{driver.rsplit('/', 1)[1]}"
    toggles = activity.get(toggle_key, (None, None))[0] if toggle_key else None
    kinds = collections.Counter(kind_of(plain(name), repeaters[name][0]) for name in members)
    stage_counts = collections.Counter(first_stage[plain(name)] for name in members)
    units = collections.Counter(unit_or_kind(pin) for pin in loads)
    rows.append({
        "root": driver, "net": root_net, "driver": driver_cell, "class": driver_class,
        "unit": root_unit, "mw": milliwatts,
        "repeaters": len(members), "kinds": counted(kinds), "stages": counted(stage_counts, 4),
        "wire_um": wire, "unrouted": unrouted, "toggles": toggles, "loads": len(loads),
        "units": counted(units),
    })
rows.sort(key=lambda entry: -entry["mw"])
top = rows[:arguments.top]

# Hand the costliest roots to the timing session
if arguments.roots:
    with open(arguments.roots, "w") as target:
        target.write("".join(entry["root"] + "\n" for entry in top if entry["root"] != "-"))
    say(f"wrote the {len(top)} costliest root pins to {arguments.roots}")
    raise SystemExit(0)

# Read their worst setup paths
header = ["root", "startpoint", "endpoint", "slack_ns", "port_path"]
paths = {}
with open_input(arguments.paths) as source:
    if source.readline().rstrip("\n").split("\t") != header:
        fail(f"{arguments.paths} line 1 is not the header {' '.join(header)}")
    for number, line in enumerate(source, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"{arguments.paths} line {number} has {len(fields)} fields, not {len(header)}")
        paths[fields[0]] = fields[1:]
lacking = [entry["root"] for entry in top if entry["root"] not in paths and entry["root"] != "-"]
if "*" not in paths:
    lacking.append("the worst path of the session")
if lacking:
    fail(f"{arguments.paths} has no path for {len(lacking)} of the costliest roots, such as {lacking[0]}")
say(f"read the setup paths of {len(paths)} roots from {arguments.paths}")


def rate(toggles):
    return "n/a" if toggles is None else f"{toggles / 1e6:.2f}"


# Write every tree as a table
columns = ["root", "net", "driver", "class", "unit", "mw", "repeaters", "kinds", "stages", "wire_um",
           "unrouted", "toggles", "loads", "units"]
with open(arguments.table, "w") as target:
    target.write("\t".join(columns) + "\n")
    for entry in rows:
        fields = dict(entry, mw=f"{entry['mw']:.6f}", wire_um=f"{entry['wire_um']:.1f}",
                      toggles="n/a" if entry["toggles"] is None else f"{entry['toggles']:.6g}")
        target.write("\t".join(str(fields[key]) for key in columns) + "\n")

# Sum the trees by the root's unit and kind of driver
standard_cells = figures["power_mw"] - figures["macro_power_mw"]
total = sum(entry["mw"] for entry in rows)
by_root = collections.defaultdict(lambda: [0, 0, 0.0])
for entry in rows:
    summary = by_root[entry["unit"], entry["class"]]
    summary[0] += 1
    summary[1] += entry["repeaters"]
    summary[2] += entry["mw"]
lines = [
    f"Repeater trees of the layout measured in {arguments.signoff}",
    "",
    f"{len(repeaters)} repeaters added by the layout flow hang on {len(rows)} root pins and draw "
    f"{total:.3f} mW, {100 * total / standard_cells:.2f}% of the standard-cell power of "
    f"{standard_cells:.3f} mW. The {len(top)} costliest trees draw {sum(entry['mw'] for entry in top):.3f} mW.",
    "",
    "Repeater power by the root's unit and driver",
    "",
    f"{'root unit':<28} {'driver':<14} {'trees':>6} {'repeaters':>9} {'mW':>8} {'% std':>8}",
]
for (unit, driver_class), (count, members, milliwatts) in sorted(by_root.items(), key=lambda item: -item[1][2]):
    lines.append(f"{unit:<28} {driver_class:<14} {count:>6} {members:>9} {milliwatts:8.3f} "
                 f"{100 * milliwatts / standard_cells:8.2f}")
lines += [
    "",
    f"The {len(top)} costliest trees. Toggle rates are the root pin's, in millions of toggles a second "
    "on the workload.",
    "",
    f"{'rank':>4} {'root pin':<48} {'driver':<12} {'mW':>7} {'rep':>5} {'wire um':>9} "
    f"{'Mtog/s':>7} {'loads':>6}  repeaters by kind; by stage; loads by unit",
]
for rank, entry in enumerate(top, start=1):
    lines.append(f"{rank:>4} {plain(entry['root']):<48} {entry['driver']:<12} {entry['mw']:7.3f} "
                 f"{entry['repeaters']:>5} {entry['wire_um']:9.0f} {rate(entry['toggles']):>7} "
                 f"{entry['loads']:>6}  {entry['kinds']}; {entry['stages']}; {entry['units']}")
worst_start, worst_end, worst_slack, _ = paths["*"]
lines += [
    "",
    "Worst setup path through each root pin at ss_100C_1v60, func constraints, propagated clocks",
    "",
    f"The slacks are the timing session's own and serve to find the path. Its worst setup path "
    f"({worst_start} -> {worst_end}) has {worst_slack} ns, where sign-off gives "
    f"{figures['setup_slack_func_ss_100C_1v60_ns']:.3f} ns for func at ss.",
    "",
    f"{'rank':>4} {'root pin':<48} {'slack ns':>9} {'port':>4}  startpoint -> endpoint",
]
for rank, entry in enumerate(top, start=1):
    start, end, slack, port_path = paths.get(entry["root"], ["-", "-", "undriven", "-"])
    lines.append(f"{rank:>4} {plain(entry['root']):<48} {slack:>9} {port_path:>4}  {start} -> {end}")
missing = [entry for entry in rows if entry["toggles"] is None]
unrouted = [entry for entry in rows if entry["unrouted"]]
lines += [
    "",
    f"Roots without a toggle rate in the activity: {len(missing)}. "
    f"Trees with unrouted nets, whose wire is left out: {len(unrouted)}.",
]
with open(arguments.out, "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
say(f"wrote {arguments.out} and {arguments.table}")
