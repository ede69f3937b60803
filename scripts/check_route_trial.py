#!/usr/bin/env python3
# ============================================================================
# check_route_trial.py : chip-level route to the abstract, read back
# ============================================================================

import argparse
import os
import re
import sys

# A violation of a DRC report is three lines: type, sources and box.
VIOLATION_LINES = (re.compile(r"^violation type: \S.*$"),
                   re.compile(r"^\tsrcs:( \S+)*\s*$"),
                   re.compile(r"^\tbbox = \(-?[\d.]+, -?[\d.]+\) - \(-?[\d.]+, -?[\d.]+\) on Layer \S+$"))

MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL)\s+([A-Z]+-\d+)\]")


class TrialError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise TrialError(f"cannot read the {what} {path}: {error.strerror}") from None


def to_units(text, units, where):
    try:
        value = float(text) * units
    except ValueError:
        raise TrialError(f"{where}: {text} is not a number") from None
    if abs(value - round(value)) > 1e-6:
        raise TrialError(f"{where}: {text} um is off the database grid")
    return int(round(value))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# ----------------------------------------------------------------------------
# Technology: routing widths and vias
# ----------------------------------------------------------------------------
def read_technology(path, units):
    text = read_text(path, "technology LEF")
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
            if not width:
                raise TrialError(f"{path}: routing layer {name} has no WIDTH")
            widths[name] = to_units(width.group(1), units, path)
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)(?:\s+(?i:DEFAULT))?\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        vias[name] = via_shapes(body, units, f"{path}, via {name}")
    if not widths or not vias:
        raise TrialError(f"{path} has no routing layers or no vias")
    return widths, vias


def via_shapes(body, units, where):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("RESISTANCE",):
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            x1, y1, x2, y2 = (to_units(word, units, where) for word in words[1:])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise TrialError(f"{where}: line not understood: {line.strip()}")
    return shapes


# ----------------------------------------------------------------------------
# Abstract: outline and signal pins
# ----------------------------------------------------------------------------
def read_abstract(path):
    text = read_text(path, "abstract")
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise TrialError(f"{path} has no UNITS DATABASE MICRONS")
    units = int(units.group(1))
    macro = re.search(r"^MACRO\s+(\S+)\s*$", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not macro or not size:
        raise TrialError(f"{path} has no MACRO or SIZE")
    pins = {}
    headers = re.findall(r"^  PIN\s+(\S+)\s*$", text, re.M)
    supplies = 0
    for match in re.finditer(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"^\s*USE\s+(?:POWER|GROUND)\s*;", body, re.M):
            supplies += 1
            continue
        port = "\n".join(line for line in body.splitlines()
                         if line.split()[:1] not in ([], ["DIRECTION"], ["USE"], ["SHAPE"], ["PORT"], ["END"]))
        pins[name] = via_shapes(port, units, f"{path}, pin {name}")
        if not pins[name]:
            raise TrialError(f"{path}: pin {name} has no shapes")
    if len(pins) + supplies != len(headers):
        raise TrialError(f"{path}: {len(headers) - len(pins) - supplies} pins not understood")
    width, height = (to_units(value, units, path) for value in size.groups())
    return units, macro.group(1), (width, height), pins


# ----------------------------------------------------------------------------
# Routed top level
# ----------------------------------------------------------------------------
def def_statements(text, section):
    """Statements of one DEF section, each a token list without its ';'."""
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END\s+{section}\s*$", text, re.M | re.S)
    if not match:
        raise TrialError(f"the routed DEF has no {section} section")
    tokens = match.group(2).replace("(", " ( ").replace(")", " ) ").split()
    statements = []
    statement = []
    for token in tokens:
        if token == ";":
            statements.append(statement)
            statement = []
        else:
            statement.append(token)
    if statement:
        raise TrialError(f"the {section} section ends inside a statement")
    if len(statements) != int(match.group(1)):
        raise TrialError(f"the {section} section holds {len(statements)} statements, not {match.group(1)}")
    return statements


def parse_point(words, index, last, where):
    """( x y [ext] ) at index; returns the point, its extension and the next index."""
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise TrialError(f"{where}: point not understood: {' '.join(words[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise TrialError(f"{where}: '*' with no point before it")
            point.append(last[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return tuple(point), extension, end + 1


def route_shapes(words, widths, vias, where):
    """Metal and via shapes of the ROUTED part of one net."""
    shapes = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            raise TrialError(f"{where}: routing not understood at {words[index]}")
        index += 1
        layer = words[index]
        if layer not in widths:
            raise TrialError(f"{where}: {layer} is no routing layer")
        index += 1
        last = None
        last_extension = None
        while index < len(words) and words[index] not in ("NEW",):
            word = words[index]
            half = widths[layer] // 2
            if word == "(":
                point, extension, index = parse_point(words, index, last, where)
                if last is not None:
                    if last[0] != point[0] and last[1] != point[1]:
                        raise TrialError(f"{where}: a wire from {last} to {point} is not straight")
                    start = half if last_extension is None else last_extension
                    stop = half if extension is None else extension
                    (x1, y1), (x2, y2) = sorted([last, point])
                    first_extension, second_extension = (start, stop) if last <= point else (stop, start)
                    if y1 == y2:
                        shapes.append((layer, (x1 - first_extension, y1 - half, x2 + second_extension, y1 + half), None))
                    else:
                        shapes.append((layer, (x1 - half, y1 - first_extension, x1 + half, y2 + second_extension), None))
                last, last_extension = point, extension
            elif word == "RECT":
                if last is None or words[index + 1] != "(":
                    raise TrialError(f"{where}: RECT without a point")
                end = words.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:end])
                shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), None))
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word in vias:
                if last is None:
                    raise TrialError(f"{where}: via {word} without a point")
                via_layers = []
                group = len(shapes)
                for via_layer, (x1, y1, x2, y2) in vias[word]:
                    shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), group))
                    if via_layer in widths:
                        via_layers.append(via_layer)
                others = [name for name in via_layers if name != layer]
                if layer not in via_layers or len(others) != 1:
                    raise TrialError(f"{where}: via {word} does not land on {layer}")
                layer = others[0]
                last_extension = None
                index += 1
            elif word == "VIRTUAL":
                raise TrialError(f"{where}: a virtual connection is no wire")
            else:
                raise TrialError(f"{where}: routing not understood at {word}")
    return shapes


def placed_shapes(shapes, origin, orientation, where):
    if orientation != "N":
        raise TrialError(f"{where}: orientation {orientation} is not handled")
    return [(layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]), None)
            for layer, (x1, y1, x2, y2) in shapes]


def read_routed(path, widths, vias, abstract):
    text = read_text(path, "routed DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise TrialError(f"{path} has no UNITS")
    if re.search(r"^VIAS\s", text, re.M):
        raise TrialError(f"{path} has vias of its own, which this check does not read")
    _, macro, (block_width, block_height), block_pins = abstract

    instances = {}
    for words in def_statements(text, "COMPONENTS"):
        if len(words) != 10 or words[0] != "-" or words[3:5] not in (["+", "FIXED"], ["+", "PLACED"]):
            raise TrialError(f"{path}: component not understood: {' '.join(words)}")
        instances[words[1]] = (words[2], (int(words[6]), int(words[7])), words[9])
    blocks = [name for name, (master, _, _) in instances.items() if master == macro]
    if len(blocks) != 1:
        raise TrialError(f"{path} places {len(blocks)} instances of {macro}, not one")
    block = blocks[0]
    _, origin, orientation = instances[block]
    outline = (origin[0], origin[1], origin[0] + block_width, origin[1] + block_height)

    top_pins = {}
    for words in def_statements(text, "PINS"):
        name = words[1]
        layer = None
        rect = None
        placement = None
        index = 2
        while index < len(words):
            if words[index:index + 2] == ["+", "LAYER"]:
                layer = words[index + 2]
                if words[index + 3] != "(" or words[index + 7] != "(":
                    raise TrialError(f"{path}: pin {name}: shape not understood")
                rect = tuple(int(value) for value in words[index + 4:index + 6] + words[index + 8:index + 10])
                index += 11
            elif words[index:index + 2] in (["+", "FIXED"], ["+", "PLACED"]):
                placement = ((int(words[index + 3]), int(words[index + 4])), words[index + 6])
                index += 7
            else:
                index += 1
        if layer is None or placement is None:
            raise TrialError(f"{path}: pin {name} has no placed shape")
        top_pins[name] = placed_shapes([(layer, rect)], *placement, f"pin {name}")

    nets = {}
    for words in def_statements(text, "NETS"):
        name = words[1]
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        routing = None
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                end = index + 1
                while end < len(words) and words[end] != "+":
                    end += 1
                routing = route_shapes(words[index + 1:end], widths, vias, f"net {name}")
                index = end
            else:
                index += 1
        nets[name] = (terms, routing)
    return block, outline, origin, orientation, top_pins, nets


# ----------------------------------------------------------------------------
# Every block pin reached from its top pin
# ----------------------------------------------------------------------------
def connected(shapes, first, second):
    """Whether the first and second shapes join through the wiring, and how many
    pieces hang free. The shapes of one via share a group."""
    parent = list(range(len(shapes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for i, (layer_a, rect_a, group_a) in enumerate(shapes):
        for j in range(i + 1, len(shapes)):
            layer_b, rect_b, group_b = shapes[j]
            if (group_a is not None and group_a == group_b) or (layer_a == layer_b and touches(rect_a, rect_b)):
                parent[root(i)] = root(j)
    main = root(first)
    loose = sum(1 for item in range(len(shapes)) if root(item) != main)
    return root(second) == main, loose


def net_faults(abstract, routed):
    _, macro, _, block_pins = abstract
    block, outline, origin, orientation, top_pins, nets = routed
    faults = []
    for pin, shapes in sorted(block_pins.items()):
        net = nets.get(pin)
        if net is None:
            faults.append(f"pin {pin} of the abstract has no net")
            continue
        terms, routing = net
        if sorted(terms) != sorted([("PIN", pin), (block, pin)]):
            faults.append(f"net {pin} joins {terms}, not the top pin and the block pin")
            continue
        if pin not in top_pins:
            faults.append(f"net {pin} has no top pin")
            continue
        if any(touches(rect, outline) for _, rect, _ in top_pins[pin]):
            faults.append(f"top pin {pin} is not outside the block")
        if not routing:
            faults.append(f"net {pin} is not routed")
            continue
        ends = [top_pins[pin][0], placed_shapes(shapes, origin, orientation, pin)[0]]
        joined, loose = connected(ends + routing, 0, 1)
        if not joined:
            faults.append(f"net {pin} is open between the top pin and the block pin")
        if loose:
            faults.append(f"net {pin} has {loose} wire or via shapes that join neither pin")
    extra = sorted(set(nets) - set(block_pins))
    for name in extra:
        faults.append(f"net {name} is not a pin of the abstract")
    return faults, len(block_pins)


# ----------------------------------------------------------------------------
# Router reports
# ----------------------------------------------------------------------------
def drc_count(path):
    lines = read_text(path, "DRC report").splitlines()
    if len(lines) % 3:
        raise TrialError(f"{path}: {len(lines)} lines, not whole violations")
    for number, line in enumerate(lines):
        if not VIOLATION_LINES[number % 3].match(line):
            raise TrialError(f"{path}, line {number + 1}: not understood: {line}")
    return len(lines) // 3


def log_faults(path, allowed, expected_reads):
    """Faults of the session log, which must name each expected file by one of
    its names."""
    faults = []
    text = read_text(path, "session log")
    for line in text.splitlines():
        match = MESSAGE.search(line)
        if match and not (match.group(1) == "WARNING" and match.group(2) in allowed):
            faults.append(f"log: {line.strip()}")
        elif line.startswith("Error"):
            faults.append(f"log: {line.strip()}")
    for expected in expected_reads:
        names = {expected, os.path.abspath(expected), os.path.realpath(expected)}
        if not any(name in text for name in names):
            faults.append(f"log: {expected} is not named in the log")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check a chip-level route to every signal pin of an abstract.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="routed", required=True, help="routed top level")
    parser.add_argument("--log", required=True, help="log of the route session")
    parser.add_argument("--drc", nargs="+", required=True, help="DRC reports, each of which must be empty")
    parser.add_argument("--allow-warning", nargs="*", default=[], help="warning IDs that the log may hold")
    arguments = parser.parse_args()

    try:
        abstract = read_abstract(arguments.lef)
        units = abstract[0]
        widths, vias = read_technology(arguments.tech, units)
        routed = read_routed(arguments.routed, widths, vias, abstract)
        faults, pins = net_faults(abstract, routed)
        faults += log_faults(arguments.log, set(arguments.allow_warning), [arguments.lef])
        counts = {path: drc_count(path) for path in arguments.drc}
    except TrialError as error:
        print(f"check_route_trial: FAIL: {error}", file=sys.stderr)
        return 1

    for path, count in counts.items():
        if count:
            faults.append(f"{path}: {count} violations")
    open_nets = sum(1 for fault in faults if " is open " in fault or " is not routed" in fault)
    print(f"check_route_trial: {pins} signal pins of {abstract[1]}, {len(routed[5])} nets, {open_nets} open, "
          + ", ".join(f"{count} violations in {path.rsplit('/', 1)[-1]}" for path, count in counts.items()))
    for fault in faults[:30]:
        print(f"check_route_trial: {fault}", file=sys.stderr)
    if faults:
        print(f"check_route_trial: FAIL: {len(faults)} faults", file=sys.stderr)
        return 1
    print("check_route_trial: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
