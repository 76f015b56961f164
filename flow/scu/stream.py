# =============================================================================
# stream.py - scu GDS from the routed DEF and the cell layouts
# =============================================================================

import os
import re
import sys
import pya

# -----------------------------------------------------------------------------
# Routed DEF
# -----------------------------------------------------------------------------

# LEF and map paths are given in full, so that the DEF keeps its vias
# wherever it is read from.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.map_file = os.environ["LAYER_MAP"]
options.lefdef_config.lef_files = os.environ["STREAM_LEFS"].split()

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)
top = layout.cell(os.environ["DESIGN"])

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# The LEF views are cleared and the masters' own layouts read in their place.
# Each cleared cell is marked as a ghost, so that the first library holding
# it fills it and later copies are skipped: the partition's GDS carries the
# standard cells again, and adding them doubled their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in os.environ["STREAM_GDS"].split():
    layout.read(path, library_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

# A master without a layout stops the stream, unless it matches a pattern of
# STREAM_EMPTY: the SRAMs' empty bit-cell frames, and the partition until its
# routed GDS exists.
allowed = os.environ.get("STREAM_EMPTY", "").split()
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top.name:
        if any(re.fullmatch(pattern, cell.name) for pattern in allowed):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(1)

result.write(os.environ["GDS_OUT"])
print(f"stream: wrote {os.environ['GDS_OUT']}")
