#!/usr/bin/env python3
# Frozen exceptions of a change from its cell report

import re
import sys


def fail(message):
    print(f"eco except: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_except.py signoff/demod_ecoN.toml build/ecoN/eco_cells.txt")
    config_path, report_path = sys.argv[1:]
    try:
        config = open(config_path).read()
        report = open(report_path).read()
    except OSError as error:
        fail(str(error))

    # Read the removed start cells from the report
    if not re.search(r"^cells removed: \d+$", report, re.M):
        fail(f"{report_path} has no line 'cells removed'")
    removed = re.findall(r"^removed (\S+) \S+$", report, re.M)
    count = int(re.search(r"^cells removed: (\d+)$", report, re.M).group(1))
    if len(removed) != count:
        fail(f"{report_path} lists {len(removed)} removed cells, its count says {count}")

    # Read the moved start cells, which a change may resize and move where it adds a gate input
    if not re.search(r"^cells moved: \d+$", report, re.M):
        fail(f"{report_path} has no line 'cells moved'")
    moved = re.findall(r"^moved (\S+) ", report, re.M)
    count = int(re.search(r"^cells moved: (\d+)$", report, re.M).group(1))
    if len(moved) != count:
        fail(f"{report_path} lists {len(moved)} moved cells, its count says {count}")

    # Keep the patterns of the list and put the removed names after them
    match = re.search(r"^except = \[\n(.*?)^\]", config, re.M | re.S)
    if not match:
        fail(f"{config_path} has no except list")
    patterns = re.findall(r'"([^"]*\*[^"]*)"', match.group(1))
    if not patterns:
        fail(f"{config_path} has no pattern in its except list")
    names = patterns + sorted(removed + moved)
    lines = []
    line = " "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > 100:
            lines.append(line)
            line = " "
        line += item
    lines.append(line)
    config = config[:match.start(1)] + "\n".join(lines) + "\n" + config[match.end(1):]
    open(config_path, "w").write(config)
    print(f"eco except: {config_path} excepts {len(patterns)} patterns, {len(removed)} removed and {len(moved)} moved cells")


if __name__ == "__main__":
    main()
