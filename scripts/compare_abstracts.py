#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py : abstract of a speed grade against its base cell
# ============================================================================

import argparse
import sys

# Statements of a macro that the comparison reads. Any other fails it, so
# that no part of the abstract goes unread.
MACRO_STATEMENTS = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS", "END")


class AbstractError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def statements(path):
    """Statements of a LEF file as lists of words with their line number. The
    abstract writer puts every statement on a line of its own, and block
    headers and ends stand without a semicolon."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error.strerror}")
    result = []
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for part in line.split(";"):
            words = part.split()
            if words:
                result.append((number, words))
    return result


def rectangle(path, number, words, units):
    if len(words) != 5:
        raise AbstractError(f"{path}:{number}: cannot parse {' '.join(words)}")
    try:
        x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:])
    except ValueError:
        raise AbstractError(f"{path}:{number}: cannot parse {' '.join(words)}")
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_abstract(path):
    """The one macro of an abstract: name, header statements, pins and
    obstruction layers, with lengths in database units."""
    units = None
    macro = None
    stack = []
    pin = None
    layer = None
    for number, words in statements(path):
        keyword = words[0]
        if not stack:
            if keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise AbstractError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = {"name": words[1], "header": {}, "pins": {}, "obstructions": {}}
                stack.append("MACRO")
            elif keyword == "UNITS":
                stack.append("UNITS")
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                break
            continue
        block = stack[-1]
        if block == "UNITS":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                units = int(words[2])
            elif words == ["END", "UNITS"]:
                stack.pop()
            continue
        if units is None:
            raise AbstractError(f"{path}: no UNITS DATABASE MICRONS ahead of the macro")
        if block == "MACRO":
            if keyword not in MACRO_STATEMENTS:
                raise AbstractError(f"{path}:{number}: macro statement not understood: {' '.join(words)}")
            if keyword == "PIN":
                pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "shapes": []}
                if words[1] in macro["pins"]:
                    raise AbstractError(f"{path}:{number}: pin {words[1]} is defined twice")
                macro["pins"][words[1]] = pin
                stack.append(("PIN", words[1]))
            elif keyword == "OBS":
                stack.append("OBS")
                layer = None
            elif keyword == "END":
                if words[1:] != [macro["name"]]:
                    raise AbstractError(f"{path}:{number}: END {' '.join(words[1:])} closes MACRO {macro['name']}")
                stack.pop()
            else:
                macro["header"][keyword] = " ".join(words[1:])
        elif block == "OBS":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                macro["obstructions"].setdefault(layer, 0)
            elif keyword == "RECT" and layer:
                rectangle(path, number, words, units)
                macro["obstructions"][layer] += 1
            elif words == ["END"]:
                stack.pop()
            else:
                raise AbstractError(f"{path}:{number}: obstruction not understood: {' '.join(words)}")
        elif block[0] == "PIN":
            if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pin[keyword] = words[1]
            elif keyword == "PORT":
                stack.append("PORT")
                layer = None
            elif keyword == "END" and words[1:] == [block[1]]:
                stack.pop()
            else:
                raise AbstractError(f"{path}:{number}: pin {block[1]}: statement not understood: {' '.join(words)}")
        elif block == "PORT":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and layer:
                pin["shapes"].append((layer,) + rectangle(path, number, words, units))
            elif words == ["END"]:
                stack.pop()
            else:
                raise AbstractError(f"{path}:{number}: pin port not understood: {' '.join(words)}")
    if macro is None:
        raise AbstractError(f"{path} holds no MACRO")
    if stack:
        raise AbstractError(f"{path}: MACRO {macro['name']} is not closed")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise AbstractError(f"{path}: pin {name} has no shapes")
    for keyword in ("CLASS", "SIZE"):
        if keyword not in macro["header"]:
            raise AbstractError(f"{path}: MACRO {macro['name']} has no {keyword}")
    macro["units"] = units
    return macro


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def where(shapes, units):
    if not shapes:
        return "no other shape"
    layer, x1, y1, x2, y2 = shapes[0]
    more = f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""
    return f"{layer} ({x1 / units}, {y1 / units}) ({x2 / units}, {y2 / units}) um{more}"


def compare(grade, base, grade_cell, base_cell, allowed_layers):
    faults = []
    if grade["units"] != base["units"]:
        faults.append(f"{grade['units']} database units a micron against {base['units']}")

    # names
    for macro, cell in ((grade, grade_cell), (base, base_cell)):
        if cell and macro["name"] != cell:
            faults.append(f"the abstract of {cell} names its cell {macro['name']}")
        foreign = macro["header"].get("FOREIGN", "").split()
        if foreign and foreign[0] != macro["name"]:
            faults.append(f"MACRO {macro['name']} names its layout FOREIGN {foreign[0]}")
    if grade["name"] == base["name"]:
        faults.append(f"both abstracts name their cell {grade['name']}, so a chip library cannot hold both")

    # outline and class
    for keyword in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
        ours = grade["header"].get(keyword)
        theirs = base["header"].get(keyword)
        if ours != theirs:
            faults.append(f"{keyword} {ours} against {theirs}")
    foreign_offset = (grade["header"].get("FOREIGN", "").split()[1:], base["header"].get("FOREIGN", "").split()[1:])
    if foreign_offset[0] != foreign_offset[1]:
        faults.append(f"FOREIGN offset {' '.join(foreign_offset[0])} against {' '.join(foreign_offset[1])}")

    # pins, one by one
    units = base["units"]
    for name in sorted(set(base["pins"]) - set(grade["pins"])):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(grade["pins"]) - set(base["pins"])):
        faults.append(f"pin {name} is extra")
    for name in sorted(set(grade["pins"]) & set(base["pins"])):
        ours = grade["pins"][name]
        theirs = base["pins"][name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if ours[keyword] != theirs[keyword]:
                faults.append(f"pin {name}: {keyword} {ours[keyword]} against {theirs[keyword]}")
        shapes = sorted(ours["shapes"])
        shapes_base = sorted(theirs["shapes"])
        if shapes != shapes_base:
            layers = sorted({shape[0] for shape in shapes})
            layers_base = sorted({shape[0] for shape in shapes_base})
            if layers != layers_base:
                faults.append(f"pin {name}: on {' '.join(layers)} against {' '.join(layers_base)}")
            else:
                ours_only = [shape for shape in shapes if shape not in shapes_base]
                theirs_only = [shape for shape in shapes_base if shape not in shapes]
                faults.append(f"pin {name} moved: {where(ours_only, units)}, the base has "
                              f"{where(theirs_only, units)}")

    # obstruction layers
    ours = set(grade["obstructions"])
    theirs = set(base["obstructions"])
    notes = []
    for layer in sorted(ours ^ theirs):
        side = f"only in {grade['name']}" if layer in ours else f"only in {base['name']}"
        if layer in allowed_layers:
            notes.append(f"obstruction layer {layer} {side}, which may differ")
        else:
            faults.append(f"obstruction layer {layer} {side}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract of a speed grade with its base cell.")
    parser.add_argument("--lef", required=True, help="abstract of the speed grade")
    parser.add_argument("--base", required=True, help="abstract of the base cell")
    parser.add_argument("--cell", help="cell name that the speed grade's abstract must carry")
    parser.add_argument("--base-cell", help="cell name that the base abstract must carry")
    parser.add_argument("--allow-layer", nargs="*", default=[],
                        help="obstruction layers that may be present in one abstract only")
    arguments = parser.parse_args()

    try:
        grade = read_abstract(arguments.lef)
        base = read_abstract(arguments.base)
    except AbstractError as error:
        print(f"abstract grade: FAIL: {error}", file=sys.stderr)
        return 1

    faults, notes = compare(grade, base, arguments.cell, arguments.base_cell, set(arguments.allow_layer))
    for note in notes:
        print(f"abstract grade: note: {note}")
    for fault in faults[:30]:
        print(f"abstract grade: {fault}", file=sys.stderr)
    if faults:
        print(f"abstract grade: FAIL: {len(faults)} difference{'s' if len(faults) > 1 else ''} of {grade['name']} from {base['name']}, "
              f"first: {faults[0]}", file=sys.stderr)
        return 1
    shapes = sum(len(pin["shapes"]) for pin in grade["pins"].values())
    print(f"abstract grade: PASS: {grade['name']} against {base['name']}: SIZE {grade['header']['SIZE']}, "
          f"{len(grade['pins']):,} pins with {shapes:,} shapes equal, obstructions on "
          f"{' '.join(sorted(set(grade['obstructions']) & set(base['obstructions'])))}, own cell names")
    return 0


if __name__ == "__main__":
    sys.exit(main())
