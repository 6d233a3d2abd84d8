import sys

import klayout.db as db

# Bad input for the mask XOR: the changed GDS with one 2 um met5 box added
# where the layout has no met5, so that the box shows in full.
layout = db.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds_extra_met5: {in_gds} has no cell {top}")
    sys.exit(1)

met5 = layout.layer(72, 20)
side = round(2.0 / layout.dbu)
step = round(5.0 / layout.dbu)
core = top_cell.bbox()
y = core.center().y
for x in range(core.left + 10 * step, core.right - 10 * step, step):
    box = db.Box(x, y, x + side, y + side)
    if db.Region(top_cell.begin_shapes_rec_touching(met5, box)).is_empty():
        break
else:
    print(f"gds_extra_met5: no free 2 um square on met5 along y = {y * layout.dbu} um")
    sys.exit(1)

top_cell.shapes(met5).insert(box)
options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_gds, options)
print(f"gds_extra_met5: added met5 box {box.to_dtype(layout.dbu)} in {out_gds}")
