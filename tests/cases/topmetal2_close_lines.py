"""Writes the bad input of make check-topmetal2-case: a GDS whose top cell holds two TopMetal2 lines
20 um wide and 200 um long, 3 um apart, as the core ring's two rings stood before they were set 5 um
apart. The kit's rule TM2.bR asks 5 um beside a line wider than 5 um over a run of more than 50 um.

Usage: python topmetal2_close_lines.py OUT.gds TOPCELL
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def main(out, top):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    layer = layout.layer(*TOPMETAL2)
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, 200.0, 20.0))
    cell.shapes(layer).insert(db.DBox(0.0, 23.0, 200.0, 43.0))
    layout.write(out)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
