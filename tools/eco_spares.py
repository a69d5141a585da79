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

    def place_of(port):
        _, instance, _ = ports[port]
        if instance not in places:
            fail(f"cell {instance} of the patch port {port} is not in the layout")
        return places[instance]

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
            elif pin not in OUTPUT_PINS and net in driven_by:
                neighbours.append(where[driven_by[net]])
        if not neighbours:
            neighbours = [centre]
        target = (sum(p[0] for p in neighbours) / len(neighbours), sum(p[1] for p in neighbours) / len(neighbours))
        candidates = [(abs(x - target[0]) + abs(y - target[1]), spare) for spare, (kind, x, y) in free.items() if kind == master]
        if not candidates:
            return None, f"no free spare {master} is left"
        distance, spare = min(candidates)
        chosen[name] = (spare, distance)
        where[name] = free[spare][1:]
        del free[spare]
    return chosen, ""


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
        counts = {}
        for _, master, _ in gates:
            counts[master] = counts.get(master, 0) + 1
        summary = ", ".join(f"{count} {master.replace('sky130_fd_sc_hd__', '')}" for master, count in sorted(counts.items()))
        if chosen is None:
            print(f"eco_spares: mapping {attempt}: {len(gates)} gates ({summary}), {why}")
            farthest_kind = max((m for m in counts if m not in universal), key=lambda m: counts[m], default=None)
        else:
            farthest = max(chosen.values(), key=lambda item: item[1])
            total = sum(distance for _, distance in chosen.values())
            print(f"eco_spares: mapping {attempt}: {len(gates)} gates ({summary}), farthest spare "
                  f"{farthest[1]:.0f} um from its target, {total:.0f} um in all")
            if best is None or farthest[1] < best[0]:
                best = (farthest[1], attempt, gates, chosen)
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
    print(f"eco_spares: mapping {attempt} taken, farthest spare {best[0]:.0f} um from its target")

    # Write the plan: each gate on its spare, with the patch nets of its pins
    with open(arguments.plan, "w") as handle:
        for port, (role, instance, pin) in sorted(ports.items()):
            handle.write(f"{role} {port} {{{instance}}} {pin}\n")
        for name, master, pins in gates:
            spare, distance = chosen[name]
            connections = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            handle.write(f"gate {spare} {master} {{{connections}}} {distance:.1f}\n")
    print(f"eco_spares: wrote {arguments.plan}, {len(gates)} spare cells used")


if __name__ == "__main__":
    main()
