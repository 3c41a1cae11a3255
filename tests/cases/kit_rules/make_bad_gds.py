# ============================================================================
# make_bad_gds.py: two small layouts that break rules of the kit
# ============================================================================
# Bad inputs of the project's layout checks (checks/kit_rules), written at
# check time into the build folder. Layer numbers are those of the kit's
# layer table.
#
#   antenna   one transistor gate whose poly joins a 200 um Metal2 line through
#             Metal1, with no diode: a Metal2 ratio of about 300 against 200
#   topmetal  two TopMetal2 lines 10 um wide and 100 um long, 3.0 um apart,
#             under the 5.0 um that the kit recommends beside a wide line
#
# Usage: klayout -b -r make_bad_gds.py -rd kind=antenna|topmetal -rd output=OUT.gds

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
TOPMETAL2 = (134, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def antenna(cell, layout):
    # An n-type active strip crossed by a 0.13 um poly gate 1.0 um wide:
    # 0.13 um2 of gate.
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.435, -0.5, 0.565, 2.0)
    # The poly runs onto the field, where a contact lands on a pad of it.
    box(cell, layout, GATPOLY, 0.2, 1.6, 0.8, 2.2)
    box(cell, layout, CONT, 0.41, 1.81, 0.59, 1.99)
    box(cell, layout, METAL1, 0.3, 1.7, 0.7, 2.4)
    box(cell, layout, VIA1, 0.405, 2.105, 0.595, 2.295)
    # 200 um of Metal2, 0.2 um wide: 40 um2, about 300 times the gate.
    box(cell, layout, METAL2, 0.3, 2.0, 200.3, 2.4)


def topmetal(cell, layout):
    box(cell, layout, TOPMETAL2, 0.0, 0.0, 100.0, 10.0)
    box(cell, layout, TOPMETAL2, 0.0, 13.0, 100.0, 23.0)


def main():
    kind = globals().get("kind")
    output = globals().get("output")
    if kind not in ("antenna", "topmetal") or not output:
        print("usage: klayout -b -r make_bad_gds.py -rd kind=antenna|topmetal -rd output=OUT.gds")
        sys.exit(1)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("bad")
    {"antenna": antenna, "topmetal": topmetal}[kind](cell, layout)
    layout.write(output)


main()
