#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import fractions
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.01
EDGE_TOLERANCE = 0.5
CLOCK_ROW_REACH = 5.0
CLOCK_ROW_WIDTH = 2.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FOLLOW_THROUGH = ("BUF", "INV", "CKINV", "HB", "DLL")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(path):
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            value = text[start + 1:index]
            position = index + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


# A configuration's own values stand beside the settings in a file named
# after its top module, which the settings source last. Such a file may
# source the values of another configuration first, as a speed grade takes
# those of its base cell.
BASE_SOURCE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] (\w+\.tcl)\]\s*$", re.M)


def read_own_settings(path):
    settings = {}
    for base in BASE_SOURCE.findall(open(path).read()):
        settings.update(read_own_settings(os.path.join(os.path.dirname(path), base)))
    settings.update(read_settings(path))
    return settings


def read_all_settings(path, design):
    settings = read_settings(path)
    own = os.path.join(os.path.dirname(path), f"{design}.tcl")
    if os.path.exists(own):
        settings.update(read_own_settings(own))
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"setting {name} missing from the flow settings")
    return kind(settings[name])


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_sections(path):
    sections = {}
    current = None
    lines = []
    units = None
    die = None
    design = None
    for line in open(path):
        stripped = line.strip()
        if current is None and stripped.startswith("DESIGN "):
            design = stripped.split()[1]
        elif stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            die = numbers[:4]
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|ROW)\b", stripped)
        if current is None and match and match.group(1) != "ROW":
            current = match.group(1)
            lines = []
            continue
        if current and stripped == f"END {current}":
            sections[current] = " ".join(lines)
            current = None
            continue
        if current:
            lines.append(stripped)
        elif stripped.startswith("ROW "):
            sections.setdefault("ROWS", []).append(stripped)
    if units is None or die is None or design is None:
        raise CheckError("DEF has no DESIGN, UNITS or DIEAREA")
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "ROWS"):
        if name not in sections:
            raise CheckError(f"DEF has no {name} section")
    return design, units, die, sections


def parse_components(text):
    components = {}
    for record in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    return components


def parse_pins(text):
    pins = {}
    for record in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", record)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    return pins


def parse_nets(text):
    nets = {}
    layers = set()
    for record in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record)
        if not match:
            continue
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
    return nets, layers


def strap_bands(text, layer, units):
    bands = []
    for match in re.finditer(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", text):
        width = int(match.group(1))
        y_start = int(match.group(3))
        y_end = y_start if match.group(5) == "*" else int(match.group(5))
        if y_start == y_end:
            bands.append(((y_start - width / 2) / units, (y_start + width / 2) / units))
    return bands


# ----------------------------------------------------------------------------
# Scan chain step: SI pins and scan_out behind buffers, inverters and latches
# ----------------------------------------------------------------------------
def next_in_chain(net, chain, loads, drivers, components, scan_flops):
    flops = []
    reached = False
    pending = [net]
    seen = {net}
    while pending:
        current = pending.pop()
        for inst, pin in loads.get(current, []):
            if inst == "PIN":
                reached = reached or pin == f"scan_out[{chain}]"
            elif inst in scan_flops and pin == "SI":
                flops.append(inst)
            elif components[inst]["master"].startswith(FOLLOW_THROUGH) and pin in ("A", "D"):
                output = "Q" if components[inst]["master"].startswith("DLL") else "Y"
                following = drivers.get((inst, output))
                if following and following not in seen:
                    seen.add(following)
                    pending.append(following)
    return flops, reached


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(arguments):
    failures = []
    notes = []

    design, units, die, sections = def_sections(arguments.def_file)
    settings = read_all_settings(arguments.settings, design)
    lef_paths = [os.path.join(arguments.platform, "lef", name) for name in
                 ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
    lef_paths += glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_SL_1x_*.lef"))
    for path in lef_paths:
        if not os.path.exists(path):
            raise CheckError(f"LEF {path} missing")
    sizes, classes = read_lef_sizes(lef_paths)

    components = parse_components(sections["COMPONENTS"])
    pins = parse_pins(sections["PINS"])
    nets, routed_layers = parse_nets(sections["NETS"])
    if not components or not pins or not nets:
        raise CheckError("DEF holds no components, pins or nets")

    # outline and utilization
    rows = []
    for row in sections["ROWS"]:
        words = row.split()
        x, y = int(words[3]), int(words[4])
        count = int(words[7])
        step = int(words[11])
        rows.append((x, y, x + count * step, y + int(270 * units / 1000)))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    core_area = core_width * core_height

    aspect = setting(settings, "aspect_ratio", float)
    if abs(core_width / core_height - aspect) > ASPECT_TOLERANCE:
        failures.append(f"core aspect {core_width / core_height:.3f}, target {aspect}")

    # The die is the block's outline, the DIEAREA and the abstract's SIZE, which
    # the tile row pitch fixes: its width is exactly aspect_ratio times its
    # height, in whole database units, and both lie on the placement grid.
    die_width_dbu, die_height_dbu = die[2] - die[0], die[3] - die[1]
    ratio = fractions.Fraction(aspect).limit_denominator(100)
    notes.append(f"die {die_width_dbu / units:.3f} x {die_height_dbu / units:.3f} um, "
                 f"{die_width_dbu / die_height_dbu:.4f}:1")
    if die_width_dbu * ratio.denominator != die_height_dbu * ratio.numerator:
        failures.append(f"die {die_width_dbu / units:.3f} x {die_height_dbu / units:.3f} um is "
                        f"{die_width_dbu / die_height_dbu:.4f}:1, not exactly {aspect}:1")
    site_dbu = round(setting(settings, "site_width", float) * units)
    row_dbu = round(setting(settings, "row_height", float) * units)
    if die[0] != 0 or die[1] != 0 or die_width_dbu % site_dbu or die_height_dbu % row_dbu:
        failures.append(f"die {die} is off the {site_dbu} x {row_dbu} placement grid")
    height_grid = setting(settings, "height_grid", float)
    if die_height_dbu % round(height_grid * units):
        failures.append(f"die height {die_height_dbu / units:.3f} um is off the {height_grid} um height grid")

    used = 0.0
    for name, component in components.items():
        master = component["master"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        if component["status"] == "UNPLACED":
            failures.append(f"{name} is not placed")
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    target = setting(settings, "target_utilization", float)
    notes.append(f"core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.1f}%")
    # A speed grade that takes another cell's tile slot keeps that cell's core,
    # which it must then match, and its utilization follows from its netlist.
    fixed_core = settings.get("fixed_core")
    if fixed_core is not None:
        fixed_width, fixed_height = (float(value) for value in fixed_core.strip("{}").split())
        if abs(core_width - fixed_width) > 1e-3 or abs(core_height - fixed_height) > 1e-3:
            failures.append(f"core {core_width:.3f} x {core_height:.3f} um, fixed at "
                            f"{fixed_width:.3f} x {fixed_height:.3f} um")
        notes.append(f"core fixed by the configuration, so the utilization is not held to {100 * target:.0f}%")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.1f}%, target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")

    # macros: keep-outs, orientation, bands
    halo = setting(settings, "macro_halo", float)
    patterns = {kind: re.compile(setting(settings, key)) for kind, key in (
        ("table0", "lane_table0_pattern"), ("table1", "lane_table1_pattern"),
        ("counts", "lane_count_pattern"), ("bank", "bank_pattern"))}
    expected_orient = {"table0": "FN", "table1": "N", "counts": "N"}
    macros = {}
    for name, component in components.items():
        if classes.get(component["master"], "").split()[:1] != ["BLOCK"]:
            continue
        plain = name.replace("\\", "")
        for kind in ("table0", "table1", "counts", "bank"):
            match = patterns[kind].search(plain)
            if match:
                macros[name] = (kind, int(match.group(1)))
                break
        else:
            failures.append(f"macro {name} matches no pattern")
            continue
        index = macros[name][1]
        wanted = expected_orient.get(kind, "FN" if index % 2 == 0 else "N")
        if component["orient"] != wanted:
            failures.append(f"macro {name} orientation {component['orient']}, expected {wanted}")
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is {component['status']}, not fixed")
        height = sizes[component["master"]][1]
        if kind in ("table0", "table1") and component["y"] != core[1]:
            failures.append(f"table {name} not flush with the south core edge")
        if kind == "bank" and core[3] - (component["y"] + height * units) > 2.16 * units:
            failures.append(f"bank {name} more than 2.16 um below the north core edge")
    lanes = len([kind for kind, _ in macros.values() if kind == "table0"])
    if lanes not in (3, 4):
        failures.append(f"{lanes} lanes found, the design has 3 or 4")
    if len(macros) != 3 * lanes + 8:
        failures.append(f"{len(macros)} macros found, expected {3 * lanes + 8} for {lanes} lanes")
    notes.append(f"{lanes} lanes, {len(macros)} macros")
    tables = {}
    for name, (kind, index) in macros.items():
        tables.setdefault(index, {})[kind] = components[name]["x"]
    for index, found in tables.items():
        if "table0" in found and "table1" in found and found["table0"] >= found["table1"]:
            failures.append(f"lane {index}: T0 is not west of T1, so the tables do not face one channel")

    boxes = []
    for name in macros:
        component = components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = component["x"] / units, component["y"] / units
        boxes.append((name, x0 - halo, y0 - halo, x0 + width + halo, y0 + height + halo))
    intruders = 0
    for name, component in components.items():
        if name in macros or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"] / units, component["y"] / units
        for macro, left, bottom, right, top in boxes:
            if x0 + width > left + 1e-3 and x0 < right - 1e-3 and y0 + height > bottom + 1e-3 and y0 < top - 1e-3:
                intruders += 1
                if intruders <= 5:
                    failures.append(f"cell {name} inside the keep-out of {macro}")
                break
    if intruders > 5:
        failures.append(f"{intruders} cells in all inside macro keep-outs")

    # The clock pin needs a row beside it for the root of the tree. Each row
    # counts only where it lies outside every macro keep-out.
    clock_pin = setting(settings, "clock_pin")
    if clock_pin not in pins or pins[clock_pin]["x"] is None:
        failures.append(f"clock pin {clock_pin} missing or not placed")
    else:
        pin_x, pin_y = pins[clock_pin]["x"] / units, pins[clock_pin]["y"] / units
        nearest = None
        for row in rows:
            left, bottom, right, top = (value / units for value in row)
            free = [(left, right)]
            for _, box_left, box_bottom, box_right, box_top in boxes:
                if box_bottom >= top or box_top <= bottom:
                    continue
                free = [piece for start, end in free for piece in
                        ((start, min(end, box_left)), (max(start, box_right), end)) if piece[1] > piece[0]]
            for start, end in free:
                if end - start < CLOCK_ROW_WIDTH:
                    continue
                distance = ((max(0.0, start - pin_x, pin_x - end)) ** 2 +
                            (max(0.0, bottom - pin_y, pin_y - top)) ** 2) ** 0.5
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, start, end)
        place = f"clock pin {clock_pin} at ({pin_x:.3f}, {pin_y:.3f})"
        if nearest is None:
            failures.append(f"{place}: no row of {CLOCK_ROW_WIDTH} um or more outside the keep-outs")
        elif nearest[0] > CLOCK_ROW_REACH:
            failures.append(f"{place}: no row of {CLOCK_ROW_WIDTH} um or more outside the keep-outs "
                            f"within {CLOCK_ROW_REACH} um, the nearest is {nearest[0]:.2f} um away "
                            f"({nearest[1]:.3f} to {nearest[2]:.3f} um)")
        else:
            notes.append(f"{place}, nearest free row {nearest[0]:.2f} um away, "
                         f"from {nearest[1]:.3f} to {nearest[2]:.3f} um")

    # pins: sides and layers
    die_um = [value / units for value in die]
    sides = {"west": ("west_pins", "horizontal_layers"), "east": ("east_pins", "horizontal_layers"),
             "north": ("north_pins", "vertical_layers"), "south": ("south_pins", "vertical_layers")}
    assigned = set()
    for side, (pin_key, layer_key) in sides.items():
        globs = setting(settings, pin_key).split()
        layers = setting(settings, layer_key).split()
        for pin, place in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if not any(re.fullmatch(glob_pattern.replace("*", ".*"), base) for glob_pattern in globs):
                continue
            assigned.add(pin)
            if place["x"] is None:
                failures.append(f"pin {pin} not placed")
                continue
            x, y = place["x"] / units, place["y"] / units
            at = {"west": abs(x - die_um[0]), "east": abs(x - die_um[2]),
                  "south": abs(y - die_um[1]), "north": abs(y - die_um[3])}[side]
            if at > EDGE_TOLERANCE:
                failures.append(f"pin {pin} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
            if place["layer"] not in layers:
                failures.append(f"pin {pin} on {place['layer']}, {side} pins use {' '.join(layers)}")
    for pin in pins:
        if pin not in assigned and pin not in ("VDD", "VSS"):
            failures.append(f"pin {pin} belongs to no edge")

    # pass-through pins: matching heights between the M8 bands
    clearance = setting(settings, "strap_clearance", float)
    bands = strap_bands(sections["SPECIALNETS"], "M8", units)
    if not bands:
        failures.append("no M8 straps found in the DEF")
    for bit in list(range(512)) + ["valid"]:
        names = (f"pt_in_data[{bit}]", f"pt_out_data[{bit}]") if bit != "valid" else ("pt_in_valid", "pt_out_valid")
        if names[0] not in pins or names[1] not in pins:
            failures.append(f"pass-through pin pair {names} missing")
            continue
        y_in, y_out = pins[names[0]]["y"], pins[names[1]]["y"]
        if y_in != y_out:
            failures.append(f"{names[0]} and {names[1]} at different heights")
        y = y_in / units
        for low, high in bands:
            if low - clearance < y < high + clearance:
                failures.append(f"{names[0]} at y {y:.3f} under an M8 strap band")
                break

    # scan chains
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain_flops = [name for name, component in components.items() if component["master"].startswith(("DFFH", "DFFL"))]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    loads = {}
    drivers = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            loads.setdefault(net, []).append((inst, pin))
            if inst != "PIN":
                drivers.setdefault((inst, pin), net)
    chain_count = setting(settings, "scan_chains", int)
    first_stage = setting(settings, "synchronizer_first_stage")
    lengths = []
    visited = set()
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        net = next((name for name, terminals in nets.items() if ("PIN", start) in terminals), None)
        if net is None:
            failures.append(f"{start} drives no net")
            continue
        length = 0
        last_flop = None
        ended = False
        while True:
            next_flops, reached = next_in_chain(net, chain, loads, drivers, components, scan_flops)
            ended = ended or reached
            if len(next_flops) > 1:
                failures.append(f"chain {chain} forks after {last_flop or start}")
                break
            if not next_flops:
                break
            inst = next_flops[0]
            if inst in visited:
                failures.append(f"chain {chain} loops at {inst}")
                break
            visited.add(inst)
            length += 1
            last_flop = inst
            net = drivers.get((inst, "QN"))
            if net is None:
                failures.append(f"chain {chain} stops at {inst}")
                break
        if not ended:
            failures.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last_flop and first_stage in last_flop:
            failures.append(f"chain {chain} ends on synchronizer first stage {last_flop}")
        lengths.append(length)
    stitched = len([name for name in scan_flops if name in visited])
    if stitched != len(scan_flops):
        failures.append(f"{len(scan_flops) - stitched} of {len(scan_flops)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains not balanced within one flop: {min(lengths)} to {max(lengths)}")
    notes.append(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")

    # routing layers
    top_signal = setting(settings, "signal_layers").split("-")[-1]
    top_clock = setting(settings, "clock_layers").split("-")[-1]
    for layer in (top_signal, top_clock):
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            failures.append(f"signal routing reaches {layer}, above M7")
    for layer in routed_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            failures.append(f"signal wire on {layer}, above M7")
    for pin, place in pins.items():
        if pin not in ("VDD", "VSS") and place["layer"] and LAYER_ORDER.index(place["layer"]) > LAYER_ORDER.index("M7"):
            failures.append(f"pin {pin} on {place['layer']}, above M7")

    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()
    try:
        failures, notes = check(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
