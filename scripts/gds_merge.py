# Streams the final DEF to GDS with the cells' own layouts. Run as
#   klayout -zz -r scripts/gds_merge.py -rd def=D -rd out=G -rd lefs="A B" -rd gds="X Y" -rd lyt=T -rd empty=REGEX
# Cells without a layout (the fakeram abstracts) are left empty where their names match
# 'empty'; any other cell without a layout stops the merge. Their LEF views would leave each
# unused pin as a lone 24 nm square, under the width rule. The DEF's vias come with their
# own shapes.
import re
import sys

import pya

def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
allow_empty = re.compile(empty)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts replace the abstracts of the same name
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
library = pya.Layout()
for path in gds_files:
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

missing = []
for name in sorted(abstracts):
    if name.startswith("VIA_"):
        continue
    if name in library_cells:
        target = layout.cell(name)
        target.clear()
        target.copy_tree(library_cells[name])
    elif allow_empty.match(name):
        layout.cell(name).clear()
    else:
        missing.append(name)
if missing:
    print("gds_merge: no layout for " + " ".join(missing[:20]))
    sys.exit(1)

layout.write(out)
print("gds_merge: wrote %s with %d cells under %s" % (out, len(abstracts), top.name))
