#!/usr/bin/env python3
"""Changed cone of a functional change, from the netlists before and after it."""

import argparse
import random
import re
import sys

SLICE = 256
WIDTH = 8 * SLICE
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_cone: FAIL {message}")
    sys.exit(1)


# Liberty reading

def blocks(text, keyword):
    """Yield (name, body) for each group 'keyword ("name") { ... }' at any depth."""
    pattern = re.compile(keyword + r'\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
    for match in pattern.finditer(text):
        depth = 1
        position = match.end()
        while depth:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        yield match.group(1), text[match.end():position - 1]


def read_cells(path):
    """Return {cell: (sequential, {output pin: function}, [input pins])}."""
    text = open(path).read()
    cells = {}
    for name, body in blocks(text, r"\bcell"):
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell|memory)\s*[\(:]", body))
        outputs = {}
        inputs = []
        for pin, pin_body in list(blocks(body, r"\bbus")) + list(blocks(body, r"\bpin")):
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
            if not direction:
                continue
            if direction.group(1) == "output":
                function = re.search(r'(?<![_\w])function\s*:\s*"([^"]*)"', pin_body)
                outputs[pin] = function.group(1) if function else None
            elif direction.group(1) == "input" and pin not in inputs:
                inputs.append(pin)
        cells[name] = (sequential or any(f is None for f in outputs.values()), outputs, inputs)
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression


# Netlist reading

def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current.strip())
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current.strip())
        return parts
    return [text]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Return (ports {name: direction}, instances {name: (master, {pin: [nets]})})."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if "assign" in body:
        fail(f"{path} holds assign statements, which this reader does not take")
    instances = {}
    for master, name, connections in re.findall(
            r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = [clean(part) for part in split_concat(net)] if net.strip() else []
        instances[clean(name)] = (master, pins)
    return ports, instances


# Simulation

class Design:
    def __init__(self, path, cells, seeds, orders):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.free = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                fail(f"{path}: no Liberty cell {master} for {name}")
            sequential, outputs, _ = cells[master]
            for pin, nets in pins.items():
                if pin not in outputs:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    if sequential or outputs[pin] is None:
                        self.free[net] = f"{name}/{pin}[{bit}]"
                    else:
                        self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.free[port] = f"port:{port}"
        self.seeds = seeds
        self.orders = orders
        self.values = {}

    def key_value(self, key):
        """Random value of an input, in slices whose ones come at a half, a quarter, a sixteenth, a
        thirty-second or their complements, so that words also take small positive and negative
        values. The bits of one word share the order of the slices, and words take it at random,
        so that one word is near zero where another is even."""
        if key not in self.seeds:
            word = re.sub(r"\[\d+\]", "", key.split("/")[0])
            if word not in self.orders:
                self.orders[word] = random.randrange(8)
            def ones(count):
                value = (1 << SLICE) - 1
                for _ in range(count):
                    value &= random.getrandbits(SLICE)
                return value
            full = (1 << SLICE) - 1
            slices = [ones(1), ones(2), ones(4), ones(5), ones(1), full ^ ones(2), full ^ ones(4), full ^ ones(5)]
            shift = self.orders[word]
            slices = slices[shift:] + slices[:shift]
            self.seeds[key] = sum(value << (index * SLICE) for index, value in enumerate(slices))
        return self.seeds[key]

    def value(self, net, forced=None, memo=None):
        """Value of a net; forced maps free keys to fixed values, and memo keeps the values of one
        forcing from call to call."""
        if memo is None:
            memo = self.values if not forced else {}
        forced = forced or {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if re.fullmatch(r"1'[bh]0|1'b[xz]", current) or current == "":
                memo[current] = 0
                stack.pop()
                continue
            if re.fullmatch(r"1'[bh]1", current):
                memo[current] = MASK
                stack.pop()
                continue
            if current in self.free:
                key = self.free[current]
                memo[current] = forced.get(key, self.key_value(key))
                stack.pop()
                continue
            if current not in self.driver:
                fail(f"net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            _, outputs, inputs = self.cells[master]
            missing = [pins[p][0] for p in inputs if p in pins and pins[p] and pins[p][0] not in memo]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: memo[pins[p][0]] if p in pins and pins[p] else 0 for p in inputs}
            scope["MASK"] = MASK
            memo[current] = eval(python_expression(outputs[pin]), {}, scope) & MASK
            stack.pop()
        return memo[net]

    def cone(self, nets, cuts=()):
        """Combinational instances and free keys behind the nets, stopping at the cut nets."""
        gates = set()
        support = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or re.fullmatch(r"1'[bh][01xz]", net) or net == "":
                continue
            seen.add(net)
            if net in cuts:
                continue
            if net in self.free:
                support.add(self.free[net])
                continue
            name, _ = self.driver[net]
            gates.add(name)
            master, pins = self.instances[name]
            for pin in self.cells[master][2]:
                if pin in pins:
                    stack.extend(pins[pin])
        return gates, support


def compare_points(design):
    """Inputs of sequential cells and output ports, each as {point: net}."""
    points = {}
    for name, (master, pins) in design.instances.items():
        sequential, outputs, inputs = design.cells[master]
        if not sequential and all(f is not None for f in outputs.values()):
            continue
        for pin in inputs:
            for bit, net in enumerate(reversed(pins.get(pin, []))):
                points[f"{name}/{pin}[{bit}]"] = net
    for port, direction in design.ports.items():
        if direction == "output":
            points[f"port:{port}"] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, once for each")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patch", required=True, help="Verilog of the patch, written here")
    parser.add_argument("--points", required=True, help="changed points and their patch outputs, written here")
    parser.add_argument("--layout", help="cells of the routed layout, of which the patch may tap outputs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-reuse", action="store_true",
                        help="tap no net of the old netlist: simulation only proposes such nets, and one "
                             "that agrees on every pattern may still differ")
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    # Simulate both netlists from the same random state
    cells = {}
    for path in arguments.liberty:
        cells.update(read_cells(path))
    print(f"eco_cone: {len(cells)} Liberty cells read")
    seeds = {}
    orders = {}
    before = Design(arguments.before, cells, seeds, orders)
    after = Design(arguments.after, cells, seeds, orders)
    print(f"eco_cone: {len(before.instances)} cells before, {len(after.instances)} after")
    points_before = compare_points(before)
    points_after = compare_points(after)
    only_before = sorted(set(points_before) - set(points_after))
    only_after = sorted(set(points_after) - set(points_before))
    if only_before or only_after:
        fail(f"compare points differ: {len(only_before)} only before ({only_before[:3]}), "
             f"{len(only_after)} only after ({only_after[:3]}); a change that adds or removes registers "
             "needs the full flow")

    # Find the points whose function changed
    changed = []
    for point in sorted(points_after):
        if before.value(points_before[point]) != after.value(points_after[point]):
            changed.append(point)
    print(f"eco_cone: {len(points_after)} compare points, {len(changed)} changed")
    for point in changed:
        print(f"eco_cone: changed {point}")
    if not changed:
        fail("no compare point changed")

    # Find the cone of the changed points and its support
    nets = [points_after[point] for point in changed]
    gates, support = after.cone(nets)
    print(f"eco_cone: the changed cone holds {len(gates)} cells of the new netlist over {len(support)} inputs")

    # Look for an input under which the old function still holds
    # Where one value of a support input leaves every changed point as it was, the old logic serves
    # under that value and only the other cofactor is new logic, behind a select on that input.
    select = None
    for key in sorted(support):
        for level in (0, MASK):
            forced = {key: level}
            if all(before.value(points_before[p], forced) == after.value(points_after[p], forced) for p in changed):
                select = (key, level)
                break
        if select:
            break
    if select:
        print(f"eco_cone: the old logic holds where {select[0]} is {1 if select[1] else 0}")
        new_level = 0 if select[1] else 1
    else:
        print("eco_cone: no single input keeps the old logic, so the whole cone is new")

    # Take the nets of the old netlist that the new logic can reuse
    # A net of the new cone whose value under the new cofactor equals that of a gate output of the
    # old netlist becomes an input of the patch, tapped from that net, and the logic behind it is
    # left out. Simulation only proposes such nets; the equivalence check of the finished layout
    # proves them.
    reuse = {}
    if select:
        forced = {select[0]: MASK if new_level else 0}
        memo_before = {}
        memo_after = {}
        by_value = {}
        placed = None
        if arguments.layout:
            placed = {line.split()[1]: line.split()[4] for line in open(arguments.layout) if line.startswith("cell ")}

        # Only a cell that the layout keeps by name and master is tapped, since repair may have
        # rebuilt or remapped the others
        for net, (name, _) in before.driver.items():
            if arguments.no_reuse:
                break
            if placed is not None and placed.get(name) != before.instances[name][0]:
                continue
            value = before.value(net, forced, memo_before)
            if value not in (0, MASK):
                by_value.setdefault(value, (net, name))
        stack = [points_after[p] for p in changed]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in after.driver:
                continue
            seen.add(net)
            value = after.value(net, forced, memo_after)
            if net not in (points_after[p] for p in changed) and value in by_value:
                reuse[net] = by_value[value]
                continue
            name, _ = after.driver[net]
            master, pins = after.instances[name]
            for pin in cells[master][2]:
                stack.extend(pins.get(pin, []))
        gates, support = after.cone([points_after[p] for p in changed], reuse)
        support.discard(select[0])
        print(f"eco_cone: {len(reuse)} nets of the new cone are taken from the old netlist, "
              f"which leaves {len(gates)} cells over {len(support)} inputs")

    # Write the patch as Verilog of the cone's functions
    def wire(net):
        if net in reuse:
            return "in_net_" + re.sub(r"\W", "_", reuse[net][0])
        if re.fullmatch(r"1'[bh]1", net):
            return "1'b1"
        if re.fullmatch(r"1'[bh][0xz]", net) or net == "":
            return "1'b0"
        if net in after.free:
            key = after.free[net]
            if select and key == select[0]:
                return f"1'b{new_level}"
            return "in_" + re.sub(r"\W", "_", key)
        return "n_" + re.sub(r"\W", "_", net)

    inputs = sorted(({wire(net) for net in after.free if after.free[net] in support}
                     | {wire(net) for net in reuse}) - {"1'b0", "1'b1"})
    lines = ["module eco_patch ("]
    ports = [f"  input {name}" for name in inputs]
    outputs = []
    for index, point in enumerate(changed):
        if select:
            ports.append(f"  input old_{index}")
        ports.append(f"  output new_{index}")
        outputs.append(index)
    if select:
        ports.append("  input select")
    lines.append(",\n".join(ports))
    lines.append(");")
    for name in sorted(gates):
        master, pins = after.instances[name]
        _, functions, cell_inputs = cells[master]
        for pin, nets in pins.items():
            if pin not in functions:
                continue
            expression = functions[pin].replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda m: wire(pins[m.group(1)][0]) if m.group(1) in cell_inputs else m.group(1),
                                expression)
            lines.append(f"  wire {wire(nets[0])} = {expression.replace('!', '~')};")
    for index, point in enumerate(changed):
        value = wire(points_after[point])
        if select:
            keep = "select" if select[1] else "~select"
            lines.append(f"  assign new_{index} = {keep} ? old_{index} : {value};")
        else:
            lines.append(f"  assign new_{index} = {value};")
    lines.append("endmodule")
    with open(arguments.patch, "w") as handle:
        handle.write("// Patch of the changed cone, written by tools/eco_cone.py\n")
        handle.write("\n".join(lines) + "\n")

    # Write the points: each changed pin with its patch output, and the patch inputs by source
    with open(arguments.points, "w") as handle:
        for index, point in enumerate(changed):
            handle.write(f"point {point} new_{index}" + (f" old_{index}" if select else "") + "\n")
        for net, key in sorted(after.free.items()):
            if key in support and wire(net) in inputs:
                handle.write(f"input {wire(net)} {key}\n")
        for net, (old_net, driver) in sorted(reuse.items()):
            pin = [p for p, nets in before.instances[driver][1].items() if old_net in nets and p in cells[before.instances[driver][0]][1]]
            handle.write(f"input {wire(net)} {driver}/{pin[0]}[0]\n")
        if select:
            handle.write(f"select {select[0]}\n")
    print(f"eco_cone: wrote {arguments.patch} and {arguments.points}")


if __name__ == "__main__":
    main()
