#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  shift simulation of the stitched scan chains
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

SHIFT_PERIOD_NS = 10
CHECKED_BITS    = 256
LEAST_COMPARED  = 32
KIT_SUFFIX      = "_ASAP7_75t_R"


class CheckError(Exception):
    pass


# ============================================================================
# Chain description
# ============================================================================
def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain description {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", text)
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise CheckError(f"{path}:{number}: chain {current} is described twice")
                chains[current] = {"domain": header.group(2),
                                   "length": int(header.group(3)),
                                   "flops": []}
            elif text.startswith("  ") and current is not None:
                chains[current]["flops"].append(text.strip())
            else:
                raise CheckError(f"{path}:{number}: unparsed line")
    if not chains:
        raise CheckError(f"{path} describes no chain")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise CheckError(f"{path}: chain {chain} lists {len(entry['flops'])} flops "
                             f"but gives the length {entry['length']}")
    return chains


# Chains of a block pass through the level above at 20k+j for block k.
def passed_chains(path, block_count):
    block = read_chains(path)
    width = max(block) + 1
    chains = {}
    for index in range(block_count):
        for chain, entry in block.items():
            chains[index * width + chain] = {"domain": entry["domain"],
                                             "length": entry["length"],
                                             "flops": []}
    return chains


# ============================================================================
# Netlist
# ============================================================================
def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        return handle.read()


def defined_modules(text):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M))


def used_masters(text):
    masters = set()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.add(match.group(1))
    return masters


def top_ports(text, top):
    body = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"the netlist has no module {top}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", body.group(1), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        raise CheckError(f"module {top} has no ports in the netlist")
    return ports


# ============================================================================
# Bad-input cases
# ============================================================================
# A case changes the SI connection of one flop in a copy of the netlist. The
# change "tie" ties it to 0, which cuts the chain there, and "skip" gives it
# the scan input of the flop before, which drops that flop from the chain.
def read_case(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 1)
            if len(fields) != 2:
                raise CheckError(f"{path}:{number}: unparsed line")
            settings[fields[0]] = fields[1]
    for key in ("level", "chain", "flop", "change", "expect"):
        if key not in settings:
            raise CheckError(f"{path}: no {key} line")
    if settings["change"] not in ("tie", "skip"):
        raise CheckError(f"{path}: unknown change {settings['change']}")
    return settings


def instance_pattern(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][\w$]*", plain):
        spelled = re.escape(plain) + r"\s+"
    else:
        spelled = re.escape("\\" + plain) + r"\s+"
    return re.compile(r"^(\s*[A-Za-z_][\w$]*\s+" + spelled + r"\(.*?\);)", re.M | re.S)


def scan_input(text, name):
    match = instance_pattern(name).search(text)
    if not match:
        raise CheckError(f"flop {name} is not in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        raise CheckError(f"flop {name} has no SI connection")
    return match, pin


def apply_case(text, case, chains):
    chain = int(case["chain"])
    flop = int(case["flop"])
    if chain not in chains or not 0 < flop < chains[chain]["length"]:
        raise CheckError(f"the case names no flop {flop} inside chain {chain}")
    flops = chains[chain]["flops"]
    match, pin = scan_input(text, flops[flop])
    if case["change"] == "tie":
        net = "1'b0"
    else:
        net = scan_input(text, flops[flop - 1])[1].group(1)
    start = match.start(1) + pin.start(1)
    end = match.start(1) + pin.end(1)
    return text[:start] + net + text[end:]


# ============================================================================
# Cell models
# ============================================================================
# The kit's models are written for RVT. The LVT and SLVT cells behave alike,
# so renamed copies stand for them. Modules that the project models itself
# (macros, clock gate) are taken out of the kit's text.
def cell_library(cell_dir, own_modules, suffixes):
    files = sorted(path for path in glob.glob(os.path.join(cell_dir, "*.v"))
                   if os.path.basename(path) != "dff.v")
    if not files:
        raise CheckError(f"no cell models in {cell_dir}")
    text = ""
    for path in files:
        with open(path) as handle:
            text += handle.read() + "\n"

    def drop_own(match):
        return "" if match.group(1) in own_modules else match.group(0)

    text = re.sub(r"^\s*module\s+([A-Za-z_][\w$]*)\b.*?^\s*endmodule\b", drop_own, text,
                  flags=re.M | re.S)
    library = ""
    for suffix in sorted(suffixes):
        library += text.replace(KIT_SUFFIX, f"_ASAP7_75t_{suffix}") + "\n"
    return library


# ============================================================================
# Testbench
# ============================================================================
def write_testbench(path, top, ports, width, cycles, pattern_file):
    lines = ["`timescale 1ns/1ps",
             "",
             "module scan_shift_tb;",
             "",
             f"  localparam integer CYCLES = {cycles};",
             "",
             "  reg                shift_clk = 1'b0;",
             f"  reg  [{width - 1}:0] pattern [0:CYCLES-1];",
             f"  reg  [{width - 1}:0] scan_in;",
             f"  wire [{width - 1}:0] scan_out;",
             "  integer            cycle;",
             ""]
    connections = []
    for direction, name, port_width in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif direction == "output":
            connections.append(f"    .{name} ()")
        elif name.endswith("_clk"):
            connections.append(f"    .{name} (shift_clk)")
        elif name.endswith("_rst_n") or name == "scan_en":
            connections.append(f"    .{name} ({port_width}'b1)")
        else:
            connections.append(f"    .{name} ({port_width}'b0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += ["",
              f"  always #{SHIFT_PERIOD_NS // 2} shift_clk = ~shift_clk;",
              "",
              "  // scan_out is read and scan_in driven at each falling edge",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
              "      scan_in = pattern[cycle];",
              "      @(negedge shift_clk);",
              "    end",
              "    $display(\"SHIFT DONE\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Verdict
# ============================================================================
# Chain c of length L shows at cycle t the bit driven at cycle t - L,
# inverted when L is odd, since every stage passes QN to the next SI.
def arrival(outputs, bits):
    cycles = len(outputs)
    for delay in range(1, cycles - LEAST_COMPARED + 1):
        for inverted in (0, 1):
            if all(outputs[cycle] == str(bits[cycle - delay] ^ inverted)
                   for cycle in range(delay, cycles)):
                return delay, inverted
    return None


def judge(chains, patterns, outputs):
    faults = []
    for chain in sorted(chains):
        length = chains[chain]["length"]
        seen = [row[chain] for row in outputs]
        found = arrival(seen, patterns[chain])
        if found is None:
            shown = "".join(sorted(set(seen[length:])))
            faults.append(f"chain {chain}: the pattern never arrived (scan_out showed {shown})")
            continue
        delay, inverted = found
        if delay != length:
            faults.append(f"chain {chain}: the pattern arrived after {delay} shifts, "
                          f"the description gives {length} flops")
        elif inverted != length % 2:
            faults.append(f"chain {chain}: the pattern arrived "
                          f"{'inverted' if inverted else 'true'} after {length} shifts")
    return faults


# ============================================================================
# Run
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--passed", help="chain description of the blocks, then their count",
                        nargs=2, metavar=("FILE", "COUNT"))
    parser.add_argument("--models", required=True, help="folder of the project's models")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("command", nargs="+", help="simulator command after --")
    arguments = parser.parse_args()
    level = arguments.level

    try:
        os.makedirs(arguments.work, exist_ok=True)
        chains = read_chains(arguments.chains)
        if arguments.passed:
            chains.update(passed_chains(arguments.passed[0], int(arguments.passed[1])))
        texts = [read_text(path) for path in arguments.netlist]

        # bad-input case on a copy of the level's netlist
        case_name = ""
        if arguments.case:
            case = read_case(arguments.case)
            if case["level"] != level:
                raise CheckError(f"the case is for {case['level']}")
            texts[0] = apply_case(texts[0], case, chains)
            case_name = f" with case {os.path.basename(arguments.case)}"

        netlist_path = os.path.join(arguments.work, "netlist.v")
        with open(netlist_path, "w") as handle:
            handle.write("\n".join(texts))

        # ports and chains
        ports = top_ports(texts[0], level)
        widths = {name: width for direction, name, width in ports}
        width = widths.get("scan_out", 0)
        if widths.get("scan_in") != width or width == 0:
            raise CheckError("scan_in and scan_out are missing or of unequal width")
        if sorted(chains) != list(range(width)):
            missing = sorted(set(range(width)) - set(chains))
            raise CheckError(f"scan_out has {width} bits but no chain is described for {missing[:8]}")

        # cell models
        model_files = sorted(glob.glob(os.path.join(arguments.models, "*.v")))
        own_modules = set()
        for path in model_files:
            own_modules |= defined_modules(read_text(path))
        netlist_text = "\n".join(texts)
        masters = used_masters(netlist_text) - defined_modules(netlist_text)
        suffixes = {match.group(1) for master in masters
                    for match in [re.search(r"_ASAP7_75t_(\w+)$", master)] if match}
        library = cell_library(arguments.cells, own_modules, suffixes | {"R"})
        library_path = os.path.join(arguments.work, "cells.v")
        with open(library_path, "w") as handle:
            handle.write(library)
        missing = sorted(masters - defined_modules(library) - own_modules)
        if missing:
            raise CheckError(f"no simulation model for {', '.join(missing[:8])}")

        # patterns, one distinct random sequence for each chain
        cycles = max(entry["length"] for entry in chains.values()) + CHECKED_BITS
        patterns = {}
        for chain in chains:
            generator = random.Random(f"{level} chain {chain}")
            patterns[chain] = [generator.getrandbits(1) for _ in range(cycles)]
        if len({tuple(bits) for bits in patterns.values()}) != len(patterns):
            raise CheckError("two chains got the same pattern")
        pattern_path = os.path.abspath(os.path.join(arguments.work, "pattern.mem"))
        with open(pattern_path, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(patterns[chain][cycle])
                                     for chain in reversed(range(width))) + "\n")

        testbench_path = os.path.join(arguments.work, "scan_shift_tb.v")
        write_testbench(testbench_path, level, ports, width, cycles, pattern_path)
        with open(os.path.join(arguments.work, "files.f"), "w") as handle:
            for path in [library_path] + model_files + [netlist_path, testbench_path]:
                handle.write(path + "\n")

        # simulation
        log_path = os.path.join(arguments.work, "sim.log")
        command = arguments.command
        if not shutil.which(command[0]):
            raise CheckError(f"the simulator {command[0]} is not there")
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the simulation ran past {arguments.timeout} s ({log_path})")
        with open(log_path) as log:
            text = log.read()
        outputs = {}
        for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]+)$", text, re.M):
            outputs[int(cycle)] = bits.lower()[::-1]
        if result.returncode != 0 or "SHIFT DONE" not in text:
            raise CheckError(f"the simulator exited {result.returncode} before the shift "
                             f"ended ({log_path})")
        if sorted(outputs) != list(range(cycles)) or any(len(row) != width
                                                         for row in outputs.values()):
            raise CheckError(f"the log does not hold {cycles} shifts of {width} bits ({log_path})")

        faults = judge(chains, patterns, [outputs[cycle] for cycle in range(cycles)])
    except CheckError as error:
        print(f"scan shift {level}: FAIL {error}")
        return 1

    flops = sum(entry["length"] for entry in chains.values())
    for fault in faults:
        print(f"scan shift {level}: {fault}")
    if faults:
        print(f"scan shift {level}{case_name}: FAIL {len(faults)} of {len(chains)} chains "
              f"wrong, first {faults[0]}")
        return 1
    print(f"scan shift {level}{case_name}: PASS {len(chains)} chains of {flops} flops "
          f"shifted {cycles} cycles, every length as described")
    return 0


if __name__ == "__main__":
    sys.exit(main())
