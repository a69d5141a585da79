#!/usr/bin/env python3
# Net crossings by column boundary and channel

import argparse
import collections
import re
import sys

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"


def fail(message):
    print(f"net crossings: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return None
    first = name.split(".")[0]
    if first == "g_second":
        return name.split(".")[1]
    return first


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    dbu = float(units.group(1))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    cells = {}
    for record in section.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
        if not match:
            if "UNPLACED" in record:
                fail(f"component {record.split()[1]} is not placed")
            fail(f"unparsed component record: {record[:80]}")
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    if len(cells) != int(section.group(1)):
        fail(f"read {len(cells)} components, the header says {section.group(1)}")

    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    ports = {}
    if section:
        for record in section.group(2).split(";\n"):
            record = record.strip()
            if not record.startswith("-"):
                continue
            name = record.split()[1]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            if place:
                ports[name] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)

    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    for record in section.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        if not record.startswith("- "):
            fail(f"unparsed net record: {record[:80]}")
        name = record.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", record)
    return cells, ports, nets


def macro_geometry(cells):
    width, height = 683.1, 416.54
    macros = []
    for name, (master, x, y, orient) in cells.items():
        if master == SRAM_MASTER:
            if orient in ("W", "E", "FW", "FE"):
                macros.append((name, x, y, x + height, y + width))
            else:
                macros.append((name, x, y, x + width, y + height))
    if len(macros) != 10:
        fail(f"found {len(macros)} SRAMs, expected 10")
    return macros


def boundaries(macros):
    # Split x at the middle of each gap between macro columns
    spans = sorted({(round(m[1], 1), round(m[3], 1)) for m in macros})
    columns = []
    for left, right in spans:
        if columns and left < columns[-1][1]:
            columns[-1] = (columns[-1][0], max(columns[-1][1], right))
        else:
            columns.append((left, right))
    vertical = [(columns[i][1] + columns[i + 1][0]) / 2 for i in range(len(columns) - 1)]

    # Split y at the south and north edges of the central channel
    rows = sorted({(round(m[2], 1), round(m[4], 1)) for m in macros})
    merged = []
    for bottom, top in rows:
        if merged and bottom < merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], top))
        else:
            merged.append((bottom, top))
    horizontal = [row[1] for row in merged[:-1]] + [row[0] for row in merged[1:]]
    return columns, vertical, sorted(horizontal)


def assign_units(cells, nets):
    # Take each unnamed cell's unit from the named cells on its nets, nearest first
    unit = {name: unit_of(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for net, pins in nets.items():
        members = [inst for inst, _ in pins if inst != "PIN" and inst in cells]
        if len(members) > 40:
            continue
        for inst in members:
            neighbours[inst].extend(member for member in members if member != inst)
    for _ in range(6):
        changed = 0
        for name in cells:
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[n] for n in neighbours[name] if unit[n] is not None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if changed == 0:
            break
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top", type=int, default=12, help="unit pairs listed at each boundary")
    parser.add_argument("--out", help="write the tables here too")
    args = parser.parse_args()

    print(f"net crossings: reading {args.def_file}")
    cells, ports, nets = read_def(args.def_file)
    print(f"net crossings: {len(cells)} components, {len(ports)} ports, {len(nets)} nets")
    macros = macro_geometry(cells)
    columns, vertical, horizontal = boundaries(macros)
    if len(columns) < 2 or len(horizontal) != 2:
        fail(f"expected macro columns and two rows, found {len(columns)} columns and {len(horizontal)} row edges")
    print("net crossings: column boundaries at " + ", ".join(f"{x:.1f}" for x in vertical) + " um")
    print("net crossings: central channel from {:.1f} to {:.1f} um".format(*horizontal))
    unit = assign_units(cells, nets)
    for name in cells:
        if cells[name][0] == SRAM_MASTER:
            unit[name] = "sram." + name.replace("\\", "").split(".")[-2]

    east_west = [collections.Counter() for _ in vertical]
    east_west_total = [0 for _ in vertical]
    north_south = [collections.Counter() for _ in horizontal]
    north_south_total = [0 for _ in horizontal]
    skipped = 0
    for net, pins in nets.items():
        points = []
        owners = set()
        for inst, pin in pins:
            if inst == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                owners.add("port")
                continue
            if inst not in cells:
                fail(f"net {net} names the unknown component {inst}")
            master, x, y, _ = cells[inst]
            if master.startswith("sky130_fd_sc_hd__tap") or master.startswith("sky130_fd_sc_hd__fill"):
                continue
            points.append((x, y))
            owners.add(unit[inst] or "unassigned")
        if len(points) < 2:
            skipped += 1
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        pair = " - ".join(sorted(owners)) if len(owners) > 1 else f"{next(iter(owners))} (inside)"
        for index, boundary in enumerate(vertical):
            if min(xs) < boundary < max(xs):
                east_west[index][pair] += 1
                east_west_total[index] += 1
        for index, boundary in enumerate(horizontal):
            if min(ys) < boundary < max(ys):
                north_south[index][pair] += 1
                north_south_total[index] += 1

    lines = []
    lines.append(f"nets read: {len(nets)}, with fewer than two placed pins: {skipped}")
    for index, boundary in enumerate(vertical):
        lines.append("")
        lines.append(f"boundary {index + 1}, between columns {index + 1} and {index + 2} at x = {boundary:.1f} um: "
                     f"{east_west_total[index]} nets")
        for pair, count in east_west[index].most_common(args.top):
            lines.append(f"  {count:6d}  {pair}")
    names = ("south edge of the central channel", "north edge of the central channel")
    for index, boundary in enumerate(horizontal):
        lines.append("")
        lines.append(f"{names[index]} at y = {boundary:.1f} um: {north_south_total[index]} nets")
        for pair, count in north_south[index].most_common(args.top):
            lines.append(f"  {count:6d}  {pair}")
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("net crossings: done")


if __name__ == "__main__":
    main()
