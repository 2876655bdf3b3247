# Run by KLayout: klayout -zz -r flow/merge_gds.py -rd tech=LYT -rd def=DEF -rd lefs="..."
#   -rd cells="..." -rd allow_empty=REGEX -rd out=GDS
import re
import sys

import pya

# TECHNOLOGY
# The platform's layer map and DEF reader settings, with the LEF files named here, so that
# the result does not depend on where the DEF lies.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# CELL LIBRARIES
# The standard cells come from the kit's GDS, copied unchanged and placed as instances.
libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# CHECKS
# Every instantiated cell must have a layout, except the macros that have none in the
# platform, which stay as empty cells.
empty_allowed = re.compile(allow_empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0 and not empty_allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

layout.write(out)
print(f"merge_gds: wrote {out}, top cell {top.name}, {layout.cells()} cells")
