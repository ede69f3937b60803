#!/usr/bin/env python3
# ============================================================================
# clock_report.py : write the clock report from measured figures
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import textwrap

from clock_groups import GROUPS, MACRO_GROUPS, REGISTER_PORT, FigureError, load, summarize

PORT_DELAY = re.compile(r"set_(input|output)_delay\s+\S+\s+-(max|min)\s+(\S+)\s+\[get_ports\s+(pt_in|pt_out)_\*\]")

STATION_PATHS = (
    ("port_in", "``pt_in`` to the west station", "input"),
    ("station", "West station to east station", None),
    ("port_out", "East station to ``pt_out``", "output"),
)

# Tied macro inputs have no launch flop. A clock gate whose enable takes
# read data captures it in its own latch, and its setup and hold stand in
# the capture slack of section 3, which runs to every endpoint of the pin.
UNTRACED_ALLOWED = ("tied", "clock_gate")


def port_budgets(sdc_path):
    """Pass-through port delays from the functional constraints, in ps."""
    budgets = {}
    with open(sdc_path) as handle:
        for direction, bound, value, _ in PORT_DELAY.findall(handle.read()):
            # the flow's repair credit, which sign-off reads as 0
            budgets[(direction, bound)] = 0.0 if value == "$port_hold_credit" else float(value)
    if len(budgets) != 4:
        raise FigureError(f"{sdc_path}: expected min and max delays on pt_in_* and pt_out_*, found {len(budgets)}")
    return budgets


def table(headers, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def slack(paths, kind, delay, source=None):
    for path in paths:
        if path["kind"] == kind and path["delay"] == delay and (source is None or source in (path["source"], path["target"])):
            if path["slack"] is None:
                raise FigureError(f"no {delay} path found for {kind} {source or ''}")
            return path
    raise FigureError(f"no {kind} {delay} figure for {source or 'the stations'}")


def core_name(name):
    """Instance name inside the tile, without the four-lane top's instance."""
    return re.sub(r"^u_dau\.", "", name)


def label(macro, pin):
    """Short name of a macro clock pin, by bank or lane."""
    macro = core_name(macro)
    bank = re.match(r"g_bank\[(\d+)\]\.", macro)
    table_port = re.match(r"g_lane\[(\d+)\]\..*g_port\[(\d+)\]\.", macro)
    count = re.match(r"g_lane\[(\d+)\]\..*count", macro)
    if bank:
        name = f"Bank {bank.group(1)}"
    elif table_port:
        name = f"Lane {table_port.group(1)} T{table_port.group(2)}"
    elif count:
        name = f"Lane {count.group(1)} count"
    else:
        name = macro
    return f"{name} {pin}"


def macro_sides(figures):
    """Capture and launch arrivals of every macro clock pin at one corner."""
    corner = figures["corner"]
    expected = {(sink[4].rsplit("/", 1)[0], sink[4].rsplit("/", 1)[1])
                for sink in figures["sinks"] if sink[0] in MACRO_GROUPS}
    if not expected:
        raise FigureError(f"{corner}: no macro clock pins among the sinks")
    missing = expected - set(figures["macro_pins"])
    if missing:
        raise FigureError(f"{corner}: no window figures for {len(missing)} macro clock pins, "
                          f"first {'/'.join(sorted(missing)[0])}")
    for entry in figures["untraced"]:
        if entry["kind"] not in UNTRACED_ALLOWED:
            raise FigureError(f"{corner}: {entry['count']} pins on the {entry['side']} side of "
                              f"{entry['macro']}/{entry['pin']} trace to a {entry['kind']} and not to a core flop, "
                              f"first {entry['example']}")

    sides = {}
    for key in sorted(expected):
        macro, pin = key
        clock = figures["macro_pins"][key]
        entry = {"arrival": clock["late"]}
        needed = [side for side, count in (("capture", clock["outputs"]), ("launch", clock["inputs"])) if count]
        if not needed:
            raise FigureError(f"{corner}: {macro}/{pin} has no timing arcs to outputs or inputs")
        for side in needed:
            flops = figures["windows"].get((macro, pin, side))
            if flops is None or flops["count"] == 0:
                raise FigureError(f"{corner}: no {side} flops traced for {macro}/{pin}")
            entry[side] = flops
        sides[key] = entry
    return sides


def offsets(entry, side):
    """Offset of the macro clock pin on the mean, earliest and latest flop."""
    flops = entry[side]
    arrival = entry["arrival"]
    return {"count": flops["count"], "mean": flops["mean"],
            "to_mean": arrival - flops["mean"],
            "to_earliest": arrival - flops["earliest"],
            "to_latest": arrival - flops["latest"]}


def source_commit():
    """Commit of the scripts and constraints that made the figures."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts", "flow", "constraints"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise FigureError(f"cannot read the commit of the sources: {error}")
    return f"commit {commit}" + (" with uncommitted changes to its scripts" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="write the clock report")
    parser.add_argument("--slow", required=True, help="SS figures from clock_figures.tcl")
    parser.add_argument("--fast", required=True, help="FF figures from clock_figures.tcl")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--database", required=True, help="layout database that was measured")
    parser.add_argument("--capture-late-ps", type=float, required=True,
                        help="latest macro clock on its earliest capture flop at SS")
    parser.add_argument("--capture-early-ps", type=float, required=True,
                        help="earliest macro clock on its latest capture flop at FF")
    parser.add_argument("--launch-early-ps", type=float, required=True,
                        help="earliest macro clock on its latest launch flop at SS")
    parser.add_argument("--launch-late-ps", type=float, required=True,
                        help="latest macro clock on its earliest launch flop at FF")
    parser.add_argument("--flop-window-ps", type=float, required=True,
                        help="latest distance of a flop group's late arrivals from the flop mean at SS")
    parser.add_argument("--skew-target-ps", type=float, required=True,
                        help="own skew at SS that the tree aims at, reported and not enforced")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    corners = {"SS": load(arguments.slow), "FF": load(arguments.fast)}
    for name, figures in corners.items():
        if figures["corner"] != name:
            raise FigureError(f"the {name} figures were measured at {figures['corner']}")
    budgets = port_budgets(arguments.sdc)
    summaries = {name: summarize(figures) for name, figures in corners.items()}
    sides = {name: macro_sides(figures) for name, figures in corners.items()}
    if set(sides["SS"]) != set(sides["FF"]):
        raise FigureError("the SS and FF figures list different macro clock pins")
    estimate = any(figures["parasitics"] == "estimated" for figures in corners.values())
    failures = []

    lines = [
        ".. Generated by scripts/clock_report.py from the layout database and the",
        ".. functional constraints. Do not edit: run make clock-report.",
        "",
        "============",
        "Clock report",
        "============",
        "",
    ]
    if estimate:
        lines += ["**Estimate.** The database was not yet routed, so these figures rest on",
                  "parasitics estimated from the placement.", ""]
    lines += textwrap.wrap(
        f"The figures below are measured on ``{arguments.database}`` with "
        f"{'estimated' if estimate else 'extracted'} parasitics, at SS and at FF, under the derates of "
        f"the functional constraints, by ``make clock-report`` at {source_commit()}. Arrivals are in "
        "ps from the ``clk`` port on the rising edge, and a register file counts its read and write "
        "clock pins apart.", 84) + [""]

    # ------------------------------------------------------------------------
    # Insertion delay
    # ------------------------------------------------------------------------
    lines += ["1. Insertion delay by group", "===========================", "",
              "The table below gives the clock arrival at each group of sinks. Early is the",
              "earliest arrival under the early derate, late the arrival under the late derate.", ""]
    rows = []
    for group in list(GROUPS) + [REGISTER_PORT]:
        name = GROUPS.get(group, "Register-port flops (``clk_reg``)")
        slow = summaries["SS"][0][group]
        fast = summaries["FF"][0][group]
        rows.append([name, slow["sinks"],
                     f"{slow['early_min']:.1f}", f"{slow['late_mean']:.1f}", f"{slow['late_max']:.1f}",
                     f"{fast['early_min']:.1f}", f"{fast['late_mean']:.1f}", f"{fast['late_max']:.1f}"])
    lines += table(["Group", "Sinks", "SS early", "SS mean", "SS late", "FF early", "FF mean", "FF late"], rows)
    lines += ["", "The totals below cover every ``clk`` sink, flops and macro clock pins alike. Skew is",
              "the spread from the earliest early arrival to the latest late one, with the derate",
              "on the trunk that all sinks share given back.", ""]
    rows = []
    for name in ("SS", "FF"):
        totals = summaries[name][1]
        rows.append([name, totals["sinks"], f"{totals['insertion']:.1f}", f"{totals['spread']:.1f}",
                     f"{totals['trunk_credit']:.1f}", f"{totals['skew']:.1f}", f"{totals['flop_mean']:.1f}"])
    lines += table(["Corner", "Sinks", "Insertion", "Spread", "Trunk", "Skew", "Flop mean"], rows)
    lines.append("")
    skew = summaries["SS"][1]["skew"]
    lines += textwrap.wrap(
        f"The own skew at SS is {skew:.1f} ps against the aim of {arguments.skew_target_ps:g} ps, "
        f"which it {'meets' if skew <= arguments.skew_target_ps else 'misses'}.", 84) + [""]

    # Flop window at SS: each flop group's late arrivals about the flop mean
    mean = summaries["SS"][1]["flop_mean"]
    window = arguments.flop_window_ps
    lines += textwrap.wrap(
        f"The table below gives the late arrivals of each flop group at SS against the mean "
        f"flop arrival of {mean:.1f} ps. Each group is held within {window:g} ps of that mean.", 84) + [""]
    rows = []
    for group in GROUPS:
        if group in MACRO_GROUPS or group not in summaries["SS"][0]:
            continue
        entry = summaries["SS"][0][group]
        low, high = entry["late_min"] - mean, entry["late_max"] - mean
        inside = low >= -window and high <= window
        if not inside:
            failures.append(f"{GROUPS[group]} late arrivals {low:+.1f} to {high:+.1f} ps about the flop mean, "
                            f"outside {window:g} ps")
        rows.append([GROUPS[group], entry["sinks"], f"{entry['late_min']:.1f}", f"{entry['late_max']:.1f}",
                     f"{low:+.1f}", f"{high:+.1f}", "yes" if inside else "no"])
    lines += table(["Group", "Sinks", "Earliest", "Latest", "From mean", "To mean", "Inside"], rows)
    lines.append("")

    # ------------------------------------------------------------------------
    # Macro clock window
    # ------------------------------------------------------------------------
    limits = {
        "capture_late": arguments.capture_late_ps, "capture_early": arguments.capture_early_ps,
        "launch_early": arguments.launch_early_ps, "launch_late": arguments.launch_late_ps,
    }
    lines += ["2. Macro clock window", "=====================", "",
              "The capture flops of a macro clock pin are the flops that its read data reaches in",
              "the same cycle, and its launch flops those that drive the inputs it samples, both",
              "traced through the logic of the netlist. An offset is the arrival at the macro",
              "clock pin less the arrival at a flop, both under the late derate, so it is",
              "positive when the macro clock is late. The table below gives the window that",
              "each offset is held to.", ""]
    lines += table(["Offset", "Corner", "Flop", "Limit"], [
        ["On the capture flops, read to decision setup", "SS", "earliest", f"at most +{limits['capture_late']:g}"],
        ["On the capture flops, read data hold", "FF", "latest", f"at least -{limits['capture_early']:g}"],
        ["On the launch flops, macro input setup", "SS", "latest", f"at least -{limits['launch_early']:g}"],
        ["On the launch flops, macro input hold", "FF", "earliest", f"at most +{limits['launch_late']:g}"],
    ])
    lines += ["", "Rows name each macro by its bank or lane, in the order of section 3, which gives",
              "the instance names. A register file has no capture flops on its write clock.", ""]

    worst = {"capture_late": None, "capture_early": None, "launch_early": None, "launch_late": None}

    def track(key, value, macro_pin, larger):
        current = worst[key]
        if current is None or (value > current[0] if larger else value < current[0]):
            worst[key] = (value, macro_pin)

    for corner, capture_bound, launch_bound in (("SS", "to_earliest", "to_latest"), ("FF", "to_latest", "to_earliest")):
        rows = []
        for key, entry in sides[corner].items():
            macro, pin = key
            name = label(macro, pin)
            row = [name, f"{entry['arrival']:.1f}"]
            checks = []
            if "capture" in entry:
                capture = offsets(entry, "capture")
                value = capture[capture_bound]
                row += [capture["count"], f"{capture['mean']:.1f}", f"{capture['to_mean']:+.1f}", f"{value:+.1f}"]
                checks.append(("capture_late", value, True) if corner == "SS" else ("capture_early", value, False))
            else:
                row += ["none", "", "", ""]
            if "launch" in entry:
                launch = offsets(entry, "launch")
                value = launch[launch_bound]
                row += [launch["count"], f"{launch['mean']:.1f}", f"{launch['to_mean']:+.1f}", f"{value:+.1f}"]
                checks.append(("launch_early", value, False) if corner == "SS" else ("launch_late", value, True))
            else:
                row += ["none", "", "", ""]
            inside = True
            for key, value, late in checks:
                track(key, value, name, late)
                if (value > limits[key]) if late else (value < -limits[key]):
                    inside = False
                    side = key.split("_")[0]
                    bound = f"+{limits[key]:g}" if late else f"-{limits[key]:g}"
                    failures.append(f"{corner} {macro}/{pin}: offset {value:+.1f} ps on its {side} flops, "
                                    f"limit {bound} ps")
            row.append("yes" if inside else "**no**")
            rows.append(row)
        capture_column = "Earliest" if corner == "SS" else "Latest"
        launch_column = "Latest" if corner == "SS" else "Earliest"
        lines += [f"The table below gives the offsets at {corner} on the mean flop of each side and on",
                  "the flop that the window holds the macro clock pin to.", ""]
        lines += table(["Macro pin", "Arrival", "Capture", "Mean", "On mean", capture_column,
                        "Launch", "Mean", "On mean", launch_column, "Inside"], rows)
        lines.append("")

    lines += ["The table below gives the worst offset of each kind against its limit.", ""]
    rows = []
    for key, title, sign in (("capture_late", "Late on the earliest capture flop, SS", "+"),
                             ("capture_early", "Early on the latest capture flop, FF", "-"),
                             ("launch_early", "Early on the latest launch flop, SS", "-"),
                             ("launch_late", "Late on the earliest launch flop, FF", "+")):
        if worst[key] is None:
            raise FigureError(f"no macro clock pin has a {key.replace('_', ' ')} offset")
        value, macro_pin = worst[key]
        margin = limits[key] - value if sign == "+" else value + limits[key]
        rows.append([title, f"{value:+.1f}", f"{sign}{limits[key]:g}", f"{margin:.1f}", macro_pin])
    lines += table(["Worst offset", "Offset", "Limit", "Margin", "Macro pin"], rows)
    lines.append("")

    # ------------------------------------------------------------------------
    # Slack across the macro boundaries
    # ------------------------------------------------------------------------
    lines += ["3. Slack between macros and flops", "=================================", "",
              "The table below gives the worst setup and hold slack from each macro clock pin to",
              "its capture flops and from its launch flops into the inputs that it samples,",
              "where the macro's own setup and hold time of 50 ps is part of the check. The",
              "capture slack also covers the clock-gate enables that the read data reach.", ""]
    rows = []
    for macro, pin in sides["SS"]:
        source = f"{macro}/{pin}"
        row = [f"``{macro.replace('.u_macro', '')}`` {pin}"]
        for kind in ("capture", "launch"):
            if kind not in sides["SS"][(macro, pin)]:
                row += ["none", "", ""]
                continue
            for corner, delay in (("SS", "max"), ("SS", "min"), ("FF", "min")):
                value = slack(corners[corner]["paths"], kind, delay, source)["slack"]
                if value < 0:
                    failures.append(f"{corner} {kind} {'setup' if delay == 'max' else 'hold'} {value:.1f} ps at {source}")
                row.append(f"{value:.1f}")
        rows.append(row)
    lines += table(["Macro pin", "Capture setup SS", "Capture hold SS", "Capture hold FF",
                    "Launch setup SS", "Launch hold SS", "Launch hold FF"], rows)
    lines.append("")

    # ------------------------------------------------------------------------
    # Stations
    # ------------------------------------------------------------------------
    lines += ["4. Pass-through stations", "========================", "",
              "The table below gives the worst setup and hold slack on each step of the",
              "pass-through bus. The neighbours' budgets stand as port delays, counted from the",
              "mean clock arrival at the flops.", ""]
    rows = []
    for kind, title, direction in STATION_PATHS:
        if direction:
            budget = f"{budgets[(direction, 'max')]:g} / {budgets[(direction, 'min')]:g}"
        else:
            budget = "none"
        row = [title, budget]
        for name in ("SS", "FF"):
            setup = slack(corners[name]["paths"], kind, "max")
            hold = slack(corners[name]["paths"], kind, "min")
            if hold["slack"] < 0:
                failures.append(f"{name} {kind} hold {hold['slack']:.1f} ps")
            for path in (setup, hold):
                if kind == "port_in" and not core_name(path["endpoint"]).startswith("u_pass_west."):
                    raise FigureError(f"the worst pt_in path ends at {path['endpoint']}, not at the west station")
                if kind == "port_out" and not core_name(path["startpoint"]).startswith("u_pass_east."):
                    raise FigureError(f"the worst pt_out path starts at {path['startpoint']}, not at the east station")
            row += [f"{setup['slack']:.1f}", f"{hold['slack']:.1f}"]
        rows.append(row)
    lines += table(["Path", "Delay max / min", "SS setup", "SS hold", "FF setup", "FF hold"], rows)
    lines.append("")

    if failures:
        lines += ["5. Open items", "=============", "",
                  "The checks below are not met.", ""]
        lines += [f"- {failure}" for failure in failures]
        lines.append("")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {arguments.out}")
    for key, title in (("capture_late", "capture late, SS"), ("capture_early", "capture early, FF"),
                       ("launch_early", "launch early, SS"), ("launch_late", "launch late, FF")):
        value, macro_pin = worst[key]
        print(f"  macro clock window, {title}: worst {value:+.1f} ps at {macro_pin}")
    if failures:
        print("clock report: FAIL: " + "; ".join(failures))
        return 1
    print("clock report: PASS: every flop group inside its window, every macro clock pin inside its window, "
          "hold closed at every macro and station step")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FigureError, OSError, KeyError) as error:
        print(f"clock report: FAIL: {error}")
        sys.exit(1)
