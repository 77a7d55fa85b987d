#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py  worst path of a sign-off timing report
# ----------------------------------------------------------------------------
import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def step_of(line):
    # Fanout, cap and slew may lead; the last two numbers are delay and time.
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if len(numbers) < 2 or not words:
        return None
    if words[0] in ("^", "v"):
        words.pop(0)
    return numbers[-2], " ".join(words)


def read_paths(path):
    with open(path) as stream:
        text = stream.read()
    chunks = text.split("Startpoint: ")[1:]
    if not chunks:
        raise SystemExit(f"worst_paths: no path in {path}")
    paths = []
    for chunk in chunks:
        lines = chunk.splitlines()
        start = lines[0].strip()
        end = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Endpoint:")), None)
        slack = next((float(line.split()[0]) for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        arrival = next((float(line.split()[0]) for line in lines if line.strip().endswith("data arrival time")), None)
        if end is None or slack is None or arrival is None:
            raise SystemExit(f"worst_paths: a path from {start} in {path} could not be read")
        steps = []
        for line in lines:
            if line.strip().endswith("data arrival time"):
                break
            step = step_of(line)
            if step:
                steps.append(step)
        paths.append({"start": start, "end": end, "slack": slack, "arrival": arrival, "steps": steps})
    return paths


def main():
    parser = argparse.ArgumentParser(description="Print the worst path of each report with its largest delays.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--largest", type=int, default=4)
    options = parser.parse_args()
    for report in options.reports:
        worst = min(read_paths(report), key=lambda path: path["slack"])
        print(f"{report}")
        print(f"  startpoint {worst['start']}")
        print(f"  endpoint   {worst['end']}")
        print(f"  slack      {1000 * worst['slack']:.1f} ps, data arrival {1000 * worst['arrival']:.1f} ps")
        for delay, what in sorted(worst["steps"], key=lambda step: -step[0])[:options.largest]:
            print(f"  {1000 * delay:7.1f} ps  {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
