#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_space.py
# Spacing of M2 and M3 (M1 on request) by the kit's whole table, over the whole layout
# ------------------------------------------------------------------------------
#
# The ASAP7 design rule manual (Table 3.12.1, M1-M3 design rules, which holds
# for M2 and M3 as for M1) sets the spacing of two facing edges by their
# lengths:
#
#   S.1  side to side, both edges longer than 36 nm               18 nm
#   S.2  tip to side, one edge 36 nm or shorter, the other longer 25 nm
#   S.3  tip to tip, both edges 24 to 36 nm                        27 nm
#   S.4  tip to tip, both edges shorter than 24 nm                 31 nm
#   S.5  tip to tip, one edge 24 to 36 nm, the other shorter       31 nm
#   S.6  corner to corner                                          20 nm
#
# The flow's KLayout deck, which sign-off runs on part of a large die, drops
# every gap that touches an edge of 36 nm or less from S.1, and every gap
# that touches an edge over 36 nm from S.2 to S.5, so a gap at a short edge
# is measured by none of them. This check measures each rule on the whole
# layout: edges are the merged metal's, classed by their whole length, and
# a gap is the distance between two facing edges whose projections overlap
# (S.1 to S.5), or between two corners whose edges do not overlap (S.6).
#
# Every marker is listed with its place and class. A gap below 18 nm fails,
# and so does every marker outside the classes that a stock block shows
# (STOCK_CLASSES), since the design may have no class of error beyond a
# stock block's. The one stock class is M3.S.2 at 21 nm or more from the
# short side of a 90 by 34 nm M3 rectangle that covers a V2 and a V3 cut,
# the pad of each supply via stack in the platform's power grid. The pad's
# net is not read.
#
# M2 and M3 are measured by default. M1 is drawn only by the kit's cells and
# the grid's M1 rails over them (no signal net is routed on M1), and the
# kit's own cell layouts break the table's tip rules, so M1 is measured only
# when --layers names it, and its figure is not judged in the flow.
#
# A missing file, an unreadable layout, a layer without shapes or a run that
# does not end is a failure.

import argparse
import os
import sys
import time

# GDS layer of each metal and cut, as the flow's layer map and KLayout deck give them
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
CUTS = {"V2": (25, 0), "V3": (35, 0)}

# Edge classes by whole length in nm: tip (< 24), mid (24 to 36), long (> 36)
RULES = [
    # name, first class, second class, minimum gap in nm
    ("S.1", "long", "long", 18),
    ("S.2", "short", "long", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "tip", "tip", 31),
    ("S.5", "mid", "tip", 31),
]
CORNER_RULE = ("S.6", 20)
# No two facing edges may come closer than this, whatever their lengths
FLOOR_NM = 18

# Marker classes that the installed flow's ASAP7 example block gcd, built
# unchanged with the platform's power grid, shows under this script.
# A marker is of a class when its rule matches, its short edge is a short
# side of a merged metal rectangle of exactly this width (x) and height (y)
# that covers a shape of each cut layer, and its gap is no less than the least gap.
STOCK_CLASSES = [
    # name, layer, rule, width nm, height nm, cuts, least gap nm
    ("supply_via_pad", "M3", "S.2", 90, 34, ("V2", "V3"), 21),
]
STOCK_NAMES = {stock_class[0] for stock_class in STOCK_CLASSES}
BELOW_FLOOR = f"below_{FLOOR_NM}nm"

LISTED = 20


def fail(message):
    print(f"metal_space: {message}")
    print("METAL SPACE FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="layout to measure")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--layers", default="M2,M3", help="metals to measure, of " + ",".join(LAYERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", required=True, help="folder for the list of markers")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout Python module is not installed")

    if not os.path.isfile(args.gds):
        fail(f"layout {args.gds} is missing")
    layers = [name.strip() for name in args.layers.split(",") if name.strip()]
    for name in layers:
        if name not in LAYERS:
            fail(f"unknown layer {name}; this check knows {', '.join(LAYERS)}")
    if not layers:
        fail("no layer to measure")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # KLayout raises its own RuntimeError types
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    dbu_nm = layout.dbu * 1000.0

    def to_dbu(nm):
        value = nm / dbu_nm
        if abs(value - round(value)) > 1e-6:
            fail(f"{nm} nm is not a whole number of database units ({dbu_nm} nm)")
        return int(round(value))

    os.makedirs(args.build, exist_ok=True)
    report = os.path.join(args.build, "markers.tsv")
    print(f"metal_space: {args.gds}, top cell {top.name}, database unit {dbu_nm:g} nm, "
          f"layers {', '.join(layers)}, {args.threads} threads")

    for class_name, layer, rule, width, height, cuts, least in STOCK_CLASSES:
        if layer in layers:
            print(f"metal_space: stock class {class_name}: {layer}.{rule} at {least} nm or more from "
                  f"the short side of a {width} by {height} nm {layer} pad that covers "
                  f"{' and '.join(cuts)} cuts")

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    total = 0
    stock_total = 0
    failed = 0
    rows = []
    started = time.time()
    for name in layers:
        gds_layer, gds_type = LAYERS[name]
        index = layout.find_layer(gds_layer, gds_type)
        if index is None:
            fail(f"{name} ({gds_layer}/{gds_type}) is not in {args.gds}")
        metal = kdb.Region(top.begin_shapes_rec(index), store)
        if metal.is_empty():
            fail(f"{name} ({gds_layer}/{gds_type}) has no shapes under {top.name}")
        edges = metal.edges()
        tip_max = to_dbu(24)
        long_min = to_dbu(36) + 1
        classes = {
            "tip": edges.with_length(0, tip_max, False),
            "mid": edges.with_length(tip_max, long_min, False),
            "long": edges.with_length(long_min, None, False),
        }
        classes["short"] = classes["tip"] + classes["mid"]

        # Short sides of the stock pads
        stock = []
        for class_name, layer, rule, width, height, cuts, least in STOCK_CLASSES:
            if layer != name:
                continue
            pads = metal.rectangles().with_bbox_width(to_dbu(width), False)
            pads = pads.with_bbox_height(to_dbu(height), False)
            for cut in cuts:
                cut_index = layout.find_layer(*CUTS[cut])
                if cut_index is None:
                    print(f"metal_space: {cut} ({CUTS[cut][0]}/{CUTS[cut][1]}) is not in {args.gds}, "
                          f"so no marker is of class {class_name}")
                    cut_region = kdb.Region()
                else:
                    cut_region = kdb.Region(top.begin_shapes_rec(cut_index), store)
                pads = pads.covering(cut_region)
            pads = pads.dup()
            pads.flatten()
            sides = {}
            for pad in pads.each():
                box = pad.bbox()
                side = min(box.width(), box.height())
                if box.height() == side:
                    sides.setdefault(("x", box.left), []).append((box.bottom, box.top))
                    sides.setdefault(("x", box.right), []).append((box.bottom, box.top))
                if box.width() == side:
                    sides.setdefault(("y", box.bottom), []).append((box.left, box.right))
                    sides.setdefault(("y", box.top), []).append((box.left, box.right))
            stock.append((class_name, rule, sides, to_dbu(least)))

        def class_of(rule, pair):
            if pair.distance() < to_dbu(FLOOR_NM):
                return BELOW_FLOOR
            edge = pair.first
            if edge.x1 == edge.x2:
                key, low, high = ("x", edge.x1), min(edge.y1, edge.y2), max(edge.y1, edge.y2)
            elif edge.y1 == edge.y2:
                key, low, high = ("y", edge.y1), min(edge.x1, edge.x2), max(edge.x1, edge.x2)
            else:
                return "none"
            for class_name, class_rule, sides, least in stock:
                if class_rule != rule or pair.distance() < least:
                    continue
                if any(start <= low and high <= stop for start, stop in sides.get(key, [])):
                    return class_name
            return "none"

        checks = []
        for rule, first, second, gap in RULES:
            if first == second:
                pairs = classes[first].space_check(to_dbu(gap), False, kdb.Metrics.Projection)
            else:
                pairs = classes[first].separation_check(classes[second], to_dbu(gap), False,
                                                        kdb.Metrics.Projection)
            checks.append((rule, gap, pairs))
        rule, gap = CORNER_RULE
        # Corner to corner: edges whose projections do not overlap at all
        corners = edges.space_check(to_dbu(gap), False, kdb.Metrics.Euclidian, None, None, 1)
        checks.append((rule, gap, corners))

        floor = 0
        for rule, gap, pairs in checks:
            found = kdb.EdgePairs()
            found.insert(pairs)  # flat copy with every instance's marker
            markers = [(class_of(rule, pair), pair) for pair in found.each()]
            count = len(markers)
            stock_count = sum(1 for marker_class, pair in markers if marker_class in STOCK_NAMES)
            total += count
            stock_total += stock_count
            failed += count - stock_count
            print(f"{name}.{rule:4s} minimum {gap} nm: {count} markers, {stock_count} of the stock class, "
                  f"{count - stock_count} fail")

            # Failing markers listed first
            markers.sort(key=lambda marker: marker[0] in STOCK_NAMES)
            for listed, (marker_class, pair) in enumerate(markers):
                box = pair.bbox()
                x = (box.left + box.right) / 2 * layout.dbu
                y = (box.bottom + box.top) / 2 * layout.dbu
                distance = pair.distance() * dbu_nm
                first_nm = pair.first.length() * dbu_nm
                second_nm = pair.second.length() * dbu_nm
                stocked = marker_class in STOCK_NAMES
                if marker_class == BELOW_FLOOR:
                    floor += 1
                rows.append(f"{name}.{rule}\t{gap}\t{distance:.1f}\t{x:.3f}\t{y:.3f}\t"
                            f"{first_nm:.1f}\t{second_nm:.1f}\t{marker_class}\t{'stock' if stocked else 'fail'}")
                if listed < LISTED:
                    print(f"  {name}.{rule} gap {distance:.1f} nm at ({x:.3f}, {y:.3f}) um, "
                          f"edges {first_nm:.1f} and {second_nm:.1f} nm (parts that face each other): "
                          f"{marker_class}, {'stock class' if stocked else 'fails'}")
            if count > LISTED:
                print(f"  ... {count - LISTED} more in {report}")
        print(f"{name}: {floor} of these markers are gaps below {FLOOR_NM} nm, "
              "the least spacing that any row of the table allows")

    with open(report, "w") as handle:
        handle.write("# rule\tminimum_nm\tgap_nm\tx_um\ty_um\tfirst_edge_nm\tsecond_edge_nm\tclass\tverdict\n")
        handle.write("\n".join(rows) + ("\n" if rows else ""))
    print(f"metal_space: {total} markers, {stock_total} of the stock class, {failed} fail, "
          f"in {time.time() - started:.0f} s; list in {report}")
    if failed:
        print("METAL SPACE FAIL")
        sys.exit(1)
    print("METAL SPACE PASS")


if __name__ == "__main__":
    main()
