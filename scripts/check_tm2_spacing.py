#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py  Wide TopMetal2 line spacing (TM2.bR) in a GDS
# ============================================================================

import argparse
import os
import sys

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    print("TM2 FAIL: this Python has no klayout module; run it with the one in PYTHON_EXE")
    sys.exit(1)

# ---- Rule and layers -------------------------------------------------------
# Figures of TM2.bR as the kit's rule table gives them (TM2_bR, TM2_bR_w,
# TM2_bR_cr), and the layers of the kit's layer map
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


class CheckError(Exception):
    pass


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"no cell {name} in the layout")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} top cells ({', '.join(c.name for c in tops[:5])}), name one with --top")
    return tops[0]


def measure(layout, cell):
    """Markers of TM2.bR, as the kit's deck derives them"""
    to_dbu = 1.0 / layout.dbu
    metal = region(layout, cell, TOPMETAL2)
    metal.merge()
    inductor = region(layout, cell, INDUCTOR)

    # Wide parts are those that survive shrinking by half the width limit.
    half = round(WIDE_UM / 2 * to_dbu)
    wide = (metal - inductor).sized(-half).sized(half)

    # The deck asks for a run above the limit, so one unit is added to it. The
    # check runs unshielded, because the wide part lies on its own line's
    # edges, and shielded those edges hide the other line.
    markers = metal.separation_check(wide, round(SPACE_UM * to_dbu), False, db.Metrics.Euclidian,
                                     None, round(RUN_UM * to_dbu) + 1, None, False)
    return metal, wide, markers


def write_report(path, layout, cell, markers):
    report = rdb.ReportDatabase("TM2.bR")
    report.top_cell_name = cell.name
    report_cell = report.create_cell(cell.name)
    category = report.create_category("TM2.bR")
    category.description = f"TopMetal2 space below {SPACE_UM} um beside a line wider than {WIDE_UM} um over a run above {RUN_UM} um"
    report.create_items(report_cell.rdb_id(), category.rdb_id(), db.CplxTrans(layout.dbu), markers)
    report.save(path)


def check(gds, name, report, min_shapes):
    if not os.path.isfile(gds):
        raise CheckError(f"missing GDS {gds}")
    layout = db.Layout()
    layout.read(gds)
    cell = top_cell(layout, name)
    metal, wide, markers = measure(layout, cell)
    print(f"{gds}: cell {cell.name}, {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM} um")
    if metal.count() < min_shapes:
        raise CheckError(f"{metal.count()} TopMetal2 polygons, at least {min_shapes} expected")
    if report:
        os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
        write_report(report, layout, cell, markers)
    # A pair of wide lines gives one marker from each side.
    pairs = list({str(pair.bbox()): pair for pair in (item.to_dtype(layout.dbu) for item in markers.each())}.values())
    for pair in pairs[:10]:
        box = pair.bbox()
        print(f"FAIL TM2.bR {pair.distance():.3f} um at ({box.left:.3f}, {box.bottom:.3f}) "
              f"to ({box.right:.3f}, {box.top:.3f})")
    if len(pairs) > 10:
        print(f"FAIL TM2.bR {len(pairs) - 10} more markers")
    return pairs


# ---- Failing demonstration -------------------------------------------------
# Each pair is two TopMetal2 rectangles in um (x0, y0, x1, y1). The first two
# break the rule, and the others stand exactly at one of its limits.
DEMO_PAIRS = [
    ("10 um lines 3 um apart over 100 um", (0, 0, 10, 100), (13, 0, 23, 100), True),
    ("10 um and 3 um lines 3 um apart over 100 um", (50, 0, 60, 100), (63, 0, 66, 100), True),
    ("10 um lines 5 um apart over 100 um", (100, 0, 110, 100), (115, 0, 125, 100), False),
    ("10 um lines 3 um apart over 50 um", (200, 0, 210, 50), (213, 0, 223, 50), False),
    ("5 um lines 3 um apart over 100 um", (300, 0, 305, 100), (308, 0, 313, 100), False),
]


def break_copy(source, copy, name):
    layout = db.Layout()
    layout.read(source)
    cell = top_cell(layout, name)
    box = cell.dbbox()
    layer = layout.layer(*TOPMETAL2)
    placed = []
    for text, first, second, bad in DEMO_PAIRS:
        shapes = []
        for x0, y0, x1, y1 in (first, second):
            shape = db.DBox(box.left + 20 + x0, box.bottom + 20 + y0, box.left + 20 + x1, box.bottom + 20 + y1)
            cell.shapes(layer).insert(shape)
            shapes.append(shape)
        placed.append((text, shapes[0] + shapes[1], bad))
    layout.write(copy)
    return placed


def demo(source, copy, name, report):
    os.makedirs(os.path.dirname(copy) or ".", exist_ok=True)
    placed = break_copy(source, copy, name)
    print(f"broken copy {copy}: {len(placed)} pairs of TopMetal2 lines added, "
          f"{sum(bad for _, _, bad in placed)} of them too close")
    pairs = check(copy, name, report, 1)
    faults = 0
    for text, box, bad in placed:
        flagged = [pair for pair in pairs if pair.bbox().overlaps(box)]
        if bool(flagged) != bad:
            print(f"TM2 DEMO FAIL: {text} {'was flagged' if flagged else 'passed'}")
            faults += 1
    if not pairs or faults:
        print("TM2 DEMO FAIL: the broken copy did not fail on exactly its bad pairs")
        return 1
    print(f"TM2 DEMO PASS: the broken copy failed on its bad pairs alone ({len(pairs)} markers)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR)")
    parser.add_argument("gds")
    parser.add_argument("--top", help="the top cell, if the GDS has several")
    parser.add_argument("--report", help="KLayout marker database to write")
    parser.add_argument("--min-shapes", type=int, default=1,
                        help="fewest TopMetal2 polygons that the layout must hold (0 for a partition)")
    parser.add_argument("--broken", metavar="COPY",
                        help="check a copy with pairs of TopMetal2 lines added, some too close, which must fail")
    arguments = parser.parse_args()

    try:
        if arguments.broken:
            return demo(arguments.gds, arguments.broken, arguments.top, arguments.report)
        pairs = check(arguments.gds, arguments.top, arguments.report, arguments.min_shapes)
    except Exception as error:
        print(f"TM2 FAIL: {error}")
        return 1
    if pairs:
        print(f"TM2 FAIL: {len(pairs)} TM2.bR markers")
        return 1
    print("TM2 PASS: no TopMetal2 line wider than 5 um comes within 5 um of another over more than 50 um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
