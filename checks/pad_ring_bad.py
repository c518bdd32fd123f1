"""A bad input for the pad ring DRC: a copy of a chip GDS with one more TopVia2 cut.

Usage: python3 checks/pad_ring_bad.py CHIP.gds BAD.gds

The cut is the first TopVia2 cut of the first sg13g2_IOPadVdd pad cell in the chip, moved 0.5 um
along x and drawn in the top cell, so that it overlaps the cell's own cut (TV2.a, TV2.b). The
script prints "added at X,Y" with the cut's centre in um.
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    topvia2 = layout.find_layer(133, 0)
    if topvia2 is None:
        print("FAIL  the GDS has no TopVia2 layer")
        return 1
    for instance in top.each_inst():
        if instance.cell.name != "sg13g2_IOPadVdd":
            continue
        shapes = instance.cell.begin_shapes_rec(topvia2)
        if shapes.at_end():
            continue
        cut = shapes.shape().bbox().transformed(shapes.trans())
        cut = cut.transformed(instance.trans).moved(round(0.5 / layout.dbu), 0)
        top.shapes(topvia2).insert(cut)
        layout.write(sys.argv[2])
        centre = cut.center()
        print(f"added at {centre.x * layout.dbu:.3f},{centre.y * layout.dbu:.3f}")
        return 0
    print("FAIL  no sg13g2_IOPadVdd cell with TopVia2 in the GDS")
    return 1


if __name__ == "__main__":
    sys.exit(main())
