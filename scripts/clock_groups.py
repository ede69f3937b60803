#!/usr/bin/env python3
# ============================================================================
# clock_groups.py : insertion delay and skew by clock group
# ============================================================================

import argparse
import sys

# Core sink groups, in report order
GROUPS = {
    "lane_tables":  "Lane tables (fakeram_256x128)",
    "bank_macros":  "Partition banks (fakeregfile_128x64)",
    "count_tables": "Count tables (fakeregfile_128x64)",
    "lane_flops":   "Lane flops",
    "bank_queues":  "Bank queue flops (part_xbar)",
    "west_station": "West station flops",
    "east_station": "East station flops",
    "spare_flops":  "Spare flops (spare islands)",
    "other_flops":  "Other core flops",
}
REGISTER_PORT = "register_port_flops"
MACRO_GROUPS = ("lane_tables", "bank_macros", "count_tables")


class FigureError(Exception):
    pass


def load(path):
    """Read one corner's figures as written by clock_figures.tcl."""
    figures = {"sinks": [], "paths": [], "unclocked": [], "macro_pins": {}, "windows": {}, "untraced": []}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error}")

    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] in ("corner", "parasitics"):
                figures[words[0]] = words[1]
            elif words[0] == "trunk":
                figures["trunk"] = (words[1], float(words[2]), float(words[3]))
            elif words[0] == "trunk_loads":
                figures["trunk_loads"] = int(words[1])
            elif words[0] == "sink":
                group, clock, late, early, pin = words[1:6]
                figures["sinks"].append((group, clock, float(late), float(early), pin))
            elif words[0] == "macro_pin":
                macro, pin, late, early, outputs, inputs = words[1:7]
                figures["macro_pins"][(macro, pin)] = {
                    "late": float(late), "early": float(early),
                    "outputs": int(outputs), "inputs": int(inputs)}
            elif words[0] == "window":
                macro, pin, side, count = words[1:5]
                if int(count) == 0:
                    figures["windows"][(macro, pin, side)] = {"count": 0}
                else:
                    mean, earliest, latest = (float(word) for word in words[5:8])
                    figures["windows"][(macro, pin, side)] = {
                        "count": int(count), "mean": mean, "earliest": earliest, "latest": latest}
            elif words[0] == "window_other":
                macro, pin, side, kind, count, example = words[1:7]
                figures["untraced"].append({"macro": macro, "pin": pin, "side": side, "kind": kind,
                                            "count": int(count), "example": example})
            elif words[0] == "unclocked":
                figures["unclocked"].append(words[1])
            elif words[0] == "path":
                kind, delay, slack, source, target = words[1:6]
                figures["paths"].append({
                    "kind": kind, "delay": delay, "source": source, "target": target,
                    "slack": None if slack == "none" else float(slack),
                    "startpoint": words[6] if len(words) > 6 else "",
                    "endpoint": words[7] if len(words) > 7 else ""})
            elif words[0] == "end" and number == len(lines):
                figures["complete"] = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise FigureError(f"{path}:{number}: cannot read '{line}'")

    if "complete" not in figures:
        raise FigureError(f"{path}: no closing 'end' line, the measurement did not finish")
    for key in ("corner", "parasitics", "trunk"):
        if key not in figures:
            raise FigureError(f"{path}: no '{key}' line")
    if figures.get("trunk_loads", 0) > 64:
        raise FigureError(f"{path}: clk drives {figures['trunk_loads']} pins directly, the clock tree is not built")
    if figures["parasitics"] not in ("extracted", "estimated"):
        raise FigureError(f"{path}: unknown parasitics '{figures['parasitics']}'")
    if figures["unclocked"]:
        raise FigureError(f"{path}: {len(figures['unclocked'])} sinks without exactly one clock, "
                          f"first {figures['unclocked'][0]}")
    unknown = {group for group, *_ in figures["sinks"]} - set(GROUPS) - {REGISTER_PORT}
    if unknown:
        raise FigureError(f"{path}: sinks in unknown groups {sorted(unknown)}")
    missing = [group for group in GROUPS if not any(sink[0] == group for sink in figures["sinks"])]
    if missing:
        raise FigureError(f"{path}: no sinks in {missing}")
    return figures


def summarize(figures):
    """Per group: sinks, earliest early, mean late, latest late; then core totals."""
    groups = {}
    for group in list(GROUPS) + [REGISTER_PORT]:
        sinks = [sink for sink in figures["sinks"] if sink[0] == group]
        if not sinks:
            continue
        late = [sink[2] for sink in sinks]
        groups[group] = {"sinks": len(sinks), "early_min": min(sink[3] for sink in sinks),
                         "late_min": min(late), "late_mean": sum(late) / len(late), "late_max": max(late)}

    # Skew over every core flop and macro clock pin, as the latest late
    # arrival less the earliest early one, with the derate on the trunk that
    # all of them share given back.
    core = [sink for sink in figures["sinks"] if sink[0] in GROUPS]
    _, trunk_late, trunk_early = figures["trunk"]
    spread = max(sink[2] for sink in core) - min(sink[3] for sink in core)
    flops = [sink[2] for sink in core if sink[0] not in MACRO_GROUPS]
    totals = {"sinks": len(core),
              "insertion": max(sink[2] for sink in core),
              "spread": spread,
              "trunk_credit": trunk_late - trunk_early,
              "skew": spread - (trunk_late - trunk_early),
              "flop_mean": sum(flops) / len(flops)}
    return groups, totals


def main():
    parser = argparse.ArgumentParser(description="insertion delay and skew by clock group")
    parser.add_argument("figures", nargs="+", help="one file per corner from clock_figures.tcl")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    for path in arguments.figures:
        figures = load(path)
        groups, totals = summarize(figures)
        estimate = " (estimate, before routing)" if figures["parasitics"] == "estimated" else ""
        print(f"corner {figures['corner']}, {figures['parasitics']} parasitics{estimate}")
        print(f"  {'group':38s} {'sinks':>6s} {'early min':>10s} {'late mean':>10s} {'late max':>10s}")
        for group, row in groups.items():
            name = GROUPS.get(group, "Register-port flops (clk_reg)")
            print(f"  {name:38s} {row['sinks']:6d} {row['early_min']:10.1f} {row['late_mean']:10.1f} {row['late_max']:10.1f}")
        print(f"  insertion {totals['insertion']:.1f} ps (limit {arguments.insertion_ps:g}), "
              f"skew {totals['skew']:.1f} ps (limit {arguments.skew_ps:g}) over {totals['sinks']} core sinks, "
              f"from a spread of {totals['spread']:.1f} ps less {totals['trunk_credit']:.1f} ps on the common trunk")
        if totals["insertion"] > arguments.insertion_ps:
            failures.append(f"{figures['corner']} insertion {totals['insertion']:.1f} ps over {arguments.insertion_ps:g}")
        if totals["skew"] > arguments.skew_ps:
            failures.append(f"{figures['corner']} skew {totals['skew']:.1f} ps over {arguments.skew_ps:g}")

    if failures:
        print("clock groups: FAIL: " + "; ".join(failures))
        return 1
    print("clock groups: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FigureError as error:
        print(f"clock groups: FAIL: {error}")
        sys.exit(1)
