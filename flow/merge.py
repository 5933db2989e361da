# Hardened blocks' GDS merged into a streamed level, in place of their empty cells
#
# klayout -zz -r flow/merge.py -rd source=LEVEL.gds -rd blocks="BLOCK.gds ..." -rd out=FILE.gds

import sys

import pya


def stop(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{source} has {len(tops)} top cells")
design = tops[0].name

# A block's GDS brings its own copies of the kit's cells and of the vias. Each replaces the cell of
# that name, so it must be the same drawing: its extent and shape count are compared.
def drawn(cell):
    return (cell.bbox().to_s(), sum(cell.shapes(layer).size() for layer in layout.layer_indexes()))


before = {cell.name: drawn(cell) for cell in layout.each_cell() if not cell.is_empty()}
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
merged = []
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        stop(f"{path} has a database unit of {block.dbu}, the level {layout.dbu}")
    block_tops = [cell.name for cell in block.top_cells()]
    if len(block_tops) != 1:
        stop(f"{path} has {len(block_tops)} top cells")
    name = block_tops[0]
    cell = layout.cell(name)
    if cell is None or not cell.is_empty():
        stop(f"{design} has no empty cell {name} for {path}")
    layout.read(path, options)
    merged.append(name)

changed = [name for name, shape in before.items()
           if layout.cell(name) is None or drawn(layout.cell(name)) != shape]
if changed:
    stop(f"the blocks draw these cells otherwise: {', '.join(sorted(changed))}")
empty = [name for name in merged if layout.cell(name).is_empty()]
if empty:
    stop(f"still empty: {', '.join(empty)}")
if [cell.name for cell in layout.top_cells()] != [design]:
    stop(f"the merge left top cells {', '.join(cell.name for cell in layout.top_cells())}")

layout.write(out)
print(f"merge: wrote {out}, {', '.join(merged)} merged into {design}, {sum(1 for _ in layout.each_cell())} cells")
