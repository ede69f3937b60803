#!/usr/bin/env python3
# ============================================================================
# grade_gatesim.py : locked testbench on the netlists of a cell
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")
MACRO_MODELS = ("tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_128x64.sv")
# every clock gate size that synthesis or the tree stages may place
CELL_MODELS = tuple(f"tb/cells/ICGx{size}_ASAP7_75t_L.sv" for size in (1, 2, 3, 4, 5))
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")

# Verilator's own closing lines, which a run prints after the bench's last word
SIMULATOR_NOTE = re.compile(r"^- (S i m u l a t i o n|Verilator:|\S+:\d+: Verilog \$finish)")
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|\$error")


class GateError(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_name(text):
    return re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


def start_plusargs(start):
    """A start is random:SEED or ones, and its seed also reseeds $urandom (1 for ones)."""
    kind, _, seed = start.partition(":")
    if kind == "random" and seed.isdigit() and int(seed) > 0:
        return ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"], f"random {seed}"
    if kind == "ones" and not seed:
        return ["+verilator+rand+reset+1", "+verilator+seed+1"], "ones"
    raise GateError(f"unknown start '{start}', expected random:SEED or ones")


def read_bench(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    for key in ("top", "files", "plusargs"):
        if not bench.get(key):
            raise GateError(f"{design_path}: the bench has no {key}")
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("period_ns") is None:
        raise GateError(f"{design_path}: no period for the first clock")
    return design["top"], bench, clocks[0]["period_ns"]


def run_logged(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        raise GateError(f"{command[0]} failed (exit {result.returncode}), see {log_path}\n{tail}")


# ----------------------------------------------------------------------------
# Cell models and netlists
# ----------------------------------------------------------------------------
def cell_models(platform, work):
    """Functional models of every cell of the kit's SS Liberty, without delay."""
    liberty = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            pattern = os.path.join(platform, "lib/NLDM", f"asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib*")
            files = glob.glob(pattern)
            if len(files) != 1:
                raise GateError(f"expected one {group} {threshold} SS Liberty file, found {len(files)}")
            liberty.append(files[0])
    models = os.path.join(work, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in liberty] +
                       [f"write_verilog -noattr {models}"])
    run_logged(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))
    return models


def simulation_netlist(source, top, path):
    """Copy a netlist without fill, tap and decap cells, which have no function."""
    if not os.path.isfile(source):
        raise GateError(f"missing netlist {source}")
    with open(source) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
    if modules.count(top) != 1:
        raise GateError(f"{source}: {modules.count(top)} modules named {top}, expected one")
    pattern = re.compile(r"^\s*(" + "|".join(PHYSICAL_ONLY) + r")\S*\s+\S+\s*\(\s*\);\s*$", re.M)
    text, removed = pattern.subn("", text)
    cells = len(re.findall(r"^\s*[A-Za-z]\w*\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    with open(path, "w") as handle:
        handle.write(text)
    return cells, removed


def build(name, netlist, top, bench, models, work, jobs):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, "netlist.v")
    cells, removed = simulation_netlist(netlist, top, copy)

    sources = [models, copy] + [os.path.abspath(path) for path in MACRO_MODELS + CELL_MODELS]
    sources += [os.path.abspath(path) for path in bench["files"]]
    for path in sources:
        if not os.path.isfile(path):
            raise GateError(f"missing {path}")
    defines = [f"-D{define}" for define in bench.get("defines", [])]
    includes = [f"-I{os.path.abspath(path)}" for path in bench.get("inc", [])]

    # X assignments of the macro models take the start's values too
    start = time.time()
    binary_dir = os.path.join(folder, "obj")
    run_logged(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--x-initial", "unique", "--x-assign", "unique",
                "--top-module", bench["top"], "--Mdir", binary_dir, "-j", str(jobs),
                "--build-jobs", str(jobs), "-CFLAGS", "-O1", "-o", "bench"]
               + defines + includes + sources,
               os.path.join(folder, "build.log"))
    return os.path.join(binary_dir, "bench"), cells, removed, time.time() - start


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def verdict(lines, status):
    """Pass only on BENCH PASS as last word, with no failure line and exit 0."""
    words = [line for line in lines if line.strip() and not SIMULATOR_NOTE.match(line)]
    last = words[-1].strip() if words else ""
    failures = [line for line in lines if FAILURE.search(line)]
    if status is None:
        return "TIME-OUT", last
    if failures:
        return "FAIL", failures[0].strip()
    if status != 0:
        return "CRASH" if status < 0 else "FAIL", last or f"exit {status}"
    if last != "BENCH PASS":
        return "FAIL", last
    return "PASS", last


def binary_words(binary, plusargs):
    return [binary] + plusargs + ["+verilator+quiet"]


def simulate(binary, plusargs, log_path, root, timeout):
    with open(log_path + ".cmd", "w") as handle:
        handle.write(f"cd {root} && {' '.join(binary_words(binary, plusargs))}\n")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(binary_words(binary, plusargs), stdout=log, stderr=subprocess.STDOUT,
                                    cwd=root, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    result, last = verdict(lines, status)
    return result, last, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="locked testbench on synthesized and final netlists")
    parser.add_argument("--design", required=True, help="design description with the bench")
    parser.add_argument("--netlist", action="append", required=True, metavar="NAME=PATH",
                        help="a netlist of the design's top, by name")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--start", action="append", required=True, help="random:SEED or ones")
    parser.add_argument("--runs", default="", help="run names to take, every entry when empty")
    parser.add_argument("--skip", default="", help="run names to leave out, listed as not run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    arguments = parser.parse_args()

    root = os.getcwd()
    os.makedirs(arguments.work, exist_ok=True)
    top, bench, period_ns = read_bench(arguments.design)
    starts = [(start,) + start_plusargs(start) for start in arguments.start]

    netlists = []
    for entry in arguments.netlist:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise GateError(f"netlist '{entry}' is not NAME=PATH")
        if not os.path.isfile(path):
            raise GateError(f"missing netlist {path}")
        netlists.append((name, path))

    # entries of the bench, each with the first clock's period last
    entries = [(run_name(plusargs), plusargs.split()) for plusargs in bench["plusargs"]]
    names = [name for name, _ in entries]
    chosen = arguments.runs.split() or names
    skipped = arguments.skip.split()
    for name in chosen + skipped:
        if name not in names:
            raise GateError(f"no bench entry is named {name}; entries: {' '.join(names)}")
    taken = [(name, words) for name, words in entries if name in chosen and name not in skipped]
    if not taken:
        raise GateError("no bench entry left to run")
    period = ["+period_ns={:.3f}".format(period_ns)]

    # one build for each netlist, side by side
    models = cell_models(arguments.platform, arguments.work)
    jobs = max(1, arguments.threads // len(netlists))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(netlists)) as pool:
        builds = {name: pool.submit(build, name, path, top, bench, models, arguments.work, jobs)
                  for name, path in netlists}
    binaries = {}
    for name, path in netlists:
        binary, cells, removed, seconds = builds[name].result()
        binaries[name] = binary
        print(f"{name}: {path}, {cells} cells simulated, {removed} fill and tap cells left out, "
              f"built in {seconds:.0f} s")

    # every run of every netlist from every start
    simulations = []
    for name, _ in netlists:
        log_dir = os.path.join(arguments.work, name, "runs")
        os.makedirs(log_dir, exist_ok=True)
        for run, words in taken:
            for start, start_words, start_label in starts:
                log_path = os.path.join(log_dir, f"{file_name(run)}.{file_name(start)}.log")
                simulations.append((run, name, start_label, log_path, words + start_words + period))
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = [pool.submit(simulate, binaries[name], plusargs, log_path, root, arguments.timeout)
                   for run, name, start_label, log_path, plusargs in simulations]
        for (run, name, start_label, log_path, _), future in zip(simulations, futures):
            result, last, seconds = future.result()
            results.append((run, name, start_label, result, f"{seconds:.0f}", last, log_path))

    for run, _ in entries:
        if run not in [name for name, _ in taken]:
            results.append((run, "-", "-", "NOT RUN", "-", "left out by the run selection", "-"))

    # table
    header = ("Run", "Netlist", "Start", "Result", "Seconds", "Last line, or first failure")
    rows = [row[:6] for row in results]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row[:5], widths)) + "  " + row[5]
             for row in [header] + rows]
    table = os.path.join(arguments.work, "table.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.work, "table.tsv"), "w") as handle:
        handle.write("\t".join(header + ("Log",)) + "\n")
        handle.writelines("\t".join(row) + "\n" for row in results)
    print("\n".join(lines))

    failed = [row for row in results if row[3] not in ("PASS", "NOT RUN")]
    passed = [row for row in results if row[3] == "PASS"]
    left_out = sorted({row[0] for row in results if row[3] == "NOT RUN"})
    print(f"{len(passed)} passed, {len(failed)} failed" +
          (f", not run: {' '.join(left_out)}" if left_out else ""))
    return not failed


if __name__ == "__main__":
    try:
        passed = main()
    except (GateError, OSError, ValueError, KeyError) as error:
        print(f"grade gatesim: FAIL: {error}")
        sys.exit(1)
    if not passed:
        print("grade gatesim: FAIL")
        sys.exit(1)
    print("grade gatesim: PASS")
