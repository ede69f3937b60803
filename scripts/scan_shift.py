#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace the scan chains and simulate a shift
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 16
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
MACRO_MODELS = ("tb/macros/fakeram_256x128.sv", "tb/macros/fakeregfile_128x64.sv")
# every clock gate size that synthesis or the tree stages may place
CELL_MODELS = tuple(f"tb/cells/ICGx{size}_ASAP7_75t_L.sv" for size in (1, 2, 3, 4, 5))
BENCH = "tb/scan_shift_tb.sv"

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class ScanError(Exception):
    pass


def parse_netlist(path, top):
    """Return {instance: (cell, {pin: net})} for single-bit connections of the top."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule\b", text, re.S)
    if body is None:
        raise ScanError(f"{path}: no module {top}")

    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = STATEMENT.match(statement)
        if match is None:
            raise ScanError(f"{path}: cannot read statement '{statement[:80]}'")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net.strip()
        instances[name.strip()] = (cell, connections)
    if not instances:
        raise ScanError(f"{path}: no instances")
    return text, instances


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def trace_chains(instances):
    """Follow every chain from scan_in to scan_out through buffers and inverters."""
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))

    def successors(net):
        # breadth first through repeaters; returns (kind, instance or port, inversions)
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inversions = frontier.pop(0)
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for name, pin in loads.get(current, []):
                cell, connections = instances[name]
                if is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", name, inversions))
                elif cell.startswith(("BUF", "HB")) and pin == "A" and "Y" in connections:
                    output = connections["Y"]
                    if output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions))
                elif cell.startswith(("INV", "CKINV")) and pin == "A" and "Y" in connections:
                    output = connections["Y"]
                    if output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + 1))
        return found

    chains = []
    used = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = port
        flops = []
        inversions = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                raise ScanError(f"chain {chain}: net {net} reaches {what}, not exactly one scan element")
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ScanError(f"chain {chain} ends on {name}")
                break
            if name in used:
                raise ScanError(f"chain {chain}: {name} is reached twice")
            used.add(name)
            cell, connections = instances[name]
            if kind == "flop":
                flops.append(name)
                inversions += 1
                net = connections.get("QN")
            else:
                net = connections.get("Q")
            if net is None:
                raise ScanError(f"chain {chain}: {name} has no output net")
        chains.append((len(flops), inversions % 2))

    # every flop must sit on a chain
    flop_count = sum(1 for cell, _ in instances.values() if is_flop(cell))
    chained = sum(length for length, _ in chains)
    if chained != flop_count:
        raise ScanError(f"{chained} flops on the chains, but the netlist has {flop_count}")
    return chains


def write_simulation_netlist(text, path):
    """Copy the netlist without fill, tap and decap cells, which have no function."""
    pattern = re.compile(r"^\s*(" + "|".join(PHYSICAL_ONLY) + r")\S*\s+\S+\s*\(\s*\);\s*$", re.M)
    with open(path, "w") as handle:
        handle.write(pattern.sub("", text))


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-3000:]
        raise ScanError(f"{command[0]} failed (exit {result.returncode}), see {log_path}\n{tail}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="stitched netlist of a layout stage")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        raise ScanError(f"missing netlist {arguments.netlist}")

    # chains from the netlist
    text, instances = parse_netlist(arguments.netlist, arguments.top)
    chains = trace_chains(instances)
    lengths = [length for length, _ in chains]
    print(f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    if max(lengths) - min(lengths) > 1:
        raise ScanError(f"chains are not balanced: lengths {min(lengths)} to {max(lengths)}")

    # cell models from the kit's Liberty of each flavour that the netlist
    # uses, read in place
    flavours = set()
    for cell, _ in instances.values():
        if cell.startswith(PHYSICAL_ONLY):
            continue
        match = FLAVOUR_SUFFIX.search(cell)
        if match:
            if match.group(1) not in FLAVOURS:
                raise ScanError(f"cell {cell} is of the flavour {match.group(1)}, which has no cell models here")
            flavours.add(FLAVOURS[match.group(1)])
    liberty = []
    for flavour in sorted(flavours):
        for group in LIBERTY_GROUPS:
            files = glob.glob(os.path.join(arguments.platform, "lib/NLDM",
                                           f"asap7sc7p5t_{group}_{flavour}_SS_nldm_2*.lib*"))
            if len(files) != 1:
                raise ScanError(f"expected one {group} {flavour} SS Liberty file, found {len(files)}")
            liberty.append(files[0])
    cells = os.path.join(arguments.work, "cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in liberty] +
                       [f"write_verilog -noattr {cells}"])
    run(["yosys", "-q", "-p", script], os.path.join(arguments.work, "cells.log"))

    netlist = os.path.join(arguments.work, "netlist.v")
    write_simulation_netlist(text, netlist)

    # build and run
    binary_dir = os.path.join(arguments.work, "obj")
    sources = [cells, netlist] + [os.path.abspath(path) for path in MACRO_MODELS + CELL_MODELS + (BENCH,)]
    for path in sources:
        if not os.path.isfile(path):
            raise ScanError(f"missing {path}")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", f"-DSCAN_TOP={arguments.top}", "--Mdir", binary_dir,
         "-j", str(arguments.threads), "--build-jobs", str(arguments.threads), "-CFLAGS", "-O1",
         "-o", "scan_shift_tb"] + sources,
        os.path.join(arguments.work, "build.log"))

    plusargs = []
    for chain, (length, invert) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]
    simulation_log = os.path.join(arguments.work, "simulation.log")
    with open(simulation_log, "w") as log:
        result = subprocess.run([os.path.join(binary_dir, "scan_shift_tb")] + plusargs,
                                stdout=log, stderr=subprocess.STDOUT, timeout=600)
    with open(simulation_log) as log:
        lines = log.read().splitlines()
    print("\n".join(line for line in lines if line.startswith(("chain", "SCAN"))))

    # every chain must report, and the last word must be a pass
    passed = [line for line in lines if re.match(r"chain +\d+ length +\d+ .* PASS$", line)]
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if result.returncode != 0 or len(passed) != CHAINS or verdict != ["SCAN SHIFT PASS"]:
        raise ScanError(f"shift simulation failed, see {simulation_log}")


if __name__ == "__main__":
    try:
        main()
    except (ScanError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan shift: FAIL: {error}")
        sys.exit(1)
    print("scan shift: PASS")
