#!/usr/bin/env python3
# Routing splice and wiring comparison of two DEF files

import argparse
import collections
import re
import sys

ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
STATEMENT_SECTIONS = ("NETS", "SPECIALNETS", "VIAS", "GROUPS")
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"ECO route: FAIL {message}")
    sys.exit(1)


def plain(name):
    """Return a DEF name without its escapes, as the database and the net list give it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    """Return the cut layers, the routing layers in order and the layers of each via."""
    cuts = set()
    metals = []
    vias = {}
    for path in paths:
        block = None
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if block is None and words[0] in NAMED_BLOCKS and len(words) > 1:
                    block, name = words[0], words[1]
                    if block == "VIA":
                        vias[name] = set()
                elif block is None and words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = words[0], words[0]
                elif block is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = None
                elif block == "LAYER" and words[0] == "TYPE":
                    if words[1] == "CUT":
                        cuts.add(name)
                    elif words[1] == "ROUTING" and name not in metals:
                        metals.append(name)
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].add(words[1].rstrip(";"))
    return cuts, metals, vias


class Design:
    """One DEF file: the lines outside the NETS statements, the statements of NETS and SPECIALNETS,
    and the layers of the vias that the file defines."""

    def __init__(self, path):
        self.path = path
        self.outside = []
        self.nets = {}
        self.order = []
        self.special = []
        self.vias = {}
        section = None
        statement = None
        first = None
        with open(path) as source:
            for number, line in enumerate(source, 1):
                text = line.rstrip("\n")
                words = text.split()
                if statement is None and section in STATEMENT_SECTIONS and words[:1] == ["-"]:
                    statement = []
                    first = number
                if statement is not None:
                    statement.append(text)
                    if section in ("SPECIALNETS", "VIAS"):
                        self.outside.append((number, text))
                    if text.rstrip().endswith(";"):
                        self.close(section, statement, first)
                        statement = None
                    continue
                if words[:1] == ["END"] and len(words) > 1 and words[1] == section:
                    section = None
                elif words and words[0] in STATEMENT_SECTIONS and section is None:
                    section = words[0]
                self.outside.append((number, text))
        if statement is not None:
            fail(f"{path} ends inside a statement of {section}")

    def close(self, section, statement, first):
        name = plain(statement[0].split()[1])
        if section == "NETS":
            if name in self.nets:
                fail(f"{self.path} has the net {name} twice")
            self.nets[name] = statement
            self.order.append(name)
            self.outside.append((first, f"<net {name}>"))
        elif section == "GROUPS":
            # Members are compared as a set, since reading a DEF may order them anew
            tokens = " ".join(statement).split()[2:]
            end = next((i for i, token in enumerate(tokens) if token in ("+", ";")), len(tokens))
            members = " ".join(sorted(tokens[:end]))
            self.outside.append((first, f"<group {name} {members} {' '.join(tokens[end:])}>"))
        elif section == "SPECIALNETS":
            self.special.append(statement)
        else:
            tokens = " ".join(statement).split()
            layers = set()
            if "LAYERS" in tokens:
                start = tokens.index("LAYERS")
                layers.update(tokens[start + 1:start + 4])
            for index, token in enumerate(tokens):
                if token in ("RECT", "POLYGON") and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
            self.vias[name] = layers


def routing_start(lines):
    """Return the index of the line on which a net's wiring begins, or None."""
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0] == "+" and words[1] in ROUTING_STARTS:
            return index
    return None


def statement_head(lines):
    """Return the tokens of a statement ahead of its wiring, without the closing semicolon."""
    start = routing_start(lines)
    tokens = " ".join(lines if start is None else lines[:start]).split()
    if tokens and tokens[-1] == ";":
        tokens.pop()
    return tokens


class Wiring:
    """Reads the paths of one statement's wiring into segments, patches and vias."""

    def __init__(self, technology, vias):
        self.cuts, self.metals, lef_vias = technology
        self.vias = dict(lef_vias)
        self.vias.update(vias)

    def via_metals(self, name):
        if name not in self.vias:
            fail(f"the via {name} is defined in no LEF or DEF read")
        return [layer for layer in self.metals if layer in self.vias[name]]

    def shapes(self, lines, special):
        """Yield ("wire", layer, (x1, y1), (x2, y2), style), ("patch", layer, box) and
        ("via", name, (x, y), extra) for each shape of the statement's wiring."""
        tokens = " ".join(lines).split()
        style = "default"
        if "NONDEFAULTRULE" in tokens:
            style = tokens[tokens.index("NONDEFAULTRULE") + 1]
        index = 0
        count = len(tokens)
        in_wiring = False
        while index < count:
            token = tokens[index]
            if special and token == "+" and index + 2 < count and tokens[index + 1] in ("RECT", "POLYGON", "VIA"):
                index = yield from self.figure(tokens, index + 1)
                continue
            if token == "+" and index + 1 < count and tokens[index + 1] in ROUTING_STARTS:
                index += 2 + (tokens[index + 1] == "SHIELD")
                in_wiring = True
                index = yield from self.path(tokens, index, special, style)
                continue
            if in_wiring and token == "NEW":
                index = yield from self.path(tokens, index + 1, special, style)
                continue
            index += 1

    def figure(self, tokens, index):
        """Read a special net's RECT, POLYGON or VIA statement into patches and vias."""
        kind, name = tokens[index], tokens[index + 1]
        index += 2
        extra = ""
        if kind == "VIA" and tokens[index] in ORIENTS:
            extra = tokens[index]
            index += 1
        points = []
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            points.append(tuple(int(value) for value in tokens[index + 1:end]))
            index = end + 1
        if kind == "VIA":
            for point in points:
                yield ("via", name, point, extra)
        else:
            yield ("patch", name, tuple(points))
        return index

    def path(self, tokens, index, special, style):
        layer = tokens[index]
        index += 1
        width = style
        if special:
            width = tokens[index]
            index += 1
        point = None
        virtual = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("NEW", ";"):
                return index
            if token == "+":
                if index + 1 < len(tokens) and tokens[index + 1] in PATH_OPTIONS:
                    index += 3
                    continue
                return index
            if token == "TAPER":
                width = "taper"
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                if token == "TAPERRULE":
                    width = tokens[index + 1]
                index += 2
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "RECT":
                box = [int(value) for value in tokens[index + 2:index + 6]]
                x, y = point
                yield ("patch", layer, (x + box[0], y + box[1], x + box[2], y + box[3]))
                index += 7
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                ext = values[2] if len(values) > 2 else ""
                if point is not None and not virtual and (x, y) != point:
                    ends = sorted([point, (x, y)])
                    yield ("wire", layer, ends[0], ends[1], f"{width}{' ' + ext if ext else ''}")
                point = (x, y)
                virtual = False
                index = end + 1
            else:
                name = token
                index += 1
                extra = []
                if index < len(tokens) and tokens[index] in ORIENTS:
                    extra.append(tokens[index])
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    extra.extend(tokens[index:index + 8])
                    index += 8
                yield ("via", name, point, " ".join(extra))
                metals = self.via_metals(name)
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
        return index


def mask_shapes(design, wiring, masks):
    """Count the shapes on each frozen mask over NETS and SPECIALNETS."""
    vias_on_masks = {name for name, layers in wiring.vias.items() if layers & masks}
    words = sorted(masks | vias_on_masks, key=len, reverse=True)
    pattern = re.compile(r"(?<!\S)(" + "|".join(re.escape(word) for word in words) + r")(?!\S)")
    counts = {layer: collections.Counter() for layer in masks}
    statements = [(lines, False) for lines in design.nets.values()]
    statements += [(lines, True) for lines in design.special]
    for lines, special in statements:
        if not pattern.search(" ".join(lines)):
            continue
        for shape in wiring.shapes(lines, special):
            if shape[0] == "via":
                for layer in wiring.vias[shape[1]] & masks:
                    counts[layer][shape] += 1
            elif shape[1] in masks:
                counts[shape[1]][shape] += 1
    return counts


def read_list(path):
    """Return the listed nets; a line holds a name and, after it, whether the net is routed anew or
    keeps its wires and gains branches."""
    if path == "-":
        return []
    with open(path) as source:
        names = [line.split()[0] for line in source if line.strip()]
    return [plain(name) for name in names if not name.startswith("#")]


def splice(arguments):
    edited = Design(arguments.edited)
    scratch = Design(arguments.scratch)
    names = read_list(arguments.nets)
    routed = {}
    for name in names:
        if name not in edited.nets:
            fail(f"the listed net {name} is not in {arguments.edited}")
        before = edited.nets[name]
        if name not in scratch.nets:
            fail(f"the listed net {name} is not among the routed nets of {arguments.scratch}")
        after = scratch.nets[name]
        if statement_head(before) != statement_head(after):
            fail(f"the routed net {name} differs from the edited one ahead of its wiring")
        start = routing_start(after)
        if start is None:
            routed[name] = before
            continue
        if routing_start(before) is not None:
            routed[name] = before[:routing_start(before)] + after[start:]
            continue
        last = before[-1].rstrip()
        if not last.endswith(";"):
            fail(f"the statement of {name} in {arguments.edited} does not end on its last line")
        head = before[:-1] + [last[:-1].rstrip()]
        routed[name] = [line for line in head if line.strip()] + after[start:]

    # Write the edited file with the routed statements in place of the listed ones
    written = 0
    with open(arguments.edited) as source, open(arguments.output, "w") as output:
        statement = None
        section = None
        for line in source:
            text = line.rstrip("\n")
            words = text.split()
            if statement is not None:
                if text.rstrip().endswith(";"):
                    statement = None
                continue
            if section == "NETS" and words[:1] == ["-"] and plain(words[1]) in routed:
                for out in routed[plain(words[1])]:
                    output.write(out + "\n")
                written += 1
                if not text.rstrip().endswith(";"):
                    statement = words[1]
                continue
            if words[:1] == ["END"] and len(words) > 1 and words[1] == section:
                section = None
            elif words[:1] == ["NETS"] and section is None:
                section = "NETS"
            output.write(line)
    if written != len(routed):
        fail(f"wrote {written} of {len(routed)} routed nets into {arguments.output}")
    print(f"ECO route: spliced the wiring of {len(routed)} nets into {arguments.output}")


def compare(arguments):
    technology = read_lef(arguments.lef)
    masks = set(arguments.masks.split(","))
    route_layers = set(arguments.route_layers.split(",")) if arguments.route_layers else set()
    names = set(read_list(arguments.nets))
    rerouted = set(read_list(arguments.rerouted)) if arguments.rerouted else set()
    before = Design(arguments.before)
    after = Design(arguments.after)
    faults = []

    # Compare every line outside the NETS statements and every net outside the list
    if not arguments.masks_only:
        outside_before = [text for number, text in before.outside if not text.startswith("#")]
        outside_after = [text for number, text in after.outside if not text.startswith("#")]
        if outside_before != outside_after:
            numbers = [number for number, text in after.outside if not text.startswith("#")]
            differ = [i for i, (a, b) in enumerate(zip(outside_before, outside_after)) if a != b]
            if len(outside_before) != len(outside_after):
                differ.append(min(len(outside_before), len(outside_after)))
            for i in differ[:5]:
                faults.append(f"line {numbers[i] if i < len(numbers) else 'end'} outside NETS differs: "
                              f"{outside_after[i][:100] if i < len(outside_after) else '(missing)'}")
        print(f"ECO route: lines outside NETS: {len(outside_after)}, "
              f"{'identical' if outside_before == outside_after else 'DIFFERENT'}")
        missing = [name for name in before.order if name not in after.nets]
        extra = [name for name in after.order if name not in before.nets]
        for name in missing[:5] + extra[:5]:
            faults.append(f"net {name} is in only one file")
        held = [name for name in before.order if name in after.nets and name not in names | rerouted]
        changed = [name for name in held if before.nets[name] != after.nets[name]]
        for name in changed[:10]:
            faults.append(f"held net {name} changed its statement")
        print(f"ECO route: held nets: {len(held)}, identical {len(held) - len(changed)}, "
              f"changed {len(changed)}")
        unknown = sorted(names - set(before.nets))
        for name in unknown:
            faults.append(f"listed net {name} is not in {arguments.before}")

        # Measure the wiring that the listed nets gained and check its layers
        wiring = Wiring(technology, after.vias)
        lengths = collections.Counter()
        cuts = collections.Counter()
        routed = 0
        moved = 0
        for name in sorted(names & set(after.nets)):
            if statement_head(before.nets.get(name, [])) != statement_head(after.nets[name]):
                faults.append(f"listed net {name} changed ahead of its wiring")
            if routing_start(after.nets[name]) is not None:
                routed += 1

            # A net that had wiring must keep all of it, and only what it gained is measured
            old_shapes = collections.Counter(wiring.shapes(before.nets.get(name, []), False))
            new_shapes = collections.Counter(wiring.shapes(after.nets[name], False))
            # A listed net may lose wiring on the routing layers, where the router moved it; a
            # shape elsewhere must stay
            lost = old_shapes - new_shapes
            kept_layers = [shape for shape in lost.elements() if route_layers and
                           (wiring.via_metals(shape[1])[-1] if shape[0] == "via" else shape[1]) not in route_layers]
            if kept_layers or (lost and not route_layers):
                shape = kept_layers[0] if kept_layers else next(iter(lost))
                faults.append(f"listed net {name} lost {sum(lost.values())} shapes of its wiring, such as {shape}")
            if lost:
                moved += 1
            for shape in (new_shapes - old_shapes).elements():
                if shape[0] == "via":
                    cut = [layer for layer in wiring.vias[shape[1]] if layer in wiring.cuts]
                    cuts[cut[0] if cut else shape[1]] += 1
                    top = wiring.via_metals(shape[1])[-1]
                    if route_layers and top not in route_layers:
                        faults.append(f"listed net {name} has the via {shape[1]} at {shape[2]}")
                    continue
                if shape[0] == "wire":
                    (x1, y1), (x2, y2) = shape[2], shape[3]
                    lengths[shape[1]] += abs(x2 - x1) + abs(y2 - y1)
                if route_layers and shape[1] not in route_layers:
                    faults.append(f"listed net {name} has wire on {shape[1]}")
        # A neighbour routed again may lose its old wiring, and every shape it has must lie on the
        # routing layers
        neighbour_before = collections.Counter()
        neighbour_after = collections.Counter()
        for name in sorted(rerouted):
            if name in names:
                faults.append(f"net {name} is both listed and a neighbour")
                continue
            if name not in before.nets or name not in after.nets:
                faults.append(f"neighbour {name} is not in both files")
                continue
            if statement_head(before.nets[name]) != statement_head(after.nets[name]):
                faults.append(f"neighbour {name} changed ahead of its wiring")
            if routing_start(after.nets[name]) is None:
                faults.append(f"neighbour {name} has no wiring")
            for side, counter in ((before, neighbour_before), (after, neighbour_after)):
                for shape in wiring.shapes(side.nets[name], False):
                    if shape[0] == "via":
                        top = wiring.via_metals(shape[1])[-1]
                        if route_layers and top not in route_layers:
                            faults.append(f"neighbour {name} has the via {shape[1]} at {shape[2]}")
                        continue
                    if shape[0] == "wire":
                        (x1, y1), (x2, y2) = shape[2], shape[3]
                        counter[shape[1]] += abs(x2 - x1) + abs(y2 - y1)
                    if route_layers and shape[1] not in route_layers:
                        faults.append(f"neighbour {name} has wire on {shape[1]}")
        if rerouted:
            print(f"ECO route: neighbours routed again: {len(rerouted)}, wire "
                  f"{sum(neighbour_before.values()) / 1000:.2f} um before, "
                  f"{sum(neighbour_after.values()) / 1000:.2f} um after")
        print(f"ECO route: listed nets: {len(names)}, with wiring {routed}, {moved} of them with wiring moved")
        for layer in wiring.metals:
            if lengths[layer]:
                print(f"ECO route: added wire on {layer}: {lengths[layer] / 1000:.2f} um")
        for cut in sorted(cuts, key=lambda layer: (layer not in wiring.cuts, layer)):
            print(f"ECO route: added vias on {cut}: {cuts[cut]}")
        if arguments.summary:
            with open(arguments.summary, "w") as summary:
                summary.write(f"nets {len(names)}\nrouted {routed}\n")
                summary.write(f"neighbours {len(rerouted)}\n")
                summary.write(f"neighbour_wire {sum(neighbour_before.values()) / 1000:.3f} "
                              f"{sum(neighbour_after.values()) / 1000:.3f}\n")
                for layer in wiring.metals:
                    summary.write(f"wire {layer} {lengths[layer] / 1000:.3f}\n")
                for cut in sorted(cuts):
                    summary.write(f"vias {cut} {cuts[cut]}\n")

    # Compare the shapes of the frozen masks, whichever net holds them
    counts_before = mask_shapes(before, Wiring(technology, before.vias), masks)
    counts_after = mask_shapes(after, Wiring(technology, after.vias), masks)
    for layer in sorted(masks):
        lost = counts_before[layer] - counts_after[layer]
        gained = counts_after[layer] - counts_before[layer]
        state = "unchanged" if not lost and not gained else "CHANGED"
        print(f"ECO route: {layer} shapes: {sum(counts_before[layer].values())} before, "
              f"{sum(counts_after[layer].values())} after, {sum(lost.values())} lost, "
              f"{sum(gained.values())} gained, {state}")
        for shape in list(lost)[:3]:
            faults.append(f"{layer} lost {shape}")
        for shape in list(gained)[:3]:
            faults.append(f"{layer} gained {shape}")

    for fault in faults:
        print(f"ECO route: difference: {fault}")
    scope = "on the masks " + ", ".join(sorted(masks)) if arguments.masks_only else "but for the listed nets' wiring"
    if faults:
        fail(f"{arguments.after} differs from {arguments.before} {scope.replace('but for', 'beyond')}")
    print(f"ECO route: {arguments.after} matches {arguments.before} {scope}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splicing = commands.add_parser("splice")
    splicing.add_argument("edited")
    splicing.add_argument("scratch")
    splicing.add_argument("nets")
    splicing.add_argument("output")
    comparing = commands.add_parser("compare")
    comparing.add_argument("before")
    comparing.add_argument("after")
    comparing.add_argument("nets", help="listed nets, or - for none")
    comparing.add_argument("--lef", action="append", required=True)
    comparing.add_argument("--masks", required=True)
    comparing.add_argument("--route-layers", default="")
    comparing.add_argument("--rerouted", help="neighbours whose wiring may be replaced on the routing layers")
    comparing.add_argument("--summary")
    comparing.add_argument("--masks-only", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "splice":
        splice(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
