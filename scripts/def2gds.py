# ============================================================================
# def2gds.py : final DEF and cell layouts merged into one GDS
# ============================================================================
# Run in KLayout batch mode with -rd def_file=, platform= and out_file=.

import glob
import os
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def_file = os.path.abspath(def_file)  # noqa: F821 (given by -rd)
platform = os.path.abspath(platform)  # noqa: F821
out_file = os.path.abspath(out_file)  # noqa: F821

technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_L_*.gds")) +
                      glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_SL_*.gds")))
for path in [def_file, technology_file] + lef_files + cell_layouts:
    if not os.path.isfile(path):
        print(f"def2gds: input {path} missing")
        sys.exit(1)

# ----------------------------------------------------------------------------
# Read the DEF with the platform's layer map
# ----------------------------------------------------------------------------
# Cells come in as empty shells named after their LEF masters, and the cell
# layouts fill them. The SRAM macros have no layout in the kit and stay as
# their shells, as in the platform's own flow.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_pin_names = True
lefdef.produce_net_names = False

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    print(f"def2gds: {len(top_cells)} top cells after reading the DEF")
    sys.exit(1)
top = top_cells[0]

for path in cell_layouts:
    layout.read(path)

# ----------------------------------------------------------------------------
# Cells without layout
# ----------------------------------------------------------------------------
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    empty.append(cell.name)
unexpected = [name for name in empty if not name.startswith(("fakeram", "fakeregfile"))]
print(f"def2gds: {len(empty)} cells without layout: {' '.join(sorted(empty))}")
if unexpected:
    print(f"def2gds: standard cells without layout: {' '.join(sorted(unexpected))}")
    sys.exit(1)

# stray top cells from the cell libraries go
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print(f"def2gds: wrote {out_file}, top cell {top.name}, {layout.cells()} cells")
