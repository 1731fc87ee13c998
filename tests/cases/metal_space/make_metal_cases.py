#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_metal_cases.py
# Small layouts for the metal spacing check (scripts/metal_space.py)
# ------------------------------------------------------------------------------
# Each case is a few rectangles on M2 (20/0), V2 (25/0), M3 (30/0) and V3
# (35/0) at the flow's GDS database unit of 0.25 nm. Sizes are in nm.
#   good            wires side by side at 18 nm, line ends 31 nm apart
#   tip_side        a 90 by 34 nm M3 pad without cuts 21 nm from a long M3
#                   wire (S.2 asks 25 nm and the pad is not of the stock
#                   class; the flow's deck counts it under no rule)
#   tip_tip_12      two M2 line ends 12 nm apart on one track, below the
#                   18 nm that no row of the table allows
#   no_m3           good without its M3 shapes
#   stock_via_pad   the pad of tip_side over a V2 cut and under a V3 cut,
#                   as a supply via stack's pad, of the stock class
#   via_pad_17      the same pad 17 nm from the wire
#   line_end_side   an 18 nm wide M3 line end 21 nm from the wire's side

import os
import sys

import klayout.db as kdb

M2 = (20, 0)
V2 = (25, 0)
M3 = (30, 0)
V3 = (35, 0)

GOOD = [(M2, (0, 0, 1000, 18)), (M2, (0, 36, 1000, 54)), (M2, (1031, 0, 2000, 18)),
        (M3, (0, 100, 18, 1000)), (M3, (36, 100, 54, 1000))]


def via_pad(left):
    return [(M3, (left, 500, left + 90, 534)), (V2, (left + 36, 508, left + 54, 526)),
            (V3, (left + 10, 505, left + 28, 529))]


CASES = {
    "good": GOOD,
    "tip_side": GOOD + [(M3, (75, 500, 165, 534))],
    "tip_tip_12": [(M2, (0, 0, 1000, 18)), (M2, (0, 36, 1000, 54)), (M2, (1012, 0, 2000, 18)),
                   (M3, (0, 100, 18, 1000))],
    "no_m3": [shape for shape in GOOD if shape[0] == M2],
    "stock_via_pad": GOOD + via_pad(75),
    "via_pad_17": GOOD + via_pad(71),
    "line_end_side": GOOD + [(M3, (75, 500, 400, 518))],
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
