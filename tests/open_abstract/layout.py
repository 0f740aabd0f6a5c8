import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("castlebar_lpm")
tile = layout.create_cell("lpm_tile")
layers = {"M6": layout.layer(60, 0), "M7": layout.layer(70, 0)}

# the tile's own strap, and with a third argument a tile wire in its band
tile.shapes(layers["M6"]).insert(db.Box(0, 2000, 40000, 3152))
if len(sys.argv) > 3:
    tile.shapes(layers["M6"]).insert(db.Box(4000, 9600, 12000, 9728))

for line in open(sys.argv[1]):
    fields = line.split()
    if fields and fields[0] == "tile":
        x, y = int(fields[4]), int(fields[5])
        top.insert(db.CellInstArray(tile.cell_index(), db.Trans(x * 4, y * 4)))
    if fields and fields[0] in ("signal", "supply"):
        top.shapes(layers[fields[2]]).insert(db.Box(*(int(value) * 4 for value in fields[3:7])))
layout.write(sys.argv[2])
