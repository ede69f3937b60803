#!/usr/bin/env python3
# ============================================================================
# trial_top.py : top-level DEF around a block abstract
# ============================================================================

import argparse
import re
import sys

# The block sits this far inside the top die on every side. It is a whole
# number of 2.88 um, which every track pitch of M3 to M9 divides, so the
# block's pins stay on the top's tracks.
MARGIN_UM = "5.76"
TRACK_GRID_UM = "2.88"


class AbstractError(Exception):
    pass


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_abstract(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}") from None

    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise AbstractError(f"{path} has no UNITS DATABASE MICRONS")
    units = int(units.group(1))
    macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, not one")
    name = macros[0]
    body = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise AbstractError(f"{path}: macro {name} has no END")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise AbstractError(f"{path}: macro {name} has no SIZE")
    width, height = (to_units(value, units) for value in size.groups())

    pins = []
    for match in re.finditer(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+(\S+)\s*$", body, re.M | re.S):
        pin, text_of_pin, end = match.groups()
        if end != pin:
            raise AbstractError(f"{path}: pin {pin} ends as {end}")
        use = re.search(r"^\s*USE\s+(\w+)\s*;", text_of_pin, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", text_of_pin, re.M)
        if not use or not direction:
            raise AbstractError(f"{path}: pin {pin} has no USE or DIRECTION")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in text_of_pin.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (to_units(word, units) for word in words[1:])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise AbstractError(f"{path}: pin {pin}: line not understood: {line.strip()}")
        if len(shapes) != 1:
            raise AbstractError(f"{path}: pin {pin} has {len(shapes)} shapes, not one")
        layer, box = shapes[0]
        pins.append((pin, direction.group(1), layer, box, edge_of(box, width, height, pin)))
    if not pins:
        raise AbstractError(f"{path}: macro {name} has no signal pins")
    return units, name, width, height, pins


def to_units(text, units):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise AbstractError(f"{text} um is off the database grid")
    return int(round(value))


def edge_of(box, width, height, pin):
    x1, y1, x2, y2 = box
    edges = [edge for edge, touches in (("west", x1 == 0), ("east", x2 == width),
                                        ("south", y1 == 0), ("north", y2 == height)) if touches]
    if len(edges) != 1:
        raise AbstractError(f"pin {pin} touches {len(edges)} edges of the block")
    return edges[0]


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
def write_top(out, design, instance, units, macro, width, height, pins):
    margin = to_units(MARGIN_UM, units)
    if margin % to_units(TRACK_GRID_UM, units):
        raise AbstractError(f"margin {MARGIN_UM} um is off the {TRACK_GRID_UM} um track grid")
    top_width = width + 2 * margin
    top_height = height + 2 * margin

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {units} ;", "",
             f"DIEAREA ( 0 0 ) ( {top_width} {top_height} ) ;", "",
             "COMPONENTS 1 ;", f"  - {instance} {macro} + FIXED ( {margin} {margin} ) N ;", "END COMPONENTS", ""]

    # one top pin facing each block pin at the top's edge, on its layer
    lines.append(f"PINS {len(pins)} ;")
    for pin, direction, layer, (x1, y1, x2, y2), edge in pins:
        x1, y1, x2, y2 = x1 + margin, y1 + margin, x2 + margin, y2 + margin
        if edge == "west":
            x1, x2 = 0, x2 - x1
        elif edge == "east":
            x1, x2 = top_width - (x2 - x1), top_width
        elif edge == "south":
            y1, y2 = 0, y2 - y1
        else:
            y1, y2 = top_height - (y2 - y1), top_height
        lines.append(f"  - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"    + PORT + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} ) + FIXED ( 0 0 ) N ;")
    lines += ["END PINS", ""]

    lines.append(f"NETS {len(pins)} ;")
    for pin, *_ in pins:
        lines.append(f"  - {pin} ( PIN {pin} ) ( {instance} {pin} ) + USE SIGNAL ;")
    lines += ["END NETS", "", "END DESIGN"]

    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return top_width, top_height


def main():
    parser = argparse.ArgumentParser(description="Write a top-level DEF that places a block and faces each of "
                                                 "its signal pins with a top pin at the top's edge.")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--design", default="route_trial", help="name of the top")
    parser.add_argument("--instance", default="u_block", help="instance name of the block")
    parser.add_argument("--out", required=True, help="DEF to write")
    arguments = parser.parse_args()

    try:
        units, macro, width, height, pins = read_abstract(arguments.lef)
        top_width, top_height = write_top(arguments.out, arguments.design, arguments.instance,
                                          units, macro, width, height, pins)
    except AbstractError as error:
        print(f"trial_top: FAIL: {error}", file=sys.stderr)
        return 1
    counts = {edge: sum(1 for pin in pins if pin[4] == edge) for edge in ("west", "north", "east", "south")}
    print(f"trial_top: {macro} in a top of {top_width / units} x {top_height / units} um, {len(pins)} nets "
          f"({', '.join(f'{edge} {count}' for edge, count in counts.items())})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
