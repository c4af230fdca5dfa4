#!/usr/bin/env python3
# Bad layout for the keep-out check

# Usage: make_keepout_bad.py OUT.gds X0 Y0 X1 Y1
# Writes a die with one Metal2 rectangle inside the keep-out box, a TopMetal2
# strap across it, which is allowed, and Metal1 outside it.
import sys

import klayout.db as db

out = sys.argv[1]
x0, y0, x1, y1 = (float(value) for value in sys.argv[2:6])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("keepout_bad")
metal1 = layout.layer(8, 0)
metal2 = layout.layer(10, 0)
top_metal2 = layout.layer(134, 0)

# Draw the die outline in Metal1 and TopMetal2 around the box
top.shapes(metal1).insert(db.DBox(0.0, 0.0, x0 - 10.0, y1))
top.shapes(top_metal2).insert(db.DBox(0.0, y0 + 100.0, x1, y0 + 110.0))
top.shapes(top_metal2).insert(db.DBox(0.0, y1 + 100.0, x1, y1 + 1000.0))

# Put one Metal2 wire inside the box
top.shapes(metal2).insert(db.DBox(x0 + 200.0, y0 + 300.0, x0 + 260.0, y0 + 302.0))

layout.write(out)
print(f"Keep-out bad case: {out}, one Metal2 rectangle at ({x0 + 200.0:.2f}, {y0 + 300.0:.2f})")
