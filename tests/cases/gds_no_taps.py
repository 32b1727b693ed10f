import sys

import klayout.db as kdb

# A copy of the layout without the tap cells that lie wholly inside a given box, in um. The devices more
# than 30 um inside the box, or from its edges that face other taps, are then left without a tap.
gds_path, left, bottom, right, top, out_path = sys.argv[1], *map(float, sys.argv[2:6]), sys.argv[6]
TAP_PREFIX = "TAPCELL"

layout = kdb.Layout()
layout.read(gds_path)
cell = layout.top_cells()[0]
box = kdb.DBox(left, bottom, right, top)

removed = 0
kept = 0
for instance in list(cell.each_inst()):
    if not instance.cell.name.startswith(TAP_PREFIX):
        continue
    if box.contains(instance.dbbox().p1) and box.contains(instance.dbbox().p2):
        instance.delete()
        removed += 1
    else:
        kept += 1
if not removed:
    sys.exit(f"gds_no_taps: no tap cell inside ({left}, {bottom}) to ({right}, {top}) um")

layout.write(out_path)
print(f"gds_no_taps: {removed} tap cells removed inside ({left:g}, {bottom:g}) to ({right:g}, {top:g}) um, "
      f"{kept} kept, into {out_path}")
