# ============================================================================
# check_gds.py : released GDS against the abstract and the netlist
# ============================================================================
# Run in KLayout batch mode with -rd gds_file=, lef_file= and netlist_file=.

import collections
import os
import re
import sys

import pya

gds_file = os.path.abspath(gds_file)  # noqa: F821 (given by -rd)
lef_file = os.path.abspath(lef_file)  # noqa: F821
netlist_file = os.path.abspath(netlist_file)  # noqa: F821

# The kit has a LEF and a Liberty view of its SRAM macros but no layout, so
# they stay empty cells of their own name for the chip to fill.
MACROS_WITHOUT_LAYOUT = ("fakeram_256x128", "fakeregfile_128x64")

faults = []


def fail(message):
    print(f"check_gds: FAIL: {message}")
    sys.exit(1)


for path in (gds_file, lef_file, netlist_file):
    if not os.path.isfile(path):
        fail(f"input {path} missing")

# ----------------------------------------------------------------------------
# Outline of the abstract, instances of the netlist
# ----------------------------------------------------------------------------
with open(lef_file) as stream:
    lef_text = stream.read()
macro = re.search(r"^MACRO\s+(\S+)", lef_text, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
if not macro or not size:
    fail(f"{lef_file} has no MACRO with a SIZE")
design = macro.group(1)

masters = collections.Counter()
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
with open(netlist_file) as stream:
    for line in stream:
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] += 1
if not masters:
    fail(f"{netlist_file} has no cell instances")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != design:
    fail(f"top cells {[cell.name for cell in tops]}, expected {design} alone")
top = tops[0]

box = top.bbox().to_dtype(layout.dbu)
width, height = float(size.group(1)), float(size.group(2))
if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
    faults.append(f"layout spans {box}, the abstract 0,0;{width},{height}")

placed = collections.Counter()
for child in top.each_inst():
    placed[layout.cell(child.cell_index).name] += child.size()

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty())
for name in empty:
    if name not in MACROS_WITHOUT_LAYOUT:
        faults.append(f"cell {name} has no layout")
for name in MACROS_WITHOUT_LAYOUT:
    if placed[name] != masters[name]:
        faults.append(f"{placed[name]} instances of {name} in the layout, {masters[name]} in the netlist")

for name, count in sorted(masters.items()):
    if not layout.has_cell(name):
        faults.append(f"netlist master {name} is not in the layout")
    elif placed[name] != count:
        faults.append(f"{placed[name]} instances of {name} in the layout, {count} in the netlist")

for fault in faults[:20]:
    print(f"check_gds: {fault}")
if faults:
    fail(f"{len(faults)} faults")
print(f"check_gds: PASS: {design} of {width} x {height} um, {sum(masters.values())} instances of "
      f"{len(masters)} masters as in the netlist, "
      f"{', '.join(f'{placed[name]} {name}' for name in MACROS_WITHOUT_LAYOUT)} as empty cells")
