# ----------------------------------------------------------------------------
# gds.py  final DEF streamed to GDS with the kit's cells
# ----------------------------------------------------------------------------

# klayout -zz -rd def_file= -rd out= -rd top= -rd tech= -rd lefs= -rd gds_files= -rd allow_empty= -r flow/gds.py

import re
import sys

import pya

# The kit's technology file names its LEFs relative to the DEF's folder, and
# a DEF read from anywhere else would lose every via without an error. The
# LEFs are therefore passed here by absolute path.
technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()  # noqa: F821

# ----------------------------------------------------------------------------
# DEF with cell outlines
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    print(f"gds: no cell {top} in {def_file}", file=sys.stderr)  # noqa: F821
    sys.exit(1)

# The DEF reader fills each cell with its LEF view. Those are cleared so
# that the kit's GDS replaces them, and only vias and fill stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():  # noqa: F821
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone, with checks
# ----------------------------------------------------------------------------

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)  # noqa: F821

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
for cell in streamed.each_cell():
    if cell.is_empty():
        if empty_allowed is not None and empty_allowed.match(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

streamed.write(out)  # noqa: F821
print(f"gds: {sum(1 for _ in streamed.each_cell())} cells, wrote {out}")  # noqa: F821
sys.exit(1 if errors else 0)
