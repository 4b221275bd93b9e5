#!/usr/bin/env python3
"""Writes a GDS of two parallel TopMetal2 lines, a case for the recommended DRC check.

    tm2_lines.py OUT.gds SPACE_UM [SECOND_WIDTH_UM]

The first line is 6.0 um wide, as the top's chip-grid straps, and the second
SECOND_WIDTH_UM (default 6.0); both are 100.0 um long and SPACE_UM apart, in a
cell named tm2_lines. The kit's rule TM2.bR asks 5.0 um beside a line wider than
5.0 um over a parallel run of more than 50.0 um, so a space of 4.0 breaks it,
whatever the second line's width, and 5.0 does not.
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDTH = 6.0
RUN = 100.0


def main():
    out, space = sys.argv[1], float(sys.argv[2])
    second = float(sys.argv[3]) if len(sys.argv) > 3 else WIDTH
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_lines")
    layer = layout.layer(*TOPMETAL2)
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, RUN, WIDTH))
    cell.shapes(layer).insert(db.DBox(0.0, WIDTH + space, RUN, WIDTH + space + second))
    layout.write(out)


if __name__ == "__main__":
    main()
