# ---------------------------------------------------------------------------
# stream_gds.py
# Routed DEF and cell layouts merged into one GDS
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r flow/stream_gds.py -rd design=... -rd out=... -rd top=...
#   -rd tech=PLATFORM.lyt -rd lefs="A.lef B.lef" -rd gds="C.gds D.gds"
#   -rd empty="fakeregfile_.*"

import os
import re
import sys

import pya

lef_files = [os.path.abspath(name) for name in lefs.split()]
gds_files = gds.split()
allowed_empty = re.compile(empty) if empty else None

# ---- Layer map and reader options -----------------------------------------

# The platform's technology gives the DEF layer map. The reader finds LEF
# files from the DEF's folder, so they are named here by full path.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

# ---- Routed design --------------------------------------------------------

layout = pya.Layout()
layout.read(design, options)
if not layout.has_cell(top):
    sys.exit(f"stream_gds: {design} holds no cell {top}")

# ---- Cell layouts ---------------------------------------------------------

# Cells placed by the DEF stand empty until a GDS fills them. A later file
# that holds a cell again, such as the standard cells inside a partition's
# GDS, leaves the first copy in place.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds_file in gds_files:
    layout.read(gds_file, merge)

# ---- Checks ---------------------------------------------------------------

top_cell = layout.cell(top)
for other in list(layout.top_cells()):
    if other.cell_index() != top_cell.cell_index():
        other.prune_cell()

missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if allowed_empty is None or not allowed_empty.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# ---- Output ---------------------------------------------------------------

# Without timestamps, the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"stream_gds: wrote {out}, {len(list(top_cell.called_cells()))} cells under {top}")
