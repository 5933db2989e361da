# GDS of a routed level: its DEF streamed by the kit's layer map, with the kit's cells merged in
#
# klayout -zz -r flow/stream.py -rd top=NAME -rd source=FILE.def -rd out=FILE.gds
#     -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd empty=REGEX

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


# KLayout ends with status 0 on sys.exit with a message, so the message is printed apart.
def stop(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


# layer map
# The kit's .lyt names its LEF relative to the DEF's folder, so a DEF streamed from elsewhere
# would lose its vias without an error. Every LEF is given by its full path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
design = layout.cell(top)
if design is None:
    stop(f"{top} is not in the DEF")

# cells
# What the DEF reader made of each cell from its LEF is cleared, and the kit's drawn cells take
# its place. Vias stay as the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Macros that the kit ships without a drawing stay empty, as black boxes. Any other empty cell
# would be a cell that lost its drawing, and stops the stream.
allowed = re.compile(empty) if empty else None
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.cell_index() != design.cell_index())
boxes = [name for name in missing if allowed and allowed.fullmatch(name)]
lost = [name for name in missing if name not in boxes]
if lost:
    stop(f"no drawing for {', '.join(lost)}")
if boxes:
    print(f"stream: left empty as black boxes: {', '.join(boxes)}")

layout.write(out)
print(f"stream: wrote {out}, {sum(1 for _ in layout.each_cell())} cells")
