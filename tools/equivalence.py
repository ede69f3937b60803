#!/usr/bin/env python3
# ============================================================================
# equivalence.py : eqcheck job for a layout netlist against the RTL
# ============================================================================
# Writes the RTL reference with gatesyn ref, a copy of the netlist without
# the scan outputs and the physical-only cells, and the eqcheck job file,
# then runs eqcheck. Only its exit 0 passes.

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

BUDGET_WALL_S = 900
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SCAN_OUTPUT = "scan_out"


def libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    found = []
    for flavour in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*")))
        found += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_2*.lib")))
    found += [os.path.join(folder, "fakeram_256x128.lib"), os.path.join(folder, "fakeregfile_128x64.lib")]
    missing = [path for path in found if not os.path.exists(path)]
    if missing or len(found) < 12:
        raise SystemExit(f"equivalence: libraries missing: {missing or folder}")
    return found


def strip_netlist(source, target, top):
    text = open(source).read()
    module = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if not module:
        raise SystemExit(f"equivalence: module {top} not found in {source}")
    ports = [port.strip() for port in module.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        raise SystemExit(f"equivalence: {source} has no port {SCAN_OUTPUT}")
    kept = ",\n    ".join(port for port in ports if port != SCAN_OUTPUT)
    text = text[:module.start(1)] + kept + text[module.end(1):]
    text, count = re.subn(rf"\boutput\s+(\[\d+:\d+\]\s+)?{SCAN_OUTPUT}\s*;", rf"wire \1{SCAN_OUTPUT};", text)
    if count != 1:
        raise SystemExit(f"equivalence: declaration of {SCAN_OUTPUT} not found")

    # cells without logic: taps, fill and decap
    pattern = re.compile(r"^\s*(" + "|".join(PHYSICAL_ONLY) + r")\S*\s+\S+\s*\([^;]*\);\s*$", re.M)
    text, removed = pattern.subn("", text)
    open(target, "w").write(text)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameters", default="")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--register", action="append", default=[], metavar="INSTANCE=NAME",
                        help="a register of the netlist that stands for an RTL register of another name")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    # eqcheck refuses paths through symbolic links and inputs in its own folder
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    hints = os.path.join(os.path.realpath(arguments.synth_dir), "hints")
    if not os.path.isfile(os.path.join(hints, "hints.lec")):
        raise SystemExit(f"equivalence: no hints in {hints}")
    shutil.copytree(hints, os.path.join(inputs, "hints"))
    library_files = libraries(arguments.platform)

    # reference from the RTL, without the scan outputs
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "findings.txt"), "--remove-port", SCAN_OUTPUT]
    for parameter in arguments.parameters.split():
        command += ["-G", parameter]
    for path in library_files:
        command += ["--lib", path]
    command += [os.path.abspath(path) for path in arguments.sources]
    print(" ".join(command[:12]), "...")
    if subprocess.run(command).returncode != 0:
        print("equivalence: the reference was not written")
        return 2

    removed = strip_netlist(arguments.netlist, os.path.join(inputs, "net.v"), arguments.top)

    # A spare flop that an ECO brought into use takes the name of its RTL
    # register in the copy, so that eqcheck pairs the two by name.
    if arguments.register:
        text = open(os.path.join(inputs, "net.v")).read()
        for entry in arguments.register:
            instance, name = entry.split("=", 1)
            text, count = re.subn(rf"(\s){re.escape(instance)}(\s*\()", lambda match: f"{match.group(1)}\\{name} {match.group(2)}", text)
            if count != 1:
                raise SystemExit(f"equivalence: register {instance} found {count} times in the netlist")
            print(f"equivalence: {instance} stands for {name}")
        open(os.path.join(inputs, "net.v"), "w").write(text)
    print(f"equivalence: {removed} physical-only cells left out of the netlist copy")

    # keys that the hints ask for, from their head lines
    needed = {}
    for line in open(os.path.join(hints, "hints.lec")):
        match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
        if match:
            needed[match.group(1)] = match.group(2)

    findings = open(os.path.join(work, "findings.txt")).read() if os.path.exists(os.path.join(work, "findings.txt")) else ""
    x_kinds = {"x", "undriven", "full_case", "parallel_case"}
    golden_x = "dont_care" if any(line.split()[:1] and line.split()[0] in x_kinds
                                   for line in findings.splitlines()) else "free"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in library_files) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'clk_reg']",
        "constants: {scan_en: 0}",
        # two asynchronous clocks: glitches and crossings are left unchecked
        "control_rule: off",
        "hints: ['in/hints']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {BUDGET_WALL_S}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    job += [f"{key}: {value}" for key, value in needed.items()]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "tool could not run"}.get(result.returncode, "unknown exit")
    print(f"equivalence: eqcheck exit {result.returncode}, {verdict}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
