#!/usr/bin/env python3
"""Map a patch onto the nearest free spare cells of its kinds."""

import argparse
import re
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


def stand_ins(master):
    """Return the kinds that can serve a mapped master, with pin map, held pins and extra cost."""
    kind = master[len(PREFIX):]
    if kind not in STAND_INS:
        return [(master, None, {}, 0.0)]
    result = []
    for spare, pins, held in STAND_INS[kind]:
        cost = RICHER_UM * len(held) + HIGH_TIE_UM * sum(held.values())
        result.append((PREFIX + spare, pins, held, cost))
    return result


def assign(gates, ports, spares, places):
    """Give each gate the nearest free spare of its master, drivers first."""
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
    sinks = [register_place(port) for port, (role, _, _) in ports.items() if role == "sink"]
    sink_centre = (sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks))

    def place_of(port):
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
        for kind, pin_map, held, extra in stand_ins(master):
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

    def serve(master, kind):
        for spare_kind, pin_map, held, extra in stand_ins(master):
            if spare_kind == kind:
                return pin_map, held, extra
        return None

    gate_nets = {name: {net for net in pins.values()} for name, _, pins in gates}
    for _ in range(20):
        gained = 0.0
        for name in masters:
            spare, distance, kind, pin_map, held = chosen[name]
            before = sum(length(net) for net in gate_nets[name]) + serve(masters[name], kind)[2]
            best = None
            for other, (other_kind, x, y) in free.items():
                served = serve(masters[name], other_kind)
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
                served_a = serve(masters[first], kind_b)
                served_b = serve(masters[second], kind_a)
                if served_a is None or served_b is None:
                    continue
                touched = gate_nets[first] | gate_nets[second]
                before = sum(length(net) for net in touched)
                place_a, place_b = where[first], where[second]
                where[first], where[second] = place_b, place_a
                after = sum(length(net) for net in touched)
                extra_before = serve(masters[first], kind_a)[2] + serve(masters[second], kind_b)[2]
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

    # Give each gate its distance from the mean place of what it connects to
    for name in masters:
        points = [p for net in gate_nets[name] for p in fixed[net]] + \
                 [where[other] for net in gate_nets[name] for other in nets[net] if other != name]
        spare, _, kind, pin_map, held = chosen[name]
        if points:
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            distance = abs(where[name][0] - target[0]) + abs(where[name][1] - target[1])
        else:
            distance = 0.0
        chosen[name] = (spare, distance, kind, pin_map, held)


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

    # Write the plan: each gate on its spare, with the patch nets of its pins
    with open(arguments.plan, "w") as handle:
        for port, (role, instance, pin) in sorted(ports.items()):
            handle.write(f"{role} {port} {{{instance}}} {pin}\n")
        stood_in = 0
        for name, master, pins in gates:
            spare, distance, kind, pin_map, held = chosen[name]
            if pin_map is not None:
                pins = {(pin_map.get(pin, pin)): net for pin, net in pins.items()}
                pins.update({pin: "@high" for pin, value in held.items() if value == 1})
            if kind != master:
                stood_in += 1
            connections = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            handle.write(f"gate {spare} {kind} {{{connections}}} {distance:.1f}\n")
    print(f"eco_spares: wrote {arguments.plan}, {len(gates)} spare cells used, {stood_in} of another kind "
          f"than mapped")
    prove_plan(arguments.plan, arguments.patch, arguments.liberty, arguments.work)


def prove_plan(plan_path, patch_path, liberty, work):
    """Prove the plan's spare cells, with their held pins, equal to the patch by SAT in Yosys."""
    sys.path.insert(0, "tools")
    from eco_cone import read_cells
    cells = read_cells(liberty)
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
    lines = [header] + [f"  wire {net};" for net in sorted(nets - ports)]
    for spare, kind, pins in instances:
        _, outputs, inputs = cells[kind]
        wires = [f".{pin}({'1' + chr(39) + 'b1' if pins.get(pin) == '@high' else pins.get(pin, '1' + chr(39) + 'b0')})"
                 for pin in inputs] + [f".{pin}({pins[pin]})" for pin in outputs]
        lines.append(f"  {kind} {spare} ({', '.join(wires)});")
    lines.append("endmodule")
    netlist = f"{work}/plan.v"
    with open(netlist, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {patch_path}; read_verilog {netlist}; "
              "flatten; miter -equiv -flatten -make_outputs eco_patch eco_plan miter; hierarchy -top miter; "
              "sat -verify -prove trigger 0 miter")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or "SAT proof finished - no model found: SUCCESS!" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"the plan's spare cells ({netlist}) are not proved equal to the patch {patch_path}")
    print(f"eco_spares: the plan's {len(instances)} spare cells, with their held pins, proved equal to the patch")


if __name__ == "__main__":
    main()
