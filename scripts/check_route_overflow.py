#!/usr/bin/env python3
# Global-route overflow check

import re
import sys


def fail(message):
    print(f"Route overflow: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: check_route_overflow.py 5_1_grt.log LIMIT")
    log_path, limit_text = sys.argv[1:]
    try:
        limit = int(limit_text)
        lines = open(log_path).read().splitlines()
    except (OSError, ValueError) as error:
        fail(str(error))

    # Take the last route of the stage, the one that detailed routing starts from
    ends = [index for index, line in enumerate(lines) if "congestion_post_route_repair.rpt" in line]
    if not ends:
        fail(f"{log_path} has no route after the repair on global routes")
    last = ends[-1]
    start = max((index for index, line in enumerate(lines[:last]) if line.startswith("global_route -end_incremental")),
                default=None)
    if start is None:
        fail(f"{log_path} has no incremental route ahead of its last congestion report")

    # Read the gcell edges that have more wires than free tracks
    short = None
    for line in lines[start:last + 1]:
        match = re.search(r"and (\d+) gcell edges short of free tracks", line) or \
            re.search(r"GRT-9014\] (\d+) gcell edges have more wires than free tracks", line)
        if match:
            short = int(match.group(1))
        elif "GRT-9010" in line and "all have free tracks" in line:
            short = 0
    if short is None:
        fail(f"{log_path} states no count of gcell edges short of free tracks after its last route")

    verdict = "PASS" if short <= limit else "FAIL"
    print(f"Route overflow: {verdict} {short} gcell edges short of free tracks after the last global route, "
          f"limit {limit}")
    sys.exit(0 if verdict == "PASS" else 1)


main()
