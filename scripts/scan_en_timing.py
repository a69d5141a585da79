#!/usr/bin/env python3
"""Scan enable timing check"""

import argparse
import collections
import sys


# Read one mode's rows of end point, cell, setup and hold slack
def read_mode(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"scan enable timing: FAIL, {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "cell", "setup_ns", "hold_ns"]:
            sys.exit(f"scan enable timing: FAIL, {path} has the header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"scan enable timing: FAIL, {path}:{number} is not four fields")
            endpoint, cell, setup, hold = fields
            for value in (setup, hold):
                if value != "none":
                    try:
                        float(value)
                    except ValueError:
                        sys.exit(f"scan enable timing: FAIL, {path}:{number} has the slack {value!r}")
            rows[endpoint] = (cell, setup, hold)
    if not rows:
        sys.exit(f"scan enable timing: FAIL, {path} lists no end point")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("modes", nargs="+", help="MODE=FILE, one for each sign-off mode")
    args = parser.parse_args()

    # Read every mode
    modes = {}
    for item in args.modes:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"scan enable timing: FAIL, {item!r} is not MODE=FILE")
        print(f"scan enable timing: reading {name} from {path}")
        modes[name] = read_mode(path)
    endpoints = set(next(iter(modes.values())))
    for name, rows in modes.items():
        if set(rows) != endpoints:
            sys.exit(f"scan enable timing: FAIL, mode {name} lists other end points")

    # Count the end points that some mode times for setup and for hold, by cell
    reached = collections.Counter()
    timed = {"setup": collections.Counter(), "hold": collections.Counter()}
    untimed = []
    for endpoint in sorted(endpoints):
        cell = next(iter(modes.values()))[endpoint][0]
        reached[cell] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            slacks = [(float(rows[endpoint][index]), name) for name, rows in modes.items()
                      if rows[endpoint][index] != "none"]
            if slacks:
                timed[check][cell] += 1
            else:
                untimed.append(f"{endpoint} ({cell}) {check}")

    # Report by cell and by mode
    for cell in sorted(reached):
        print(f"scan enable timing: {cell}: {reached[cell]} reached, "
              f"{timed['setup'][cell]} with setup, {timed['hold'][cell]} with hold")
    for line in untimed[:20]:
        print(f"scan enable timing: untimed {line}")
    if untimed:
        print(f"scan enable timing: FAIL, {len(untimed)} checks of {len(endpoints)} end points are timed in no mode")
        return 1
    print(f"scan enable timing: PASS, setup and hold timed at all {len(endpoints)} end points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
