#!/usr/bin/env python3
"""Write the GDS cases of the recommended DRC check into a folder (run with a Python that has klayout).

tm2_space_3um.gds: two TopMetal2 lines 15 um wide and 100 um long, 3 um apart, as the core rings of an
earlier floorplan were (TM2.bR wants 5 um). tm2_space_5um.gds: the same lines 5 um apart.
tm2_space_narrow.gds: a 15 um line and a 4 um line, 3 um apart over 100 um, the case that the kit's own
TM2.bR reports.
"""

import sys
from pathlib import Path

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def write(path, gap_um, second_um=15.0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("coastline_chip")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(kdb.DBox(0, 0, 100, 15))
    top.shapes(layer).insert(kdb.DBox(0, 15 + gap_um, 100, 15 + gap_um + second_um))
    layout.write(str(path))


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
write(out / "tm2_space_3um.gds", 3.0)
write(out / "tm2_space_5um.gds", 5.0)
write(out / "tm2_space_narrow.gds", 3.0, 4.0)
