#!/usr/bin/env python3
# ============================================================================
# gds_masks.py : two GDS files of one cell compared mask by mask
# ============================================================================

import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Base layers freeze up to this metal and the cut below it. Every LEF
# routing or cut layer above it is a mask that a metal-only change can alter.
BASE_TOP_LAYER = "M1"

# Differences listed one by one before the rest are only counted
SHOWN = 10

# Shapes that differ, beyond which a layer is compared whole, in tiles
WINDOW_LIMIT = 20000
TILE_UM = 40


class MaskError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer map of the platform
# ----------------------------------------------------------------------------
def lef_layers(path):
    """Routing and cut layers of the technology LEF, bottom up."""
    layers = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MaskError(f"cannot read {path}: {error}")
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["TYPE"] and len(words) >= 2:
            if words[1] in ("ROUTING", "CUT"):
                layers.append(name)
            name = None
    if BASE_TOP_LAYER not in layers:
        raise MaskError(f"{path} has no routing layer {BASE_TOP_LAYER}")
    return layers


def layer_map(technology, properties):
    """GDS layer numbers of the LEF layers, from the DEF reader's layer map,
    and the display name of every GDS layer and datatype."""
    try:
        tree = ElementTree.parse(technology)
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read {technology}: {error}")
    text = tree.findtext("./reader-options/lefdef/layer-map")
    if not text:
        raise MaskError(f"{technology} has no LEF/DEF layer map")
    numbers = {}
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        numbers.setdefault(name.split(".")[0], set()).add(int(layer))
        names.setdefault((int(layer), int(datatype)), name)

    try:
        tree = ElementTree.parse(properties)
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read {properties}: {error}")
    for entry in tree.iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@\d+$", (entry.findtext("source") or "").strip())
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    return numbers, names


def routing_layers(platform):
    """LEF layer of every GDS layer number that is a routing mask, and the
    display names."""
    order = lef_layers(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    numbers, names = layer_map(os.path.join(platform, "KLayout", "asap7.lyt"),
                               os.path.join(platform, "KLayout", "asap7.lyp"))
    missing = [name for name in order if re.match(r"^[MV]\d$", name) and name not in numbers]
    if missing:
        raise MaskError(f"the platform's layer map has no GDS layer for {', '.join(missing)}")
    routing = {}
    for name in order[order.index(BASE_TOP_LAYER) + 1:]:
        for number in numbers.get(name, ()):
            routing[number] = name
    return routing, names, order


def macro_names(platform):
    """Every cell and macro of the platform's LEF libraries."""
    names = set()
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    if not names:
        raise MaskError(f"no LEF macros in {platform}/lef")
    return names


# ----------------------------------------------------------------------------
# One GDS file
# ----------------------------------------------------------------------------
def text_key(text):
    return (text.string, text.trans.disp.x, text.trans.disp.y)


def shape_key(shape):
    """Geometry of a shape, tagged by its kind."""
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_text():
        return ("text", text_key(shape.text))
    return ("polygon", shape.polygon)


# Number of every distinct via layout, the same in both files
CONTENTS = {}


class Side:
    """One GDS file: its placed cells (the LEF macros) by cell and
    transformation, and its wiring (the top's own shapes and the via cells)."""

    def __init__(self, path, macros):
        if not os.path.isfile(path):
            raise MaskError(f"GDS file {path} missing")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskError(f"cannot read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise MaskError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        top_index = self.top.cell_index()
        self.numbers = {(info.layer, info.datatype): index for index in self.layout.layer_indexes()
                        for info in [self.layout.get_info(index)]}

        # The DEF reader hangs cells and vias directly below the top, so a
        # deeper tree is refused rather than compared in part.
        self.placed = set()
        self.content = {}
        for cell in self.layout.each_cell():
            index = cell.cell_index()
            if index == top_index:
                continue
            if cell.child_cells():
                raise MaskError(f"{path}: cell {cell.name} holds instances of its own")
            if cell.name in macros:
                self.placed.add(index)
            else:
                # vias match by their shapes, whatever their names
                content = tuple(sorted((number, str(shape_key(shape))) for number, layer in self.numbers.items()
                                       for shape in cell.shapes(layer).each()))
                self.content[index] = CONTENTS.setdefault(content, len(CONTENTS))

        self.instances = Counter()
        self.vias = Counter()
        self.uses = Counter()
        for instance in self.top.each_inst():
            index = instance.cell_index
            if instance.is_complex():
                raise MaskError(f"{path}: instance of {self.layout.cell(index).name} at "
                                f"{instance.dbbox().center()} um is magnified or turned off the grid")
            transforms = [instance.trans] if not instance.is_regular_array() else \
                list(instance.cell_inst.each_trans())
            self.uses[index] += len(transforms)
            for trans in transforms:
                if index in self.placed:
                    self.instances[(self.layout.cell(index).name, trans.rot, trans.disp.x, trans.disp.y)] += 1
                else:
                    self.vias[(self.content[index], trans.rot, trans.disp.x, trans.disp.y)] += 1
        self.via_cells = {content: index for index, content in self.content.items()}

    def shape_count(self, number):
        """Shapes on one layer with every cell flattened."""
        index = self.numbers.get(number)
        if index is None:
            return 0
        count = self.top.shapes(index).size()
        for cell, uses in self.uses.items():
            count += uses * self.layout.cell(cell).shapes(index).size()
        return count

    def top_shapes(self, number):
        index = self.numbers.get(number)
        if index is None:
            return Counter()
        return Counter(shape_key(shape) for shape in self.top.shapes(index).each())

    def box(self, cell_key, code, x, y, number=None):
        """Box of a placed cell (by name) or via (by layout number) in the
        top, on one layer or all."""
        if isinstance(cell_key, str):
            cell = self.layout.cell(cell_key)
        else:
            cell = self.layout.cell(self.via_cells[cell_key])
        if number is None:
            box = cell.bbox()
        elif number in self.numbers:
            box = cell.bbox_per_layer(self.numbers[number])
        else:
            return None
        if box.empty():
            return None
        return box.transformed(db.Trans(code % 4, code >= 4, x, y))

    def flat(self, number, windows):
        """Polygons and texts of everything, cells included, inside the windows."""
        index = self.numbers.get(number)
        if index is None:
            return db.Region(), Counter()
        polygons = db.RecursiveShapeIterator(self.layout, self.top, [index], windows, False)
        texts = db.RecursiveShapeIterator(self.layout, self.top, [index], windows, False)
        return (db.Region(polygons) & windows,
                Counter(text_key(text) for text in db.Texts(texts).interacting(windows).each()))


def micron(layout, x, y):
    return f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um"


def orientation(code):
    return str(db.Trans(code % 4, code >= 4, 0, 0)).split()[0]


def difference(first, second):
    """Items that only one of two counters holds, with the counter's side."""
    return ([(0, key) for key, count in sorted((first - second).items(), key=str) for _ in range(count)]
            + [(1, key) for key, count in sorted((second - first).items(), key=str) for _ in range(count)])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare_cells(sides, failures):
    """The layout of every placed cell that both files use."""
    first, second = sides
    names = ({first.layout.cell(index).name for index in first.placed}
             & {second.layout.cell(index).name for index in second.placed})
    numbers = sorted(set(first.numbers) | set(second.numbers))
    for name in sorted(names):
        cells = [side.layout.cell(name) for side in sides]
        for number in numbers:
            contents = []
            for side, cell in zip(sides, cells):
                index = side.numbers.get(number)
                contents.append(Counter(shape_key(shape) for shape in cell.shapes(index).each())
                                if index is not None else Counter())
            if contents[0] != contents[1]:
                failures.append(f"the layout of cell {name} differs on layer {number[0]}/{number[1]}")
                break


def whole_difference(sides, number, threads):
    """Flat difference of one layer over the whole die, cells included, in
    tiles that run side by side."""
    processor = db.TilingProcessor()
    for name, side in zip(("first", "second"), sides):
        index = side.numbers.get(number)
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, side.top.begin_shapes_rec(index))
    mask = db.Region()
    processor.output("mask", mask)
    processor.dbu = sides[0].layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(mask, first ^ second)")
    processor.execute("gds masks: whole-layer difference")
    return mask


def compare_layer(sides, number, windows, vias, threads):
    """Where one layer differs between the files, or None.

    Only the top's own shapes and the via instances are compared shape by
    shape. Where they differ, and around the placed cells that moved, the
    layer is compared flat with the cells included, so that a difference in
    the shapes that leaves the mask as it was (such as a new via whose M1 pad
    lies inside the M1 pin that it lands on) counts as no change."""
    first, second = sides
    boxes = []
    labels = []
    for _, (kind, geometry) in difference(first.top_shapes(number), second.top_shapes(number)):
        if kind == "text":
            labels.append(db.Point(geometry[1], geometry[2]))
            boxes.append(db.Box(geometry[1] - 1, geometry[2] - 1, geometry[1] + 1, geometry[2] + 1))
        else:
            boxes.append(geometry.bbox().enlarged(1, 1))
    for owner, (content, code, x, y) in vias:
        box = sides[owner].box(content, code, x, y, number)
        if box is not None:
            boxes.append(box.enlarged(1, 1))
    if not boxes and windows.is_empty():
        return None

    # Past some thousands of windows the search regions cost more than the
    # whole layer, as when two different layouts are compared.
    if len(boxes) > WINDOW_LIMIT:
        mask = whole_difference(sides, number, threads)
        if not mask.is_empty():
            return next(mask.each()).bbox().center()
        return labels[0] if labels else None

    local = windows.dup()
    for box in boxes:
        local.insert(box)
    local.merge()
    flat = [side.flat(number, local) for side in sides]
    mask = flat[0][0] ^ flat[1][0]
    if not mask.is_empty():
        return next(mask.each()).bbox().center()
    moved = difference(flat[0][1], flat[1][1])
    if moved:
        _, (_, x, y) = moved[0]
        return db.Point(x, y)
    return None


def rst_table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(widths[column]) if aligns[column] == "l"
                         else str(value).rjust(widths[column]) for column, value in enumerate(row)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Two GDS files of one cell compared mask by mask.")
    parser.add_argument("first", help="GDS of the earlier release")
    parser.add_argument("second", help="GDS of the later release")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--threads", type=int, default=1, help="threads of the whole-layer comparison")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    start = time.time()
    failures = []
    try:
        routing, names, order = routing_layers(args.platform)
        macros = macro_names(args.platform)
        sides = [Side(args.first, macros), Side(args.second, macros)]
        first, second = sides
        if first.top.name != second.top.name:
            raise MaskError(f"the top cells differ: {first.top.name} and {second.top.name}")
        if abs(first.layout.dbu - second.layout.dbu) > 1e-12:
            raise MaskError(f"the database units differ: {first.layout.dbu} and {second.layout.dbu} um")

        # Placed cells, fill included
        compare_cells(sides, failures)
        moved = difference(first.instances, second.instances)
        for owner, (name, code, x, y) in moved[:SHOWN]:
            failures.append(f"an instance of {name} ({orientation(code)}) at {micron(first.layout, x, y)} "
                            f"is only in the {('first', 'second')[owner]} file")
        if len(moved) > SHOWN:
            failures.append(f"{len(moved) - SHOWN} more placed instances are only in one file")
        # Beyond the window limit the layers that the moved cells draw count
        # as changed, and only the first moved cells are searched for a place.
        windows = db.Region()
        for owner, (name, code, x, y) in moved if len(moved) <= WINDOW_LIMIT else moved[:SHOWN]:
            windows.insert(sides[owner].box(name, code, x, y).enlarged(1, 1))
        drawn = set()
        if len(moved) > WINDOW_LIMIT:
            for owner, name in {(owner, key[0]) for owner, key in moved}:
                cell = sides[owner].layout.cell(name)
                drawn.update(number for number, index in sides[owner].numbers.items()
                             if not cell.bbox_per_layer(index).empty())

        # Layer by layer
        vias = difference(first.vias, second.vias)
        rows = []
        respin = []
        for number in sorted(set(first.numbers) | set(second.numbers)):
            base = number[0] not in routing
            where = compare_layer(sides, number, windows, vias, args.threads)
            name = names.get(number, "unnamed")
            changed = where is not None or number in drawn
            rows.append([name, f"{number[0]}/{number[1]}", "base" if base else "routing",
                         f"{first.shape_count(number):,}", f"{second.shape_count(number):,}",
                         "changed" if changed else "unchanged"])
            if where is not None and base:
                failures.append(f"base layer {name} ({number[0]}/{number[1]}) differs at "
                                f"{micron(first.layout, where.x, where.y)}")
            if changed and not base and routing[number[0]] not in respin:
                respin.append(routing[number[0]])
    except MaskError as error:
        print(f"gds masks: FAIL: {error}", file=sys.stderr)
        return 1

    table = [f"Cell {first.top.name}, {args.first} (first) against {args.second} (second), "
             f"{sum(first.instances.values()):,} and {sum(second.instances.values()):,} placed cells "
             f"and {len(vias):,} via instances in one file only",
             "",
             rst_table(["Layer", "GDS", "Mask", "Shapes, first", "Shapes, second", "Result"], rows, "lllrrl"),
             "",
             f"Routing masks that change: {' '.join(sorted(respin, key=order.index)) or 'none'}"]
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"Compared in {time.time() - start:.1f} s")
    if failures:
        for failure in failures:
            print(f"gds masks: FAIL: {failure}", file=sys.stderr)
        return 1
    print("gds masks: PASS: every base layer and every placed cell is unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
