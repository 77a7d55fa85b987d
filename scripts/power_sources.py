#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py  feed points of the top's drop analysis
# ----------------------------------------------------------------------------
"""Print the [power] sources of the top's sign-off configuration.

Each bump patch that the top's floorplan writes to power_sources.txt is fed
at its middle and at four points 1 um inside its corners, since a bump
contacts its whole pad and not one point of it.

usage: power_sources.py POWER_SOURCES_TXT PATCH_SIZE_UM
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    half = float(sys.argv[2]) / 2 - 1.0
    points = {"VDD": [], "VSS": []}
    with open(sys.argv[1]) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            net, layer, x, y = line.split()
            x, y = float(x), float(y)
            for dx, dy in ((0, 0), (-half, -half), (half, -half), (-half, half), (half, half)):
                points[net].append(f'["{layer}", {x + dx:.3f}, {y + dy:.3f}]')
    if not points["VDD"] or not points["VSS"]:
        sys.exit("power_sources.py: no feed points for VDD or VSS")
    print("[power]")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        rows = [", ".join(points[net][i:i + 4]) for i in range(0, len(points[net]), 4)]
        print(",\n".join("  " + row for row in rows))
        print("]")


if __name__ == "__main__":
    main()
