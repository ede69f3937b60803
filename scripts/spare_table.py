#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare island sites from a placed DEF
# ============================================================================
import argparse
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0")


def read_def(path):
    rows = []
    cells = []
    units = 1000
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = ROW.match(line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x / units, y / units, (x + count * step) / units))
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = COMPONENT.match(line)
            if match and match.group(3) == "PLACED":
                name, master = match.group(1), match.group(2)
                cells.append((name, master, int(match.group(4)) / units, int(match.group(5)) / units))
    if not rows or not cells:
        raise SystemExit(f"spare_table: no rows or no placed cells in {path}")
    return rows, cells


def nearest_row_point(rows, x, y, margin):
    best = None
    for x0, row_y, x1 in rows:
        if x1 - x0 < 2 * margin:
            continue
        px = min(max(x, x0 + margin), x1 - margin)
        distance = math.hypot(px - x, row_y - y)
        if best is None or distance < best[0]:
            best = (distance, px, row_y)
    return best[1], best[2]


def row_area(rows, box, height):
    area = 0.0
    for x0, y, x1 in rows:
        if box[1] <= y < box[3]:
            area += max(0.0, min(x1, box[2]) - max(x0, box[0])) * height
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=30.0)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--least-rows", type=float, default=0.25,
                        help="share of a grid tile that rows must cover to get an island")
    parser.add_argument("--dense", action="append", default=[],
                        help="instance prefix of a unit that gets twice the density")
    parser.add_argument("--zone-low", type=float, default=0.25,
                        help="quantile of a dense unit's cell places that bounds its zone on each side")
    parser.add_argument("--flops", type=int, required=True, help="scan flops of the design without spares")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--equal-chains", action="store_true")
    parser.add_argument("--flops-per-island", type=int, default=2)
    parser.add_argument("--margin", type=float, default=1.0, help="least distance of an island site from a row end, in um")
    parser.add_argument("--source", default="", help="what the DEF is, for the file's head")
    arguments = parser.parse_args()

    rows, cells = read_def(arguments.def_file)
    height = 0.27
    x_min = min(row[0] for row in rows)
    x_max = max(row[2] for row in rows)
    y_min = min(row[1] for row in rows)
    y_max = max(row[1] for row in rows) + height
    pitch = arguments.pitch
    margin = arguments.margin
    islands = []

    # Grid islands
    columns = math.ceil((x_max - x_min) / pitch)
    lines = math.ceil((y_max - y_min) / pitch)
    for line in range(lines):
        for column in range(columns):
            box = (x_min + column * pitch, y_min + line * pitch,
                   x_min + (column + 1) * pitch, y_min + (line + 1) * pitch)
            if row_area(rows, box, height) < arguments.least_rows * pitch * pitch:
                continue
            x, y = nearest_row_point(rows, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, margin)
            islands.append([x, y, "grid"])
    grid_count = len(islands)

    # Dense zones: the lattice shifted by half a pitch, inside each unit
    logic = [cell for cell in cells if not cell[1].startswith(("TAPCELL", "fake"))]
    for prefix in arguments.dense:
        unit = [cell for cell in logic if cell[0].startswith(prefix + ".")]
        if not unit:
            raise SystemExit(f"spare_table: no cells of {prefix}")
        xs = sorted(cell[2] for cell in unit)
        ys = sorted(cell[3] for cell in unit)
        low = lambda values: values[int(arguments.zone_low * (len(values) - 1))]
        high = lambda values: values[int((1 - arguments.zone_low) * (len(values) - 1))]
        zone = (low(xs), low(ys), high(xs), high(ys))
        added = 0
        for line in range(lines + 1):
            for column in range(columns + 1):
                x = x_min + column * pitch
                y = y_min + line * pitch
                if zone[0] <= x <= zone[2] and zone[1] <= y <= zone[3]:
                    x, y = nearest_row_point(rows, x, y, margin)
                    islands.append([x, y, prefix])
                    added += 1
        if not added:
            x, y = nearest_row_point(rows, sum(xs) / len(xs), sum(ys) / len(ys), margin)
            islands.append([x, y, prefix])

    # Cover every cell within the reach
    covered_added = 0
    while True:
        far = [cell for cell in logic
               if min(math.hypot(cell[2] - island[0], cell[3] - island[1]) for island in islands) > arguments.reach]
        if not far:
            break
        seed = far[0]
        group = [cell for cell in far if math.hypot(cell[2] - seed[2], cell[3] - seed[3]) <= arguments.reach]
        x, y = nearest_row_point(rows, sum(c[2] for c in group) / len(group), sum(c[3] for c in group) / len(group), margin)
        islands.append([x, y, "reach"])
        covered_added += 1
        if covered_added > 50:
            raise SystemExit("spare_table: cells stay out of reach after 50 added islands")

    # Chains of exactly equal length take a flop count that the chains divide
    if arguments.equal_chains:
        extra = 0
        step = arguments.flops_per_island
        while (arguments.flops + step * len(islands)) % arguments.chains:
            dense = [island for island in islands if island[2] not in ("grid", "reach")]
            if not dense or extra >= arguments.chains:
                raise SystemExit("spare_table: no island count gives chains of equal length")
            base = dense[extra % len(dense)]
            x, y = nearest_row_point(rows, base[0] + pitch / 2, base[1], margin)
            islands.append([x, y, base[2]])
            extra += 1

    islands.sort(key=lambda island: (round(island[1], 3), island[0]))
    with open(arguments.out, "w") as out:
        out.write("# Spare islands, written by scripts/spare_table.py")
        if arguments.source:
            out.write(f" from {arguments.source}")
        out.write(f": {grid_count} on the {pitch:g} um grid, the rest in the dense units and for reach\n")
        out.write("# " + " ".join(["--" + key.replace("_", "-") + "=" + str(value) for key, value in sorted(vars(arguments).items())
                                   if key not in ("def_file", "out", "source")]) + "\n")
        out.write("island,x_um,y_um,zone\n")
        for number, (x, y, zone) in enumerate(islands):
            out.write(f"{number:02d},{x:.3f},{y:.3f},{zone}\n")
    flops = arguments.flops + arguments.flops_per_island * len(islands)
    print(f"spare_table: {len(islands)} islands ({grid_count} grid, {len(islands) - grid_count} dense or reach), "
          f"{flops} scan flops in {arguments.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
