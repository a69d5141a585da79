#!/usr/bin/env python3
# Check of the hand-off views

import argparse
import hashlib
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DESIGN = "demod"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
CLOCKS = {"clk", "hclk"}
SUPPLIES = {"VDD", "VSS"}

# Ports timed on hclk
HCLK_PORTS = re.compile(r"h[a-z]+(\[\d+\])?|scan_(in|out)\[7\]")

# Ports whose arcs in the functional model differ from a setup and hold check, or a clock to
# output, on the port's own clock
SPECIAL_ARCS = {
    "scan_en": set(),                       # held at 0 by case analysis
    "test_mode": set(),                     # held at 0 by case analysis
    "htrans[0]": set(),                     # not read by the block
    "rst_n": {("clk", "setup_rising")},     # asynchronous, bounded by a maximum delay with no hold
}

# Masters that have no Liberty cell and stand as black boxes in the supply netlist
PHYSICAL_MASTERS = {"sky130_fd_sc_hd__tapvpwrvgnd_1"}

# sky130 metals with their pin and drawing datatypes
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

failures = []


def report(ok, message):
    print(f"check_handoff: {'ok  ' if ok else 'FAIL'} {message}", flush=True)
    if not ok:
        failures.append(message)


# Views of the layout
def def_die(def_path):
    dbu = None
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                x0, y0, x1, y1 = numbers[0], numbers[1], numbers[-2], numbers[-1]
                return (x1 - x0) / dbu, (y1 - y0) / dbu
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"no DIEAREA in {def_path}")


def read_lef(lef_path):
    text = lef_path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pins = set(re.findall(r"^\s*PIN (\S+)", text, re.M))
    if not macro or not size:
        raise ValueError(f"no MACRO or SIZE in {lef_path}")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def read_netlist(netlist, cell_lib, sram_lib):
    script = f"""
read_liberty {cell_lib}
read_liberty {sram_lib}
read_verilog {netlist}
link_design {DESIGN}
foreach port [get_ports *] {{
  puts "port [get_full_name $port] [get_property $port direction]"
}}
puts "cells [llength [get_cells *]]"
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as tcl:
        tcl.write(script)
        tcl.flush()
        run = subprocess.run(["sta", "-no_init", "-exit", tcl.name], capture_output=True, text=True, timeout=600)
    output = run.stdout + run.stderr
    ports = dict(re.findall(r"^port (\S+) (\w+)$", output, re.M))
    cells = re.search(r"^cells (\d+)$", output, re.M)
    boxes = set(re.findall(r"module (\S+) not found", output))
    errors = [line for line in output.splitlines() if line.startswith("Error")]
    if run.returncode != 0 or not cells or errors:
        raise ValueError(f"{netlist} did not link: {errors[:3] or output[-300:]}")
    return ports, int(cells.group(1)), boxes


# Liberty reading
def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:]|[^\s{}();:,"]+', text)
    position = 0

    def group_body():
        nonlocal position
        body = {"attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return body
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                body["attrs"][token] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif tokens[position + 1] == "(":
                end = tokens.index(")", position)
                args = [arg.strip('"') for arg in tokens[position + 2:end]]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group_body()
                    child.update(kind=token, args=args)
                    body["groups"].append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    body["attrs"][token] = args
                    position += 1
                else:
                    body["attrs"][token] = args
            else:
                position += 1
        return body

    top = group_body()
    return top["groups"][0]


def liberty_pins(library):
    cell = next(group for group in library["groups"] if group["kind"] == "cell")
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["args"][0]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    member["attrs"].setdefault("direction", group["attrs"].get("direction"))
                    pins[member["args"][0]] = member
    return cell, pins


def table_values(group, kinds):
    values = []
    for table in group["groups"]:
        if table["kind"] in kinds:
            numbers = table["attrs"].get("values", [])
            values.extend(float(number) for row in numbers for number in row.split(","))
    return values


def clock_to_output(pin):
    # Take the late arcs, which have no sdf_cond, at their fastest entry
    late = [arc for arc in pin["groups"] if arc["kind"] == "timing"
            and arc["attrs"].get("timing_type") == "rising_edge" and "sdf_cond" not in arc["attrs"]]
    values = [min(table_values(arc, ("cell_rise",)) + table_values(arc, ("cell_fall",))) for arc in late]
    return max(values) if values else None


def clock_tree(pin, timing_type):
    # Arrival at the registers for a rising edge at the pin with the table's least slew
    for arc in pin["groups"]:
        if arc["kind"] == "timing" and arc["attrs"].get("timing_type") == timing_type:
            return table_values(arc, ("cell_rise",))[0]
    return None


def check_liberty(path, ports):
    library = liberty_groups(path)
    cell, pins = liberty_pins(library)
    report(cell["args"][0] == DESIGN, f"{path.name}: cell {cell['args'][0]}")
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    report(not missing and not extra, f"{path.name}: {len(pins)} pins, missing {missing[:5]}, extra {extra[:5]}")
    delays = {}
    clocks = {name for name, pin in pins.items() if pin["attrs"].get("clock") == "true"}
    report(clocks == CLOCKS, f"{path.name}: clocks {sorted(clocks)}")
    wrong = []
    for name, pin in sorted(pins.items()):
        if name in CLOCKS:
            continue
        arcs = {(arc["attrs"].get("related_pin"), arc["attrs"].get("timing_type"))
                for arc in pin["groups"] if arc["kind"] == "timing"}
        clock = "hclk" if HCLK_PORTS.fullmatch(name) else "clk"
        if pin["attrs"].get("direction") == "output":
            delays[name] = clock_to_output(pin)
            expected = {(clock, "rising_edge")}
        else:
            expected = {(clock, "setup_rising"), (clock, "hold_rising")}
        expected = SPECIAL_ARCS.get(name, expected)
        if arcs != expected:
            wrong.append(f"{name} {sorted(map(str, arcs))}")
    report(not wrong, f"{path.name}: {len(wrong)} ports with other arcs than expected {wrong[:4]}")
    latency = {clock: (clock_tree(pins[clock], "min_clock_tree_path"), clock_tree(pins[clock], "max_clock_tree_path"))
               for clock in sorted(CLOCKS) if clock in pins}
    return delays, latency


# SPEF totals
def spef_total(path):
    total = 0.0
    nets = 0
    unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
            elif line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
    if unit is None:
        raise ValueError(f"no *C_UNIT in {path}")
    return nets, total, unit


# GDS pins and outline
def check_gds(gds_path, die):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    report(top.name == DESIGN, f"{gds_path.name}: top cell {top.name}")
    box = top.dbbox()
    report(abs(box.width() - die[0]) < 0.01 and abs(box.height() - die[1]) < 0.01,
           f"{gds_path.name}: extent {box.width():.2f} x {box.height():.2f} um")
    uncovered = 0
    pin_shapes = 0
    for number in METAL_LAYERS.values():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        drawing_layer = layout.find_layer(number, DRAWING_DATATYPE)
        if pin_layer is None:
            continue
        pins = db.Region(top.shapes(pin_layer))
        drawn = db.Region(top.begin_shapes_rec(drawing_layer)) if drawing_layer is not None else db.Region()
        pin_shapes += pins.count()
        uncovered += (pins - drawn).count()
    report(pin_shapes > 0 and uncovered == 0, f"{gds_path.name}: {pin_shapes} pin shapes, {uncovered} not on the drawing datatype")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="folder of one level's views")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--cell-lib", type=Path, required=True)
    parser.add_argument("--sram-lib", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    args = parser.parse_args()
    views = args.views

    # Netlists
    ports = {}
    try:
        ports, cells, boxes = read_netlist(views / f"{DESIGN}.v", args.cell_lib, args.sram_lib)
        report(not boxes, f"{DESIGN}.v: {len(ports)} ports, {cells} cells, black boxes {sorted(boxes)}")
        supply_ports, supply_cells, supply_boxes = read_netlist(views / f"{DESIGN}_supply.v", args.cell_lib, args.sram_lib)
        report(set(supply_ports) == set(ports) | SUPPLIES and supply_boxes <= PHYSICAL_MASTERS,
               f"{DESIGN}_supply.v: {len(supply_ports)} ports, {supply_cells} cells, black boxes {sorted(supply_boxes)}")
    except ValueError as error:
        report(False, str(error))

    # Abstract against the netlist and the DEF
    die = def_die(args.def_file)
    macro, size, lef_pins = read_lef(views / f"{DESIGN}.lef")
    report(macro == DESIGN, f"{DESIGN}.lef: macro {macro}")
    missing = sorted(set(ports) - lef_pins)
    extra = sorted(lef_pins - set(ports) - SUPPLIES)
    report(not missing and not extra and SUPPLIES <= lef_pins,
           f"{DESIGN}.lef: {len(lef_pins)} pins, missing {missing[:5]}, extra {extra[:5]}")
    report(abs(size[0] - die[0]) < 0.001 and abs(size[1] - die[1]) < 0.001,
           f"{DESIGN}.lef: size {size[0]} x {size[1]} um, DEF die {die[0]} x {die[1]} um")

    # Liberty of each corner
    delays = {}
    for corner in CORNERS:
        delays[corner], latency = check_liberty(views / f"{DESIGN}_func_{corner}.lib", ports)
        for clock, (early, late) in latency.items():
            report(early is not None and late is not None and 0 < early <= late,
                   f"{corner} {clock} insertion for a rising edge, earliest to latest clocked pin: {early} to {late} ns")
    outputs = sorted(delays["ss"])
    timed = [name for name in outputs if all(delays[corner].get(name) is not None for corner in CORNERS)]
    slower = [name for name in timed if not delays["ff"][name] < delays["ss"][name]]
    worst = max(timed, key=lambda name: delays["ss"][name])
    report(len(timed) == len(outputs) and not slower,
           f"clock to output at ff below ss on {len(timed) - len(slower)} of {len(outputs)} outputs; "
           f"{worst} {delays['ss'][worst]:.3f} ns at ss, {delays['tt'][worst]:.3f} at tt, {delays['ff'][worst]:.3f} at ff")

    # Parasitics of each corner
    digests = {}
    totals = {}
    for corner in CORNERS:
        spef = views / f"{DESIGN}_{corner}.spef"
        digests[corner] = hashlib.sha256(spef.read_bytes()).hexdigest()
        totals[corner] = spef_total(spef)
        nets, total, unit = totals[corner]
        print(f"check_handoff: {spef.name}: {nets} nets, {total:.1f} x {unit} in all")
    report(len(set(digests.values())) == len(CORNERS), "SPEF files differ by corner")
    report(totals["ff"][1] < totals["tt"][1] < totals["ss"][1], "SPEF capacitance rises from ff to tt to ss")

    # Constraints as signed off
    for mode in MODES:
        same = (views / f"{DESIGN}_{mode}.sdc").read_bytes() == (args.constraints / f"{mode}.sdc").read_bytes()
        report(same, f"{DESIGN}_{mode}.sdc equals {args.constraints}/{mode}.sdc")

    check_gds(views / f"{DESIGN}.gds", die)

    if failures:
        print(f"check_handoff: FAIL, {len(failures)} of the checks above failed in {views}")
        sys.exit(1)
    print(f"check_handoff: PASS, {views}")


if __name__ == "__main__":
    main()
