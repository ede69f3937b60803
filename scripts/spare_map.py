#!/usr/bin/env python3
# ============================================================================
# spare_map.py : reach of the spare-cell islands from every unit
# ============================================================================

import argparse
import math
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_size  # noqa: E402
from unit_size import SPARE, SizeError, rst_table  # noqa: E402

# Cells of one island, by kind: count and LEF master prefix
ISLAND = [
    ("flop",  2, "SDFHx1_"),
    ("inv",   3, "INVx"),
    ("nand",  3, "NAND2x"),
    ("nor",   3, "NOR2x"),
    ("aoi",   2, "AOI22x"),
    ("oai",   2, "OAI22x"),
    ("xor",   1, "XOR2x"),
    ("buf",   2, "BUFx"),
    ("hold",  2, "HB1x"),
    ("tiehi", 1, "TIEHIx"),
    ("tielo", 1, "TIELOx"),
]
KINDS = [kind for kind, _, _ in ISLAND]

# Placed cells that a fix can need a spare beside; fill, taps, macros and
# the spares themselves are left out
REACHED = {"logic", "port", "tree", "hold", "setup", "remap", "electric", "tie", "lockup"}

ROTATED = {"E", "W", "FE", "FW"}

# Text width of the report
WIDTH = 100


# ----------------------------------------------------------------------------
# Placed DEF
# ----------------------------------------------------------------------------
def read_placement(path):
    """Database units per micron, die box and every component with its
    master, status and lower-left corner."""
    units = None
    die = None
    components = []
    declared = None
    try:
        handle = open(path)
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")
    with handle:
        statement = []
        inside = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(values) < 4:
                        raise SizeError(f"{path}:{number}: cannot parse {line.strip()!r}")
                    xs, ys = values[0::2], values[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise SizeError(f"{path}:{number}: cannot parse {line.strip()!r}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            status = [word for word in ("PLACED", "FIXED", "COVER", "FIRM") if word in statement]
            if statement[0] != "-" or len(statement) < 4:
                raise SizeError(f"{path}:{number}: cannot parse {' '.join(statement)[:60]!r}")
            if status:
                at = statement.index(status[0])
                try:
                    x, y = int(statement[at + 2]), int(statement[at + 3])
                    orientation = statement[at + 5]
                except (IndexError, ValueError):
                    raise SizeError(f"{path}:{number}: cannot parse {' '.join(statement)[:60]!r}")
                components.append((unit_size.plain(statement[1]), statement[2], status[0], x, y, orientation))
            else:
                components.append((unit_size.plain(statement[1]), statement[2], "UNPLACED", 0, 0, "N"))
            statement = []
        else:
            raise SizeError(f"{path}: no complete COMPONENTS section")
    if units is None or die is None:
        raise SizeError(f"{path}: no UNITS or DIEAREA before the components")
    if declared != len(components):
        raise SizeError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return units, die, components


def box_of(component, lef, units):
    """Outline of a placed component in um."""
    _, master, _, x, y, orientation = component
    width, height = lef[master]["size"]
    if orientation in ROTATED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
class Island:
    def __init__(self, number):
        self.number = number
        self.cells = []
        self.box = None

    def add(self, name, kind, master, status, box):
        self.cells.append((name, kind, master, status, box))
        if self.box is None:
            self.box = box
        else:
            self.box = (min(self.box[0], box[0]), min(self.box[1], box[1]),
                        max(self.box[2], box[2]), max(self.box[3], box[3]))

    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)

    def distance(self, x, y):
        """Distance of a point from the island's outline, zero inside it."""
        dx = max(self.box[0] - x, 0.0, x - self.box[2])
        dy = max(self.box[1] - y, 0.0, y - self.box[3])
        return math.hypot(dx, dy)


def find_islands(components, lef, units):
    islands = {}
    for component in components:
        name, master = component[0], component[1]
        match = SPARE.match(name)
        if not name.startswith("spare_"):
            continue
        if not match:
            raise SizeError(f"component {name} ({master}) is named as a spare cell but is none")
        number, kind, _ = match.groups()
        islands.setdefault(number, Island(number)).add(name, kind, master, component[2],
                                                        box_of(component, lef, units))
    if not islands:
        raise SizeError("the layout holds no spare_ instances")
    return [islands[number] for number in sorted(islands, key=int)]


def check_islands(islands):
    """Every island holds the planned cells, fixed in place."""
    problems = []
    for island in islands:
        for kind, count, prefix in ISLAND:
            cells = [cell for cell in island.cells if cell[1] == kind]
            if len(cells) != count:
                problems.append(f"island {island.number} holds {len(cells)} {kind} cells instead of {count}")
            for name, _, master, status, _ in cells:
                if not master.startswith(prefix):
                    problems.append(f"spare {name} is {master}, not a {prefix} cell")
                if status != "FIXED":
                    problems.append(f"spare {name} is {status}, not FIXED")
    return problems


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def unit_rows(hierarchy, placed):
    """Row of every placed cell: its unit instance at the top, the top glue,
    the cells shared by units or those that serve spares alone."""
    common = {}

    def prefix(number):
        return hierarchy.paths[number].split(".")[0] if number else unit_size.TOP_MODULE

    rows = {}
    for name, found in placed.items():
        if found == unit_size.SPARES:
            continue
        if isinstance(found, str):
            rows[name] = found
        elif isinstance(found, int):
            rows[name] = prefix(found)
        else:
            key = frozenset(found)
            if key not in common:
                lowest = hierarchy.common(sum(1 << number for number in key))
                common[key] = unit_size.SHARED if lowest == 0 and key != {0} else prefix(lowest)
            rows[name] = common[key]
    return rows


def row_order(hierarchy, rows):
    """Rows in the data-flow order of their modules, then by name."""
    module = {unit_size.TOP_MODULE: unit_size.TOP_MODULE}
    for number in range(len(hierarchy.paths) - 1, 0, -1):
        module[hierarchy.paths[number].split(".")[0]] = hierarchy.modules[number]
    order = unit_size.MODULE_ORDER

    def key(row):
        if row in (unit_size.SHARED, unit_size.SERVING):
            return (len(order) + (row == unit_size.SERVING), row)
        return (order.index(module[row]) if module.get(row) in order else len(order) - 1, row)

    return sorted(set(rows.values()), key=key)


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def reach(cells, islands, reach_um):
    """Nearest island and its distance for every cell, and the spares of
    each kind whose centres lie within reach of the cell's centre."""
    spares = [[] for _ in islands]
    for index, island in enumerate(islands):
        for _, kind, _, _, box in island.cells:
            spares[index].append((kind, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    figures = {}
    for name, (x, y) in cells.items():
        distances = [island.distance(x, y) for island in islands]
        nearest = min(range(len(islands)), key=distances.__getitem__)
        counts = dict.fromkeys(KINDS, 0)
        for index, distance in enumerate(distances):
            if distance > reach_um:
                continue
            for kind, spare_x, spare_y in spares[index]:
                if math.hypot(spare_x - x, spare_y - y) <= reach_um:
                    counts[kind] += 1
        figures[name] = (distances[nearest], islands[nearest].number, counts)
    return figures


def reach_table(order, rows, figures, reach_um):
    table = []
    every = [name for name in figures if name in rows]
    for row in order + ["All cells"]:
        members = every if row == "All cells" else [name for name in every if rows[name] == row]
        if not members:
            continue
        within = sum(figures[name][0] <= reach_um for name in members)
        farthest = max(figures[name][0] for name in members)
        fewest = [min(figures[name][2][kind] for name in members) for kind in KINDS]
        table.append([row, f"{len(members):,}", f"{100.0 * within / len(members):.1f}", f"{farthest:.1f}"]
                     + [str(value) for value in fewest])
    return table


def island_table(islands, figures):
    nearest = {}
    for _, number, _ in figures.values():
        nearest[number] = nearest.get(number, 0) + 1
    table = []
    for island in islands:
        x, y = island.centre()
        table.append([island.number, f"{x:.1f}", f"{y:.1f}",
                      f"{island.box[2] - island.box[0]:.1f} x {island.box[3] - island.box[1]:.1f}",
                      str(len(island.cells)), f"{nearest.get(island.number, 0):,}"])
    return table


def write_report(path, args, design, islands, order, rows, figures):
    title = f"Spare cells of {design}"
    reach_header = ["Unit", "Cells", "Within (%)", "Farthest (um)"] + KINDS
    lines = [
        f".. This file is generated by scripts/spare_map.py (make spare-map) from {args.layout}",
        "   and is not edited by hand.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        textwrap.fill(
            f"The layout holds {len(islands)} spare islands of {sum(count for _, count, _ in ISLAND)} cells "
            f"each. A cell is within reach of an island when its centre lies within {args.reach_um:g} um of "
            "the island's outline, and a spare counts for a cell when the spare's centre lies within that "
            "distance of the cell's centre. Fill, tap and boundary cells, the macros and the spares "
            "themselves are not counted.", WIDTH),
        "",
        "1. Islands",
        "==========",
        "",
        textwrap.fill("The following table gives the centre and size of every island, in um, and the number "
                      "of placed cells for which it is the nearest island.", WIDTH),
        "",
        rst_table(["Island", "x", "y", "Size", "Cells", "Nearest for"], island_table(islands, figures),
                  "lrrrrr"),
        "",
        "2. Reach by unit",
        "================",
        "",
        textwrap.fill("The following table gives, for each unit at the top, its placed cells, the share of "
                      "them within reach, the largest distance from one of them to its nearest island, and "
                      "for each kind of spare the fewest spares of that kind within reach of any one of its "
                      "cells.", WIDTH),
        "",
        rst_table(reach_header, reach_table(order, rows, figures, args.reach_um),
                  "lrrr" + "r" * len(KINDS)),
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Reach of the spare-cell islands from every unit.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF with spare cells")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of that layout")
    parser.add_argument("--final", required=True, help="netlist written with the DEF")
    parser.add_argument("--reach-um", type=float, required=True,
                        help="largest distance from a cell to its nearest island")
    parser.add_argument("--tolerance-um", type=float, default=0.0,
                        help="distance beyond the reach that still passes")
    parser.add_argument("--out", required=True, help="reach table in reStructuredText")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        lef, liberty = unit_size.platform_views(args.platform)
        units, _, components = read_placement(args.layout)
        islands = find_islands(components, lef, units)
        problems = check_islands(islands)

        netlist = unit_size.Netlist(args.netlist)
        hierarchy, cell_units, _, _, _ = unit_size.attribute(netlist, liberty, lef)
        _, kinds = unit_size.layout_split([component[:3] for component in components], lef, set(netlist.cells))
        connections, ports = unit_size.read_connections(args.final)
        placed, _ = unit_size.placed_units(kinds, connections, ports, liberty, lef, cell_units)
        rows = unit_rows(hierarchy, placed)
        order = row_order(hierarchy, rows)

        cells = {}
        for component in components:
            if kinds[component[0]] in REACHED:
                box = box_of(component, lef, units)
                cells[component[0]] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        figures = reach(cells, islands, args.reach_um)
        write_report(args.out, args, netlist.top, islands, order, rows, figures)
    except SizeError as error:
        print(f"spare map: FAIL: {error}", file=sys.stderr)
        return 1

    with open(args.out) as handle:
        print(handle.read(), end="")
    limit = args.reach_um + args.tolerance_um
    beyond = sorted((figures[name][0], name) for name in figures if figures[name][0] > limit)
    for distance, name in beyond[-5:][::-1]:
        problems.append(f"cell {name} of {rows[name]} lies {distance:.1f} um from island "
                        f"{figures[name][1]}, beyond {args.reach_um:g} um and a tolerance of "
                        f"{args.tolerance_um:g} um")
    if len(beyond) > 5:
        problems.append(f"{len(beyond) - 5} more cells lie beyond {limit:g} um of every island")
    if problems:
        for problem in problems:
            print(f"spare map: FAIL: {problem}", file=sys.stderr)
        return 1
    print(f"spare map: PASS: {len(islands)} islands, every cell within {limit:g} um of one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
