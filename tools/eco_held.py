#!/usr/bin/env python3
"""Nets of a DEF that have wires on held layers."""

import re
import sys

HELD_LAYERS = {"met5"}
HELD_VIAS = ("M4M5",)


def held_nets(def_path):
    """Return the names of the routed nets with a wire or via on a held layer."""
    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print(f"eco_held: FAIL {def_path} has no NETS section")
        sys.exit(1)
    held = set()
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        body = match.group(2)
        layers = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body))
        if layers & HELD_LAYERS or any(via in body for via in HELD_VIAS):
            held.add(match.group(1).replace("\\", ""))
    return held


def main():
    if len(sys.argv) != 3:
        print("eco_held: FAIL usage: eco_held.py START.def CHANGED_NETS")
        sys.exit(1)
    held = held_nets(sys.argv[1])
    anew = [line.split()[0] for line in open(sys.argv[2]) if line.split()[1:] == ["anew"]]
    bad = [name for name in anew if name.replace("\\", "") in held]
    print(f"eco_held: {len(held)} nets of the start have wires on met5, "
          f"{len(anew)} nets are routed anew, {len(bad)} of them among those")
    if bad:
        print(f"eco_held: FAIL nets routed anew would change held layers: {bad[:5]}")
        sys.exit(1)
    print("eco_held: PASS")


if __name__ == "__main__":
    main()
