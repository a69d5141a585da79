#!/usr/bin/env python3
"""Change 3 written in spare kinds: the old rounding of each axis takes U shifted by two under the select.

The old logic that loads s5_la_r and s5_la_i computes f(U) = sat4((U + 4) >>> 3). It reads U[6:2]
in its rounding, and U[14:7] only in saturation terms that ask whether those bits are all ones
(judged with the sign set) or all zeros (judged with it clear). The new QPSK value is
sat4((U + 16) >>> 5) = f(U >>> 2), and U >>> 2 has bits 6:2 equal to U[8:4] and bits 14:7 equal to
U[15:9], whose terms with the sign U[15] equal those over U[14:9]. So the change moves input pins
of the old logic and adds no gate behind it:

    each pin that reads U[j] for j = 2..6, or its inverse, reads select ? U[j] : U[j + 2]
    (or its inverse) from a two-input select; and
    the pins of the saturation terms that read U[7] and U[8] read a value that equals their old
    one with the select high and leaves the term to U[14:9] with it low: both pins of a gate move
    onto one net, sel & !(U7 & U8) for a NOR of the inverses, sel & (U7 | U8) for a NOR of the
    bits, and !(sel & (U7 | U8)) for an AND of the inverses.

The old gates keep their place and their loads, and the spares read registers and old inverters
beside them: the patch is 29 gates for both axes. Its pins are named from the old logic of demod_eco2's final
netlist, which eco/change3/old_cone.txt holds; with --start-netlist the script checks that file
against the netlist, and with --write-cone it writes the file. The check simulates the old logic
with its pins moved, from the Liberty functions, for every 16-bit U of both axes with the select
low and high, against the rule."""

import argparse
import re
import sys

sys.path.insert(0, "tools")
from eco_cone import read_cells, read_netlist, python_expression  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
AXES = ("r", "i")
TARGETS = {axis: [f"u_eq.s5_la_{axis}[{k}]$_DFF_P_" for k in range(4)] for axis in AXES}
SOURCE = "u_eq.s4_u_{axis}[{bit}]"
SELECT = "select"
# A tap written !CELL/PIN is an inverted copy of that pin's net in the old logic, of which the flow
# takes the one that serves best
TAPS = {"r": {f"nU{bit}": f"!u_eq.s4_u_r[{bit}]$_DFF_P_/Q" for bit in (4, 6, 7, 8)},
        "i": {f"nU{bit}": f"!u_eq.s4_u_i[{bit}]$_DFF_P_/Q" for bit in (4, 6, 8)}}
# The pins of the old logic that each patch net takes, per axis: the selects of bits 2 to 6 (an n
# marks the inverse, for pins behind the old inverters), and the saturation terms of bits 7 and 8
SINKS = {
    "r": {"m2": ("u_eq._05117_/B", "u_eq._05118_/A1"),
          "m3": ("u_eq._05117_/A", "u_eq._05118_/A2"),
          "m4n": ("u_eq._05121_/A", "u_eq._05140_/A2"),
          "m5": ("u_eq._05122_/B", "u_eq._05142_/A1"),
          "m6n": ("u_eq._05124_/B", "u_eq._05144_/A1"),
          "ones78": ("u_eq._05128_/A", "u_eq._05128_/B"),
          "zeros78": ("u_eq._05136_/A", "u_eq._05136_/C")},
    "i": {"m2": ("u_eq._05227_/B", "u_eq._05228_/A1"),
          "m3": ("u_eq._05227_/A", "u_eq._05228_/A2"),
          "m4n": ("u_eq._05231_/A", "u_eq._05250_/A2"),
          "m5": ("u_eq._05232_/B", "u_eq._05252_/A1"),
          "m6n": ("u_eq._05234_/B", "u_eq._05254_/A1"),
          "ones78": ("u_eq._05238_/A", "u_eq._05238_/B"),
          "zeros78n": ("u_eq._05245_/B", "u_eq._05245_/C")},
}


def build():
    """Return the patch gates [(name, master, {pin: net})] and the moved pins [(net, CELL/PIN)].

    The kinds follow the pool's groups beside the old logic, which hold one mux2, a22oi, o22ai,
    a21oi and o21ai each, and two nand2, nor2 and inv_2: a net that runs back to the old logic
    from beyond the nearest group ends in a mux2, nand2 or inv_2, whose drive carries it there;
    the four-input kinds and the nor2 end only nets that the nearest group can reach."""
    gates = []
    sinks = []

    def g(kind, out, **pins):
        master = PREFIX + kind + ("_4" if kind == "buf" else "_2")
        gates.append((f"p_{out}", master, dict(pins, **({"X": out} if kind in ("mux2", "buf") else {"Y": out}))))

    # The select's copy beside the old logic, and its inverse
    g("buf", "sel", A=SELECT)
    for axis in AXES:
        # The select's inverse, one for each axis
        g("inv", f"nsel_{axis}", A="sel")
        U = lambda bit: f"in_u_eq_s4_u_{axis}_{bit}___DFF_P__Q_0_"
        n = lambda name: f"{name}_{axis}"
        tap = lambda name: f"in_tap_{axis}_{name}"
        # Bits 2 and 3 for the nand2 and o21ai that begin the increment
        g("mux2", n("m2"), A0=U(4), A1=U(2), S="sel")
        if axis == "r":
            # U5's register read once, through two inverters
            g("inv", n("n5"), A=U(5))
            g("inv", n("u5"), A=n("n5"))
            g("mux2", n("m3"), A0=n("u5"), A1=U(3), S="sel")
        else:
            # sel ? U3 : U5 = nand(nand(U3, sel), nand(U5, !sel))
            g("nand2", n("g3"), A=U(3), B="sel")
            g("nand2", n("h3"), A=U(5), B=n("nsel"))
            g("nand2", n("m3"), A=n("g3"), B=n("h3"))
        # Bit 5 for the increment's third stage: the inverse of a select, inverted
        if axis == "r":
            g("a22oi", n("m5n"), A1=n("u5"), A2="sel", B1=U(7), B2=n("nsel"))
        else:
            g("o22ai", n("m5n"), A1=U(5), A2=n("nsel"), B1=U(7), B2="sel")
        g("inv", n("m5"), A=n("m5n"))
        # The pins behind the old inverters of bits 4 and 6 take sel ? !U4 : !U6 and
        # sel ? !U6 : !U8
        if axis == "r":
            # Two inversions from the old inverters' nets
            g("a22oi", n("m4"), A1=tap("nU4"), A2="sel", B1=tap("nU6"), B2=n("nsel"))
            g("inv", n("m4n"), A=n("m4"))
            g("o22ai", n("m6"), A1=tap("nU6"), A2=n("nsel"), B1=tap("nU8"), B2="sel")
            g("inv", n("m6n"), A=n("m6"))
        else:
            g("o22ai", n("m4"), A1=tap("nU4"), A2=n("nsel"), B1=tap("nU6"), B2="sel")
            g("inv", n("m4n"), A=n("m4"))
            g("a22oi", n("m6"), A1=tap("nU6"), A2="sel", B1=tap("nU8"), B2=n("nsel"))
            g("inv", n("m6n"), A=n("m6"))
        if axis == "r":
            # The ones term of a NOR of the inverses: sel & !(U7 & U8) = nor(!sel, nor(!U7, !U8))
            g("nor2", n("a78"), A=tap("nU7"), B=tap("nU8"))
            g("nor2", n("ones78"), A=n("nsel"), B=n("a78"))
            # The zeros term of a NOR of the bits: sel & (U7 | U8), the inverse of an o21ai
            g("o21ai", n("z78"), A1=U(7), A2=U(8), B1="sel")
            g("inv", n("zeros78"), A=n("z78"))
        else:
            g("a21oi", n("ones78"), A1=U(7), A2=U(8), B1=n("nsel"))
            # The zeros term of an AND of the inverses: !(sel & (U7 | U8))
            g("o21ai", n("zeros78n"), A1=U(7), A2=U(8), B1="sel")
        for net, pins in SINKS[axis].items():
            for pin in pins:
                sinks.append((n(net), pin))
    return gates, sinks


# The old logic

def extract_cone(netlist):
    """Return the cells of the old logic that load s5_la of both axes, back to the registers:
    [(name, master, {pin: net})], and the register inputs {target: net}."""
    _, instances = read_netlist(netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in ("X", "Y", "Q", "Q_N") and nets:
                drivers[nets[0]] = name
    cone = {}
    points = {}
    for axis in AXES:
        for target in TARGETS[axis]:
            if target not in instances:
                sys.exit(f"spares: FAIL {netlist} has no register {target}")
            points[target] = instances[target][1]["D"][0]
            stack = [points[target]]
            while stack:
                net = stack.pop()
                name = drivers.get(net)
                if name is None:
                    sys.exit(f"spares: FAIL the old logic of {target} reaches {net}, which no cell drives")
                master, pins = instances[name]
                if "df" in master or name in cone:
                    continue
                cone[name] = (master, {pin: nets[0] for pin, nets in pins.items() if nets})
                stack.extend(nets[0] for pin, nets in pins.items() if pin not in ("X", "Y") and nets)
    return [(name, master, pins) for name, (master, pins) in sorted(cone.items())], points


def write_cone(path, cone, points, netlist):
    with open(path, "w") as handle:
        handle.write(f"# The old logic that loads s5_la_r and s5_la_i in demod_eco2's final netlist ({len(cone)} cells),\n"
                     "# written by eco/change3/spares.py --write-cone from that netlist\n")
        for target, net in sorted(points.items()):
            handle.write(f"point {target} D={net}\n")
        for name, master, pins in cone:
            handle.write(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())) + "\n")


def read_cone(path):
    cone = []
    points = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "point" and len(words) == 3 and words[2].startswith("D="):
            points[words[1]] = words[2][2:]
        elif words[0] == "cell" and len(words) > 3:
            cone.append((words[1], words[2], dict(word.split("=", 1) for word in words[3:])))
        else:
            sys.exit(f"spares: FAIL {path}: cannot read the line '{line.strip()}'")
    return cone, points


# The check

def check(gates, sinks, cone, points, cells):
    """Simulate the old logic with its pins moved onto the patch, for all 2^16 U of each axis at
    once (one bit of each value a U), with the select low and high, and count the values of U
    whose four register inputs differ from the rule."""
    width = 1 << 16
    mask = (1 << width) - 1
    bits = []
    for bit in range(16):
        # Bit b of U over all values: runs of 2^b zeros then 2^b ones
        value = ((1 << (1 << bit)) - 1) << (1 << bit)
        span = 1 << (bit + 1)
        while span < width:
            value |= value << span
            span *= 2
        bits.append(value & mask)
    moved = {}
    for net, pin in sinks:
        cell, name = pin.rsplit("/", 1)
        if (cell, name) in moved:
            sys.exit(f"spares: FAIL the pin {pin} is moved twice")
        moved[(cell, name)] = net
    cone_cells = {name for name, _, _ in cone}
    for cell, name in moved:
        if cell not in cone_cells:
            sys.exit(f"spares: FAIL the moved pin {cell}/{name} is not on the old logic")
    failures = 0
    for select in (0, 1):
        want = [0, 0, 0, 0]
        for u in range(width):
            signed = u - width if u & 0x8000 else u
            rule = max(-8, min(7, (signed + 4) >> 3 if select else (signed + 16) >> 5))
            for k in range(4):
                if (rule >> k) & 1:
                    want[k] |= 1 << u
        # Both axes take the same U; each is judged on its own registers
        values = {"1'b0": 0, "1'b1": mask, SELECT: mask if select else 0}
        for axis in AXES:
            for bit in range(16):
                values[SOURCE.format(axis=axis, bit=bit)] = bits[bit]
                values[f"in_u_eq_s4_u_{axis}_{bit}___DFF_P__Q_0_"] = bits[bit]
            for name, pin in TAPS[axis].items():
                bit = int(pin.split("[")[1].split("]")[0])
                values[f"in_tap_{axis}_{name}"] = ~bits[bit] & mask
        evaluate(gates, values, cells, mask, lambda name, pin, net: net)
        evaluate(cone, values, cells, mask, lambda name, pin, net: moved.get((name, pin), net))
        for axis in AXES:
            wrong = 0
            for k, target in enumerate(TARGETS[axis]):
                net = points[target]
                if net not in values:
                    sys.exit(f"spares: FAIL the register input of {target} is not reached")
                wrong |= values[net] ^ want[k]
            failures += bin(wrong).count("1")
    return failures


def evaluate(gates, values, cells, mask, net_of):
    """Evaluate gates in any order until every output is known."""
    pending = list(gates)
    while pending:
        progress = False
        for gate in list(pending):
            name, master, pins = gate
            sequential, outputs, inputs = cells[master]
            scope = {}
            ready = True
            for pin in inputs:
                net = net_of(name, pin, pins.get(pin, "1'b0"))
                if net not in values:
                    ready = False
                    break
                scope[pin] = values[net]
            if not ready:
                continue
            scope["MASK"] = mask
            for pin, function in outputs.items():
                if pin in pins:
                    values[pins[pin]] = eval(python_expression(function), {}, scope) & mask
            pending.remove(gate)
            progress = True
        if not progress:
            sys.exit(f"spares: FAIL the gates {', '.join(name for name, _, _ in pending[:4])} cannot be evaluated: "
                     "an input is neither a register, a patch net nor driven")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--cone", required=True, help="the old logic, eco/change3/old_cone.txt")
    parser.add_argument("--start-netlist", help="demod_eco2's final netlist, against which the old logic is checked")
    parser.add_argument("--write-cone", action="store_true", help="write --cone from --start-netlist")
    parser.add_argument("--netlist", help="the patch in spare kinds, written here")
    parser.add_argument("--taps", help="the taps of the old logic and the moved pins, written here")
    arguments = parser.parse_args()
    cells = read_cells(arguments.liberty)
    if arguments.start_netlist:
        cone, points = extract_cone(arguments.start_netlist)
        if arguments.write_cone:
            write_cone(arguments.cone, cone, points, arguments.start_netlist)
            print(f"spares: wrote {arguments.cone}, {len(cone)} cells")
            return
        if read_cone(arguments.cone) != (cone, points):
            sys.exit(f"spares: FAIL the old logic in {arguments.start_netlist} differs from {arguments.cone}; "
                     "the moved pins are named from that file")
        print(f"spares: the old logic in {arguments.start_netlist} equals {arguments.cone} ({len(cone)} cells)")
    cone, points = read_cone(arguments.cone)
    gates, sinks = build()
    failures = check(gates, sinks, cone, points, cells)
    if failures:
        print(f"spares: FAIL the old logic with its pins moved onto the patch differs from the rule for {failures} "
              "values of U (both axes, select low and high)")
        sys.exit(1)
    print(f"spares: the old logic with {len(sinks)} pins moved onto the patch of {len(gates)} gates gives "
          "sat4((U + 16) >>> 5) with the select low and sat4((U + 4) >>> 3) with it high, for every U of both axes")
    if arguments.netlist:
        with open(arguments.netlist, "w") as handle:
            handle.write("// Change 3 in spare kinds, written by eco/change3/spares.py\n")
            for name, master, pins in gates:
                connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
                handle.write(f"{master} {name} ({connections});\n")
    if arguments.taps:
        with open(arguments.taps, "w") as handle:
            handle.write("# Nets of the old logic that change 3 reads, and the pins it moves, written by "
                         "eco/change3/spares.py\n")
            for axis in AXES:
                for tap, pin in TAPS[axis].items():
                    handle.write(f"tap in_tap_{axis}_{tap} {pin}\n")
            for net, pin in sinks:
                handle.write(f"sink {net} {pin}\n")


if __name__ == "__main__":
    main()
