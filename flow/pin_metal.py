#!/usr/bin/env python3
"""Draw a level's pin shapes in metal"""

# The routed slice draws its clock pins in metal only under its own via, so
# the unit's clock via lands on pin shape alone. Each pin shape of the slice
# cell is drawn on its metal layer as well, which adds no new net.

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
METAL_LAYERS = range(10, 100, 10)


def main():
    parser = argparse.ArgumentParser(description="Draw the pin shapes of a cell in metal.")
    parser.add_argument("gds", help="GDS file, changed in place")
    parser.add_argument("--cell", default="sxu_slice")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        print("FAIL %s has no cell %s" % (args.gds, args.cell))
        return 1

    added = 0
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        metal = layout.layer(number, DRAWING_DATATYPE)
        for shape in cell.shapes(pins).each():
            pin = db.Region(shape.bbox())
            drawn = db.Region(cell.begin_shapes_rec_touching(metal, shape.bbox()))
            if not (pin - drawn).is_empty():
                cell.shapes(metal).insert(shape.bbox())
                added += 1
                print("layer %d: pin shape %s drawn" % (number, shape.bbox().to_dtype(layout.dbu)))
    layout.write(args.gds)
    print("%s: %d pin shapes of %s drawn in metal" % (args.gds, added, args.cell))
    return 0


if __name__ == "__main__":
    sys.exit(main())
