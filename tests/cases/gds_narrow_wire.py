import sys

import klayout.db as kdb

# A copy of the layout with one M2 wire of 10 nm by 1 um in the middle of a given box, where the kit asks
# for 18 nm. Over a memory, which blocks M1 to M4, it touches no other metal.
gds_path, left, bottom, right, top, out_path = sys.argv[1], *map(float, sys.argv[2:6]), sys.argv[6]
M2 = (20, 0)

layout = kdb.Layout()
layout.read(gds_path)
cell = layout.top_cells()[0]
x = (left + right) / 2
y = (bottom + top) / 2
cell.shapes(layout.layer(*M2)).insert(kdb.DBox(x - 0.005, y - 0.5, x + 0.005, y + 0.5))
layout.write(out_path)
