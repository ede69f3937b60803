#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order by edge from the abstract or the DEF
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "north", "east", "south")

# Pin shape orientation, as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N":  (1, 0, 0, 1),
    "S":  (-1, 0, 0, -1),
    "E":  (0, 1, -1, 0),
    "W":  (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
    "FW": (0, -1, -1, 0),
}

PASS_INPUT  = re.compile(r"^pt_in_(data\[\d+\]|valid)$")
PASS_OUTPUT = re.compile(r"^pt_out_(data\[\d+\]|valid)$")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def tokens_of(line):
    return line.replace("(", " ( ").replace(")", " ) ").split()


def read_statements(stream):
    """Statements of the PINS section, each a token list without its ';'."""
    statement = []
    for line in stream:
        if line.lstrip().startswith("#"):
            continue
        words = tokens_of(line)
        if not statement and words[:2] == ["END", "PINS"]:
            return
        for word in words:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)
    raise DefError("the PINS section has no END PINS")


def point(words, index, line_text):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise DefError(f"expected a point in: {line_text}")
    try:
        return int(words[index + 1]), int(words[index + 2]), index + 4
    except ValueError:
        raise DefError(f"a point is not two integers in: {line_text}") from None


def parse_pin(words):
    """One PINS statement: name, supply flag and [(layer, shapes, placement)]."""
    text = " ".join(words)
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"a pin statement does not start with '- NAME': {text}")
    name = words[1]
    supply = False
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"unexpected '{words[index]}' in pin {name}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "SPECIAL":
            supply = True
        elif keyword == "USE":
            supply = supply or words[index] in ("POWER", "GROUND")
            index += 1
        elif keyword in ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = point(words, index, text)
            x2, y2, index = point(words, index, text)
            ports[-1]["shapes"].append((layer, (x1, y1, x2, y2)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, index = point(words, index, text)
            orientation = words[index] if index < len(words) else ""
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {name} has no known orientation: {text}")
            ports[-1]["place"] = (x, y, orientation)
            index += 1
        else:
            raise DefError(f"pin {name} has a keyword that this script does not read: {keyword}")
    return name, supply, ports


def placed_shapes(name, ports):
    shapes = []
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise DefError(f"pin {name} has a shape but no placement")
        x, y, orientation = port["place"]
        a, b, c, d = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [(a * px + b * py, c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise DefError(f"pin {name} has no shape")
    return shapes


def read_def(path):
    units = None
    die = None
    pins = []
    declared = None
    try:
        stream = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            words = tokens_of(line)
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = []
                index = 1
                while index < len(words) and words[index] == "(":
                    x, y, index = point(words, index, line.strip())
                    corners.append((x, y))
                if len(corners) < 2:
                    raise DefError(f"line {number}: DIEAREA has fewer than two points")
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                for statement in read_statements(stream):
                    pins.append(parse_pin(statement))
                break
    if units is None:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError(f"{path} has no DIEAREA")
    if declared is None:
        raise DefError(f"{path} has no PINS section")
    if declared != len(pins):
        raise DefError(f"{path} declares {declared} pins and lists {len(pins)}")
    return units, die, pins


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
def lef_words(path):
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield number, word


def lef_units(value, units, number):
    try:
        scaled = Decimal(value) * units
    except InvalidOperation:
        raise DefError(f"line {number}: '{value}' is not a number") from None
    if scaled != scaled.to_integral_value():
        raise DefError(f"line {number}: {value} um is off the {units} units a micron grid")
    return int(scaled)


def read_lef(path, macro_name):
    """Pins of one MACRO in the same form as the DEF's: (name, supply, ports)."""
    words = list(lef_words(path))
    units = None
    index = 0

    def take(count=1):
        nonlocal index
        if index + count > len(words):
            raise DefError(f"{path} ends inside a statement")
        chunk = words[index:index + count]
        index += count
        return chunk

    def until_semicolon():
        statement = []
        while True:
            number, word = take()[0]
            if word == ";":
                return statement
            statement.append((number, word))

    macros = {}
    while index < len(words):
        number, word = take()[0]
        if word == "DATABASE":
            statement = until_semicolon()
            units = int(statement[1][1]) if len(statement) == 2 and statement[0][1] == "MICRONS" else None
        elif word == "MACRO":
            name = take()[0][1]
            size = None
            pins = []
            while True:
                number, word = take()[0]
                if word == "END":
                    if take()[0][1] != name:
                        raise DefError(f"line {number}: MACRO {name} ends with another name")
                    break
                if word == "SIZE":
                    statement = until_semicolon()
                    if len(statement) != 3 or statement[1][1] != "BY":
                        raise DefError(f"line {number}: SIZE not understood")
                    size = (statement[0][1], statement[2][1], number)
                elif word == "PIN":
                    pins.append(read_lef_pin(take, until_semicolon))
                elif word == "OBS":
                    while take()[0][1] != "END":
                        pass
                else:
                    until_semicolon()
            macros[name] = (size, pins)
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS"):
            if word != "UNITS":
                until_semicolon()
        elif word == "END":
            take()
        else:
            until_semicolon()

    if units is None:
        raise DefError(f"{path} has no UNITS DATABASE MICRONS")
    if macro_name is None and len(macros) == 1:
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise DefError(f"{path} has no single MACRO to read ({', '.join(macros) or 'none'})")
    size, raw_pins = macros[macro_name]
    if size is None:
        raise DefError(f"MACRO {macro_name} has no SIZE")
    die = (0, 0, lef_units(size[0], units, size[2]), lef_units(size[1], units, size[2]))
    pins = []
    for name, supply, shapes in raw_pins:
        boxes = [(layer, tuple(lef_units(value, units, number) for value in values))
                 for layer, values, number in shapes]
        pins.append((name, supply, [{"shapes": boxes, "place": (0, 0, "N")}]))
    return units, die, pins


def read_lef_pin(take, until_semicolon):
    number, name = take()[0]
    supply = False
    shapes = []
    while True:
        number, word = take()[0]
        if word == "END":
            if take()[0][1] != name:
                raise DefError(f"line {number}: PIN {name} ends with another name")
            return name, supply, shapes
        if word == "USE":
            supply = until_semicolon()[0][1] in ("POWER", "GROUND")
        elif word == "PORT":
            layer = None
            while True:
                number, word = take()[0]
                if word == "END":
                    break
                statement = until_semicolon()
                if word == "LAYER":
                    layer = statement[0][1]
                elif word == "RECT":
                    values = [value for _, value in statement if value not in ("MASK",)]
                    if layer is None or len(values) != 4:
                        raise DefError(f"line {number}: pin {name} has a RECT that is not understood")
                    shapes.append((layer, values, number))
                else:
                    raise DefError(f"line {number}: pin {name} has a {word} shape, which this script does not read")
        else:
            until_semicolon()


# ----------------------------------------------------------------------------
# Edges and offsets
# ----------------------------------------------------------------------------
def edge_of(name, box, die):
    x1, y1, x2, y2 = box
    touching = []
    if x1 == die[0]:
        touching.append("west")
    if y2 == die[3]:
        touching.append("north")
    if x2 == die[2]:
        touching.append("east")
    if y1 == die[1]:
        touching.append("south")
    if len(touching) != 1:
        where = " and ".join(touching) if touching else "no edge"
        raise DefError(f"pin {name} touches {where} of the die")
    return touching[0]


def pin_rows(units, die, pins):
    rows = []
    supplies = 0
    for name, supply, ports in pins:
        if supply:
            supplies += 1
            continue
        shapes = placed_shapes(name, ports)
        layers = sorted({layer for layer, _ in shapes})
        box = (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
               max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))
        edge = edge_of(name, box, die)

        # Twice the centre, so that every offset stays a whole number of DEF units.
        if edge in ("west", "east"):
            doubled = box[1] + box[3] - 2 * die[1]
            width, depth = box[3] - box[1], box[2] - box[0]
        else:
            doubled = box[0] + box[2] - 2 * die[0]
            width, depth = box[2] - box[0], box[3] - box[1]
        rows.append({"pin": name, "edge": edge, "layer": "/".join(layers), "doubled": doubled,
                     "width": width, "depth": depth})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["doubled"], row["pin"]))
    for row in rows:
        row["offset_um"] = Decimal(row["doubled"]) / Decimal(2 * units)
    return rows, supplies


# ----------------------------------------------------------------------------
# Pass-through bits at matching heights
# ----------------------------------------------------------------------------
def pass_through_faults(rows):
    inputs = {PASS_INPUT.match(r["pin"]).group(1): r for r in rows if PASS_INPUT.match(r["pin"])}
    outputs = {PASS_OUTPUT.match(r["pin"]).group(1): r for r in rows if PASS_OUTPUT.match(r["pin"])}
    faults = []
    if not inputs:
        faults.append("no pt_in pins found")
    for bit in sorted(set(inputs) | set(outputs)):
        if bit not in outputs:
            faults.append(f"pt_in_{bit} has no pt_out_{bit}")
            continue
        if bit not in inputs:
            faults.append(f"pt_out_{bit} has no pt_in_{bit}")
            continue
        entry, leave = inputs[bit], outputs[bit]
        if entry["edge"] != "west" or leave["edge"] != "east":
            faults.append(f"pt_in_{bit} is on the {entry['edge']} edge and pt_out_{bit} on the {leave['edge']} edge")
        elif entry["doubled"] != leave["doubled"]:
            faults.append(f"pt_in_{bit} at {entry['offset_um']} um and pt_out_{bit} at {leave['offset_um']} um")
        elif entry["layer"] != leave["layer"]:
            faults.append(f"pt_in_{bit} on {entry['layer']} and pt_out_{bit} on {leave['layer']}")
    return faults, len(inputs)


# ----------------------------------------------------------------------------
# Committed pin table
# ----------------------------------------------------------------------------
TABLE_COLUMNS = ["name", "edge", "layer", "position_um", "width_um", "depth_um"]


def read_table(path, units):
    """Rows of a pin table by name, with position, width and depth in DEF units."""
    try:
        with open(path, newline="") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    table = {}
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = next(csv.reader([line]))
        if not header:
            if fields != TABLE_COLUMNS:
                raise DefError(f"{path}, line {number}: the header is not {','.join(TABLE_COLUMNS)}")
            header = True
            continue
        if len(fields) != len(TABLE_COLUMNS):
            raise DefError(f"{path}, line {number}: {len(fields)} fields, not {len(TABLE_COLUMNS)}")
        name, edge, layer = fields[:3]
        if edge not in EDGES:
            raise DefError(f"{path}, line {number}: pin {name} has no known edge '{edge}'")
        try:
            position, width, depth = (lef_units(value, units, number) for value in fields[3:])
        except DefError as error:
            raise DefError(f"{path}, {error}") from None
        if width <= 0 or depth <= 0:
            raise DefError(f"{path}, line {number}: pin {name} has no area")
        if name in table:
            raise DefError(f"{path}, line {number}: pin {name} stands twice in the table")
        table[name] = {"pin": name, "edge": edge, "layer": layer, "position": position,
                       "width": width, "depth": depth, "line": number}
    if not header:
        raise DefError(f"{path} has no header line")
    if not table:
        raise DefError(f"{path} lists no pins")
    return table


def table_faults(rows, table, units):
    """Every pin of the layout against its table row: edge, layer, centre within one unit, shape."""
    faults = []
    found = set()
    for row in rows:
        name = row["pin"]
        entry = table.get(name)
        if entry is None:
            faults.append(f"{name} is in the layout but not in the pin table")
            continue
        found.add(name)
        where = []
        if row["edge"] != entry["edge"]:
            where.append(f"on the {row['edge']} edge, the table has {entry['edge']}")
        if row["layer"] != entry["layer"]:
            where.append(f"on {row['layer']}, the table has {entry['layer']}")
        if abs(row["doubled"] - 2 * entry["position"]) > 2:
            where.append(f"at {row['offset_um']:.4f} um, the table has {Decimal(entry['position']) / units:.4f} um")
        if (row["width"], row["depth"]) != (entry["width"], entry["depth"]):
            where.append(f"{Decimal(row['width']) / units} x {Decimal(row['depth']) / units} um, the table has "
                         f"{Decimal(entry['width']) / units} x {Decimal(entry['depth']) / units} um")
        if where:
            faults.append(f"{name} moved: " + ", ".join(where))
    for name in sorted(set(table) - found, key=lambda name: table[name]["line"]):
        faults.append(f"{name} of the pin table is missing from the layout")
    return faults


# ----------------------------------------------------------------------------
# Edges of the floorplan settings
# ----------------------------------------------------------------------------
def read_edge_patterns(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    patterns = {}
    for edge in EDGES:
        match = re.search(rf"^\s*set\s+{edge}_pins\s+\{{([^}}]*)\}}", text, re.M)
        if not match:
            raise DefError(f"{path} sets no {edge}_pins")
        patterns[edge] = match.group(1).split()
    return patterns


def edge_faults(rows, patterns):
    faults = []
    for row in rows:
        edges = [edge for edge in EDGES if any(fnmatch.fnmatchcase(row["pin"], p) for p in patterns[edge])]
        if len(edges) != 1:
            faults.append(f"{row['pin']} matches the pin lists of {len(edges)} edges")
        elif edges[0] != row["edge"]:
            faults.append(f"{row['pin']} is on the {row['edge']} edge, the floorplan puts it {edges[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of an abstract or a DEF by edge and "
                                                 "offset, and check the pass-through heights.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef", dest="lef_file")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--macro", help="MACRO of the LEF to read, when it holds several")
    parser.add_argument("--settings", help="floorplan settings with the pin list of each edge")
    parser.add_argument("--table", help="committed pin table that every pin must match")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.lef_file:
            units, die, pins = read_lef(arguments.lef_file, arguments.macro)
        else:
            units, die, pins = read_def(arguments.def_file)
        rows, supplies = pin_rows(units, die, pins)
        patterns = read_edge_patterns(arguments.settings) if arguments.settings else None
        table = read_table(arguments.table, units) if arguments.table else None
    except (DefError, ValueError, IndexError) as error:
        print(f"pin_order: FAIL: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["pin", "edge", "layer", "offset_um"])
        for row in rows:
            writer.writerow([row["pin"], row["edge"], row["layer"], f"{row['offset_um']:.4f}"])

    counts = ", ".join(f"{edge} {sum(r['edge'] == edge for r in rows)}" for edge in EDGES)
    print(f"pin_order: {len(rows)} signal pins ({counts}), {supplies} supply pins left out")

    faults, bits = pass_through_faults(rows)
    if patterns:
        faults += edge_faults(rows, patterns)
    if table:
        faults += table_faults(rows, table, units)
    for fault in faults[:20]:
        print(f"pin_order: {fault}", file=sys.stderr)
    if len(faults) > 20:
        print(f"pin_order: and {len(faults) - 20} more", file=sys.stderr)
    if faults:
        print(f"pin_order: FAIL: {len(faults)} pins out of line", file=sys.stderr)
        return 1
    edges = ", every pin on its floorplan edge" if patterns else ""
    held = f", all {len(table)} pins of {arguments.table} in place" if table else ""
    print(f"pin_order: PASS: {bits} pass-through bits at matching heights and layers{edges}{held}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
