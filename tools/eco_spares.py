#!/usr/bin/env python3
"""Map a patch onto the nearest free spare cells of its kinds."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"eco_spares: FAIL {message}")
    sys.exit(1)


def read_mapped(path):
    """Return the patch's gates as [(name, master, {pin: net})]."""
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} holds assign statements; a patch port joined straight to another needs no spare")
    gates = []
    for master, name, connections in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections))
        gates.append((name.lstrip("\\"), master, pins))
    return gates


def read_layout(path):
    """Return the free spares {name: (master, x, y)} and every cell's place {name: (x, y)}."""
    spares = {}
    places = {}
    for line in open(path):
        words = line.split()
        if words[0] == "spare":
            spares[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[0] == "cell":
            places[words[1]] = (float(words[2]), float(words[3]))
    return spares, places


def read_points(path):
    """Return the patch ports as {port: (role, instance, pin)}."""
    ports = {}
    for line in open(path):
        words = line.split()
        if words[0] == "point":
            instance, pin = words[1].rsplit("/", 1)
            pin = re.sub(r"\[0\]$", "", pin)
            ports[words[2]] = ("sink", instance, pin)
            if len(words) > 3:
                ports[words[3]] = ("old", instance, pin)
        elif words[0] in ("input", "select"):
            port = words[1] if words[0] == "input" else "select"
            instance, pin = words[-1].rsplit("/", 1)
            ports[port] = ("source", instance, re.sub(r"\[0\]$", "", pin))
    return ports


OUTPUT_PINS = {"X", "Y"}

# Spare kinds that can stand in for a mapped kind: the stand-in's pin for each pin of the mapped
# kind, and the stand-in's other inputs held at a constant. A pin held at 0 stays on the group's
# low tie, where every spare input starts; a pin held at 1 moves to the group's high tie. Each
# entry is proved against the Liberty functions before use.
STAND_INS = {
    "inv_2": [
        ("inv_2", {"A": "A"}, {}),
        ("nor2_2", {"A": "A"}, {"B": 0}),
        ("nand2_2", {"A": "A"}, {"B": 1}),
        ("xor2_2", {"A": "A", "Y": "X"}, {"B": 1}),
    ],
    "nand2_2": [
        ("nand2_2", {"A": "A", "B": "B"}, {}),
        ("a21oi_2", {"A": "A1", "B": "A2"}, {"B1": 0}),
        ("o21ai_2", {"A": "A1", "B": "B1"}, {"A2": 0}),
        ("a22oi_2", {"A": "A1", "B": "A2"}, {"B1": 0, "B2": 0}),
        ("o22ai_2", {"A": "A1", "B": "B1"}, {"A2": 0, "B2": 0}),
    ],
    "nor2_2": [
        ("nor2_2", {"A": "A", "B": "B"}, {}),
        ("a21oi_2", {"A": "A1", "B": "B1"}, {"A2": 1}),
        ("o21ai_2", {"A": "A1", "B": "A2"}, {"B1": 1}),
        ("a22oi_2", {"A": "A1", "B": "B1"}, {"A2": 1, "B2": 1}),
        ("o22ai_2", {"A": "A1", "B": "A2"}, {"B1": 1, "B2": 0}),
    ],
    "a21oi_2": [
        ("a21oi_2", {"A1": "A1", "A2": "A2", "B1": "B1"}, {}),
        ("a22oi_2", {"A1": "A1", "A2": "A2", "B1": "B1"}, {"B2": 1}),
    ],
    "o21ai_2": [
        ("o21ai_2", {"A1": "A1", "A2": "A2", "B1": "B1"}, {}),
        ("o22ai_2", {"A1": "A1", "A2": "A2", "B1": "B1"}, {"B2": 0}),
    ],
}
PREFIX = "sky130_fd_sc_hd__"
# Distance in um that a stand-in costs for each input it has beyond the mapped kind's, so that the
# richer kinds stay for the gates that need them unless they lie nearer by more, and for each pin
# that must reach the high tie
RICHER_UM = 10.0
HIGH_TIE_UM = 10.0


# A mux2 that lands farther than this from its target is built from three nand2 and an inverter of
# its select, shared by every mux2 on that select, which the stand-ins can place nearer: the mux2
# kind has one spare a group, and a mux2 placed hundreds of um away leaves the weak gates of the
# old logic driving the wire there and back (a first layout of change 3 took 14 ns so).
MUX_REACH_UM = 250.0

# Places of patch ports that stand elsewhere than their driver: a tapped net joins the patch where
# its nearest pin lies
PORT_PLACES = {}
# Places of the old logic's pins that move onto the patch, which count with the changed register
# inputs where the patch ends
REWIRED_PLACES = []


def decompose_muxes(gates, names):
    """Return the gates with each named mux2 as nand2(nand2(A1, S), nand2(A0, !S))."""
    result = []
    inverted = {}
    for name, master, pins in gates:
        if name not in names:
            result.append((name, master, pins))
            continue
        select = pins["S"]
        if select not in inverted:
            inverted[select] = f"_mux_sn{len(inverted)}_"
            result.append((f"mux_sn{len(inverted)}", PREFIX + "inv_2", {"A": select, "Y": inverted[select]}))
        result.append((f"{name}_a", PREFIX + "nand2_2", {"A": pins["A1"], "B": select, "Y": f"{name}_na"}))
        result.append((f"{name}_b", PREFIX + "nand2_2", {"A": pins["A0"], "B": inverted[select], "Y": f"{name}_nb"}))
        result.append((f"{name}_c", PREFIX + "nand2_2", {"A": f"{name}_na", "B": f"{name}_nb", "Y": pins["X"]}))
    return result


def check_mux_form(liberty):
    """Prove the three-nand2 form of mux2 against the Liberty functions."""
    sys.path.insert(0, "tools")
    from eco_cone import read_cells, python_expression
    cells = read_cells(liberty)
    mux = python_expression(cells[PREFIX + "mux2_2"][1]["X"])
    nand = python_expression(cells[PREFIX + "nand2_2"][1]["Y"])
    inv = python_expression(cells[PREFIX + "inv_2"][1]["Y"])
    for value in range(8):
        a0, a1, sel = value & 1, (value >> 1) & 1, (value >> 2) & 1
        want = eval(mux, {"MASK": 1}, {"A0": a0, "A1": a1, "S": sel}) & 1
        sn = eval(inv, {"MASK": 1}, {"A": sel}) & 1
        na = eval(nand, {"MASK": 1}, {"A": a1, "B": sel}) & 1
        nb = eval(nand, {"MASK": 1}, {"A": a0, "B": sn}) & 1
        have = eval(nand, {"MASK": 1}, {"A": na, "B": nb}) & 1
        if want != have:
            fail(f"the three-nand2 form of mux2 differs at A0={a0} A1={a1} S={sel}")
    print("eco_spares: the three-nand2 form of mux2 proved against the Liberty functions")


def check_stand_ins(liberty):
    """Prove every stand-in equal to its mapped kind for all input values."""
    sys.path.insert(0, "tools")
    from eco_cone import read_cells, python_expression
    cells = read_cells(liberty)
    for kind, entries in STAND_INS.items():
        sequential, outputs, inputs = cells[PREFIX + kind]
        (output, function), = outputs.items()
        for spare, pins, held in entries:
            _, spare_outputs, spare_inputs = cells[PREFIX + spare]
            (spare_output, spare_function), = spare_outputs.items()
            if pins.get(output, output) != spare_output:
                fail(f"stand-in {spare} for {kind} does not map output {output} onto {spare_output}")
            if sorted([pins.get(pin, pin) for pin in inputs] + list(held)) != sorted(spare_inputs) or \
                    set(pins) - set(inputs) - {output}:
                fail(f"stand-in {spare} for {kind} does not name each of its inputs once")
            for value in range(1 << len(inputs)):
                values = {pin: (value >> i) & 1 for i, pin in enumerate(inputs)}
                spare_values = {pins.get(pin, pin): bit for pin, bit in values.items()}
                spare_values.update(held)
                want = eval(python_expression(function), {"MASK": 1}, values) & 1
                have = eval(python_expression(spare_function), {"MASK": 1}, spare_values) & 1
                if want != have:
                    fail(f"stand-in {spare} for {kind} differs at {values}")
    print(f"eco_spares: {sum(len(entries) for entries in STAND_INS.values())} stand-ins proved against {liberty}")


# A repeater stands only on a kind of strong drive: in layouts of change 3 in selects, nor2_2
# spares standing in for inverters on 100 um nets read 0.886 and 0.900 ns at ss, where the
# estimate had put them within their load
REPEATER_KINDS = {"inv_2", "nand2_2", "buf_4"}


def stand_ins(master, name=None):
    """Return the kinds that can serve a mapped master, with pin map, held pins and extra cost;
    for a repeater of the placement (a gate named p_rep_*), only the kinds of strong drive."""
    kind = master[len(PREFIX):]
    if kind not in STAND_INS:
        return [(master, None, {}, 0.0)]
    result = []
    for spare, pins, held in STAND_INS[kind]:
        if name is not None and name.startswith("p_rep_") and spare not in REPEATER_KINDS:
            continue
        cost = RICHER_UM * len(held) + HIGH_TIE_UM * sum(held.values())
        result.append((PREFIX + spare, pins, held, cost))
    return result


def assign(gates, ports, spares, places, polish=None):
    """Give each gate the nearest free spare of its master, drivers first; polish, if given, then
    moves gates on from there."""
    driven_by = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driven_by[net] = name
    order = []
    placed = set()
    pending = list(gates)
    while pending:
        progress = False
        for gate in list(pending):
            name, master, pins = gate
            inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
            if all(net not in driven_by or driven_by[net] in placed for net in inputs):
                order.append(gate)
                placed.add(name)
                pending.remove(gate)
                progress = True
        if not progress:
            fail("the patch holds a loop")

    def register_place(port):
        _, instance, _ = ports[port]
        if instance not in places:
            fail(f"cell {instance} of the patch port {port} is not in the layout")
        return places[instance]

    # The select's register lies far from the changed registers, but the old logic there reads the
    # select already, so its net passes them: it counts as lying at their mean place
    sinks = [register_place(port) for port, (role, _, _) in ports.items() if role == "sink"] + REWIRED_PLACES
    sink_centre = (sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks))

    def place_of(port):
        if port in PORT_PLACES:
            return PORT_PLACES[port]
        if port == "select":
            return sink_centre
        return register_place(port)

    # Gates that read a net of the old logic (its next state, or a tapped gate output) go first, so
    # that they take the spares nearest the small gates that drive those nets; the rest follow in
    # order from inputs to outputs
    def reads_old_logic(gate):
        return any(net in ports and ports[net][0] == "old" or net.startswith("in_net_")
                   for pin, net in gate[2].items() if pin not in OUTPUT_PINS)
    # Then the gates of the deepest chains, so that the long paths take the spares nearest the
    # registers and the shallow logic the farther ones
    depth_in = {}
    for name, master, pins in order:
        depth_in[name] = 1 + max((depth_in[driven_by[net]] for pin, net in pins.items()
                                  if pin not in OUTPUT_PINS and net in driven_by), default=0)
    readers = {}
    for name, master, pins in order:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append(name)
    depth_out = {}
    for name, master, pins in reversed(order):
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        depth_out[name] = 1 + max((depth_out[reader] for net in outputs for reader in readers.get(net, [])),
                                  default=0)
    rank = {gate[0]: index for index, gate in enumerate(order)}
    order = sorted(order, key=lambda gate: (not reads_old_logic(gate),
                                            -(depth_in[gate[0]] + depth_out[gate[0]]), rank[gate[0]]))

    endpoints = [place_of(port) for port in ports]
    centre = (sum(p[0] for p in endpoints) / len(endpoints), sum(p[1] for p in endpoints) / len(endpoints))
    free = dict(spares)
    chosen = {}
    where = {}
    loads = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    for name, master, pins in order:
        neighbours = []
        for pin, net in pins.items():
            if net in ports:
                neighbours.append(place_of(net))
            elif pin not in OUTPUT_PINS and net in driven_by and driven_by[net] in where:
                neighbours.append(where[driven_by[net]])
            elif pin in OUTPUT_PINS:
                neighbours.extend(where[reader] for reader in readers.get(net, []) if reader in where)
        if not neighbours:
            neighbours = [centre]
        target = (sum(p[0] for p in neighbours) / len(neighbours), sum(p[1] for p in neighbours) / len(neighbours))
        candidates = []
        for kind, pin_map, held, extra in stand_ins(master, name):
            for spare, (spare_kind, x, y) in free.items():
                if spare_kind == kind:
                    distance = abs(x - target[0]) + abs(y - target[1])
                    candidates.append((distance + extra, distance, spare, kind, pin_map, held))
        if not candidates:
            return None, f"no free spare serves {master}"
        _, distance, spare, kind, pin_map, held = min(candidates, key=lambda item: item[:3])
        chosen[name] = (spare, distance, kind, pin_map, held)
        where[name] = free[spare][1:]
        del free[spare]
    improve(gates, chosen, where, free, ports, place_of)
    if polish is not None:
        polish(gates, chosen, where, free, ports, place_of)
        set_distances(gates, chosen, where, ports, place_of)
    return chosen, ""


def improve(gates, chosen, where, free, ports, place_of):
    """Move gates onto other free spares, and swap pairs, while the weighted wire length falls.

    Each patch net weighs by the longest chain of gates through it, so that the deep chains of the
    patch gather on near spares and the shallow ones take the far spares. The length of a net is
    the half perimeter of its pins: the ports' cells and the gates' spares."""
    masters = {name: master for name, master, _ in gates}
    nets = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(name)
    drivers = {net: name for name, _, pins in gates for pin, net in pins.items() if pin in OUTPUT_PINS}
    loads = {}
    for name, _, pins in gates:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
    depth_in = {}
    depth_out = {}

    def level_in(name):
        if name not in depth_in:
            inputs = [net for pin, net in dict((p, n) for _, _, ps in gates if _ == name for p, n in ps.items()).items()
                      if pin not in OUTPUT_PINS]
            depth_in[name] = 1 + max((level_in(drivers[net]) for net in inputs if net in drivers), default=0)
        return depth_in[name]

    def level_out(name):
        if name not in depth_out:
            outputs = [net for _, _, ps in gates if _ == name for p, net in ps.items() if p in OUTPUT_PINS]
            depth_out[name] = 1 + max((level_out(load) for net in outputs for load in loads.get(net, [])), default=0)
        return depth_out[name]

    through = {name: level_in(name) + level_out(name) - 1 for name in masters}
    deepest = max(through.values())
    weights = {net: 1.0 + 9.0 * (max(through[name] for name in names) / deepest) ** 3 for net, names in nets.items()}
    fixed = {net: [place_of(net)] if net in ports else [] for net in nets}

    def length(net, moved=None, place=None):
        points = list(fixed[net]) + [place if name == moved else where[name] for name in nets[net]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return weights[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    def serve(name, kind):
        for spare_kind, pin_map, held, extra in stand_ins(masters[name], name):
            if spare_kind == kind:
                return pin_map, held, extra
        return None

    gate_nets = {name: {net for net in pins.values()} for name, _, pins in gates}
    for _ in range(20):
        gained = 0.0
        for name in masters:
            spare, distance, kind, pin_map, held = chosen[name]
            before = sum(length(net) for net in gate_nets[name]) + serve(name, kind)[2]
            best = None
            for other, (other_kind, x, y) in free.items():
                served = serve(name, other_kind)
                if served is None:
                    continue
                after = sum(length(net, name, (x, y)) for net in gate_nets[name]) + served[2]
                if after < before - 1e-6 and (best is None or after < best[0]):
                    best = (after, other, other_kind, served)
            if best is not None:
                after, other, other_kind, (new_map, new_held, _) = best
                free[spare] = (kind, *where[name])
                where[name] = free.pop(other)[1:]
                chosen[name] = (other, distance, other_kind, new_map, new_held)
                gained += before - after
        for first in masters:
            for second in masters:
                if first >= second:
                    continue
                kind_a, kind_b = chosen[first][2], chosen[second][2]
                served_a = serve(first, kind_b)
                served_b = serve(second, kind_a)
                if served_a is None or served_b is None:
                    continue
                touched = gate_nets[first] | gate_nets[second]
                before = sum(length(net) for net in touched)
                place_a, place_b = where[first], where[second]
                where[first], where[second] = place_b, place_a
                after = sum(length(net) for net in touched)
                extra_before = serve(first, kind_a)[2] + serve(second, kind_b)[2]
                extra_after = served_a[2] + served_b[2]
                if after + extra_after < before + extra_before - 1e-6:
                    spare_a, spare_b = chosen[first][0], chosen[second][0]
                    chosen[first] = (spare_b, chosen[first][1], kind_b, served_a[0], served_a[1])
                    chosen[second] = (spare_a, chosen[second][1], kind_a, served_b[0], served_b[1])
                    gained += before + extra_before - after - extra_after
                else:
                    where[first], where[second] = place_a, place_b
        if gained < 1.0:
            break

    set_distances(gates, chosen, where, ports, place_of)


def set_distances(gates, chosen, where, ports, place_of):
    """Give each gate its distance from the mean place of what it connects to."""
    nets = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(name)
    fixed = {net: [place_of(net)] if net in ports else [] for net in nets}
    for name, _, pins in gates:
        gate_nets = set(pins.values())
        points = [p for net in gate_nets for p in fixed[net]] + \
                 [where[other] for net in gate_nets for other in nets[net] if other != name]
        spare, _, kind, pin_map, held = chosen[name]
        if points:
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            distance = abs(where[name][0] - target[0]) + abs(where[name][1] - target[1])
        else:
            distance = 0.0
        chosen[name] = (spare, distance, kind, pin_map, held)

# Electrical estimate of the patch's nets at the slow corner: wire capacitance per um of half
# perimeter, raised by the pin count's Steiner factor, and the load at which each driver's output
# transition reaches the constraints' limit for an input transition of SLEW_IN. Over the routed
# nets of change 2's layout the wire took 0.24 to 0.28 fF/um (median); over the 20 patch nets of
# two or three pins and more than 20 um of half perimeter in a first layout of change 3 in selects,
# it took 0.20 to 0.60 and 0.302 on average, taken as 0.30, since the router detours round the
# held wires between the groups and the old logic.
WIRE_FF_PER_UM = 0.30
SLEW_LIMIT_NS = 0.75
SLEW_IN_NS = 0.5
# Each driver's load is taken at 90% of the load that gives the limit. With 85%, a layout of change
# 3 in selects took a fifth group and left its worst patch pin at 0.722 ns at ss, against 0.694 ns
# with 90%
LOAD_MARGIN = 0.9
# Wire that each reader of a net adds to it, in ranking the nets for repeaters: about the distance
# between neighbouring spare groups along the strip (20 to 60 um around the changed registers)
REPEATER_WIRE_UM = 40.0
# Annealing: moves within this reach of the patch's ports, temperatures in units of the cost (um of
# weighted wire, and 1,000 for each fF over a load limit), and its steps, from one fixed seed
ANNEAL_REACH_UM = 800.0
ANNEAL_HOT = 300000.0
ANNEAL_COLD = 1.0
ANNEAL_STEPS = 10000000


def steiner_factor(pins):
    """The ratio of a net's routed length to its half perimeter by its pin count, as tabled for
    placement by Cheng (RISA, 1994): 1 up to three pins, then rising, since a net with many pins
    runs branches inside its box; the table ends at 50 pins and grows on by 0.02616 a pin."""
    table = {4: 1.0828, 5: 1.1536, 6: 1.2206, 7: 1.2823, 8: 1.3385, 9: 1.3991, 10: 1.4493}
    steps = [(10, 1.4493), (15, 1.6899), (20, 1.8924), (25, 2.0743), (30, 2.2334), (35, 2.3895),
             (40, 2.5356), (45, 2.6625), (50, 2.7933)]
    if pins <= 3:
        return 1.0
    if pins in table:
        return table[pins]
    if pins > 50:
        return 2.7933 + 0.02616 * (pins - 50)
    for (low, low_value), (high, high_value) in zip(steps, steps[1:]):
        if low < pins <= high:
            return low_value + (pins - low) * (high_value - low_value) / (high - low)
    return 1.0


def read_electrical(liberty):
    """Return ({cell: {input pin: cap fF}}, {cell: load fF at the slew limit})."""
    sys.path.insert(0, "tools")
    from eco_cone import blocks
    text = open(liberty).read()
    pin_caps = {}
    limits = {}

    def table(body):
        index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
        rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
        return index_1, index_2, [[float(v) for v in row.split(",")] for row in rows]

    def at(index, value):
        k = 1
        while k < len(index) - 1 and index[k] < value:
            k += 1
        return k - 1, k, (value - index[k - 1]) / (index[k] - index[k - 1])

    def lookup(tab, slew, load):
        index_1, index_2, values = tab
        a0, a1, fa = at(index_1, slew)
        b0, b1, fb = at(index_2, load)
        top = values[a0][b0] * (1 - fb) + values[a0][b1] * fb
        bottom = values[a1][b0] * (1 - fb) + values[a1][b1] * fb
        return top * (1 - fa) + bottom * fa

    for cell, body in blocks(text, r"\bcell"):
        caps = {}
        worst = None
        for pin, pin_body in blocks(body, r"\bpin"):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cap = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_body)
                caps[pin] = 1000.0 * float(cap.group(1)) if cap else 0.0
            elif direction.group(1) == "output":
                for kind in ("rise_transition", "fall_transition"):
                    for _, tab_body in blocks(pin_body, kind):
                        if "index_2" not in tab_body:
                            continue
                        tab = table(tab_body)
                        load = 0.0
                        while load < tab[1][-1] and lookup(tab, SLEW_IN_NS, load + 0.001) <= SLEW_LIMIT_NS:
                            load += 0.001
                        worst = load if worst is None else min(worst, load)
        pin_caps[cell] = caps
        if worst is not None:
            limits[cell] = 1000.0 * worst * LOAD_MARGIN
    return pin_caps, limits


def anneal(gates, chosen, where, free, ports, place_of, existing, electrical, alternatives=None, seed=1):
    """Move and swap gates among free spares to bring every patch net under its driver's load
    limit, then to shorten the wire weighted by chain depth. existing gives, for each port net,
    the places and pin capacitance of the pins it keeps and its driver's master, if it has one.
    alternatives gives, for a port, the ports that carry the same value (copies of it through
    buffers and inverter pairs), between which each gate input may move."""
    import math
    import random
    pin_caps, limits = electrical
    rng = random.Random(seed)
    masters = {name: master for name, master, _ in gates}
    pins_of = {name: pins for name, _, pins in gates}
    nets = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    drivers = {net: name for name, _, pins in gates for pin, net in pins.items() if pin in OUTPUT_PINS}
    kinds = {name: chosen[name][2] for name in masters}

    def serve(name, kind):
        for spare_kind, pin_map, held, extra in stand_ins(masters[name], name):
            if spare_kind == kind:
                return pin_map, held, extra
        return None

    def pin_cap(name, pin):
        pin_map = serve(name, kinds[name])[0]
        spare_pin = pin_map.get(pin, pin) if pin_map else pin
        return pin_caps.get(kinds[name], {}).get(spare_pin, 3.0)

    # A repeater that no gate reads stays out of the layout, and off the net of its input
    repeater_out = {name: pins.get("X") or pins.get("Y") for name, _, pins in gates if name.startswith("p_rep_")}
    repeater_in = {out: pins_of[name]["A"] for name, out in repeater_out.items()}

    def idle(name):
        return name in repeater_out and not any(pin not in OUTPUT_PINS for _, pin in nets[repeater_out[name]])

    def measure(net):
        """Return the net's estimated load, its driver's limit and its half perimeter."""
        members = [(name, pin) for name, pin in nets[net] if not idle(name)]
        points = [where[name] for name, _ in members]
        load = sum(pin_cap(name, pin) for name, pin in members if pin not in OUTPUT_PINS)
        driver_master = None
        if net in existing:
            kept, kept_load, driver_master, kept_wire = existing[net]
            load += kept_load
            if kept_wire is not None:
                # An old net keeps its extracted wire, and each new pin adds the way from the
                # nearest pin already on it
                tree = list(kept)
                added = 0.0
                for point in points:
                    added += min((abs(point[0] - q[0]) + abs(point[1] - q[1]) for q in tree), default=0.0)
                    tree.append(point)
                if net in drivers:
                    driver_master = kinds[drivers[net]]
                return load + kept_wire + WIRE_FF_PER_UM * added, limits.get(driver_master, 1e9), added
            points = points + kept
        if net in drivers:
            driver_master = kinds[drivers[net]]
        xs = [p[0] for p in points] or [0.0]
        ys = [p[1] for p in points] or [0.0]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) * steiner_factor(len(points))
        return load + WIRE_FF_PER_UM * length, limits.get(driver_master, 1e9), length

    def cost(net):
        load, limit, length = measure(net)
        return 1000.0 * max(0.0, load - limit) + length

    alternatives = alternatives or {}
    for group in alternatives.values():
        for net in group:
            nets.setdefault(net, [])
    switchable = [(name, pin) for name, _, pins in gates for pin, net in pins.items()
                  if pin not in OUTPUT_PINS and net in alternatives and len(alternatives[net]) > 1
                  and not name.startswith("p_rep_")]
    gate_nets = {name: {net for net in pins_of[name].values() if not net.startswith("1'b")} for name in masters}
    nets = {net: members for net, members in nets.items() if not net.startswith("1'b")}

    def cost_any(net):
        return cost(net) if nets[net] else 0.0

    current = {net: cost_any(net) for net in nets}
    total = sum(current.values())
    print(f"eco_spares: anneal starts at {total:.0f}")
    names = sorted(masters)
    # Moves go to free spares within reach of the patch's ports
    port_points = [place_of(port) for port in ports if port in nets]
    centre = (sum(p[0] for p in port_points) / len(port_points), sum(p[1] for p in port_points) / len(port_points))
    near = sorted(name for name, (_, x, y) in list(free.items()) + [(chosen[g][0], (None, *where[g])) for g in masters]
                  if abs(x - centre[0]) + abs(y - centre[1]) < ANNEAL_REACH_UM)
    steps = ANNEAL_STEPS
    for step in range(steps):
        temperature = ANNEAL_HOT * (ANNEAL_COLD / ANNEAL_HOT) ** (step / steps)
        first = rng.choice(names)
        if switchable and rng.random() < 0.2:
            # An input moves onto another copy of its value
            gate, pin = rng.choice(switchable)
            was = pins_of[gate][pin]
            now = rng.choice(alternatives[was])
            if now == was:
                continue
            touched = {was, now} | {repeater_in[net] for net in (was, now) if net in repeater_in}
            before = sum(current[net] for net in touched)
            nets[was].remove((gate, pin))
            nets[now].append((gate, pin))
            after = {net: cost_any(net) for net in touched}
            delta = sum(after.values()) - before
            if delta < 0 or rng.random() < math.exp(-delta / temperature):
                pins_of[gate][pin] = now
                gate_nets[gate] = {net for net in pins_of[gate].values() if not net.startswith("1'b")}
                current.update(after)
                total += delta
            else:
                nets[now].remove((gate, pin))
                nets[was].append((gate, pin))
            continue
        if rng.random() < 0.5:
            other = rng.choice(near)
            if other not in free:
                continue
            other_kind = free[other][0]
            served = serve(first, other_kind)
            if served is None:
                continue
            old = (chosen[first], where[first], kinds[first])
            touched = gate_nets[first]
            before = sum(current[n] for n in touched)
            where[first] = free[other][1:]
            kinds[first] = other_kind
            after_costs = {n: cost(n) for n in touched}
            delta = sum(after_costs.values()) - before + served[2] - serve(first, old[2])[2]
            if delta < 0 or rng.random() < math.exp(-delta / temperature):
                free[old[0][0]] = (old[2], *old[1])
                del free[other]
                chosen[first] = (other, 0.0, other_kind, served[0], served[1])
                current.update(after_costs)
                total += delta
            else:
                where[first], kinds[first] = old[1], old[2]
        else:
            second = rng.choice(names)
            if second == first:
                continue
            kind_a, kind_b = kinds[first], kinds[second]
            served_a = serve(first, kind_b)
            served_b = serve(second, kind_a)
            if served_a is None or served_b is None:
                continue
            touched = gate_nets[first] | gate_nets[second]
            before = sum(current[n] for n in touched)
            where[first], where[second] = where[second], where[first]
            kinds[first], kinds[second] = kind_b, kind_a
            after_costs = {n: cost(n) for n in touched}
            delta = sum(after_costs.values()) - before + served_a[2] + served_b[2] - \
                serve(first, kind_a)[2] - serve(second, kind_b)[2]
            if delta < 0 or rng.random() < math.exp(-delta / temperature):
                spare_a, spare_b = chosen[first][0], chosen[second][0]
                chosen[first] = (spare_b, 0.0, kind_b, served_a[0], served_a[1])
                chosen[second] = (spare_a, 0.0, kind_a, served_b[0], served_b[1])
                current.update(after_costs)
                total += delta
            else:
                where[first], where[second] = where[second], where[first]
                kinds[first], kinds[second] = kind_a, kind_b
    print(f"eco_spares: anneal ends at {sum(current.values()):.0f}, "
          f"{sum(max(0.0, measure(n)[0] - measure(n)[1]) for n in nets if nets[n]):.0f} fF over the limits in all")
    # The estimate of each net: load against limit
    report = []
    for net in sorted(n for n in nets if nets[n]):
        load, limit, length = measure(net)
        report.append((net, load, limit, length))
    return report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--start-def", required=True, help="DEF of the start, for the wires on held layers")
    parser.add_argument("--exclude", help="spares that an earlier attempt found without pin access")
    parser.add_argument("--work", required=True, help="folder for the mapped patches")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reach", type=float, default=300.0, help="distance in um past which a kind is barred")
    parser.add_argument("--mapped", help="the patch written in spare kinds, in place of a mapping by synthesis")
    parser.add_argument("--taps", help="nets of the old logic that the mapped patch reads: lines 'tap PORT CELL/PIN'")
    parser.add_argument("--start-netlist", help="netlist of the start, for the taps' logic and the loads kept")
    parser.add_argument("--start-spef", help="parasitics of the start, for the wire that each old net keeps")
    parser.add_argument("--select-copy", action="store_true",
                        help="read the select from its buffered copy that passes nearest the changed registers")
    arguments = parser.parse_args()

    check_stand_ins(arguments.liberty)
    check_mux_form(arguments.liberty)
    spares, places = read_layout(arguments.layout)

    # Leave out the groups whose tie nets run on held layers
    # Their ties would be routed anew once a spare leaves them, which would change those masks.
    sys.path.insert(0, "tools")
    from eco_held import held_nets
    held = held_nets(arguments.start_def)
    for name in list(spares):
        group = re.sub(r"_[a-z0-9]+_\d+$", "", name)
        if f"{group}_low" in held or f"{group}_high" in held:
            del spares[name]
    if arguments.exclude:
        excluded = {line.strip() for line in open(arguments.exclude) if line.strip()}
        walled_ties = {name[:-len("_tie")] for name in excluded if name.endswith("_tie")}
        for name in list(spares):
            if name in excluded or re.sub(r"_[a-z0-9]+_\d+$", "", name) in walled_ties:
                del spares[name]
        print(f"eco_spares: {len(excluded)} spares and ties named by the router as walled in, "
              f"{len(walled_ties)} groups left out for a walled tie")
    groups = sorted({re.sub(r"_[a-z0-9]+_\d+$", "", name) for name in spares})
    print(f"eco_spares: {len(spares)} free spare cells in {len(groups)} groups whose ties keep off held layers")
    ports = read_points(arguments.points)
    kinds = sorted({master for master, _, _ in spares.values()
                    if not master.endswith(("conb_1", "sdfrtp_1"))})
    universal = {"sky130_fd_sc_hd__inv_2", "sky130_fd_sc_hd__nand2_2", "sky130_fd_sc_hd__nor2_2"}
    print(f"eco_spares: {len(spares)} free spare cells of {len(kinds)} logic kinds")

    if arguments.mapped:
        if not arguments.start_netlist:
            fail("--mapped needs --start-netlist")
        gates, chosen, rewired = place_mapped(arguments, ports, spares, places)
        write_plan(arguments.plan, ports, gates, chosen, rewired)
        prove_closed(arguments.plan, arguments.patch, arguments.points, arguments.liberty, arguments.work,
                     ports, arguments.start_netlist)
        return

    # Map, assign, and bar the kind that lands farthest, while one lands past the reach
    # The universal gates are never barred, so the last mapping always has a form.
    best = None
    allowed = list(kinds)
    for attempt in range(1, 8):
        mapped = f"{arguments.work}/mapped_{attempt}.v"
        result = subprocess.run(["gatesyn", "tools/eco_map.tcl", arguments.liberty, arguments.patch, mapped, " ".join(allowed)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            fail(f"mapping {attempt} did not finish")
        gates = read_mapped(mapped)
        chosen, why = assign(gates, ports, spares, places)
        far_muxes = {name for name, master, _ in gates if chosen is not None and master == PREFIX + "mux2_2"
                     and chosen[name][1] > MUX_REACH_UM}
        if far_muxes:
            gates = decompose_muxes(gates, far_muxes)
            chosen, why = assign(gates, ports, spares, places)
            print(f"eco_spares: mapping {attempt}: {len(far_muxes)} mux2 beyond {MUX_REACH_UM:.0f} um built of nand2")
        counts = {}
        for _, master, _ in gates:
            counts[master] = counts.get(master, 0) + 1
        summary = ", ".join(f"{count} {master.replace('sky130_fd_sc_hd__', '')}" for master, count in sorted(counts.items()))
        if chosen is None:
            print(f"eco_spares: mapping {attempt}: {len(gates)} gates ({summary}), {why}")
            farthest_kind = max((m for m in counts if m not in universal), key=lambda m: counts[m], default=None)
        else:
            farthest = max(chosen.values(), key=lambda item: item[1])
            total = sum(item[1] for item in chosen.values())
            print(f"eco_spares: mapping {attempt}: {len(gates)} gates ({summary}), farthest spare "
                  f"{farthest[1]:.0f} um from its target, {total:.0f} um in all")
            # The mapping with the least distance in all is taken: it follows the wire that the
            # patch adds, where the farthest spare alone took one with a third more
            if best is None or total < best[0]:
                best = (total, attempt, gates, chosen)
            if farthest[1] <= arguments.reach:
                break
            far = {}
            for name, master, _ in gates:
                far[master] = max(far.get(master, 0), chosen[name][1])
            farthest_kind = max((m for m in far if m not in universal), key=lambda m: far[m], default=None)
        if farthest_kind is None:
            break
        allowed.remove(farthest_kind)
        print(f"eco_spares: barring {farthest_kind.replace('sky130_fd_sc_hd__', '')} for the next mapping")
    if best is None:
        fail("no mapping found spares of its kinds")
    _, attempt, gates, chosen = best
    print(f"eco_spares: mapping {attempt} taken, {best[0]:.0f} um from their targets in all")

    write_plan(arguments.plan, ports, gates, chosen)
    prove_plan(arguments.plan, arguments.patch, arguments.liberty, arguments.work)


def write_plan(path, ports, gates, chosen, rewired=()):
    """Write the plan: the ports that the gates use, the pins that move onto the patch, and each
    gate on its spare with the patch nets of its pins."""
    used = {net for _, _, pins in gates for net in pins.values()}
    with open(path, "w") as handle:
        for port, (role, instance, pin) in sorted(ports.items()):
            if port in used:
                handle.write(f"{role} {port} {{{instance}}} {pin}\n")
        for net, instance, pin in rewired:
            handle.write(f"sink {net} {{{instance}}} {pin}\n")
        stood_in = 0
        for name, master, pins in gates:
            spare, distance, kind, pin_map, held = chosen[name]
            if pin_map is not None:
                pins = {(pin_map.get(pin, pin)): net for pin, net in pins.items()}
                pins.update({pin: "@high" for pin, value in held.items() if value == 1})
            # A pin held at 1 in the written patch goes onto the group's high tie, one held at 0
            # stays on its low tie
            pins = {pin: "@high" if net == "1'b1" else net for pin, net in pins.items() if net != "1'b0"}
            if kind != master:
                stood_in += 1
            connections = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            handle.write(f"gate {spare} {kind} {{{connections}}} {distance:.1f}\n")
    print(f"eco_spares: wrote {path}, {len(gates)} spare cells used, {stood_in} of another kind "
          f"than mapped")


def start_nets(netlist):
    """Return the start netlist's instances, and for each net its pins as [(instance, pin)]."""
    sys.path.insert(0, "tools")
    from eco_cone import read_netlist
    _, instances = read_netlist(netlist)
    pins_on = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                pins_on.setdefault(net, []).append((name, pin))
    return instances, pins_on


def net_of(instances, instance, pin):
    if instance not in instances or pin not in instances[instance][1] or not instances[instance][1][pin]:
        fail(f"the start netlist has no net on {instance}/{pin}")
    return instances[instance][1][pin][0]


def place_mapped(arguments, ports, spares, places):
    """Take the patch written in spare kinds with its taps and rewired pins, and place it on the
    spares with the electrical estimate. Return the gates, their spares and the rewired pins."""
    gates = read_mapped(arguments.mapped)
    cells = read_cells_checked(arguments.liberty)
    instances, pins_on = start_nets(arguments.start_netlist)
    rewired = []
    inverse_copies = {}
    inverse_source = {}
    if arguments.taps:
        for line in open(arguments.taps):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("tap", "sink") or len(words) != 3:
                fail(f"{arguments.taps}: cannot read the line '{line.strip()}'")
            inverse = words[0] == "tap" and words[2].startswith("!")
            instance, pin = words[2].lstrip("!").rsplit("/", 1)
            net_of(instances, instance, pin)
            if words[0] == "sink":
                rewired.append((words[1], instance, pin))
            elif not inverse:
                ports[words[1]] = ("source", instance, pin)
            else:
                # A tap of the inverse of a net: the first inverted copy of it through buffers and
                # inverters; the others become its alternatives below
                inverted = [copy for copy in copies(instances, pins_on, cells, instance, pin) if copy[0]]
                if not inverted:
                    fail(f"{arguments.taps}: no inverted copy of {instance}/{pin} for {words[1]}")
                ports[words[1]] = ("source", inverted[0][1], inverted[0][2])
                inverse_copies[words[1]] = inverted[1:]
                inverse_source[words[1]] = (instance, pin)
    driven = {net for _, _, pins in gates for pin, net in pins.items() if pin in OUTPUT_PINS}
    # The register inputs that move onto the patch: those whose patch port a gate drives
    for port, (role, instance, pin) in list(ports.items()):
        if role == "sink" and port not in driven:
            del ports[port]
    for net, instance, pin in rewired:
        if net not in driven:
            fail(f"the rewired pin {instance}/{pin} takes {net}, which no gate of the patch drives")
    sink_places = [places[instance] for role, instance, _ in ports.values() if role == "sink"] + \
                  [places[instance] for _, instance, _ in rewired]
    centre = (sum(p[0] for p in sink_places) / len(sink_places), sum(p[1] for p in sink_places) / len(sink_places))
    REWIRED_PLACES.extend(places[instance] for _, instance, _ in rewired)
    if arguments.select_copy:
        # The copies of the select through buffers; the one with a pin nearest the changed
        # registers is tapped, and counts as lying at that pin
        role, instance, pin = ports["select"]
        best = None
        stack = [(instance, pin)]
        seen = set()
        while stack:
            driver, driver_pin = stack.pop()
            net = net_of(instances, driver, driver_pin)
            if net in seen:
                continue
            seen.add(net)
            for other, other_pin in pins_on.get(net, []):
                if other not in places:
                    continue
                place = places[other]
                distance = abs(place[0] - centre[0]) + abs(place[1] - centre[1])
                if best is None or distance < best[0]:
                    best = (distance, driver, driver_pin, place)
                master = instances[other][0]
                if re.fullmatch(PREFIX + r"(buf|clkbuf)_\d+", master) and other_pin == "A":
                    stack.append((other, "X"))
        _, driver, driver_pin, place = best
        ports["in_tap_select"] = ("source", driver, driver_pin)
        PORT_PLACES["in_tap_select"] = place
        gates = [(name, master, {pin: "in_tap_select" if net == "select" else net for pin, net in pins.items()})
                 for name, master, pins in gates]
        print(f"eco_spares: the select is read from {driver}/{driver_pin}, whose net has a pin "
              f"{best[0]:.0f} um from the changed pins")
    for name, master, pins in gates:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net.startswith("in_") and net not in ports:
                fail(f"gate {name} reads {net}, which is neither a port of the patch nor a tap")
    # Copies of each port's value through buffers and inverter pairs, which a gate may read
    # in its place
    alternatives = {}
    used = {net for _, _, pins in gates for pin, net in pins.items() if pin not in OUTPUT_PINS}
    for port in sorted(used):
        if port not in ports or ports[port][0] != "source" or port in alternatives:
            continue
        role, instance, pin = ports[port]
        group = [port]
        found = [(not flip, driver, driver_pin) for flip, driver, driver_pin in inverse_copies[port]] \
            if port in inverse_copies else copies(instances, pins_on, cells, instance, pin)
        for index, (inverted, driver, driver_pin) in enumerate(found):
            if not inverted:
                name = f"in_tap_copy{index}_{port}"
                ports[name] = ("source", driver, driver_pin)
                group.append(name)
        for name in group:
            alternatives[name] = group
    print(f"eco_spares: {sum(len(group) - 1 for port, group in alternatives.items() if group[0] == port)} "
          f"copies of the patch's inputs found, which its gates may read in their place")
    pin_caps, limits = read_electrical(arguments.liberty)

    def cap_of(instance, pin):
        return pin_caps.get(instances[instance][0], {}).get(pin, 0.0) or 2.0

    start_wire = read_wire(arguments.start_spef) if arguments.start_spef else None
    # Loads that each port's net keeps: its pins in the start but the driver and the pins that
    # move onto the patch, and its extracted wire in the start; and the pins that each net of the
    # patch reaches outside it
    moving = {(instance, pin) for role, instance, pin in ports.values() if role == "sink"} | \
             {(instance, pin) for _, instance, pin in rewired}
    existing = {}
    for port, (role, instance, pin) in ports.items():
        if role == "sink":
            existing[port] = ([places[instance]], cap_of(instance, pin), None, None)
            continue
        net = net_of(instances, instance, pin)
        kept = []
        load = 0.0
        driver_master = None
        for other, other_pin in pins_on.get(net, []):
            master = instances[other][0]
            if master in cells and other_pin in cells[master][1]:
                driver_master = master
                if other in places:
                    kept.append(places[other])
                continue
            if (other, other_pin) in moving or other not in places:
                continue
            kept.append(places[other])
            load += cap_of(other, other_pin)
        existing[port] = (kept, load, driver_master, start_wire.get(net) if start_wire else None)
    for net, instance, pin in rewired:
        kept, load, _, _ = existing.get(net, ([], 0.0, None, None))
        existing[net] = (kept + [places[instance]], load + cap_of(instance, pin), None, None)
    for port in list(ports):
        if port in PORT_PLACES and port in existing:
            kept, load, master, wire = existing[port]
            existing[port] = ([PORT_PLACES[port]] + kept, load, master, wire)
    # Repeaters that the placement may use: a buf_4 spare on each net of the patch and on each of
    # its inputs, as many as the pool holds buf_4, offered first to the nets whose drivers have the
    # least load to spare, and an inv_2 spare from the register of each inverted tap; one that no
    # gate reads is left out
    repeaters = []
    readers_of = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers_of[net] = readers_of.get(net, 0) + 1
    internal = sorted(net for net, count in readers_of.items()
                      if net not in ports and not net.startswith("1'b"))
    offered = [net for net in internal] + [port for port in sorted(used) if port in alternatives and port in ports
                                           and ports[port][0] == "source" and port not in ("select", "in_tap_select")]
    free_buffers = sum(1 for master, _, _ in spares.values() if master == PREFIX + "buf_4") - \
        sum(1 for _, master, _ in gates if master == PREFIX + "buf_4")
    # The load that each offered net's driver has to spare: a port keeps its extracted wire and the
    # pins that stay on it, and each reader in the patch adds its pin and REPEATER_WIRE_UM of wire
    reader_caps = {}
    for name, master, pins in gates:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                reader_caps[net] = reader_caps.get(net, 0.0) + \
                    (pin_caps.get(master, {}).get(pin, 0.0) or 3.0) + WIRE_FF_PER_UM * REPEATER_WIRE_UM
    patch_drivers = {net: master for _, master, pins in gates for pin, net in pins.items() if pin in OUTPUT_PINS}

    def headroom(net):
        if net in existing:
            _, load, master, wire = existing[net]
            return limits.get(master, 1e9) - load - (wire or 0.0) - reader_caps.get(net, 0.0)
        return limits.get(patch_drivers.get(net), 1e9) - reader_caps.get(net, 0.0)

    offered.sort(key=lambda net: (headroom(net), net))
    for port in offered[:free_buffers]:
        name = f"rep_buf_{len(repeaters)}"
        repeaters.append((f"p_{name}", PREFIX + "buf_4", {"A": port, "X": name}))
        alternatives.setdefault(port, [port]).append(name)
    for port in sorted(inverse_copies):
        if port in used:
            role, instance, pin = ports[port]
            source = [p for p, (r, i, q) in ports.items() if r == "source" and not p.startswith("in_tap_")
                      and net_of(instances, i, q) == net_of(instances, *inverse_source[port])]
            if source:
                name = f"rep_inv_{len(repeaters)}"
                repeaters.append((f"p_{name}", PREFIX + "inv_2", {"A": source[0], "Y": name}))
                alternatives[port].append(name)
    for name, master, pins in repeaters:
        output = pins.get("X") or pins.get("Y")
        alternatives[output] = alternatives[pins["A"]] if master.endswith("buf_4") else \
            next(group for group in alternatives.values() if output in group)
    gates = gates + repeaters
    print(f"eco_spares: {len(repeaters)} repeaters offered to the placement")
    report = []

    def polish(gates, chosen, where, free, ports, place_of):
        report.extend(anneal(gates, chosen, where, free, ports, place_of, existing, (pin_caps, limits),
                             alternatives))

    chosen, why = assign(gates, ports, spares, places, polish=polish)
    if chosen is None:
        fail(f"the written patch finds no spares: {why}")
    read = {net for _, _, pins in gates for pin, net in pins.items() if pin not in OUTPUT_PINS}
    kept = [gate for gate in gates if not gate[0].startswith("p_rep_") or (gate[2].get("X") or gate[2].get("Y")) in read]
    print(f"eco_spares: {len(kept) - (len(gates) - len(repeaters))} of the {len(repeaters)} repeaters used")
    gates = kept
    over = [(net, load, limit, length) for net, load, limit, length in report if load > limit]
    groups = sorted({re.sub(r"_[a-z0-9]+_\d+$", "", chosen[name][0]) for name, _, _ in gates})
    print(f"eco_spares: the written patch of {len(gates)} gates placed on spares of {len(groups)} groups "
          f"({', '.join(groups)}), {len(rewired)} pins of the old logic rewired")
    print(f"eco_spares: estimate at {SLEW_LIMIT_NS} ns output transition: {len(over)} of {len(report)} nets over "
          f"their driver's load")
    for net, load, limit, length in sorted(report, key=lambda item: item[2] - item[1])[:12]:
        print(f"eco_spares:   {net}: {load:.1f} fF of {limit:.1f}, {length:.0f} um")
    return gates, chosen, rewired


def read_wire(path):
    """Return each net's wire capacitance in fF from a SPEF whose totals hold no pin capacitance."""
    names = {}
    wire = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*DESIGN_FLOW") and "PIN_CAP NONE" not in line:
                fail(f"{path} counts pin capacitance in its net totals")
            elif line.startswith("*") and line[1:2].isdigit() and not wire:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                wire[names.get(key, key.replace("\\", ""))] = float(total) * scale
    if scale is None or not wire:
        fail(f"{path} holds no unit or no net")
    return wire


def copies(instances, pins_on, cells, instance, pin):
    """Copies of the net on instance/pin through buffers and inverters: [(inverted, cell, pin)]."""
    found = []
    start = net_of(instances, instance, pin)
    stack = [(start, False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for other, other_pin in pins_on.get(net, []):
            master = instances[other][0]
            if other_pin != "A" or not re.fullmatch(PREFIX + r"(clk)?(buf|inv)_\d+", master):
                continue
            output = "X" if "buf" in master else "Y"
            if output not in instances[other][1] or not instances[other][1][output]:
                continue
            flips = inverted != ("inv" in master)
            if instances[other][1][output][0] != start:
                found.append((flips, other, output))
            stack.append((instances[other][1][output][0], flips))
    return found


def read_cells_checked(liberty):
    sys.path.insert(0, "tools")
    from eco_cone import read_cells
    return read_cells(liberty)


# Wall-clock budget of one cone proof in seconds
PROOF_BUDGET_S = 600
PROOF_EXITS = {1: "not equivalent", 2: "no answer within the budget", 3: "the candidate was refused",
               4: "the job, a library or the golden was refused", 5: "the checker could not run"}


def prove_equal(golden, golden_top, candidate, candidate_top, liberty, folder, outputs):
    """Prove candidate_top equal to golden_top at every output with eqcheck, in mode strict with
    nothing guessed. Return None for a proof, or what stood in its way."""
    # Run in an empty folder of its own, on real paths
    # eqcheck refuses a path through a symbolic link and an input in its working folder.
    folder = os.path.realpath(folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(f"{folder}/job.yaml", "w") as handle:
        handle.write(f"input_paths: ['{os.path.realpath(golden)}', '{os.path.realpath(candidate)}']\n"
                     f"verilog_design1_top: '{golden_top}'\n"
                     f"verilog_design2_top: '{candidate_top}'\n"
                     f"liberty_files: ['{os.path.realpath(liberty)}']\n"
                     "mode: strict\n"
                     "no_guess: true\n"
                     "threads: 4\n"
                     f"budget_wall_s: {PROOF_BUDGET_S}\n"
                     "report_json: 'report.json'\n"
                     "log_file: 'eqcheck.log'\n")

    # Prove, and take only exit 0 with a report of every output compared
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True,
                                timeout=PROOF_BUDGET_S + 60)
    except subprocess.TimeoutExpired:
        return f"eqcheck gave no answer in {PROOF_BUDGET_S + 60} s ({folder})"
    except OSError as error:
        return f"eqcheck could not be started: {error}"
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-2000:])
        return f"eqcheck exit {result.returncode}, {PROOF_EXITS.get(result.returncode, 'an unknown status')} ({folder})"
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        compared = report["comparison"]["compare_points_compared"]
    except (OSError, ValueError, KeyError, TypeError):
        return f"eqcheck exit 0 without a readable report ({folder}/report.json)"
    if verdict != "EQUIVALENT" or compared != outputs:
        return f"eqcheck exit 0 with verdict {verdict} on {compared} of {outputs} outputs ({folder})"
    return None


def prove_plan(plan_path, patch_path, liberty, work, ports=None, start_netlist=None):
    """Prove the plan's spare cells, with their held pins, equal to the patch with eqcheck.

    A tap of the old logic enters the proof with its logic from the start netlist, back to the
    nets of the patch's inputs."""
    sys.path.insert(0, "tools")
    from eco_cone import read_cells
    cells = read_cells(liberty)
    ports_given = ports
    patch = open(patch_path).read()
    header = patch[:patch.index(");") + 2].replace("module eco_patch", "module eco_plan", 1)
    ports = set(re.findall(r"(?:input|output)\s+(\w+)", header))
    instances = []
    nets = set()
    for line in open(plan_path):
        match = re.match(r"gate (\S+) (\S+) \{(.*)\} \S+$", line.strip())
        if match:
            words = match.group(3).split()
            pins = dict(zip(words[::2], words[1::2]))
            instances.append((match.group(1), match.group(2), pins))
            nets.update(net for net in pins.values() if net != "@high")
    taps = sorted(net for net in nets if net.startswith("in_tap_"))
    tap_lines = tap_logic(taps, ports_given, start_netlist, cells) if taps else []
    lines = [header] + [f"  wire {net};" for net in sorted((nets - ports) | {w for w in tap_wires(tap_lines)})]
    lines += tap_lines
    for spare, kind, pins in instances:
        _, outputs, inputs = cells[kind]
        wires = [f".{pin}({'1' + chr(39) + 'b1' if pins.get(pin) == '@high' else pins.get(pin, '1' + chr(39) + 'b0')})"
                 for pin in inputs] + [f".{pin}({pins[pin]})" for pin in outputs]
        lines.append(f"  {kind} {spare} ({', '.join(wires)});")
    lines.append("endmodule")
    netlist = f"{work}/plan.v"
    with open(netlist, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    problem = prove_equal(patch_path, "eco_patch", netlist, "eco_plan", liberty, f"{work}/plan_proof",
                          len(re.findall(r"\boutput\s+\w+", header)))
    if problem:
        fail(f"the plan's spare cells ({netlist}) are not proved equal to the patch {patch_path}: {problem}")
    print(f"eco_spares: the plan's {len(instances)} spare cells, with their held pins, proved equal to the patch")


def prove_closed(plan_path, patch_path, points_path, liberty, work, ports, start_netlist):
    """Prove each changed register input of the edited layout equal to the patched logic, with
    eqcheck, from the register outputs: on one side the start netlist with the plan's spares wired
    and its pins moved, through the taps and the rewired gates of the old logic; on the other the
    patch, with each old next state from its logic in the start netlist."""
    sys.path.insert(0, "tools")
    from eco_cone import read_cells
    cells = read_cells(liberty)
    instances, pins_on = start_nets(start_netlist)
    ident = {}

    def name(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in ident:
            ident[net] = f"w{len(ident)}_" + re.sub(r"[^A-Za-z0-9_]", "_", net)[-40:]
        return ident[net]

    # The edited connectivity: {instance: (master, {pin: net})}
    edited = {inst: (master, {pin: nets[0] for pin, nets in pins.items() if nets})
              for inst, (master, pins) in instances.items()}
    gates = []
    moves = []
    for line in open(plan_path):
        words = line.split()
        match = re.match(r"gate (\S+) (\S+) \{(.*)\} \S+$", line.strip())
        if match:
            pins = dict(zip(match.group(3).split()[::2], match.group(3).split()[1::2]))
            gates.append((match.group(1), match.group(2), pins))
        elif words and words[0] == "sink":
            moves.append((words[1], words[2].strip("{}"), words[3]))
    sources = {}
    for port, (role, instance, pin) in ports.items():
        if role in ("source", "old"):
            sources[port] = net_of(instances, instance, pin)

    def patch_net(net):
        if net == "@high":
            return "1'b1"
        return sources.get(net, f"eco3_{net}")

    for spare, kind, pins in gates:
        _, outputs, inputs = cells[kind]
        edited[spare] = (kind, {pin: patch_net(pins[pin]) if pin in pins else "1'b0" for pin in inputs + list(outputs)})
    for net, instance, pin in moves:
        edited[instance][1][pin] = patch_net(net)
    drivers = {}
    for inst, (master, pins) in edited.items():
        if master in cells:
            for pin in cells[master][1]:
                if pin in pins:
                    drivers[pins[pin]] = inst
    register_ports = {net: port for port, net in sources.items()
                      if ports[port][0] == "source" and not port.startswith("in_tap_")}

    def cone(top_nets, netlist_drivers, netlist):
        lines = []
        seen = set()
        stack = list(top_nets)
        while stack:
            net = stack.pop()
            if net in seen or net in register_ports or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            if net not in netlist_drivers:
                fail(f"the proof reaches {net}, which no cell drives")
            inst = netlist_drivers[net]
            master, pins = netlist[inst]
            sequential, outputs, inputs = cells[master]
            if sequential:
                fail(f"the proof reaches the register {inst}, which is not an input of the patch")
            wires = []
            for pin in inputs + list(outputs):
                if pin in pins:
                    wires.append(f".{pin}({register_ports.get(pins[pin]) or name(pins[pin])})")
                    if pin in inputs:
                        stack.append(pins[pin])
            lines.append(f"  {master} c{len(lines)}_cell ({', '.join(wires)});")
        return lines

    points = []
    for line in open(points_path):
        words = line.split()
        if words and words[0] == "point":
            instance, pin = words[1].rsplit("/", 1)
            points.append((instance, re.sub(r"\[0\]$", "", pin), words[2], words[3]))
    inputs = sorted(set(register_ports.values()))
    outputs = [f"d_{index}" for index in range(len(points))]
    header = lambda module: f"module {module} ({', '.join(inputs + outputs)});\n" + \
        "".join(f"  input {port};\n" for port in inputs) + "".join(f"  output {port};\n" for port in outputs)

    # The edited layout, from the register outputs to the changed register inputs
    tops = [edited[instance][1][pin] for instance, pin, _, _ in points]
    plan_lines = cone(tops, drivers, edited)
    edited_text = header("eco_closed_plan") + "".join(f"  wire {w};\n" for w in sorted(set(re.findall(r"\b(w\d+_\w+)", " ".join(plan_lines))))) + \
        "\n".join(plan_lines) + "\n" + "".join(f"  assign d_{index} = {register_ports.get(top) or name(top)};\n"
                                           for index, top in enumerate(tops)) + "endmodule\n"
    # The patch, with each old next state from the start netlist
    start_drivers = {}
    start = {inst: (master, {pin: nets[0] for pin, nets in pins.items() if nets}) for inst, (master, pins) in instances.items()}
    for inst, (master, pins) in start.items():
        if master in cells:
            for pin in cells[master][1]:
                if pin in pins:
                    start_drivers[pins[pin]] = inst
    old_tops = {old: start[instance][1][pin] for instance, pin, _, old in points}
    ident_plan = dict(ident)
    ident.clear()
    patch_lines = cone(list(old_tops.values()), start_drivers, start)
    patch_text = open(patch_path).read() + header("eco_closed_patch") + \
        "".join(f"  wire {w};\n" for w in sorted(set(re.findall(r"\b(w\d+_\w+)", " ".join(patch_lines))))) + \
        "".join(f"  wire new_{index};\n" for index in range(len(points))) + "\n".join(patch_lines) + "\n"
    patch_header = open(patch_path).read()
    patch_ports = re.findall(r"(input|output)\s+(\w+)", patch_header[:patch_header.index(");")])
    connections = []
    for direction, port in patch_ports:
        if port in old_tops:
            connections.append(f".{port}({register_ports.get(old_tops[port]) or name(old_tops[port])})")
        elif direction == "output":
            connections.append(f".{port}(p_{port})")
        else:
            connections.append(f".{port}({port})")
    patch_text += "".join(f"  wire p_{port};\n" for direction, port in patch_ports if direction == "output")
    patch_text += f"  eco_patch patch ({', '.join(connections)});\n"
    patch_text += "".join(f"  assign d_{index} = p_{new};\n" for index, (_, _, new, _) in enumerate(points)) + "endmodule\n"
    with open(f"{work}/closed_plan.v", "w") as handle:
        handle.write(edited_text)
    with open(f"{work}/closed_patch.v", "w") as handle:
        handle.write(patch_text)
    problem = prove_equal(f"{work}/closed_patch.v", "eco_closed_patch", f"{work}/closed_plan.v", "eco_closed_plan",
                          liberty, f"{work}/closed_proof", len(points))
    if problem:
        fail(f"the changed register inputs of the edited layout ({work}/closed_plan.v) are not proved equal "
             f"to the patch with the old logic ({work}/closed_patch.v): {problem}")
    print(f"eco_spares: the {len(points)} changed register inputs of the edited layout, through {len(plan_lines)} "
          f"cells from the register outputs, proved equal to the patch with the old logic "
          f"({len(patch_lines)} cells)")


def tap_logic(taps, ports, start_netlist, cells):
    """Instances of the start netlist that drive the taps, from the nets of the patch's sources."""
    if ports is None or start_netlist is None:
        fail("the plan reads taps, but no start netlist was given for their logic")
    instances, pins_on = start_nets(start_netlist)
    names = {}
    for port, (role, instance, pin) in ports.items():
        if role == "source" and not port.startswith("in_tap_"):
            names[net_of(instances, instance, pin)] = port
    drivers = {}
    for name, (master, pins) in instances.items():
        if master in cells:
            for pin in cells[master][1]:
                for net in pins.get(pin, []):
                    drivers[net] = name
    lines = []
    done = set()
    for tap in taps:
        role, instance, pin = ports[tap]
        top = net_of(instances, instance, pin)
        if top in names:
            fail(f"tap {tap} is the net of the patch input {names[top]}")
        stack = [top]
        while stack:
            net = stack.pop()
            if net in names or net in done:
                continue
            if re.fullmatch(r"1'b[01]", net):
                continue
            done.add(net)
            if net not in drivers:
                fail(f"tap {tap} reaches {net}, which is neither a patch input nor driven by a cell of {start_netlist}")
            name = drivers[net]
            master, pins = instances[name]
            sequential, outputs, inputs = cells[master]
            if sequential:
                fail(f"tap {tap} reaches the register {name}, which is not a patch input")
            wires = []
            for p in inputs + list(outputs):
                if p not in pins or not pins[p]:
                    continue
                n = pins[p][0]
                wires.append(f".{p}({names.get(n, tap if n == top else 'tapnet_' + re.sub(r'[^A-Za-z0-9_]', '_', n))})")
                if p in inputs:
                    stack.append(n)
            lines.append(f"  {master} tapcell_{len(lines)} ({', '.join(wires)});")
    return lines


def tap_wires(lines):
    return set(re.findall(r"\((tapnet_\w+|in_tap_\w+)\)", " ".join(lines)))


if __name__ == "__main__":
    main()
