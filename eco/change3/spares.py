#!/usr/bin/env python3
"""Change 3 written in spare kinds: QPSK LLRs sat4((U + 16) >>> 5) under the select, per axis.

The old logic ends, for bits 0 to 2 of each axis, in an o21ai, old[k] = !((x[k] + S1) & S2), where
S1 and S2 are the axis's shared saturation terms, and for bit 3 in an o31a. The change rewires two
input pins of each o21ai, so that the gate itself gives the new value when the select is low:

    A2 = select ? S1 : 1                  (shared, a mux2 with A0 on the group's high tie)
    B1 = select ? S2 : !out[k]            (nand2(nand2(select, S2), out[k] | select))

With the select low the gate gives !((x + 1) & !out) = out; with it high, the old value. The o21ai
stays where it is, so nothing reads its weak output from afar. Bit 3 takes a mux2 between the o31a
and the new value, and the register input moves onto it. With s = U[15] and t = U[7:4] all ones,
A8 = U[14:8] all ones and Z8 = U[14:8] all zeros, the new value is

    out[k] = a[k] & M | P   for k = 0..2, a = U[7:5] + U[4], M = !s | A8, P = !s & (!Z8 | t)
    out[3] = s & !(A8 & t)

which equals sat4((U + 16) >>> 5) for every 16-bit U. The patch reads the stage 4 registers, the
select, and nets of the old logic (taps), each named by a pin on it; the flow proves the changed
register inputs, through the taps and the rewired gates, equal to the patched logic."""

import argparse
import sys

TAPS = {
    "r": {"nU4": "!u_eq.s4_u_r[4]$_DFF_P_/Q", "nU6": "!u_eq.s4_u_r[6]$_DFF_P_/Q",
          "nU7": "!u_eq.s4_u_r[7]$_DFF_P_/Q", "nU8": "!u_eq.s4_u_r[8]$_DFF_P_/Q",
          "nU15": "!u_eq.s4_u_r[15]$_DFF_P_/Q", "nand1112": "u_eq._05074_/Y", "and1314": "u_eq._05079_/X",
          "nor1314": "u_eq._05082_/Y", "and910": "u_eq._05078_/Y",
          "s1": "u_eq._05085_/A2", "s2": "u_eq._05085_/B1"},
    "i": {"nU4": "!u_eq.s4_u_i[4]$_DFF_P_/Q", "nU6": "!u_eq.s4_u_i[6]$_DFF_P_/Q",
          "nU7": "!u_eq.s4_u_i[7]$_DFF_P_/Q", "nU8": "!u_eq.s4_u_i[8]$_DFF_P_/Q",
          "nU15": "!u_eq.s4_u_i[15]$_DFF_P_/Q", "nand1112": "u_eq._05177_/Y",
          "nor1112": "u_eq._05184_/Y", "nor1314": "u_eq._05186_/Y", "and9101314": "u_eq._05182_/Y",
          "s1": "u_eq._05189_/A2", "s2": "u_eq._05189_/B1"},
}
# A tap written !CELL/PIN is an inverted copy of that pin's net in the old logic, of which the
# flow takes the one that serves best.
# The o21ai that ends bits 0 to 2 of each axis
FINAL = {"r": ("u_eq._05085_", "u_eq._05087_", "u_eq._05089_"),
         "i": ("u_eq._05189_", "u_eq._05191_", "u_eq._05193_")}
# The patch's port of each axis's bit 3: the new next state of s5_la_i[3] and s5_la_r[3]
BIT3 = {"i": 3, "r": 7}
# Bit 0 of one axis takes an o21ai for its xnor, since the pool's nearest groups hold five xor2
XNOR_BY_O21AI = {"i": (0,), "r": ()}


def axis(name, gates, sinks):
    U = lambda k: f"in_u_eq_s4_u_{name}_{k}___DFF_P__Q_0_"
    tap = lambda t: f"in_tap_{name}_{t}"
    n = lambda s: f"{s}_{name}"
    taps = TAPS[name]

    def g(kind, out, **pins):
        gates.append((f"p_{out}", kind, dict(pins, **({"X": out} if kind in ("xor2", "mux2") else {"Y": out}))))

    # t: U[7:4] all ones; c1n = !(U[5] & U[4]), c2 = U[6:4] all ones
    g("nand2", n("c1n"), A=U(4), B=U(5))
    g("nor2", n("c2"), A=n("c1n"), B=tap("nU6"))
    g("nand2", n("tn"), A=U(7), B=n("c2"))
    # e2: U[14:9] all ones
    if "and910" in taps:
        g("nand2", n("e1"), A=tap("and1314"), B=tap("and910"))
    else:
        g("inv", n("e1"), A=tap("and9101314"))
    g("nor2", n("e2"), A=n("e1"), B=tap("nand1112"))
    nU8 = tap("nU8")
    # z8: U[14:8] all zeros
    if "nor1112" in taps:
        f1 = tap("nor1112")
    else:
        g("nor2", n("f1"), A=U(11), B=U(12))
        f1 = n("f1")
    g("nand2", n("f2"), A=tap("nor1314"), B=f1)
    g("nor2", n("x2"), A=U(9), B=U(10))
    g("nand2", n("m"), A=n("x2"), B=nU8)
    g("nor2", n("z8"), A=n("f2"), B=n("m"))
    # Bit 3: a mux2 between the old value and out[3] = !(A8 & t | !s)
    g("nor2", n("u"), A=n("tn"), B=nU8)
    g("a21oi", n("o3"), A1=n("e2"), A2=n("u"), B1=tap("nU15"))
    g("mux2", f"new_{BIT3[name]}", A0=n("o3"), A1=f"old_{BIT3[name]}", S="select")
    # !M = s & !A8, P = !s & (!Z8 | t), and !P & !select
    g("a21oi", n("mn"), A1=n("e2"), A2=U(8), B1=tap("nU15"))
    g("a21oi", n("pp"), A1=n("z8"), A2=n("tn"), B1=U(15))
    g("nor2", n("pnq"), A=n("pp"), B="select")
    # The rewired pins of the o21ai of bits 0 to 2
    g("mux2", n("a2q"), A0="1'b1", A1=tap("s1"), S="select")
    g("nand2", n("g"), A="select", B=tap("s2"))
    for k in range(3):
        # !a[k], the xnor of the increment
        if k == 0 and 0 in XNOR_BY_O21AI[name]:
            g("o21ai", n("an0"), A1=U(4), A2=U(5), B1=n("c1n"))
        elif k == 0:
            g("xor2", n("an0"), A=tap("nU4"), B=U(5))
        elif k == 1:
            g("xor2", n("an1"), A=U(6), B=n("c1n"))
        else:
            g("xor2", n("an2"), A=tap("nU7"), B=n("c2"))
        # v = out[k] | select, and B1 = select ? S2 : !out[k]
        g("o21ai", n(f"v{k}"), A1=n(f"an{k}"), A2=n("mn"), B1=n("pnq"))
        g("nand2", n(f"b1q{k}"), A=n("g"), B=n(f"v{k}"))
        sinks.append((n(f"b1q{k}"), f"{FINAL[name][k]}/B1"))
        sinks.append((n("a2q"), f"{FINAL[name][k]}/A2"))


def build():
    gates = []
    sinks = []
    axis("i", gates, sinks)
    axis("r", gates, sinks)
    return gates, sinks


FUNCTIONS = {"inv": lambda p: 1 - p["A"], "nand2": lambda p: 1 - (p["A"] & p["B"]),
             "nor2": lambda p: 1 - (p["A"] | p["B"]),
             "a21oi": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B1"]),
             "o21ai": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B1"]),
             "xor2": lambda p: p["A"] ^ p["B"], "mux2": lambda p: p["A1"] if p["S"] else p["A0"]}
TAP_FUNCTIONS = {"nU4": lambda b: 1 - b[4], "nU6": lambda b: 1 - b[6], "nU7": lambda b: 1 - b[7],
                 "nU8": lambda b: 1 - b[8], "nU15": lambda b: 1 - b[15],
                 "nand1112": lambda b: 1 - (b[11] & b[12]), "nor1112": lambda b: 1 - (b[11] | b[12]),
                 "and1314": lambda b: b[13] & b[14], "nor1314": lambda b: 1 - (b[13] | b[14]),
                 "and910": lambda b: b[9] & b[10], "and9101314": lambda b: b[9] & b[10] & b[13] & b[14]}


def check(gates, sinks):
    """Simulate the gates for every 16-bit U of both axes, with the select low and high, and the
    old logic's x, S1 and S2 and bit 3 taking each value in turn. The taps take the functions
    that their names give (the flow proves them on the old logic); an o21ai ends bits 0 to 2."""
    failures = 0
    into = {}
    for net, pin in sinks:
        into[pin] = net
    for word in range(1 << 16):
        value = word - (1 << 16) if word & 0x8000 else word
        bits = [(word >> i) & 1 for i in range(16)]
        want = max(-8, min(7, (value + 16) >> 5)) & 15
        for case in range(4):
            select = case & 1
            old = (word >> 3 ^ case * 5) & 0xff
            values = {"select": select, "1'b1": 1}
            for name in "ri":
                values.update({f"in_u_eq_s4_u_{name}_{i}___DFF_P__Q_0_": bits[i] for i in range(16)})
                values.update({f"in_tap_{name}_{t}": TAP_FUNCTIONS[t](bits) for t in TAPS[name] if t in TAP_FUNCTIONS})
                values[f"in_tap_{name}_s1"] = (old >> (0 if name == "r" else 4)) & 1
                values[f"in_tap_{name}_s2"] = (old >> (1 if name == "r" else 5)) & 1
                values[f"old_{BIT3[name]}"] = (old >> (2 if name == "r" else 6)) & 1
            for _, kind, pins in gates:
                out = "X" if "X" in pins else "Y"
                values[pins[out]] = FUNCTIONS[kind]({p: values[net] for p, net in pins.items() if p != out})
            for name in "ri":
                x = (old >> 3) & 1
                have = 0
                for k in range(3):
                    a2 = values[into[f"{FINAL[name][k]}/A2"]]
                    b1 = values[into[f"{FINAL[name][k]}/B1"]]
                    have |= (1 - ((x | a2) & b1)) << k
                have |= values[f"new_{BIT3[name]}"] << 3
                s1 = values[f"in_tap_{name}_s1"]
                s2 = values[f"in_tap_{name}_s2"]
                old_value = (1 - ((x | s1) & s2)) * 7 | values[f"old_{BIT3[name]}"] << 3
                failures += have != (old_value if select else want)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the patch in spare kinds, written here")
    parser.add_argument("--taps", required=True, help="the taps of the old logic and the rewired pins, written here")
    arguments = parser.parse_args()
    gates, sinks = build()
    failures = check(gates, sinks)
    if failures:
        print(f"spares: FAIL the written patch differs from the rule or the old logic in {failures} cases")
        sys.exit(1)
    print(f"spares: the written patch of {len(gates)} gates gives the rule with the select low and the old "
          "value with it high, for every U of both axes")
    with open(arguments.netlist, "w") as handle:
        handle.write("// Change 3 in spare kinds, written by eco/change3/spares.py\n")
        for name, kind, pins in gates:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            handle.write(f"sky130_fd_sc_hd__{kind}_2 {name} ({connections});\n")
    with open(arguments.taps, "w") as handle:
        handle.write("# Nets of the old logic that change 3 reads, and the pins it rewires, written by "
                     "eco/change3/spares.py\n")
        for name in "ri":
            for tap, pin in TAPS[name].items():
                handle.write(f"tap in_tap_{name}_{tap} {pin}\n")
        for net, pin in sinks:
            handle.write(f"sink {net} {pin}\n")


if __name__ == "__main__":
    main()
