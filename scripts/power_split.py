#!/usr/bin/env python3
# ============================================================================
# power_split.py : workload power by group of cells
# ============================================================================

import argparse
import json
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_size  # noqa: E402
from unit_size import SizeError, rst_table  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Rows of the standard cells, with the section of each
CELL_ROWS = [
    ("tree", "Clock tree buffers", "clock network"),
    ("gate", "Clock gates", "clock network"),
    ("register", "Registers", "registers"),
    ("logic", "Synthesized logic", "combinational"),
    ("inverter", "Flop inverters", "combinational"),
    ("hold_mux", "Hold multiplexers", "combinational"),
    ("hold", "Hold buffers", "combinational"),
    ("setup", "Setup repair cells", "combinational"),
    ("tie", "Tie cells added per load", "combinational"),
    ("port", "Port buffers", "combinational"),
    ("electric", "Slew and load repair buffers", "combinational"),
]
SECTIONS = ["clock network", "registers", "combinational"]

# Spare cells stand on rows of their own, outside the standard-cell total
SPARE_ROW = ("spare", "Spare cells")

# Columns of the split by unit
UNIT_COLUMNS = [
    ("Clock", ("tree", "gate")),
    ("Registers", ("register",)),
    ("Logic", ("logic", "tie", "electric")),
    ("Flop inverters and hold muxes", ("inverter", "hold_mux")),
    ("Hold", ("hold",)),
    ("Setup", ("setup",)),
    ("Port", ("port",)),
]

# The sign-off figures, and the groups of the sign-off power check
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
SIGNOFF_GROUPS = ["clock", "sequential", "combinational", "macro"]

# Both sums come from one table, so they must agree to rounding
TOLERANCE_MW = 0.005


def read_table(path):
    """Internal, switching and leakage power of every instance, in mW."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SizeError(f"{path}:1: cannot parse the header {' '.join(header)!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SizeError(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise SizeError(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise SizeError(f"{path}:{number}: cannot parse {line.strip()[:60]!r}")
            if abs(internal + switching + leakage - total) > 1e-6 + 1e-6 * abs(total):
                raise SizeError(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            name = unit_size.plain(fields[0])
            if name in rows:
                raise SizeError(f"{path}:{number}: instance {name} is listed twice")
            rows[name] = (fields[1], internal, switching, leakage)
    if not rows:
        raise SizeError(f"{path} lists no instance")
    return rows


def macro_loads(path):
    """Full-load power of each macro in mW, from the sign-off limits."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SizeError(f"cannot read {path}: {error}")
    return limits.get("power", {}).get("macro_mw", {})


def classify(components, kinds, liberty, inverters, holds):
    """Row of every component of the layout."""
    rows = {}
    for name, master, _ in components:
        kind = kinds[name]
        if kind in ("fill", "tap", "boundary"):
            continue
        if kind == "macro":
            rows[name] = "macro_pins"
        elif kind in ("logic", "lockup"):
            view = liberty.get(master)
            if view is None:
                raise SizeError(f"component {name}: no Liberty view of {master}")
            if view["state"] and "D" in view["pins"]:
                rows[name] = "register"
            elif view["state"]:
                rows[name] = "gate"
            elif name in inverters:
                rows[name] = "inverter"
            elif name in holds:
                rows[name] = "hold_mux"
            else:
                rows[name] = "logic"
        elif kind == "remap":
            rows[name] = "setup"
        elif kind == "spare":
            rows[name] = SPARE_ROW[0]
        else:
            rows[name] = kind
    return rows


def split(table, components, rows, loads):
    """Cells, internal, switching and leakage power by row, and the macros'
    full-load figures."""
    masters = {name: master for name, master, _ in components}
    if missing := sorted(set(masters) - set(table)):
        raise SizeError(f"the power table misses {len(missing)} of the instances of the layout, such as {missing[0]}")
    if extra := sorted(set(table) - set(masters)):
        raise SizeError(f"the power table names {len(extra)} instances that the layout lacks, such as {extra[0]}")
    for name, master in masters.items():
        if table[name][0] != master:
            raise SizeError(f"instance {name} is {master} in the layout and {table[name][0]} in the power table")

    figures = {}
    load = [0, 0.0]
    for name, row in rows.items():
        values = figures.setdefault(row, [0, 0.0, 0.0, 0.0])
        values[0] += 1
        for column in range(3):
            values[column + 1] += table[name][column + 1]
        if row == "macro_pins":
            if masters[name] not in loads:
                raise SizeError(f"macro {name} ({masters[name]}) has no full-load figure")
            load[0] += 1
            load[1] += loads[masters[name]]
    return figures, load


def total_of(figures, names):
    """Cells, internal, switching and leakage power summed over rows."""
    total = [0, 0.0, 0.0, 0.0]
    for name in names:
        total = [a + b for a, b in zip(total, figures.get(name, [0, 0.0, 0.0, 0.0]))]
    return total


def signoff_groups(path, rows):
    """Group of every instance as the sign-off power check forms it: clock
    where an output carries a clock, else sequential for a register, and
    combinational for the rest."""
    groups = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] == "GROUP":
                    groups[unit_size.plain(words[2])] = words[1]
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")
    if not groups:
        raise SizeError(f"{path} names no group")
    return {name: "macro" if row == "macro_pins" else groups.get(name, "combinational")
            for name, row in rows.items()}


def split_rows(figures, load, area):
    def line(label, values, rows):
        return ([label, f"{values[0]:,}", f"{sum(area.get(row, 0.0) for row in rows):,.1f}"]
                + [f"{value:.3f}" for value in values[1:]] + [f"{sum(values[1:]):.3f}"])

    def total(label, values):
        return [label, "", "", f"{values[1] + pins[1]:.3f}", f"{values[2] + pins[2]:.3f}",
                f"{values[3] + pins[3]:.3f}", f"{sum(values[1:]) + sum(pins[1:]) + load[1]:.3f}"]

    cell_rows = [row for row, _, _ in CELL_ROWS]
    cells = total_of(figures, cell_rows)
    pins = total_of(figures, ["macro_pins"])
    result = [["Macros, full-load figures", f"{load[0]:,}", "", "", "", "", f"{load[1]:.3f}"],
              line("Macros, pin power of the timing views", pins, ["macro_pins"])]
    result += [line(label, total_of(figures, [row]), [row]) for row, label, _ in CELL_ROWS]
    result.append(line("Standard cells", cells, cell_rows))
    if SPARE_ROW[0] not in figures:
        result.append(total("Total", cells))
        return result
    spare_rows = cell_rows + [SPARE_ROW[0]]
    result.append(line(SPARE_ROW[1], total_of(figures, [SPARE_ROW[0]]), [SPARE_ROW[0]]))
    result.append(line("Standard cells with spares", total_of(figures, spare_rows), spare_rows))
    result.append(total("Total", cells))
    result.append(total("Total with spares", total_of(figures, spare_rows)))
    return result


def area_of(components, rows, lef):
    """Cell area of every row in um2."""
    area = {}
    for name, master, _ in components:
        if name in rows:
            width, height = lef[master]["size"]
            area[rows[name]] = area.get(rows[name], 0.0) + width * height
    return area


def section_rows(figures):
    """Standard cells by section, dynamic power apart from leakage."""
    result = []
    for section in SECTIONS:
        values = total_of(figures, [row for row, _, owner in CELL_ROWS if owner == section])
        result.append([section.capitalize() + ", dynamic", f"{values[0]:,}", f"{values[1] + values[2]:.3f}"])
    values = total_of(figures, [row for row, _, _ in CELL_ROWS])
    result.append(["Leakage", f"{values[0]:,}", f"{values[3]:.3f}"])
    if SPARE_ROW[0] in figures:
        values = total_of(figures, [SPARE_ROW[0]])
        result.append([SPARE_ROW[1] + ", dynamic", f"{values[0]:,}", f"{values[1] + values[2]:.3f}"])
        result.append([SPARE_ROW[1] + ", leakage", f"{values[0]:,}", f"{values[3]:.3f}"])
    return result


def flavour_rows(rows, table):
    """Standard-cell power by threshold flavour, dynamic apart from leakage."""
    cell_rows = {row for row, _, _ in CELL_ROWS}
    figures = {}
    for name, row in rows.items():
        if row in cell_rows:
            flavour = unit_size.flavour_of(table[name][0])
        elif row == SPARE_ROW[0]:
            flavour = SPARE_ROW[1]
        else:
            continue
        values = figures.setdefault(flavour, [0, 0.0, 0.0])
        values[0] += 1
        values[1] += table[name][1] + table[name][2]
        values[2] += table[name][3]
    flavours = list(unit_size.FLAVOURS.values())
    standard = [sum(figures.get(flavour, [0, 0.0, 0.0])[column] for flavour in flavours) for column in range(3)]

    # shares of the leakage of every standard cell, spares included
    leakage = sum(values[2] for values in figures.values())

    def line(label, values):
        total = values[1] + values[2]
        return [label, f"{values[0]:,}", f"{values[1]:.3f}", f"{values[2]:.3f}", f"{total:.3f}",
                f"{100.0 * values[2] / total if total else 0.0:.2f}",
                f"{100.0 * values[2] / leakage if leakage else 0.0:.2f}"]

    result = [line(flavour, figures.get(flavour, [0, 0.0, 0.0])) for flavour in flavours]
    result.append(line("Standard cells", standard))
    if SPARE_ROW[1] in figures:
        spares = figures[SPARE_ROW[1]]
        result.append(line(SPARE_ROW[1], spares))
        result.append(line("Standard cells with spares", [a + b for a, b in zip(standard, spares)]))
    return result


def compare(report_path, figures, load, table, groups):
    """Sign-off figures beside the same sums of this split."""
    try:
        with open(report_path) as handle:
            reported = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SizeError(f"cannot read the figures of {report_path}: {error}")
    if missing := [name for name in FIGURES if name not in reported]:
        raise SizeError(f"{report_path} has no figure {missing[0]}")

    every = total_of(figures, list(figures))
    pins = total_of(figures, ["macro_pins"])
    ours = {
        "power_mw": sum(every[1:]) + load[1],
        "macro_power_mw": sum(pins[1:]) + load[1],
        "internal_power_mw": every[1],
        "switching_power_mw": every[2],
        "leakage_power_mw": every[3],
    }
    if groups is not None:
        for group in ("clock", "sequential", "combinational"):
            ours[f"{group}_power_mw"] = sum(sum(table[name][1:]) for name, owner in groups.items()
                                            if owner == group)
    rows = []
    failed = []
    for name in FIGURES:
        if name not in ours:
            rows.append([name, f"{reported[name]:.3f}", "", ""])
            continue
        difference = ours[name] - reported[name]
        rows.append([name, f"{reported[name]:.3f}", f"{ours[name]:.3f}", f"{difference:+.3f}"])
        if abs(difference) > TOLERANCE_MW:
            failed.append(name)
    return rows, failed


def cross_rows(rows, groups, table):
    """Power of each row of the split in each sign-off group, in mW."""
    cross = {}
    for name, row in rows.items():
        cross.setdefault(row, dict.fromkeys(SIGNOFF_GROUPS, 0.0))[groups[name]] += sum(table[name][1:])
    result = []
    labels = [(row, label) for row, label, _ in CELL_ROWS] + [SPARE_ROW, ("macro_pins", "Macros, pin power")]
    for row, label in labels:
        if row in cross:
            result.append([label] + [f"{cross[row][group]:.3f}" for group in SIGNOFF_GROUPS])
    return result


def unit_columns(rows):
    """Columns of the split by unit, with one for spares if there are any."""
    spares = SPARE_ROW[0] in rows.values()
    return UNIT_COLUMNS + ([("Spare", (SPARE_ROW[0],))] if spares else [])


def with_spare_rows(order, figures):
    """Units in order and their total, then the spare cells and the total
    with them where there are spares."""
    return order + ["Total"] + ([unit_size.SPARES, "Total with spares"] if unit_size.SPARES in figures else [])


def unit_rows(keys, rows, table, names):
    """Standard-cell power of every unit of the top by column, in mW."""
    columns = unit_columns(rows)
    column_of = {row: label for label, members in columns for row in members}
    labels = [label for label, _ in columns]
    power = {}
    for name, (unit, _) in keys.items():
        power.setdefault(unit, dict.fromkeys(labels, 0.0))[column_of[rows[name]]] += sum(table[name][1:])
    result = []
    total = dict.fromkeys(labels, 0.0)
    for unit in with_spare_rows(unit_size.placed_order(power), power):
        if unit.startswith("Total"):
            result.append([unit] + [f"{total[label]:.3f}" for label in labels] + [f"{sum(total.values()):.3f}"])
            continue
        result.append([names.get(unit, unit)] + [f"{power[unit][label]:.3f}" for label in labels]
                      + [f"{sum(power[unit].values()):.3f}"])
        for label in labels:
            total[label] += power[unit][label]
    return result


def clock_gated(connections, liberty):
    """Whether the clock of every register passes a clock gate, followed back
    from its clock pin through the tree's buffers and inverters."""
    drivers = {}
    for name, (master, pins) in connections.items():
        view = liberty.get(master)
        if view is None:
            continue
        for pin, nets in pins.items():
            if view["pins"].get(pin) == "output":
                for net in nets:
                    drivers[net] = name
    gated = {}
    for name, (master, pins) in connections.items():
        view = liberty.get(master)
        if view is None or not view["state"] or "D" not in view["pins"]:
            continue
        net = (pins.get("CLK") or [None])[0]
        found = False
        while net in drivers:
            driver = drivers[net]
            driver_view = liberty[connections[driver][0]]
            if driver_view["state"]:
                found = "D" not in driver_view["pins"]
                break
            inputs = [net for pin, nets in connections[driver][1].items()
                      if driver_view["pins"][pin] != "output" for net in nets]
            if len(inputs) != 1:
                break
            net = inputs[0]
        gated[name] = found
    return gated


def gating_rows(keys, gated, table, names):
    """Registers behind a clock gate and on the ungated tree, by unit."""
    figures = {}
    for name, behind in gated.items():
        values = figures.setdefault(keys[name][0], [0, 0.0, 0, 0.0])
        column = 0 if behind else 2
        values[column] += 1
        values[column + 1] += sum(table[name][1:])
    result = []
    total = [0, 0.0, 0, 0.0]
    for unit in with_spare_rows(unit_size.placed_order(figures), figures):
        values = total if unit.startswith("Total") else figures[unit]
        result.append([names.get(unit, unit), f"{values[0]:,}", f"{values[1]:.3f}", f"{values[2]:,}",
                       f"{values[3]:.3f}"])
        if not unit.startswith("Total"):
            total = [a + b for a, b in zip(total, values)]
    return result


def main():
    parser = argparse.ArgumentParser(description="Workload power by group of cells.")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off power run")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the layout that was measured")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of that layout")
    parser.add_argument("--limits", help="sign-off limits with the macros' full-load figures")
    parser.add_argument("--report", help="sign-off report.json to compare the sums with")
    parser.add_argument("--groups", help="log of the sign-off clock run with its GROUP lines")
    parser.add_argument("--final", help="netlist written with the DEF, for the split by unit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        lef, liberty = unit_size.platform_views(args.platform)
        netlist = unit_size.Netlist(args.netlist)
        hierarchy, units, _, drivers, loads = unit_size.attribute(netlist, liberty, lef)
        inverters, holds = unit_size.flop_logic(netlist, liberty, drivers, loads)
        components = unit_size.read_components(args.layout)
        _, kinds = unit_size.layout_split(components, lef, set(netlist.cells))
        table = read_table(args.power)
        rows = classify(components, kinds, liberty, inverters, holds)
        figures, load = split(table, components, rows, macro_loads(args.limits) if args.limits else {})

        print(f"Power table {args.power}: {len(table):,} instances, layout {args.layout}")
        print()
        print(rst_table(["Group", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                         "Total (mW)"], split_rows(figures, load, area_of(components, rows, lef)), "lrrrrrr"))
        print()
        print(rst_table(["Standard cells", "Cells", "Power (mW)"], section_rows(figures), "lrr"))
        print()
        print(rst_table(["Flavour", "Cells", "Dynamic (mW)", "Leakage (mW)", "Total (mW)", "Leakage of row (%)",
                         "Share of leakage (%)"], flavour_rows(rows, table), "lrrrrrr"))

        groups = signoff_groups(args.groups, rows) if args.groups else None
        failed = []
        if args.report:
            compared, failed = compare(args.report, figures, load, table, groups)
            print()
            print(rst_table(["Sign-off figure", "Sign-off (mW)", "Split (mW)", "Difference"], compared, "lrrr"))
        if groups is not None:
            print()
            print(rst_table(["Group", "Clock", "Sequential", "Combinational", "Macro"],
                            cross_rows(rows, groups, table), "lrrrr"))
        if args.final:
            connections, ports = unit_size.read_connections(args.final)
            placed, _ = unit_size.placed_units(kinds, connections, ports, liberty, lef, units)
            keys = unit_size.placed_keys(hierarchy, kinds, placed)
            names = unit_size.unit_labels(hierarchy)
            print()
            columns = unit_columns(rows)
            print(rst_table(["Unit (mW)"] + [label for label, _ in columns] + ["Total"],
                            unit_rows(keys, rows, table, names), "l" + "r" * (len(columns) + 1)))
            print()
            print(rst_table(["Registers", "Gated", "Gated (mW)", "Ungated", "Ungated (mW)"],
                            gating_rows(keys, clock_gated(connections, liberty), table, names), "lrrrr"))
        if failed:
            raise SizeError(f"the split does not add up to the sign-off figures {', '.join(failed)}")
    except SizeError as error:
        print(f"power split: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
