#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_metal_cases.py
# Small layouts for the metal spacing check (scripts/metal_space.py)
# ------------------------------------------------------------------------------
# Each case is a few rectangles on M2 (20/0) and M3 (30/0) at the flow's GDS
# database unit of 0.25 nm. Sizes are in nm.
#   good        wires side by side at 18 nm, line ends 31 nm apart
#   tip_side    a 90 by 34 nm M3 via pad 21 nm from a long M3 wire
#               (S.2 asks 25 nm; the flow's deck counts it under no rule)
#   tip_tip_12  two M2 line ends 12 nm apart on one track, below the
#               18 nm that no row of the table allows
#   no_m3       good without its M3 shapes

import os
import sys

import klayout.db as kdb

M2 = (20, 0)
M3 = (30, 0)

GOOD = [(M2, (0, 0, 1000, 18)), (M2, (0, 36, 1000, 54)), (M2, (1031, 0, 2000, 18)),
        (M3, (0, 100, 18, 1000)), (M3, (36, 100, 54, 1000))]
CASES = {
    "good": GOOD,
    "tip_side": GOOD + [(M3, (75, 500, 165, 534))],
    "tip_tip_12": [(M2, (0, 0, 1000, 18)), (M2, (0, 36, 1000, 54)), (M2, (1012, 0, 2000, 18)),
                   (M3, (0, 100, 18, 1000))],
    "no_m3": [shape for shape in GOOD if shape[0] == M2],
}


def write(path, rects):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")
    for (layer, datatype), (x0, y0, x1, y1) in rects:
        top.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    layout.write(path)


def main():
    build = sys.argv[1]
    os.makedirs(build, exist_ok=True)
    for name, rects in CASES.items():
        write(os.path.join(build, name + ".gds"), rects)
    print(f"make_metal_cases: {len(CASES)} layouts written to {build}")


if __name__ == "__main__":
    main()
