"""Wide TopMetal2 spacing of a GDS: the kit's rule TM2.bR, which the whole sign-off run does not report.

The kit's design rules ask 5.0 um of space beside a TopMetal2 line wider than 5.0 um, over a parallel
run of more than 50.0 um (TM2.bR). The kit's KLayout deck as installed finds no marker on two such lines
3 um apart, the case of make check-topmetal2-case, so this check stands in for that one rule.

It merges the drawn TopMetal2 shapes (134/0) of the whole top cell, takes every pair of facing edges
less than 5.0 um apart whose projection onto each other is longer than 50.0 um, and keeps a pair when
one of its two edges lies on a part of the layer wider than 5.0 um for more than 50.0 um. Each kept pair
is a marker, given by the centre of its box. A GDS without the top cell or without TopMetal2 shapes fails.

Usage: python check_topmetal2.py GDS --top CELL
Prints one PASS or FAIL line, markers after a FAIL, and exits 1 on a marker or on an input it cannot read.
"""
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
SHOWN = 10


def fail(message):
    print(f"FAIL TM2.bR: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{args.gds} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")

    def dbu(value_um):
        return int(round(value_um / layout.dbu))

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{args.top} holds no TopMetal2 shape")

    # Parts wider than WIDTH_UM survive an opening by half that width. The 10 nm growth puts the
    # edges that bound such a part inside it.
    half = dbu(WIDTH_UM / 2)
    wide = (metal.sized(-half).sized(half) & metal).sized(dbu(0.01))

    pairs = metal.space_check(dbu(SPACE_UM), False, db.Metrics.Projection, None, dbu(RUN_UM) + 1, None)
    markers = []
    for pair in pairs.each():
        beside_wide = max(db.Edges([edge]).inside_part(wide).length() for edge in (pair.first, pair.second))
        if beside_wide > dbu(RUN_UM):
            box = pair.bbox()
            markers.append((box.center().x * layout.dbu, box.center().y * layout.dbu,
                            pair.distance() * layout.dbu, max(pair.first.length(), pair.second.length()) * layout.dbu))

    checked = f"{metal.count()} merged TopMetal2 shapes of {args.top}, {len(pairs)} facing pairs under {SPACE_UM} um"
    if not markers:
        print(f"PASS TM2.bR: no marker ({checked})")
        return
    print(f"FAIL TM2.bR: {len(markers)} marker{'s' if len(markers) > 1 else ''}, space under {SPACE_UM} um beside a line wider than {WIDTH_UM} um "
          f"over a run of more than {RUN_UM} um ({checked})")
    for x, y, space, run in sorted(markers)[:SHOWN]:
        print(f"  marker at ({x:.2f}, {y:.2f}): space {space:.2f} um over {run:.2f} um")
    if len(markers) > SHOWN:
        print(f"  and {len(markers) - SHOWN} more")
    sys.exit(1)


if __name__ == "__main__":
    main()
