# ============================================================================
# check_topmetal_space.py: the kit's recommended space beside wide TopMetal2
# ============================================================================
# The kit recommends 5.0 um of space between TopMetal2 lines where at least
# one of them is wider than 5.0 um and they run side by side for more than
# 50 um (TM2.bR). The kit's deck words the rule as a separation between
# TopMetal2 and its own wide part, which finds nothing with this KLayout
# (two 10 um lines 3.0 um apart over 100 um pass it), so this check measures
# the space of TopMetal2 with that projection and keeps every pair in which
# one side belongs to a line wider than 5.0 um.
#
# Usage: klayout -b -r checks/kit_rules/check_topmetal_space.py -rd input=GDS -rd topcell=CELL
# It exits 1 on a violation, on a missing file or cell, and on a layout
# without TopMetal2.

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
SPACE = 5.0
WIDE = 5.0
RUN = 50.0


def fail(message):
    print(f"check-topmetal-space: failed: {message}")
    sys.exit(1)


def main():
    path = globals().get("input")
    topcell = globals().get("topcell")
    if not path or not topcell:
        fail("give -rd input=GDS -rd topcell=CELL")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    top = layout.cell(topcell)
    if top is None:
        fail(f"{path} has no cell {topcell}")
    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if layer is None:
        fail(f"{path} has no TopMetal2")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{path} has no TopMetal2 shape in {topcell}")

    dbu = layout.dbu
    half = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(SPACE / dbu)), False, db.Metrics.Euclidian, None,
                              int(round(RUN / dbu)) + 1, None)
    markers = db.Region()
    for pair in pairs.each():
        # the space between the two edges, widened by 5 nm into the metal
        marker = db.Region(pair.bbox().enlarged(5, 5))
        if not marker.interacting(wide).is_empty():
            markers.insert(pair.bbox())
    markers.merge()

    print(f"check-topmetal-space: {path}: {metal.count()} TopMetal2 shapes, {wide.count()} of them wider "
          f"than {WIDE} um, {pairs.count()} spaces under {SPACE} um over more than {RUN} um")
    for polygon in markers.each():
        box = polygon.bbox()
        print(f"  FAIL space under {SPACE} um beside a wide line, from ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    print(f"check-topmetal-space: {'failed' if markers.count() else 'passed'}")
    sys.exit(1 if markers.count() else 0)


main()
