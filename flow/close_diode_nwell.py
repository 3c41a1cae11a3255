# ============================================================================
# close_diode_nwell.py: NWell between the top's SRAM diodes, on the chip GDS
# ============================================================================
# Usage: klayout -b -r flow/close_diode_nwell.py -rd input=GDS -rd output=GDS
#        [-rd top=CELL]
#
# The diodes beside the FIFO SRAMs' inputs stand alone in the rows of the
# macros' halos, where no filler joins their wells. Two diodes two sites apart
# leave 0.48 um of same-net NWell space, under the kit's NW.b of 0.62 um: six
# such gaps on the chip of run antenna-1. Each gap between two diodes' wells in
# one row that is narrower than NW.b is closed with NWell in the top cell, as a
# filler cell's well would close it. Wider gaps, and the wells of other cells,
# are left as they are. The rule's value is read from the kit's rule table.

import json
import os
import sys
import time

import pya

START = time.time()
NWELL = (31, 0)
DIODE_CELL = "sg13g2_antennanp"


def log(text):
    print(f"close_diode_nwell: {text} ({time.time() - START:.0f} s)", flush=True)


def fail(text):
    print(f"close_diode_nwell: ERROR: {text}", flush=True)
    sys.exit(1)


source = globals().get("input")
target = globals().get("output")
if not source or not target:
    fail("-rd input=... and -rd output=... are required")
table = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                     "rule_decks", "sg13g2_tech_default.json")
if not os.path.exists(table):
    fail(f"no rule table {table}: set PDK_ROOT")
with open(table) as file:
    space = float(json.load(file)["drc_rules"]["NW_b"])

layout = pya.Layout()
layout.read(source)
tops = layout.top_cells()
name = globals().get("top") or (tops[0].name if len(tops) == 1 else None)
if name is None or not layout.has_cell(name):
    fail(f"{source} has top cells {[cell.name for cell in tops]}: give -rd top=NAME")
top = layout.cell(name)
if not layout.has_cell(DIODE_CELL):
    fail(f"{source} holds no {DIODE_CELL}")
nwell = layout.find_layer(*NWELL)
if nwell is None:
    fail(f"{source} has no NWell layer {NWELL}")

diode = layout.cell(DIODE_CELL)
well = diode.bbox_per_layer(nwell)
if well.empty():
    fail(f"{DIODE_CELL} has no NWell")
gap_limit = int(round(space / layout.dbu))
# Each diode's well as a box in the top cell, by row band
rows = {}
placed = 0
for instance in top.each_inst():
    if instance.cell_index == diode.cell_index():
        box = well.transformed(instance.trans)
        rows.setdefault((box.bottom, box.top), []).append(box)
        placed += 1
# Between neighbours in a band, a gap under the rule becomes a box of NWell
# of the band's full height; wells that touch or overlap, and wider gaps, stay.
closed = 0
for (bottom, top_edge), boxes in rows.items():
    boxes.sort(key=lambda box: box.left)
    reach = boxes[0].right
    for box in boxes[1:]:
        if 0 < box.left - reach < gap_limit:
            top.shapes(nwell).insert(pya.Box(reach, bottom, box.left, top_edge))
            closed += 1
        reach = max(reach, box.right)
layout.write(target)
log(f"{placed} diodes in {name}, {closed} gaps under {space} um between their wells closed; wrote {target}")
