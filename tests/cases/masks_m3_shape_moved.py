# ============================================================================
# masks_m3_shape_moved.py    top GDS with one M3 shape moved
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

# One database unit (0.25 nm) is the smallest move that the layout can hold
metal3 = layout.find_layer(30, 0)
if metal3 is None or top.shapes(metal3).is_empty():
    sys.exit(f"{sys.argv[1]}: the top cell has no M3 (30/0) shape to move")
shape = next(iter(top.shapes(metal3).each()))
print(f"moving M3 {shape} in {top.name} by 1 database unit in x")
shape.transform(db.Trans(db.Vector(1, 0)))

layout.write(sys.argv[2])
