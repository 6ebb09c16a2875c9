# =============================================================================
# stream_gds.py    routed DEF merged with cell layouts into GDS
# =============================================================================

# Run by KLayout: klayout -zz -rd def_file=... -rd tech=... -rd lef="..." -rd gds="..."
#   -rd allow_empty=REGEX -rd top=NAME -rd output=FILE -r scripts/stream_gds.py

import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


lef_files = lef.split()
gds_files = gds.split()
empty_allowed = re.compile(allow_empty)

# =============================================================================
# Routed design
# =============================================================================

# The technology file's reader settings give the layer map. Its LEF paths are
# relative to the DEF's folder, so the LEF files are named here in full.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# =============================================================================
# Cell layouts
# =============================================================================

# The DEF reader draws each macro from its LEF abstract. Those cells are
# emptied and filled again from the kit's GDS, which merges by cell name.
macros = set()
for path in lef_files:
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macros.add(match.group(1))

used = set()
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.name in macros:
        cell.clear()
        used.add(cell.name)

for path in gds_files:
    layout.read(path)

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and not empty_allowed.fullmatch(name):
        missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# =============================================================================
# Output
# =============================================================================

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(top_cell.cell_index())
layout.write(output, save)

black_boxes = sorted(name for name in used if layout.cell(name).is_empty())
print(f"stream_gds: {output}, {len(used)} cell types, black boxes: {' '.join(black_boxes)}")
