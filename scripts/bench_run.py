#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_run.py  one testbench run, optionally on patched RTL
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys


class RunError(Exception):
    pass


# ============================================================================
# Sources
# ============================================================================
def design(design_path):
    if not os.path.isfile(design_path):
        raise RunError(f"no design description {design_path}")
    try:
        with open(design_path) as handle:
            description = json.load(handle)
        files = description["files"]
        bench = description["bench"]["files"]
    except (ValueError, KeyError, TypeError) as error:
        raise RunError(f"{design_path} gives no file lists ({error})")
    return files, bench


# A bad-input case is a patch applied to a copy of the sources in the work
# folder, so the repository's RTL is never touched.
def patched_copy(paths, patch, work):
    source = os.path.join(work, "source")
    shutil.rmtree(source, ignore_errors=True)
    for path in paths:
        os.makedirs(os.path.join(source, os.path.dirname(path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(source, path))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", source, "-i",
                             os.path.abspath(patch)], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise RunError(f"the patch {patch} did not apply: {result.stdout.strip()}")
    return [os.path.join(source, path) for path in paths]


# ============================================================================
# Log
# ============================================================================
# The bench's last line of its own is BENCH PASS or BENCH FAIL. The
# simulator may add lines after it, so the last such line counts.
def verdict(text, returncode):
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b(.*)$", text, re.M)
    errors = re.findall(r"^ERROR \d+ (.+)$", text, re.M)
    if not verdicts:
        raise RunError(f"the simulator exited {returncode} before the testbench finished")
    result, rest = verdicts[-1]
    if result == "PASS" and len(verdicts) == 1 and not errors and returncode == 0:
        return None
    first = errors[0] if errors else (rest.strip(": ") or f"exit {returncode}")
    count = re.search(r"(\d+) errors", rest)
    count = f"{count.group(1)} errors" if count else f"{max(len(errors), 1)} errors"
    return f"{count}, first: {first}"


# ============================================================================
# Run
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="One testbench run, optionally on patched RTL.")
    parser.add_argument("--title", required=True)
    parser.add_argument("--design", required=True, help="design description giving the RTL")
    parser.add_argument("--bench", action="append", default=[],
                        help="testbench file, in order (default: the design's bench files)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--summary", help="pattern of the log lines to repeat")
    parser.add_argument("command", nargs="+", help="simulator command after --")
    arguments = parser.parse_args()
    title = arguments.title
    if arguments.patch:
        title += f" with {os.path.basename(arguments.patch)}"

    try:
        os.makedirs(arguments.work, exist_ok=True)
        sources, design_bench = design(arguments.design)
        models = sorted(glob.glob(os.path.join("models", "*.v")))
        if not models:
            raise RunError("no simulation models in models/")
        bench = arguments.bench or design_bench
        missing = [path for path in sources + bench if not os.path.isfile(path)]
        if missing:
            raise RunError(f"missing source {missing[0]}")
        if arguments.patch:
            sources_and_models = patched_copy(sources + models, arguments.patch, arguments.work)
        else:
            sources_and_models = sources + models
        with open(os.path.join(arguments.work, "files.f"), "w") as handle:
            for path in sources_and_models + bench:
                handle.write(path + "\n")

        command = arguments.command + arguments.plusarg
        if not shutil.which(command[0]):
            raise RunError(f"the simulator {command[0]} is not there")
        log_path = os.path.join(arguments.work, "sim.log")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise RunError(f"the simulation ran past {arguments.timeout} s ({log_path})")
        with open(log_path) as log:
            text = log.read()
        failure = verdict(text, result.returncode)
    except (RunError, OSError) as error:
        print(f"{title}: FAIL {error}")
        return 1

    if arguments.summary:
        for line in text.splitlines():
            if re.search(arguments.summary, line):
                print(f"{title}: {line}")
    if failure:
        print(f"{title}: FAIL {failure} ({log_path})")
        return 1
    print(f"{title}: PASS BENCH PASS ({log_path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
