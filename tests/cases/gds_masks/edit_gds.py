#!/usr/bin/env python3
# ============================================================================
# edit_gds.py : bad and good copies of a GDS for gds_masks.py
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
M3 = (30, 0)
VIA12 = "VIA_VIA12"


def site_width(platform):
    """Width of the standard-cell site in um, from the cell LEF."""
    path = os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")
    with open(path) as handle:
        match = re.search(r"^SITE\s+asap7sc7p5t\b.*?^\s*SIZE\s+([\d.]+)\s+BY", handle.read(), re.M | re.S)
    if not match:
        sys.exit(f"edit_gds: no standard-cell site in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Bad and good copies of a GDS for gds_masks.py.")
    parser.add_argument("gds", help="GDS of a routed layout")
    parser.add_argument("--moved", required=True, help="copy with one standard cell moved by one site")
    parser.add_argument("--wire", required=True, help="copy with one M3 wire made longer")
    parser.add_argument("--via", required=True, help="copy with one via added on an M1 pin")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Lowest leftmost logic cell, fill and tap cells excluded
    candidates = [instance for instance in top.each_inst()
                  if instance.cell.name.endswith("_ASAP7_75t_L")
                  and not instance.cell.name.startswith(("FILLER", "TAPCELL"))]
    if not candidates:
        sys.exit(f"edit_gds: {args.gds} holds no standard cell")
    instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    step = round(site_width(args.platform) / layout.dbu)
    before = instance.dbbox().p1
    instance.transform(db.Trans(step, 0))
    print(f"edit_gds: {instance.cell.name} moved from {before} by {step} database units to {instance.dbbox().p1}")
    layout.write(args.moved)
    instance.transform(db.Trans(-step, 0))

    # First M3 path of the top, one M3 pitch longer at its far end
    layer = layout.find_layer(*M3)
    paths = [shape for shape in top.shapes(layer).each() if shape.is_path()] if layer is not None else []
    if not paths:
        sys.exit(f"edit_gds: {args.gds} has no M3 path in its top cell")
    shape = min(paths, key=lambda item: (item.bbox().bottom, item.bbox().left))
    path = shape.path
    points = list(path.each_point())
    last, previous = points[-1], points[-2]
    length = previous.distance(last)
    extension = round(0.144 / layout.dbu)
    points[-1] = db.Point(last.x + round((last.x - previous.x) * extension / length),
                          last.y + round((last.y - previous.y) * extension / length))
    path.points = points
    shape.path = path
    print(f"edit_gds: M3 path from {points[0]} now ends at {points[-1]} instead of {last}")
    layout.write(args.wire)
    shape.path = db.Path(points[:-1] + [last], path.width, path.bgn_ext, path.end_ext, path.round)

    # Via on the first pin with room for its M1 pad and nothing on V1 or M2
    via = layout.cell(VIA12)
    if via is None:
        sys.exit(f"edit_gds: {args.gds} has no via {VIA12}")
    pad = via.bbox_per_layer(layout.find_layer(*M1))
    spot = None
    for instance in sorted(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))[:200]:
        spot = free_spot(layout, top, instance, pad)
        if spot:
            break
    if spot is None:
        sys.exit("edit_gds: found no free spot for a via on an M1 pin")
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(spot)))
    print(f"edit_gds: {VIA12} added at {spot} on {instance.cell.name}")
    layout.write(args.via)
    return 0


def free_spot(layout, top, instance, pad):
    """Point on an M1 shape of a cell that holds the via's M1 pad, with no
    V1 or M2 shape around it yet."""
    cell = instance.cell
    metal = db.Region(cell.shapes(layout.find_layer(*M1))).merged()
    for polygon in metal.each():
        box = polygon.bbox()
        if box.width() > box.height():
            continue
        for y in range(box.bottom, box.top, 18):
            for x in range(box.left, box.right, 18):
                if (db.Region(pad.moved(x, y)) - metal).is_empty():
                    spot = instance.trans * db.Point(x, y)
                    area = db.Region(pad.moved(spot.x, spot.y).enlarged(100, 100))
                    used = db.Region()
                    for number in (V1, M2):
                        index = layout.find_layer(*number)
                        used += db.Region(top.begin_shapes_rec_overlapping(index, area.bbox())) & area
                    if used.is_empty():
                        return spot
    return None


if __name__ == "__main__":
    sys.exit(main())
