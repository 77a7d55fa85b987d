#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py  feed points of the top's drop analysis
# ----------------------------------------------------------------------------
"""Print the [power] sources of the top's sign-off configuration.

The top's supply script writes one feed point to power_sources.txt for each
M9 landing of a via stack and three for each bump on the mesh.

usage: power_sources.py POWER_SOURCES_TXT
"""
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    points = {"VDD": [], "VSS": []}
    with open(sys.argv[1]) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in points:
                sys.exit(f"power_sources.py: line {number} is not 'NET LAYER X Y': {line.strip()}")
            net, layer, x, y = fields
            points[net].append(f'["{layer}", {float(x):.3f}, {float(y):.3f}]')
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
