#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views read back against their writer
# ============================================================================

import argparse
import math
import re
import sys

# Warnings that the read-back session gives on good views: the platform's
# filler and tap cells have a LEF view only.
KNOWN_WARNINGS = [re.compile(r"\[WARNING ORD-2011\] LEF master (FILLER\w*|TAPCELL\w*) has no liberty cell")]

CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]

# slack of one port in the read-back session against the writer's, in ps
SLACK_TOLERANCE_PS = 0.5


class ViewError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ViewError(f"cannot read the {what} {path}: {error.strerror}") from None


# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
def read_figures(path):
    figures = {"reference": {}, "port": {}, "missing": [], "direction": [], "extra": [], "tied": []}
    for number, line in enumerate(read_text(path, "port figures").splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        if kind == "reference" and len(fields) == 5:
            figures["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif kind == "port" and len(fields) == 7 and fields[6] in ("0", "1"):
            figures["port"][fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]), int(fields[5]))
            if fields[6] == "1":
                figures["tied"].append(fields[1])
        elif kind == "worst" and len(fields) == 3:
            figures["worst"] = (float(fields[1]), float(fields[2]))
        elif kind == "unannotated" and len(fields) == 3:
            figures["unannotated"] = (int(fields[1]), int(fields[2]))
        elif kind == "outline" and len(fields) == 9:
            figures["outline"] = [int(field) for field in fields[1:]]
        elif kind == "abstract" and len(fields) == 3:
            figures["abstract"] = (int(fields[1]), int(fields[2]))
        elif kind in ("missing", "direction", "extra"):
            figures[kind].append(" ".join(fields[1:]))
        elif kind == "model_cells" and len(fields) == 2:
            figures["model_cells"] = int(fields[1])
        elif kind == "macro_paths" and len(fields) == 3:
            figures["macro_paths"] = (int(fields[1]), int(fields[2]))
        elif kind == "complete" and len(fields) == 1:
            figures["complete"] = True
        else:
            raise ViewError(f"{path}, line {number}: record not understood: {line}")
    for kind in ("worst", "unannotated", "complete"):
        if kind not in figures:
            raise ViewError(f"{path} has no {kind} record")
    if not figures["port"]:
        raise ViewError(f"{path} has no port records")
    return figures


def slack(text):
    value = float(text)
    return None if math.isinf(value) else value


def compare_figures(written, read, untimed):
    faults = []
    for clock, (pin, late, early) in written["reference"].items():
        if clock not in read["reference"]:
            faults.append(f"clock {clock} has no reference register in the read-back")
        elif (read["reference"][clock][0] != pin
              or abs(read["reference"][clock][1] - late) > SLACK_TOLERANCE_PS
              or abs(read["reference"][clock][2] - early) > SLACK_TOLERANCE_PS):
            faults.append(f"reference of {clock}: written {pin} {late}/{early}, read {read['reference'][clock]}")

    if read["unannotated"] != written["unannotated"]:
        faults.append(f"unannotated drivers (all, partial): written {written['unannotated']}, "
                      f"read {read['unannotated']}")
    for name, value_written, value_read in zip(("setup", "hold"), written["worst"], read["worst"]):
        if abs(value_written - value_read) > SLACK_TOLERANCE_PS:
            faults.append(f"worst {name} slack: written {value_written} ps, read {value_read} ps")

    for name in sorted(set(written["port"]) | set(read["port"])):
        if name not in read["port"] or name not in written["port"]:
            faults.append(f"port {name} is in one session only")
            continue
        direction, setup, hold, loads = read["port"][name]
        _, setup_written, hold_written, _ = written["port"][name]
        if name in untimed:
            continue
        if setup is None and direction == "input" and loads == 0:
            continue
        if setup is None and direction == "output" and name in read["tied"]:
            if name not in written["tied"]:
                faults.append(f"port {name} is tied in the read session only")
            continue
        if setup is None:
            faults.append(f"port {name} ({direction}) has no setup timing")
            continue
        if setup < 0:
            faults.append(f"port {name} misses setup by {-setup:.3f} ps")
        if hold is not None and hold < 0:
            faults.append(f"port {name} misses hold by {-hold:.3f} ps")
        for check, value_written, value_read in (("setup", setup_written, setup), ("hold", hold_written, hold)):
            if (value_written is None) != (value_read is None):
                faults.append(f"port {name} {check}: written {value_written}, read {value_read}")
            elif value_read is not None and abs(value_written - value_read) > SLACK_TOLERANCE_PS:
                faults.append(f"port {name} {check} slack: written {value_written} ps, read {value_read} ps")

    if "outline" in written:
        die = tuple(written["outline"][:2])
        if read.get("abstract") != die:
            faults.append(f"abstract of {read.get('abstract')} units, die of {die}")

    for kind in ("missing", "direction", "extra"):
        for entry in read[kind]:
            faults.append(f"pin {kind}: {entry}")
    macros, through = read.get("macro_paths", (0, -1))
    if not macros or through:
        faults.append(f"{through} port paths through the {macros} SRAM macros, whose view is typical only")
    if read.get("model_cells", 1) != 1:
        faults.append(f"{read['model_cells']} cells of the block's name in the Liberty")
    return faults


# ----------------------------------------------------------------------------
# Session log
# ----------------------------------------------------------------------------
# The model has no arc at an output that a tie cell drives. The warning names
# one such pin and counts the rest; the count must equal the tied outputs.
UNTIMED_PIN = re.compile(r"\[WARNING STA-9716\] \S+\.lib line \d+, pin (\S+) of \w+ has no timing group, "
                         r"so no path passes it\.(?: The same holds in (\d+) more place\(s\)\.)?$")


def log_faults(path, expected_reads, tied=None):
    faults = []
    read_files = set()
    for line in read_text(path, "session log").splitlines():
        match = re.match(r"read (\S+) generated-by", line)
        if match:
            read_files.add(match.group(1))
        untimed = UNTIMED_PIN.search(line.strip())
        if "[ERROR" in line or line.startswith("Error"):
            faults.append(f"log: {line.strip()}")
        elif untimed and tied is not None and untimed.group(1) in tied \
                and 1 + int(untimed.group(2) or 0) == len(tied):
            continue
        elif "[WARNING" in line and not any(pattern.search(line) for pattern in KNOWN_WARNINGS):
            faults.append(f"log: {line.strip()}")
    for path_expected in expected_reads:
        if not any(read.endswith(path_expected.lstrip("./")) for read in read_files):
            faults.append(f"log: {path_expected} was not read")
    return faults


# ----------------------------------------------------------------------------
# Shipped constraints
# ----------------------------------------------------------------------------
# Object names in braces may hold the hierarchy divider, so they are taken out
# before the search for paths.
OBJECT_NAMES = re.compile(r"\[get_(?:ports|pins|cells|nets|clocks|lib_cells)\s+\{[^}]*\}\]")
ABSOLUTE_PATH = re.compile(r"(^|[\s\"'{=])(/|~/|\.\./)")
COMMANDS = re.compile(r"\b(source|env|exec|open|file|glob|package|load)\b")


def sdc_faults(path):
    faults = []
    for number, line in enumerate(read_text(path, "constraints").splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("#"):
            if ABSOLUTE_PATH.search(stripped):
                faults.append(f"{path}, line {number}: a comment names a path: {stripped}")
            continue
        bare = OBJECT_NAMES.sub("[]", stripped)
        if ABSOLUTE_PATH.search(bare) or "/" in bare:
            faults.append(f"{path}, line {number}: names a path: {stripped}")
        match = COMMANDS.search(bare)
        if match or "$" in bare:
            faults.append(f"{path}, line {number}: reads {match.group(1) if match else 'a variable'}: {stripped}")
    return faults


# ----------------------------------------------------------------------------
# Abstract closed over the core
# ----------------------------------------------------------------------------
def read_lef_shapes(path):
    text = read_text(path, "abstract")
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ViewError(f"{path} has no UNITS DATABASE MICRONS")
    units = int(units.group(1))
    start = re.search(r"^\s*OBS\b", text, re.M)
    if not start:
        raise ViewError(f"{path} has no OBS section")
    end = re.search(r"^\s*END\s*$", text[start.end():], re.M)
    if not end:
        raise ViewError(f"{path}: the OBS section has no END")
    shapes = {}
    layer = None
    for line in text[start.end():start.end() + end.start()].splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ViewError(f"{path}: obstruction not understood: {line.strip()}")
            x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:])
            shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise ViewError(f"{path}: obstruction not understood: {line.strip()}")
    return units, shapes


def first_gap(rectangles, box):
    """Lowest-left point of the box that no rectangle covers, or None."""
    x_low, y_low, x_high, y_high = box
    clipped = [(max(r[0], x_low), max(r[1], y_low), min(r[2], x_high), min(r[3], y_high))
               for r in rectangles]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    edges = sorted({x_low, x_high} | {r[0] for r in clipped} | {r[2] for r in clipped})
    clipped.sort()
    active = []
    index = 0
    for left, right in zip(edges, edges[1:]):
        if left >= x_high:
            break
        while index < len(clipped) and clipped[index][0] <= left:
            active.append(clipped[index])
            index += 1
        active = [r for r in active if r[2] > left]
        reach = y_low
        for r in sorted(active, key=lambda r: r[1]):
            if r[1] > reach:
                break
            reach = max(reach, r[3])
        if reach < y_high:
            return left, reach
    return None


def abstract_faults(lef_path, outline_path):
    figures = read_figures(outline_path)
    if "outline" not in figures:
        raise ViewError(f"{outline_path} has no outline record")
    die_x, die_y, core_x1, core_y1, core_x2, core_y2, edge_detail, dbu = figures["outline"]
    units, shapes = read_lef_shapes(lef_path)
    if units != dbu:
        raise ViewError(f"{lef_path} has {units} units a micron, the layout {dbu}")
    faults = []
    core = (core_x1, core_y1, core_x2, core_y2)
    for layer in CLOSED_LAYERS:
        gap = first_gap(shapes.get(layer, []), core)
        if gap:
            faults.append(f"{layer} leaves the core open at ({gap[0] / units}, {gap[1] / units}) um")
    print(f"check_views: abstract of {die_x / units} x {die_y / units} um, core closed on "
          f"{len(CLOSED_LAYERS) - len(faults)} of {len(CLOSED_LAYERS)} layers, "
          f"detail within {edge_detail / units} um of the edge")
    return faults


# ----------------------------------------------------------------------------
# Pin channels of the abstract
# ----------------------------------------------------------------------------
# Every signal pin needs a lane free of obstruction on its own layer, from
# the die edge to the pin's inner end and as wide as the pin plus the
# layer's minimum spacing on either side.
def read_spacings(path):
    text = read_text(path, "technology LEF")
    spacings = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        body = "\n".join(line.split("#", 1)[0] for line in body.splitlines())
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        spacings[name] = min(values) if values else None
    if not spacings:
        raise ViewError(f"{path} has no routing layers")
    return spacings


def read_lef_pins(path, units):
    text = read_text(path, "abstract")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ViewError(f"{path} has no SIZE")
    die = tuple(round(float(value) * units) for value in size.groups())
    headers = re.findall(r"^  PIN\s+(\S+)\s*$", text, re.M)
    pins = []
    supplies = 0
    for match in re.finditer(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"^\s*USE\s+(?:POWER|GROUND)\s*;", body, re.M):
            supplies += 1
            continue
        layer = None
        shapes = 0
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "SHAPE", "PORT", "END"):
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:])
                pins.append((name, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                shapes += 1
            else:
                raise ViewError(f"{path}: pin {name}: line not understood: {line.strip()}")
        if not shapes:
            raise ViewError(f"{path}: pin {name} has no shapes")
    if len({pin[0] for pin in pins}) + supplies != len(headers):
        raise ViewError(f"{path}: some pins were not understood")
    return die, pins


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def channel_faults(lef_path, tech_path):
    units, shapes = read_lef_shapes(lef_path)
    spacings = read_spacings(tech_path)
    (width, height), pins = read_lef_pins(lef_path, units)
    faults = []
    clear = 0
    for name, layer, (x1, y1, x2, y2) in pins:
        if spacings.get(layer) is None:
            faults.append(f"pin {name} lies on {layer}, which has no minimum spacing in {tech_path}")
            continue
        space = round(spacings[layer] * units)
        lanes = []
        if x1 == 0:
            lanes.append((0, y1 - space, x2, y2 + space))
        if x2 == width:
            lanes.append((x1, y1 - space, width, y2 + space))
        if y1 == 0:
            lanes.append((x1 - space, 0, x2 + space, y2))
        if y2 == height:
            lanes.append((x1 - space, y1, x2 + space, height))
        if len(lanes) != 1:
            faults.append(f"pin {name} touches {len(lanes)} die edges")
            continue
        blocked = [rect for rect in shapes.get(layer, []) if overlaps(rect, lanes[0])]
        if blocked:
            x1, y1, x2, y2 = blocked[0]
            faults.append(f"pin {name}: the channel to the edge on {layer} meets {len(blocked)} obstruction "
                          f"shapes, the first ({x1 / units}, {y1 / units}) ({x2 / units}, {y2 / units}) um")
        else:
            clear += 1
    print(f"check_views: {lef_path}: {len(pins)} signal pin shapes, channel to the edge clear on {clear}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views as read back in a fresh session.")
    parser.add_argument("--written", help="port figures of the session that wrote the views")
    parser.add_argument("--read", help="port figures of the read-back session")
    parser.add_argument("--log", help="log of the read-back session")
    parser.add_argument("--sdc", help="shipped constraints")
    parser.add_argument("--expect-read", nargs="*", default=[], help="files the read-back must have read")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that may have no timing")
    parser.add_argument("--lef", help="abstract to check for a closed core and clear pin channels")
    parser.add_argument("--outline", help="port figures of the SS session, with the outline record")
    parser.add_argument("--tech", help="technology LEF, for the pin channels of the abstract")
    arguments = parser.parse_args()

    faults = []
    try:
        if arguments.sdc:
            faults += sdc_faults(arguments.sdc)
        tied = None
        if arguments.written or arguments.read:
            written = read_figures(arguments.written)
            read = read_figures(arguments.read)
            tied = set(read["tied"])
        if arguments.log:
            faults += log_faults(arguments.log, arguments.expect_read, tied)
        if arguments.written or arguments.read:
            faults += compare_figures(written, read, set(arguments.untimed))
            timed = sum(1 for _, setup, _, _ in read["port"].values() if setup is not None)
            unread = sum(1 for direction, _, _, loads in read["port"].values() if direction == "input" and not loads)
            print(f"check_views: {arguments.read}: {timed} of {len(read['port'])} ports timed, {unread} inputs unread, "
                  f"{len(tied)} outputs tied, "
                  f"worst setup {read['worst'][0]} ps, hold {read['worst'][1]} ps")
        if arguments.lef and not (arguments.outline or arguments.tech):
            raise ViewError("--lef needs --outline, --tech or both")
        if arguments.lef and arguments.outline:
            faults += abstract_faults(arguments.lef, arguments.outline)
        if arguments.lef and arguments.tech:
            faults += channel_faults(arguments.lef, arguments.tech)
    except (ViewError, ValueError, IndexError) as error:
        print(f"check_views: FAIL: {error}", file=sys.stderr)
        return 1

    for fault in faults[:30]:
        print(f"check_views: {fault}", file=sys.stderr)
    if faults:
        print(f"check_views: FAIL: {len(faults)} faults", file=sys.stderr)
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
