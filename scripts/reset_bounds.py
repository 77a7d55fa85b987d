#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_bounds.py  top's reset bounds against the slice's slow view
# ----------------------------------------------------------------------------
import argparse
import re
import sys


class CheckError(Exception):
    pass


# ============================================================================
# Liberty groups
# ============================================================================
def group_body(text, start):
    """Text between the brace that follows start and its match."""
    opening = text.find("{", start)
    if opening < 0:
        raise CheckError("unbalanced group")
    depth = 0
    for at in range(opening, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:at]
    raise CheckError("unbalanced group")


def pin_body(text, name):
    matches = list(re.finditer(r'\bpin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)', text))
    if len(matches) != 1:
        raise CheckError(f"the view has {len(matches)} pin groups named {name}")
    return group_body(text, matches[0].end())


def timing_groups(body):
    return [group_body(body, match.end()) for match in re.finditer(r"\btiming\s*\(\s*\)", body)]


def attribute(group, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([\w.]+)"?\s*;', group)
    return match.group(1) if match else None


def table_values(group, table):
    match = re.search(r"\b" + table + r"\s*\([^)]*\)", group)
    if not match:
        return []
    body = group_body(group, match.end())
    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", " ".join(re.findall(r'"([^"]*)"', body)))
    return [float(number) for number in numbers]


# ============================================================================
# Figures of the view
# ============================================================================
def rising_insertion(text, clock):
    """Largest rising-edge insertion delay of a clock, over the table."""
    values = []
    for group in timing_groups(pin_body(text, clock)):
        if attribute(group, "timing_type") == "max_clock_tree_path":
            values += table_values(group, "cell_rise")
    if not values:
        raise CheckError(f"the view gives {clock} no rising max_clock_tree_path")
    return max(values)


def reset_setup(text, reset, clock):
    """Largest setup value of a reset pin against its clock, both edges."""
    values = []
    for group in timing_groups(pin_body(text, reset)):
        if attribute(group, "timing_type") == "setup_rising" and attribute(group, "related_pin") == clock:
            values += table_values(group, "rise_constraint") + table_values(group, "fall_constraint")
    if not values:
        raise CheckError(f"the view gives {reset} no setup check against {clock}")
    return max(values)


# ============================================================================
# Figures of the constraints
# ============================================================================
def sdc_insertions(path):
    with open(path) as handle:
        text = handle.read()
    tables = re.findall(r"foreach\s*\{reset insertion\}\s*\{([^}]*)\}", text)
    if len(tables) != 1:
        raise CheckError(f"{path} holds {len(tables)} tables of reset insertion delays, not one")
    fields = tables[0].split()
    if not fields or len(fields) % 2:
        raise CheckError(f"{path}: unparsed reset table {' '.join(fields)}")
    insertions = {}
    for reset, value in zip(fields[0::2], fields[1::2]):
        try:
            insertions[reset] = float(value)
        except ValueError:
            raise CheckError(f"{path}: unparsed insertion delay {value} of {reset}") from None
    return insertions


# ============================================================================
# Check
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Hold the top's reset bounds at the slices' pins to the slice's slow view.")
    parser.add_argument("--sdc", required=True, help="top's constraints")
    parser.add_argument("--view", required=True, help="slice's slow Liberty view")
    parser.add_argument("--reset", action="append", required=True, help="RESET:CLOCK, once for each raw reset")
    parser.add_argument("--derate", type=float, required=True, help="late derate on data at the slow corner")
    arguments = parser.parse_args()

    failed = []
    try:
        insertions = sdc_insertions(arguments.sdc)
        with open(arguments.view) as handle:
            text = handle.read()
        for pair in arguments.reset:
            reset, _, clock = pair.partition(":")
            if not clock:
                raise CheckError(f"--reset {pair} names no clock")
            if reset not in insertions:
                raise CheckError(f"{arguments.sdc} gives {reset} no insertion delay")
            insertion = rising_insertion(text, clock)
            setup = reset_setup(text, reset, clock)
            # The view's setup value is the slice's own path and setup less
            # the insertion delay to the synchronizer, both at nominal delay,
            # while flat timing derates the own path.
            own_path = max(0.0, setup + insertion)
            needed = insertion + (arguments.derate - 1) * own_path
            verdict = "meets" if insertions[reset] >= needed else "falls short"
            print(f"{reset}: {insertions[reset]:.1f} ps allowed for {clock} {verdict}; the view gives "
                  f"{insertion:.1f} ps of insertion and at most {own_path:.1f} ps of own path and setup, "
                  f"so {needed:.1f} ps is needed")
            if verdict != "meets":
                failed.append(reset)
    except (CheckError, OSError) as error:
        print(f"reset bounds: FAIL {error}")
        return 1

    if failed:
        print(f"reset bounds: FAIL {', '.join(failed)} allowed less insertion delay than the view gives")
        return 1
    print(f"reset bounds: PASS {len(arguments.reset)} resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
