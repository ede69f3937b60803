#!/usr/bin/env python3
# ============================================================================
# pin_table.py : committed pin table from a released abstract
# ============================================================================

import argparse
import csv
import hashlib
import os
import sys
from decimal import Decimal

from pin_order import EDGES, TABLE_COLUMNS, DefError, pin_rows, read_lef, read_table, tokens_of

EDGE_AXIS = {"west": "Y", "east": "Y", "north": "X", "south": "X"}
EDGE_DIRECTION = {"west": "HORIZONTAL", "east": "HORIZONTAL", "north": "VERTICAL", "south": "VERTICAL"}


# ----------------------------------------------------------------------------
# Layout: units, die and track grids
# ----------------------------------------------------------------------------
def read_tracks(path):
    """UNITS, DIEAREA and TRACKS of a DEF, read up to its first section."""
    units = None
    die = None
    tracks = {}
    try:
        stream = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            words = [word for word in tokens_of(line) if word != ";"]
            if words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(values) != 4:
                    raise DefError(f"{path}, line {number}: DIEAREA is not a rectangle")
                die = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
            elif words[:1] == ["TRACKS"]:
                if len(words) != 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                    raise DefError(f"{path}, line {number}: TRACKS not understood")
                grid = (int(words[2]), int(words[4]), int(words[6]))
                tracks.setdefault((words[8], words[1]), set()).add(grid)
    if units is None or die is None:
        raise DefError(f"{path} has no UNITS or DIEAREA before its first section")
    if not tracks:
        raise DefError(f"{path} has no TRACKS")
    return units, die, tracks


def read_directions(path):
    """Preferred direction of each routing layer of a technology LEF."""
    directions = {}
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and len(words) == 2 and layer is None:
            layer = words[1]
        elif words[:1] == ["END"] and layer is not None and words[1:2] == [layer]:
            layer = None
        elif layer is not None and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1]
    if not directions:
        raise DefError(f"{path} gives no layer directions")
    return directions


def on_track(coordinate, grids):
    for origin, count, step in grids:
        index, rest = divmod(coordinate - origin, step)
        if rest == 0 and 0 <= index < count:
            return True
    return False


def nearest_track(doubled_centre, grids):
    """Track nearest a coordinate given twice; a tie goes to the lower track."""
    best = None
    for origin, count, step in grids:
        middle = (doubled_centre - 2 * origin) // (2 * step)
        for index in (middle - 1, middle, middle + 1, middle + 2):
            if not 0 <= index < count:
                continue
            track = origin + index * step
            key = (abs(2 * track - doubled_centre), track)
            if best is None or key < best:
                best = key
    if best is None:
        raise DefError("no track near the centre")
    return best[1]


# ----------------------------------------------------------------------------
# Rules of a table: tracks, direction, pitch and overlap
# ----------------------------------------------------------------------------
def table_faults(table, units, die, tracks, directions):
    faults = []
    by_side = {}
    for entry in table.values():
        name, edge, layer = entry["pin"], entry["edge"], entry["layer"]
        axis = EDGE_AXIS[edge]
        length = die[3] - die[1] if axis == "Y" else die[2] - die[0]
        start = die[1] if axis == "Y" else die[0]
        if directions.get(layer) != EDGE_DIRECTION[edge]:
            faults.append(f"{name} on {layer}, which is not a {EDGE_DIRECTION[edge].lower()} layer "
                          f"for the {edge} edge")
            continue
        grids = tracks.get((layer, axis))
        if not grids:
            faults.append(f"{name}: the layout has no {axis} tracks on {layer}")
            continue
        if entry["width"] % 2:
            faults.append(f"{name} is an odd number of units wide, so its centre is not exact")
        if not on_track(start + entry["position"], grids):
            faults.append(f"{name} at {Decimal(entry['position']) / units} um is off the {layer} tracks")
        if 2 * entry["position"] < entry["width"] or 2 * (length - entry["position"]) < entry["width"]:
            faults.append(f"{name} reaches past the end of the {edge} edge")
        by_side.setdefault((edge, layer), []).append(entry)

    for (edge, layer), entries in sorted(by_side.items()):
        pitch = min(step for _, _, step in tracks[(layer, EDGE_AXIS[edge])])
        entries.sort(key=lambda entry: entry["position"])
        for low, high in zip(entries, entries[1:]):
            where = f"{low['pin']} and {high['pin']} on the {edge} edge, {layer},"
            gap = high["position"] - low["position"]
            if gap < pitch:
                faults.append(f"{where} {Decimal(gap) / units} um apart, under the pitch of "
                              f"{Decimal(pitch) / units} um")
            elif 2 * gap <= low["width"] + high["width"]:
                faults.append(f"{where} their shapes overlap or touch")
    return faults


def check_rules(table, units, die, tracks, directions):
    faults = table_faults(table, units, die, tracks, directions)
    for fault in faults[:20]:
        print(f"pin_table: {fault}", file=sys.stderr)
    if len(faults) > 20:
        print(f"pin_table: and {len(faults) - 20} more", file=sys.stderr)
    if faults:
        raise DefError(f"{len(faults)} pins break the track or pitch rules")


# ----------------------------------------------------------------------------
# Table from an abstract
# ----------------------------------------------------------------------------
def table_from_abstract(path, macro, units):
    lef_units_per_micron, die, pins = read_lef(path, macro)
    if lef_units_per_micron != units:
        raise DefError(f"{path} has {lef_units_per_micron} units a micron, the layout {units}")
    rows, _ = pin_rows(units, die, pins)
    table = {}
    for number, row in enumerate(rows, 1):
        if "/" in row["layer"]:
            raise DefError(f"pin {row['pin']} has shapes on {row['layer']}, the table holds one layer")
        if row["doubled"] % 2:
            raise DefError(f"pin {row['pin']} has its centre between two database units")
        table[row["pin"]] = {"pin": row["pin"], "edge": row["edge"], "layer": row["layer"],
                             "position": row["doubled"] // 2, "width": row["width"],
                             "depth": row["depth"], "line": number}
    return die, table


def compare_release_table(path, table, units):
    """The hand-off pin table of the release: the same pins, edges, layers and offsets."""
    try:
        with open(path, newline="") as stream:
            records = list(csv.DictReader(stream))
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    faults = []
    names = set()
    for record in records:
        name = record.get("pin")
        names.add(name)
        entry = table.get(name)
        if entry is None:
            faults.append(f"{name} of {path} is not in the abstract")
        elif (record["edge"], record["layer"]) != (entry["edge"], entry["layer"]) or \
                Decimal(record["offset_um"]) * units != entry["position"]:
            faults.append(f"{name} stands elsewhere in the abstract than in {path}")
    faults += [f"{name} of the abstract is not in {path}" for name in sorted(set(table) - names)]
    for fault in faults[:20]:
        print(f"pin_table: {fault}", file=sys.stderr)
    if faults:
        raise DefError(f"the abstract differs from the release pin table in {len(faults)} pins")
    return len(records)


def centre_pin(table, name, units, die, tracks):
    """Move one pin to the track of its layer nearest the centre of its edge."""
    if name not in table:
        raise DefError(f"pin {name} is not in the abstract")
    entry = table[name]
    axis = EDGE_AXIS[entry["edge"]]
    start, end = (die[1], die[3]) if axis == "Y" else (die[0], die[2])
    grids = tracks.get((entry["layer"], axis))
    if not grids:
        raise DefError(f"the layout has no {axis} tracks on {entry['layer']}")
    track = nearest_track(start + end, grids)
    before = entry["position"]
    entry["position"] = track - start
    centre = micron((start + end) // 2, units) if (start + end) % 2 == 0 else f"{Decimal(start + end) / 2 / units:.4f}"
    note = (f"{name} stands on the {entry['layer']} track nearest the centre of the {entry['edge']} edge "
            f"({centre} um), at {micron(entry['position'], units)} um.")
    print(f"pin_table: {note[:-1]} (the abstract has {micron(before, units)} um)")
    return note


def micron(value, units):
    return f"{Decimal(value) / units:.3f}"


def write_table(path, table, units, header):
    entries = sorted(table.values(), key=lambda entry: (EDGES.index(entry["edge"]), entry["position"], entry["pin"]))
    with open(path, "w", newline="") as stream:
        for line in header:
            stream.write(f"# {line}\n" if line else "#\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(TABLE_COLUMNS)
        for entry in entries:
            writer.writerow([entry["pin"], entry["edge"], entry["layer"], micron(entry["position"], units),
                             micron(entry["width"], units), micron(entry["depth"], units)])


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Write a pin table from a released abstract (--lef and --out), or check a committed one "
                    "(--table), against the track grid of a layout's DEF.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", help="released abstract")
    source.add_argument("--table", help="committed pin table to check")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF with the track grid")
    parser.add_argument("--tech", required=True, help="technology LEF with the layer directions")
    parser.add_argument("--macro", help="MACRO of the abstract, when it holds several")
    parser.add_argument("--release", help="release of the abstract, for the header")
    parser.add_argument("--commit", help="commit of that release, for the header")
    parser.add_argument("--release-table", help="hand-off pin table of that release, which the abstract must match")
    parser.add_argument("--centre", action="append", default=[],
                        help="pin to put on the track nearest the centre of its edge")
    parser.add_argument("--out", help="pin table to write")
    arguments = parser.parse_args()
    if arguments.lef and not (arguments.out and arguments.release and arguments.commit):
        parser.error("--lef needs --out, --release and --commit")

    try:
        units, die, tracks = read_tracks(arguments.def_file)
        directions = read_directions(arguments.tech)
        if arguments.table:
            table = read_table(arguments.table, units)
            check_rules(table, units, die, tracks, directions)
            print(f"pin_table: PASS: {len(table)} pins of {arguments.table} on their tracks, "
                  f"a pitch apart on each edge and layer")
            return 0

        abstract_die, table = table_from_abstract(arguments.lef, arguments.macro, units)
        if abstract_die[2:] != (die[2] - die[0], die[3] - die[1]):
            raise DefError(f"the abstract is {micron(abstract_die[2], units)} x {micron(abstract_die[3], units)} um, "
                           f"the layout {micron(die[2] - die[0], units)} x {micron(die[3] - die[1], units)} um")
        if arguments.release_table:
            count = compare_release_table(arguments.release_table, table, units)
            print(f"pin_table: the abstract matches all {count} pins of {arguments.release_table}")
        notes = [centre_pin(table, name, units, die, tracks) for name in arguments.centre]
        check_rules(table, units, die, tracks, directions)
    except DefError as error:
        print(f"pin_table: FAIL: {error}", file=sys.stderr)
        return 1

    cell = os.path.basename(arguments.out).split(".")[0]
    rule = "=" * 76
    header = [rule, f"{os.path.basename(arguments.out)} : signal pins of {cell}, held", rule,
              f"Generated by scripts/pin_table.py from the abstract of release {arguments.release} "
              f"(commit {arguments.commit}),",
              f"{os.path.basename(arguments.lef)} with sha256 {sha256(arguments.lef)}.",
              f"Tracks and die of {os.path.basename(arguments.def_file)}.",
              "A pin moves only when this table changes in a commit that says why.",
              ""]
    header += notes + ([""] if notes else [])
    header += ["position_um is the centre of the pin along its edge, from the south-west corner",
               "of the die. width_um is the shape along the edge, depth_um into the die."]
    write_table(arguments.out, table, units, header)
    counts = ", ".join(f"{edge} {sum(entry['edge'] == edge for entry in table.values())}" for edge in EDGES)
    print(f"pin_table: PASS: {len(table)} pins ({counts}) written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
