# ----------------------------------------------------------------------------
# merge_gds.py  Routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db


def fail(text):
    print(f"merge_gds: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reader set-up
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, so a DEF read
# from elsewhere would lose its vias with only a warning: name them here.
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cells take their drawn layout from the cell libraries, never from the LEF.
config.macro_layout_files = cell_gds.split()
config.macro_resolution_mode = 2

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

allowed = re.compile(allow_empty)
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, among them {', '.join(sorted(empty)[:10])}")

if top_cell.bbox().empty():
    fail(f"{top} is empty")

layout.write(gds_out)
print(f"merge_gds: wrote {gds_out}, {len(list(top_cell.each_child_cell()))} cells, "
      f"{top_cell.dbbox().width():.2f} x {top_cell.dbbox().height():.2f} um")
