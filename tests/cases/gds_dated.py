#!/usr/bin/env python3
# ============================================================================
# gds_dated.py : a small top stream stamped with the writing time
# ============================================================================
"""Writes gds_dated.gds beside this script: two copies of gds_block.gds
under a top cell, with the time of writing in every header, to see the GDS
check fail on a date. Usage: gds_dated.py"""

from pathlib import Path

import klayout.db as db

folder = Path(__file__).resolve().parent

layout = db.Layout()
layout.read(str(folder / "gds_block.gds"))
block = layout.cell("gds_block")
top = layout.create_cell("gds_dated")
for x in (0, 1000):
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(x, 0)))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = True
layout.write(str(folder / "gds_dated.gds"), options)
print(f"{folder / 'gds_dated.gds'}: {layout.cells()} cells, top gds_dated")
