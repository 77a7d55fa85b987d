#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py  four-state reset check of one level
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

# Outputs that must be known after reset. The testbench samples the data
# outputs only while their valid is 1.
CHECKED_OUTPUTS = {
    "mtu_slice": ["chunk_valid", "chunk_bits", "ring_out_valid", "ring_out_data", "scan_out"],
    "mtu_top":   ["trace_tvalid", "trace_tlast", "trace_tdata", "ring_out_valid",
                  "ring_out_data", "scan_out"],
}


class CheckError(Exception):
    pass


# ============================================================================
# Sources
# ============================================================================
def design_files(design_path):
    if not os.path.isfile(design_path):
        raise CheckError(f"no design description {design_path}")
    try:
        with open(design_path) as handle:
            files = json.load(handle)["files"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{design_path} gives no file list ({error})")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing source {missing[0]}")
    return files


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
        raise CheckError(f"the patch {patch} did not apply: {result.stdout.strip()}")
    return [os.path.join(source, path) for path in paths]


# ============================================================================
# Log
# ============================================================================
def read_log(text, level):
    samples = {}
    unknowns = {}
    for name, count, unknown in re.findall(r"^XCHECK SIGNAL (\w+) samples (\d+) unknown (\d+)$",
                                           text, re.M):
        samples[name] = int(count)
        unknowns[name] = int(unknown)
    done = re.search(r"^XCHECK DONE unknown (\d+)$", text, re.M)
    if not done:
        return None
    expected = CHECKED_OUTPUTS[level]
    unsampled = [name for name in expected if samples.get(name, 0) == 0]
    if unsampled:
        raise CheckError(f"no samples of {', '.join(unsampled)}: the run did not exercise them")
    if sum(unknowns.values()) != int(done.group(1)):
        raise CheckError("the unknown counts of the log do not add up")
    first = re.search(r"^XCHECK UNKNOWN (\w+) at (.+)$", text, re.M)
    return samples, unknowns, first


# ============================================================================
# Run
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of one level.")
    parser.add_argument("--level", required=True, choices=sorted(CHECKED_OUTPUTS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("command", nargs="+", help="simulator command after --")
    arguments = parser.parse_args()
    level = arguments.level
    title = f"xcheck {level}"
    if arguments.patch:
        title += f" with {os.path.basename(arguments.patch)}"

    try:
        os.makedirs(arguments.work, exist_ok=True)
        sources = design_files(os.path.join("designs", f"{level}.json"))
        models = sorted(glob.glob(os.path.join("models", "*.v")))
        if not models:
            raise CheckError("no simulation models in models/")
        testbench = os.path.join("tb", f"{level}_xcheck_tb.sv")
        if not os.path.isfile(testbench):
            raise CheckError(f"no testbench {testbench}")
        if arguments.patch:
            sources_and_models = patched_copy(sources + models, arguments.patch, arguments.work)
        else:
            sources_and_models = sources + models
        with open(os.path.join(arguments.work, "files.f"), "w") as handle:
            for path in sources_and_models + [testbench]:
                handle.write(path + "\n")

        # simulation
        command = arguments.command
        if not shutil.which(command[0]):
            raise CheckError(f"the simulator {command[0]} is not there")
        log_path = os.path.join(arguments.work, "sim.log")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the simulation ran past {arguments.timeout} s ({log_path})")
        with open(log_path) as log:
            text = log.read()
        found = read_log(text, level)
        if found is None:
            raise CheckError(f"the simulator exited {result.returncode} before the testbench "
                             f"finished ({log_path})")
        samples, unknowns, first = found
        total_unknown = sum(unknowns.values())
        if total_unknown == 0 and result.returncode != 0:
            raise CheckError(f"the simulator exited {result.returncode} ({log_path})")
    except (CheckError, OSError) as error:
        print(f"{title}: FAIL {error}")
        return 1

    total = sum(samples.values())
    for name in sorted(samples):
        print(f"{title}: {name:<15} {samples[name]:>7} samples {unknowns[name]:>7} unknown")
    if total_unknown:
        signals = ", ".join(f"{name} {unknowns[name]} of {samples[name]}"
                            for name in sorted(samples) if unknowns[name])
        print(f"{title}: FAIL {total_unknown} unknown samples of {total} ({signals}), "
              f"first {first.group(1)} at {first.group(2)}")
        return 1
    print(f"{title}: PASS 0 unknown samples of {total} after reset, idle and with traffic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
