#!/usr/bin/env python3

import sys

import klayout.db as db

source, target, layer = sys.argv[1], sys.argv[2], sys.argv[3]
number, datatype = (int(value) for value in layer.split("/"))
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.layer(number, datatype)

# One square micron where the layer has no shape, so that the copy's mask must differ
side = int(round(1.0 / layout.dbu))
outline = top.bbox()
for y in range(outline.bottom + side, outline.top - 2 * side, 5 * side):
    for x in range(outline.left + side, outline.right - 2 * side, 5 * side):
        square = db.Box(x, y, x + side, y + side)
        if db.RecursiveShapeIterator(layout, top, index, square, False).at_end():
            top.shapes(index).insert(square)
            layout.write(target)
            print("added %s on %s to %s" % (square.to_dtype(layout.dbu), layer, target))
            sys.exit(0)
print("no free square on %s in %s" % (layer, source))
sys.exit(1)
