# ----------------------------------------------------------------------------
# equiv.py  proof of a level's layout netlist against its RTL
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import netlist

TOOLS = Path(__file__).resolve().parent


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--synth", required=True, help="folder of the synthesis run")
    parser.add_argument("--results", required=True, help="folder of the layout databases")
    parser.add_argument("--stages", required=True, help="layout stages in flow order")
    parser.add_argument("--first-stage", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--boxes", default="")
    parser.add_argument("--box-clocks", default="")
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-outputs", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--synth-exe", default="")
    parser.add_argument("--pnr-exe", default="")
    parser.add_argument("--equiv-exe", default="")
    parser.add_argument("--cases", default="", help="case files; with them the cases run instead")
    parser.add_argument("--levels", default="", help="all levels, which the cases have to name")
    return parser.parse_args()


def say(level, text):
    print(f"equiv {level}: {text}", flush=True)


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run([str(word) for word in command], cwd=cwd, env=env, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} did not end within {timeout} s ({log})")


# ============================================================================
# Inputs
# ============================================================================
def check_tools(options):
    for name in ("synth_exe", "pnr_exe", "equiv_exe"):
        path = getattr(options, name)
        if not path or not os.access(path, os.X_OK):
            raise Failure(f"the executable for --{name.replace('_', '-')} is missing ('{path}')")


def layout_database(options):
    results = Path(options.results)
    stages = options.stages.split()
    if options.first_stage not in stages:
        raise Failure(f"the stage {options.first_stage} is not one of {options.stages}")
    stages = stages[stages.index(options.first_stage):]
    first = results / f"{stages[0]}.odb"
    if not first.is_file():
        raise Failure(f"no layout database {first}")

    # A database older than the one before it comes from an earlier run, so
    # the walk stops there.
    chosen = first
    note = ""
    for stage in stages[1:]:
        path = results / f"{stage}.odb"
        if not path.is_file():
            break
        if path.stat().st_mtime < chosen.stat().st_mtime:
            note = f", {path.name} is older than {chosen.name} and is left out"
            break
        chosen = path

    # The proofs hold for any database, but one built before synthesis last
    # changed the netlist is not the flow's result.
    flow_netlist = results / "1_2_yosys.v"
    synth_netlist = Path(options.synth) / "synth.v"
    for path in (flow_netlist, synth_netlist):
        if not path.is_file():
            raise Failure(f"no netlist {path}")
    if flow_netlist.read_bytes() != synth_netlist.read_bytes():
        raise Failure(f"the layout was built from {flow_netlist}, which differs from {synth_netlist}")
    if first.stat().st_mtime < flow_netlist.stat().st_mtime:
        raise Failure(f"{first} is older than its netlist {flow_netlist}, so the layout was not run again")
    return chosen, note


def link_tree(source, target):
    for folder, _, files in os.walk(source):
        destination = target / Path(folder).relative_to(source)
        destination.mkdir(parents=True, exist_ok=True)
        for name in files:
            try:
                os.link(Path(folder) / name, destination / name)
            except OSError:
                shutil.copy2(Path(folder) / name, destination / name)


def check_clocks(design, library, options):
    clocks = options.clocks.split()
    sinks, strays = design.clock_roots(library, options.box_clocks.split())
    if strays:
        raise Failure(f"{len(strays)} clock pins in {design.path} come from no port, such as {strays[0]}")
    unlisted = sorted(set(sinks) - set(clocks))
    if unlisted:
        raise Failure(f"clock pins in {design.path} come from {', '.join(unlisted)}, which is not a listed clock")
    idle = [clock for clock in clocks if clock not in sinks]
    if idle:
        raise Failure(f"the listed clock {', '.join(idle)} reaches no clock pin in {design.path}")
    return ", ".join(f"{clock} {sinks[clock]}" for clock in clocks)


def prepare(level, work, database, library, options):
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    scan_outputs = options.scan_outputs.split()

    # layout netlist
    layout_netlist = work / "layout.v"
    environment = dict(os.environ, EQUIV_DATABASE=str(database), EQUIV_NETLIST=str(layout_netlist))
    log = work / "write_netlist.log"
    status = run([options.pnr_exe, "-exit", "-no_init", "-no_splash", "-threads", options.threads,
                  TOOLS / "write_netlist.tcl"], log, env=environment, timeout=600)
    if status != 0 or not layout_netlist.is_file():
        raise Failure(f"no netlist was written from {database} (exit {status}, {log})")
    with open(log, errors="replace") as stream:
        counts = [line.strip() for line in stream if line.startswith("write_netlist: ")]
    say(level, counts[0] if counts else f"netlist of {database}")

    # copies without the scan outputs, with their clocks checked
    for name, source in (("layout", layout_netlist), ("synth", Path(options.synth) / "synth.v")):
        design = netlist.Netlist(source)
        say(level, f"{name} netlist clock pins: {check_clocks(design, library, options)}")
        design.write(inputs / f"{name}.v", design.without_ports(level, scan_outputs))

    stages = Path(options.synth) / "stages"
    if not (stages / "ladder.txt").is_file():
        raise Failure(f"no synthesis stages in {stages}")
    link_tree(stages, inputs / "stages")

    # reference
    rtl_files = sorted(glob.glob("rtl/*.v"))
    if not rtl_files:
        raise Failure("no RTL files in rtl/")
    command = [options.synth_exe, "ref", "--top", level, "--ignore-assertions", "--threads", options.threads,
               "--findings", inputs / "reference.findings", "-o", inputs / "reference.v"]
    for box in options.boxes.split():
        command += ["--blackbox", box]
    for path in options.lib.split():
        command += ["--lib", path]
    for port in scan_outputs:
        command += ["--remove-port", port]
    log = work / "reference.log"
    status = run(command + rtl_files, log, timeout=600)
    if status != 0 or not (inputs / "reference.v").is_file():
        raise Failure(f"no reference was written (exit {status}, {log})")
    kinds = {}
    with open(inputs / "reference.findings") as stream:
        for line in stream:
            kind = line.split(" ", 1)[0].strip()
            kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        raise Failure(f"the reference stopped ({inputs / 'reference.findings'})")
    notable = {kind: count for kind, count in kinds.items() if kind not in ("wire", "file", "module", "memory", "box")}
    say(level, f"reference of {len(rtl_files)} RTL files, findings: "
        + (", ".join(f"{kind} {count}" for kind, count in sorted(notable.items())) or "none"))


# ============================================================================
# Proofs
# ============================================================================
def write_job(work, template, name, options):
    libraries = "\n".join(f"  - '{path}'" for path in options.lib.split())
    values = {"@TOP@": options.level, "@LIBERTY@": libraries, "@CLOCKS@": ", ".join(options.clocks.split()),
              "@SCAN_ENABLE@": options.scan_enable, "@THREADS@": str(options.threads),
              "@BUDGET@": str(options.budget), "@NAME@": name}
    text = (TOOLS / template).read_text()
    for key, value in values.items():
        text = text.replace(key, value)
    (work / f"{name}.yaml").write_text(text)


def prove(work, job, options):
    report = work / f"{job}.json"
    if report.exists():
        report.unlink()
    start = time.monotonic()

    # The tool ends at its own budget; the time-out beyond it is for a hang.
    status = run([options.equiv_exe, "--config", f"{job}.yaml"], work / f"{job}.log", cwd=work,
                 timeout=options.budget + 120)
    seconds = time.monotonic() - start
    if not report.is_file():
        raise Failure(f"the {job} proof ended with exit {status} and no report ({work / (job + '.log')})")
    with open(report) as stream:
        return status, json.load(stream), seconds


def level_proof(level, work, options):
    database, note = layout_database(options)
    say(level, f"layout database {database}{note}")
    library = netlist.Library(options.lib.split())
    prepare(level, work, database, library, options)

    results = []
    for job, template in (("rtl", "rtl_job.yaml"), ("layout", "layout_job.yaml")):
        write_job(work, template, job, options)
        status, report, seconds = prove(work, job, options)
        passed = status == 0 and report.get("verdict") == "EQUIVALENT" and report.get("end") == "pass"
        text = report.get("claim") if passed else report.get("why") or report.get("verdict")
        say(level, f"{job} proof {'PASS' if passed else 'FAIL'} in {seconds:.0f} s (exit {status}): {text}")
        results.append((job, passed, status, seconds))

    verdict = "PASS" if all(passed for _, passed, _, _ in results) else "FAIL"
    summary = f"equiv {level}: {verdict} {database.name} against the RTL, " + ", ".join(
        f"{job} exit {status} in {seconds:.0f} s" for job, _, status, seconds in results)
    (work / "summary.txt").write_text(summary + "\n")
    print(summary, flush=True)
    return verdict == "PASS"


# ============================================================================
# Cases
# ============================================================================
def read_case(path):
    fields = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("# ") and ":" in line:
                key, _, value = line[2:].partition(":")
                fields[key.strip()] = value.strip()
    return fields


def detected(job, status, report, control):
    # In the register-by-register proof a changed gate may end as no answer,
    # where the pairing of registers breaks at the difference. That counts
    # where the same proof passes on the unchanged netlists, but an end at
    # the budget does not.
    codes = [reason.get("code") for reason in report.get("reasons", [])]
    if status == 1:
        return report.get("verdict") == "NOT-EQUIVALENT"
    return (job == "layout" and status == 2 and "unmatched-registers" in codes
            and "budget-exhausted" not in codes and control())


def named(report, target):
    return target in json.dumps(report.get("diagnosis", {})) + report.get("why", "")


def level_cases(level, work, options):
    cases = [path for path in options.cases.split() if read_case(path).get("level") == level]
    if not cases:
        raise Failure(f"no case names the level {level}")
    database, note = layout_database(options)
    say(level, f"layout database {database}{note}")
    library = netlist.Library(options.lib.split())
    prepare(level, work, database, library, options)

    controls = {}

    def control():
        if "layout" not in controls:
            write_job(work, "layout_job.yaml", "layout", options)
            status, report, seconds = prove(work, "layout", options)
            controls["layout"] = status == 0 and report.get("verdict") == "EQUIVALENT"
            say(level, f"layout proof of the unchanged netlists {'PASS' if controls['layout'] else 'FAIL'}"
                f" in {seconds:.0f} s (exit {status})")
        return controls["layout"]

    # A case that names no known level is counted once, by the first level.
    passed = failed = 0
    levels = options.levels.split()
    if levels and level == levels[0]:
        for path in options.cases.split():
            if read_case(path).get("level") not in levels:
                print(f"FAIL {Path(path).stem}: the case names no level of {options.levels}", flush=True)
                failed += 1

    for path in cases:
        name = Path(path).stem
        fields = read_case(path)
        case_work = work / name
        try:
            if fields.get("expect") != "fail" or fields.get("netlist") not in ("layout", "synth"):
                raise Failure("the case needs 'expect: fail' and 'netlist: layout' or 'netlist: synth'")
            if case_work.exists():
                shutil.rmtree(case_work)
            case_work.mkdir(parents=True)
            link_tree(work / "in", case_work / "in")
            changed = case_work / "in" / f"{fields['netlist']}.v"
            design = netlist.Netlist(changed)
            text, change, net = design.with_gate_changed(library, net=fields.get("net"), pin=fields.get("pin"))
            changed.unlink()
            design.write(changed, text)
            target = fields["pin"].rpartition("/")[0] if "pin" in fields else net
            job = "rtl" if fields["netlist"] == "synth" else "layout"
            write_job(case_work, f"{job}_job.yaml", job, options)
            status, report, seconds = prove(case_work, job, options)
            verdict = "PASS" if detected(job, status, report, control) else "FAIL"
            place = "names" if named(report, target) else "does not name"
            print(f"{verdict} {name}: {change}; {job} proof exit {status} in {seconds:.0f} s, "
                  f"the report {place} {target}: {report.get('why') or report.get('verdict')}", flush=True)
        except (Failure, netlist.NetlistError) as error:
            verdict = "FAIL"
            print(f"FAIL {name}: {error}", flush=True)
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    print(f"equiv-cases {level}: {passed} passed, {failed} failed", flush=True)
    return failed == 0


def main():
    options = arguments()
    level = options.level
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # The checker refuses paths through symbolic links, so it runs in the
    # real folder.
    work = work.resolve()
    try:
        check_tools(options)
        if options.cases:
            passed = level_cases(level, work, options)
        else:
            passed = level_proof(level, work, options)
    except (Failure, netlist.NetlistError) as error:
        say(level, f"FAIL {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
