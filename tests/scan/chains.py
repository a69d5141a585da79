#!/usr/bin/env python3
"""Scan chain lengths traced through a flat netlist."""

import argparse
import re
import sys

CHAIN_COUNT = 8
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|dlybuf4s\d+kapwr)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
PLAIN_FLOP = re.compile(r"__(df|edf)\w*_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_instances(path):
    """Return {instance: (master, {pin: net})} of the first module."""
    words = tokens(open(path).read())
    instances = {}
    position = 0
    statement = []
    while position < len(words):
        word = words[position]
        position += 1
        if word != ";":
            statement.append(word)
            continue
        if len(statement) > 3 and statement[2] == "(" and statement[3] == ".":
            pins = {}
            index = 3
            while index < len(statement) and statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                expression = []
                index += 2
                while True:
                    part = statement[index]
                    index += 1
                    if part == "(":
                        depth += 1
                        if depth == 1:
                            continue
                    elif part == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(part)
                pins[pin] = "".join(expression)
                if index < len(statement) and statement[index] == ",":
                    index += 1
            instances[statement[1]] = (statement[0], pins)
        elif statement and statement[0] == "assign":
            equal = statement.index("=")
            target = "".join(statement[1:equal])
            instances["assign " + target] = ("assign", {"A": "".join(statement[equal + 1:]), "X": target})
        statement = []
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="layout log with the stitch lines to compare against")
    parser.add_argument("--plusargs", help="file to receive the simulation's plusargs")
    arguments = parser.parse_args()

    instances = read_instances(arguments.netlist)
    print(f"chains: {len(instances)} instances in {arguments.netlist}")
    errors = []

    # Index the loads of every net
    loads = {}
    scan_flops = set()
    plain_flops = []
    for name, (master, pins) in instances.items():
        if "SCD" in pins and ("Q" in pins or "Q_N" in pins):
            scan_flops.add(name)
        elif PLAIN_FLOP.search(master):
            plain_flops.append(name)
        if master == "assign" or BUFFER.search(master) or INVERTER.search(master):
            loads.setdefault(pins.get("A"), []).append((name, "A"))
        elif name in scan_flops:
            loads.setdefault(pins["SCD"], []).append((name, "SCD"))

    # Follow a net through buffers and inverters to scan inputs and scan outputs
    def endpoints(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port.group(1)), parity))
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                if pin == "SCD":
                    found.append(("flop", name, parity))
                elif INVERTER.search(master):
                    pending.append((pins.get("Y"), parity ^ 1))
                else:
                    pending.append((pins.get("X"), parity))
        return found

    # Walk each chain from scan_in to scan_out
    lengths = []
    inversions = []
    on_chain = set()
    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        parity = 0
        length = 0
        while True:
            found = endpoints(net)
            if len(found) != 1:
                where = f"scan_in[{chain}]" if length == 0 else f"flop {length} ({net})"
                errors.append(f"chain {chain}: {len(found)} scan links after {where}: {found[:4]}")
                length = -1
                break
            kind, target, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                if target != chain:
                    errors.append(f"chain {chain}: ends at scan_out[{target}]")
                break
            if target in on_chain:
                errors.append(f"chain {chain}: reaches {target} a second time")
                length = -1
                break
            on_chain.add(target)
            length += 1
            pins = instances[target][1]
            if pins.get("Q"):
                net = pins["Q"]
            else:
                net = pins["Q_N"]
                parity ^= 1
        lengths.append(length)
        inversions.append(parity)
        if length < 0:
            print(f"chains: chain {chain}: broken")
        else:
            print(f"chains: chain {chain}: {length} flip-flops{', inverted' if parity else ''}")

    # Require full scan
    off_chain = sorted(scan_flops - on_chain)
    print(f"chains: {len(scan_flops)} scan flip-flops, {len(on_chain)} on chains, {len(plain_flops)} plain flip-flops")
    if off_chain:
        errors.append(f"{len(off_chain)} scan flip-flops on no chain, such as {off_chain[:3]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flip-flops without scan, such as {plain_flops[:3]}")

    # Compare with the lengths that the layout flow reported at stitching
    if arguments.report:
        reported = {}
        for line in open(arguments.report, errors="replace"):
            match = re.match(r"Scan stitch: chain (\d+) on \w+, (\d+) flip-flops", line)
            if match:
                reported[int(match.group(1))] = int(match.group(2))
        if len(reported) != CHAIN_COUNT:
            errors.append(f"{arguments.report} reports {len(reported)} chains")
        for chain, length in sorted(reported.items()):
            if chain < CHAIN_COUNT and length != lengths[chain]:
                errors.append(f"chain {chain}: {lengths[chain]} flip-flops traced, {length} reported at stitching")
        print(f"chains: compared with the stitch report in {arguments.report}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for chain in range(CHAIN_COUNT):
                plusargs.write(f"+length{chain}={lengths[chain]}\n+inverted{chain}={inversions[chain]}\n")

    for error in errors:
        print(f"chains: error: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
