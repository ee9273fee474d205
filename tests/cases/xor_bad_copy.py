# Bad copy of a GDS for check-xor-case: one standard cell moved by a site, or one Activ shape added

import sys

import klayout.db as db

source, target, kind = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell("sdu_chip")
site = round(0.48 / layout.dbu)

if kind == "moved":
    # The first inverter of the top cell moves one site to the right
    for instance in top.each_inst():
        if instance.cell.name == "sg13g2_inv_1":
            box = instance.bbox()
            instance.transform(db.Trans(db.Vector(site, 0)))
            print(f"moved sg13g2_inv_1 at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) by one site")
            break
    else:
        sys.exit(f"{source} has no sg13g2_inv_1")
elif kind == "activ":
    # A 2 um square of Activ where none lies, searched from the die's centre along a row
    activ = layout.layer(1, 0)
    size = round(2.0 / layout.dbu)
    centre = top.bbox().center()
    for step in range(1000):
        box = db.Box(centre.x + step * size, centre.y, centre.x + (step + 1) * size, centre.y + size)
        if db.Region(top.begin_shapes_rec_overlapping(activ, box.enlarged(size, size))).is_empty():
            top.shapes(activ).insert(box)
            print(f"added Activ at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})")
            break
    else:
        sys.exit("no free place for an Activ square")
else:
    sys.exit(f"unknown case {kind}")

layout.write(target)
