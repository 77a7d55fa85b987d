#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py  SLVT share of a level's instances
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

SLVT_LIMIT_PERCENT = 32
SLVT_PATTERN       = re.compile(r"_SL$")
PHYSICAL_ONLY      = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# ============================================================================
# Instances
# ============================================================================
def def_masters(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise CheckError(f"{path}: unparsed component {' '.join(fields[:4])}")
        masters.append(fields[2])
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path} declares {section.group(1)} components but lists {len(masters)}")
    return masters


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, not one flat netlist")
    masters = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) != "module":
            masters.append(match.group(1))
    return masters


# ============================================================================
# Share
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="SLVT share of the instances of a placed level.")
    parser.add_argument("layout", help="placed DEF, or flat Verilog netlist")
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    try:
        if not os.path.isfile(arguments.layout):
            raise CheckError(f"no layout {arguments.layout}")
        if arguments.layout.endswith(".def"):
            masters = def_masters(arguments.layout)
        else:
            masters = netlist_masters(arguments.layout)
        # Taps, fillers and decaps carry no logic and are left out.
        counted = [master for master in masters if not PHYSICAL_ONLY.match(master)]
        if not counted:
            raise CheckError(f"{arguments.layout} holds no instance")
    except (CheckError, OSError) as error:
        print(f"vt share {level}: FAIL {error}")
        return 1

    slvt = sum(1 for master in counted if SLVT_PATTERN.search(master))
    figure = (f"SLVT {100 * slvt / len(counted):.1f}% of instances ({slvt:,} of {len(counted):,}, "
              f"{len(masters) - len(counted):,} physical-only left out), limit {SLVT_LIMIT_PERCENT}%")
    if slvt * 100 > SLVT_LIMIT_PERCENT * len(counted):
        print(f"vt share {level}: FAIL {figure}")
        return 1
    print(f"vt share {level}: PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
