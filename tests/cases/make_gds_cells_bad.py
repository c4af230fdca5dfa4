#!/usr/bin/env python3
# Bad layout for the merged-cells check

# Usage: make_gds_cells_bad.py OUT.gds
# Writes a top biya_adsb that places four beam_quad cells and two SRAM cells.
# The SRAM cell holds active area, but beam_quad is an abstract: its outline,
# one pin and one blockage, with no active area.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
activ = layout.layer(1, 0)
metal2 = layout.layer(10, 0)
top_metal1 = layout.layer(126, 0)

# Draw the abstract and the SRAM
partition = layout.create_cell("beam_quad")
partition.shapes(top_metal1).insert(db.DBox(0.0, 0.0, 1348.8, 2.0))
partition.shapes(metal2).insert(db.DBox(1200.0, 0.0, 1200.2, 1.0))
sram = layout.create_cell("RM_IHPSG13_1P_256x64_c2_bm_bist")
sram.shapes(activ).insert(db.DBox(1.0, 1.0, 5.0, 5.0))

# Place them in the top
top = layout.create_cell("biya_adsb")
for x, y in ((100.0, 100.0), (1500.0, 100.0), (100.0, 1600.0), (1500.0, 1600.0)):
    top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(x, y)))
for x in (3000.0, 3300.0):
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(x, 1500.0)))

layout.write(sys.argv[1])
print(f"GDS cells bad case: {sys.argv[1]}, beam_quad without active area")
