# ============================================================================
# stream_gds.py
# GDS of a routed DEF with its cells and hardened blocks
# ============================================================================

# Run as: klayout -zz -r stream_gds.py -rd def_file=D -rd gds_file=G
#   -rd tech_file=LYT -rd lef_files="L ..." -rd cell_gds="G ..."
#   [-rd block_gds="G ..."] -rd allow_empty=REGEX

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Reader set up from the platform's technology
# ----------------------------------------------------------------------------

# The layer map and the LEF/DEF options come from the platform's .lyt. Its
# own LEF paths count from the DEF's folder, so the LEFs are named here with
# full paths, or the signal vias would be lost without an error.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.paths_relative_to_cwd = True

# ----------------------------------------------------------------------------
# Design and cells
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: {top.name} read from {def_file}")

# Cells placed by their LEF FOREIGN name are empty until the libraries'
# layouts are merged in by name.
for path in cell_gds.split():
    layout.read(path)

# A block's GDS replaces the abstract of pins and outline that the DEF
# reader drew from its LEF. The cells that it shares with the level above
# are the same library layouts, so replacing them changes nothing.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in globals().get("block_gds", "").split():
    layout.read(path, block_options)
    print(f"stream: block layout {path}")

used = set(top.called_cells())
used.add(top.cell_index())
empty = []
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)

allowed = re.compile(allow_empty)
missing = sorted(name for name in empty if not allowed.fullmatch(name))
kept_empty = sorted(name for name in empty if allowed.fullmatch(name))
if kept_empty:
    print(f"stream: cells without a layout, as allowed: {' '.join(kept_empty)}")
if missing:
    print(f"stream: cells without a layout: {' '.join(missing)}", file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"stream: wrote {gds_file} with {len(used)} cells")
