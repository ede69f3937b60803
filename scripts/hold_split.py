#!/usr/bin/env python3
# ============================================================================
# hold_split.py : hold buffers by mode, corner, endpoint and stage
# ============================================================================

import argparse
import re
import sys

STAGES = ("cts", "groute", "eco")
COMPONENT = re.compile(r"^\s*-\s+(hold\d+)\s")


def hold_names(def_file):
    names = set()
    with open(def_file) as handle:
        for line in handle:
            match = COMPONENT.match(line)
            if match:
                names.add(match.group(1))
    return names


def endpoint_kind(row):
    """Endpoint kind and mode of one buffer."""
    kinds = set(row["kinds"].split(",")) - {""}
    if "macro" in kinds:
        return "macro pin", "func"
    if "SI" in kinds:
        return ("scan_in port" if row["source"] == "port" else "scan input SI"), "shift"
    if kinds <= {"D", "logic"} and kinds:
        if row["source"] == "port" and "reset" in row["endpoint"]:
            return "reset port", "shift"
        return ("port input D" if row["source"] == "port" else "data input D"), "func"
    if "ENA" in kinds:
        return "clock gate enable", "func"
    if "port" in kinds:
        return "output port", "func"
    return "other", "func"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="output of hold_split.tcl")
    parser.add_argument("--stage-def", action="append", default=[], metavar="STAGE=DEF",
                        help="DEF of a repair stage, in flow order")
    arguments = parser.parse_args()

    stage_sets = []
    for entry in arguments.stage_def:
        stage, path = entry.split("=", 1)
        stage_sets.append((stage, hold_names(path)))

    rows = []
    with open(arguments.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if not rows:
        print("hold split: FAIL: no hold buffers in the table")
        return 1

    summary = {}
    for row in rows:
        kind, mode = endpoint_kind(row)
        ss = float(row["slack_ss"])
        ff = float(row["slack_ff"])
        if min(ss, ff) >= 1e9:
            corner = "none"
        else:
            corner = "SS" if ss < ff else "FF"
        stage = next((name for name, names in stage_sets if row["buffer"] in names), "later")
        key = (mode, corner, kind, stage)
        count, area = summary.get(key, (0, 0.0))
        summary[key] = (count + 1, area + float(row["area_um2"]))

    print(f"{'Mode':<6} {'Corner':<6} {'Endpoint':<18} {'Stage':<7} {'Cells':>7} {'Area (um2)':>11}")
    total_count = 0
    total_area = 0.0
    for key in sorted(summary):
        count, area = summary[key]
        total_count += count
        total_area += area
        print(f"{key[0]:<6} {key[1]:<6} {key[2]:<18} {key[3]:<7} {count:>7,} {area:>11.1f}")
    print(f"{'Total':<40} {total_count:>7,} {total_area:>11.1f}")

    print()
    by_kind = {}
    for (mode, corner, kind, stage), (count, area) in summary.items():
        count_before, area_before = by_kind.get((mode, kind), (0, 0.0))
        by_kind[(mode, kind)] = (count_before + count, area_before + area)
    for key in sorted(by_kind):
        count, area = by_kind[key]
        print(f"{key[0]:<6} {key[1]:<18} {count:>7,} {area:>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
