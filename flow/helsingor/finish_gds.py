# ============================================================================
# finish_gds.py: seal ring and density fill of the chip
# ============================================================================

import json
import math
import os
import re
import sys
import time

import pya

START = time.time()


def log(text):
    print(f"finish_gds: {text} ({time.time() - START:.0f} s)", flush=True)


def fail(text):
    print(f"finish_gds: ERROR: {text}", flush=True)
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


# ----------------------------------------------------------------------------
# Kit rules
# ----------------------------------------------------------------------------
# The density deck reads the default table and lets the process table override it.
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), os.environ.get("PDK", "ihp-sg13g2"), "libs.tech", "klayout")
RULES = {}
for table in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    path = os.path.join(KIT, table)
    if not os.path.exists(path):
        fail(f"no rule table {path}: set PDK_ROOT and PDK")
    with open(path) as file:
        RULES.update(json.load(file)["drc_rules"])


def rule(name):
    return float(RULES[name])


# Global density bounds of the density deck
DENSITY = {
    "Activ":     (1,   rule("AFil_g"), rule("AFil_g1")),
    "GatPoly":   (5,   rule("GFil_g"), 1.0),
    "Metal1":    (8,   rule("M1_j"),   rule("M1_k")),
    "Metal2":    (10,  rule("Mn_j"),   rule("Mn_k")),
    "Metal3":    (30,  rule("Mn_j"),   rule("Mn_k")),
    "Metal4":    (50,  rule("Mn_j"),   rule("Mn_k")),
    "Metal5":    (67,  rule("Mn_j"),   rule("Mn_k")),
    "TopMetal1": (126, rule("TM1_c"),  rule("TM1_d")),
    "TopMetal2": (134, rule("TM2_c"),  rule("TM2_d")),
}

DRAWING, PIN, MASK, FILLER, NOFILL, SLIT = 0, 2, 20, 22, 23, 24
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
PAD_OPENING = (41, 0)
PASSIV = (9, 0)
EDGE_SEAL = (39, 0)
DIE_OUTLINE = (189, 4)
BACK_END = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 63, 189}

# ----------------------------------------------------------------------------
# Fill patterns, um
# ----------------------------------------------------------------------------
# A front-end tile holds an Activ filler crossed by a GatPoly filler. The
# poly's end caps of 0.2 meet GFil.j, its gaps of 0.9 and 2.0 GFil.c, and the
# Activ gaps of 1.3 and 0.5 AFil.b.
FRONT_PITCH = 5.0
ACTIV_TILE = (3.7, 4.5)
POLY_TILE = (4.1, 3.0)
FRONT_CLEARANCE = 1.5                      # AFil.i, the widest front-end spacing

# Metal squares of side, pitch and clearance to other metal fill the open
# areas. Metal1 gets a small clearance, since it fits only outside cells.
METAL_FILL = {
    "Metal1":    (4.2, 5.0, 0.6),
    "Metal2":    (4.2, 5.0, 1.0),
    "Metal3":    (4.2, 5.0, 1.0),
    "Metal4":    (4.2, 5.0, 1.0),
    "Metal5":    (4.2, 5.0, 1.0),
    "TopMetal1": (6.4, 9.5, 3.5),
    "TopMetal2": (6.4, 9.5, 3.5),
}

# Between routes, Metal1 to Metal5 take the free area itself, cut on the
# squares' pitch with gaps of 0.45 (MFil.a2, MFil.b) and opened to 1 um
# (MFil.a1), at 0.45 from other metal (MFil.c).
BETWEEN_ROUTES = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PIECE_CLEARANCE = 0.45
PIECE_WIDTH = 1.0
MINIMUM_SIDE = {"TopMetal1": rule("TM1Fil_a"), "TopMetal2": rule("TM2Fil_a")}
TRANS_CLEARANCE = {"TopMetal1": rule("TM1Fil_d"), "TopMetal2": rule("TM2Fil_d")}

# Fill stays this far inside the seal ring's inner edge.
RING_CLEARANCE = 5.0
TILE = 200.0
MANUFACTURING_GRID = 0.005
THREADS = int(option("threads", "4"))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
source = option("input")
target = option("output")
layout = pya.Layout()
layout.read(source)
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


grid_step = to_dbu(MANUFACTURING_GRID)


tops = layout.top_cells()
name = globals().get("top") or (tops[0].name if len(tops) == 1 else None)
if name is None or not layout.has_cell(name):
    fail(f"{source} has top cells {[cell.name for cell in tops]}: give -rd top=NAME")
top = layout.cell(name)
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells; fill and seal ring must go into {name} itself")
log(f"read {source}, top cell {name}")

# A partition that the flow streamed as an empty abstract gets its own GDS.
for path in option("macros", "").split():
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    log(f"merged {path}")
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    log(f"{cell.name} is not placed in {name}, left out")
    layout.delete_cell_rec(cell.cell_index())

masters = {instance.cell_index for instance in top.each_inst()}
empty = sorted(layout.cell(index).name for index in masters if layout.cell(index).bbox().empty())
if empty:
    fail(f"cells without layout are placed in {name}: {', '.join(empty)} (give their GDS in -rd macros)")


def layer(pair):
    return layout.find_layer(*pair)


def flat(pairs):
    region = pya.Region()
    for pair in pairs:
        index = layer(pair)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def shapes(pairs):
    indexes = [layer(pair) for pair in pairs if layer(pair) is not None]
    if not indexes:
        indexes = [layout.layer(*pairs[0])]
    return pya.RecursiveShapeIterator(layout, top, indexes)


outline = layer(DIE_OUTLINE)
die = top.bbox_per_layer(outline) if outline is not None else pya.Box()
if die.empty():
    die = top.bbox()
if not top.bbox().inside(die):
    fail(f"shapes lie outside the die {die.to_dtype(dbu)}")
if any(value % grid_step for value in (die.left, die.bottom, die.right, die.top)):
    fail(f"the die {die.to_dtype(dbu)} is off the {MANUFACTURING_GRID} um grid, "
         "which the seal ring and fill would inherit from its corner")
if layer(EDGE_SEAL) is not None and not top.bbox_per_layer(layer(EDGE_SEAL)).empty():
    fail(f"{name} has a seal ring already")
log(f"die {die.to_dtype(dbu)}, {die.area() * dbu * dbu / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
# The kit's PCell library loads only under klayout -n sg13g2, with PDK set and
# KLAYOUT_PATH at the kit's libs.tech/klayout.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev PCell library: run klayout -n sg13g2 with KLAYOUT_PATH at the kit's libs.tech/klayout")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))

# The PCell spans its size plus the edge box on every side: l is along x, w along y.
ring_layout = pya.Layout()
ring_layout.dbu = dbu
ring = ring_layout.create_cell("sealring_flat")
variant = ring_layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die.width() * dbu - 2 * edge_box}u",
    "w": f"{die.height() * dbu - 2 * edge_box}u",
})
ring.insert(pya.CellInstArray(variant, pya.Trans(die.left, die.bottom)))
ring.flatten(True)
ring_inside = pya.Region(ring.shapes(ring_layout.find_layer(*EDGE_SEAL))).holes()
if ring_inside.count() != 1:
    fail("the seal ring PCell gave no single inner area")
inner = ring_inside.bbox()
log(f"seal ring inner edge {(inner.left - die.left) * dbu:.2f} um inside the die")

# Everything keeps Seal.b from the ring and pad openings Pad.dR; the straight
# sides decide.
design = pya.Region()
front_cells = pya.Region()
front_masters = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in front_masters:
        front_masters[cell.cell_index()] = any(
            not cell.bbox_per_layer(index).empty() for index in layout.layer_indexes()
            if layout.get_info(index).layer not in BACK_END)
    design.insert(instance.bbox())
    if front_masters[cell.cell_index()]:
        front_cells.insert(instance.bbox())
for index in layout.layer_indexes():
    if layout.get_info(index).layer != DIE_OUTLINE[0]:
        design.insert(top.shapes(index))
openings = flat([PAD_OPENING]) & flat([PASSIV])

shortfall = dict.fromkeys(("west", "east", "south", "north"), -math.inf)
for region, clearance in ((design, rule("Seal_b")), (openings, rule("Pad_dR"))):
    if region.is_empty():
        continue
    reach = region.bbox()
    shortfall["west"] = max(shortfall["west"], (inner.left - reach.left) * dbu + clearance)
    shortfall["east"] = max(shortfall["east"], (reach.right - inner.right) * dbu + clearance)
    shortfall["south"] = max(shortfall["south"], (inner.bottom - reach.bottom) * dbu + clearance)
    shortfall["north"] = max(shortfall["north"], (reach.top - inner.top) * dbu + clearance)
if any(value > 0 for value in shortfall.values()):
    fail("the seal ring does not fit; the die must grow by "
         + ", ".join(f"{value:.2f} um on the {side}" for side, value in shortfall.items() if value > 0))
log("room for the seal ring: " + ", ".join(f"{-value:.2f} um spare {side}" for side, value in shortfall.items()))

for index in ring_layout.layer_indexes():
    info = ring_layout.get_info(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(ring.shapes(index))
window = ring_inside.sized(-to_dbu(RING_CLEARANCE))

# ----------------------------------------------------------------------------
# Fill in tiles
# ----------------------------------------------------------------------------
scratch = pya.Layout()
scratch.dbu = dbu
scratch_layer = scratch.layer()


def grid(size, pitch, shift):
    """Boxes centred in the cells of a pitch grid anchored at the die corner, inside the window."""
    tile = scratch.create_cell("tile")
    tile.shapes(scratch_layer).insert(pya.Box(0, 0, to_dbu(size[0]), to_dbu(size[1])))
    array = scratch.create_cell("array")
    step = to_dbu(pitch)
    origin_x = die.left + to_dbu(shift) + (step - to_dbu(size[0])) // 2
    origin_y = die.bottom + to_dbu(shift) + (step - to_dbu(size[1])) // 2
    area = window.bbox()
    first_x, first_y = (area.left - origin_x) // step, (area.bottom - origin_y) // step
    array.insert(pya.CellInstArray(tile.cell_index(),
                                   pya.Trans(origin_x + first_x * step, origin_y + first_y * step),
                                   pya.Vector(step, 0), pya.Vector(0, step),
                                   (area.right - origin_x) // step - first_x + 1,
                                   (area.top - origin_y) // step - first_y + 1))
    boxes = pya.Region()
    boxes.insert(array.begin_shapes_rec(scratch_layer))
    scratch.delete_cell_rec(array.cell_index())
    return boxes.inside(window)


class PerTile(pya.TileOutputReceiver):
    def __init__(self):
        self.found = {}

    # The processor owns what it passes, so regions are copied.
    def put(self, ix, iy, tile, value, dbu, clip):
        self.found[(ix, iy)] = (tile.dup(), value.dup() if isinstance(value, pya.Region) else value)


def fill_tiles(square, shift, obstacles, extra, drawn, pieces=False):
    """Per tile: the squares that keep their clearance to the obstacles'
    layers and to extra, the pieces of free area between them if asked, and
    each drawn area in dbu^2. Tiles are whole multiples of the pitch, so no
    square crosses one."""
    (size_x, size_y), pitch, clearance = square
    process = pya.TilingProcessor()
    process.dbu = dbu
    process.threads = THREADS
    size = pitch * max(1, round(TILE / pitch))
    left, bottom = (die.left + to_dbu(shift - pitch)) * dbu, (die.bottom + to_dbu(shift - pitch)) * dbu
    process.tile_size(size, size)
    process.tile_origin(left, bottom)
    process.tiles(math.ceil((die.right * dbu - left) / size), math.ceil((die.top * dbu - bottom) / size))
    # The border holds the neighbours' squares, which the pieces keep clear of.
    border = pitch + 2 * clearance + 1.0
    process.tile_border(border, border)

    # The processor reads the regions only when it runs, so they are held here.
    held = [grid((size_x, size_y), pitch, shift), extra, window]
    extra.merged_semantics = False
    process.input("boxes", held[0])
    process.input("obstacles", shapes(obstacles))
    process.input("extra", extra)
    process.var("clearance", to_dbu(clearance))
    found = {"squares": PerTile()}
    process.output("squares", found["squares"])

    # Grown squares overlap their neighbours, so they must not be merged.
    script = ("var blocked = obstacles + extra; blocked.merged_semantics = false; "
              "var grown = boxes.sized(clearance); grown.merged_semantics = false; "
              "var free = grown.not_interacting(blocked); free.merged_semantics = false; "
              "var kept = free.sized(-clearance); kept.merged_semantics = false; "
              "_output(squares, kept.inside(_tile), false); ")
    if pieces:
        cut = pitch - PIECE_CLEARANCE
        held.append(grid((cut, cut), pitch, shift))
        process.input("cells", held[-1])
        process.input("window", window)
        process.var("gap", to_dbu(PIECE_CLEARANCE))
        process.var("half", to_dbu(PIECE_WIDTH / 2))
        found["pieces"] = PerTile()
        process.output("pieces", found["pieces"])
        # Pieces that take a slanted edge, such as a corner pad's 45-degree
        # rails, are dropped, because that edge moved out by the gap has its
        # vertices off the 5 nm grid.
        script += ("var taken = blocked + kept; taken.merged_semantics = false; "
                   "var open = ((window & _tile) - taken.sized(gap)).sized(-half).sized(half); "
                   "var cutout = (open & cells).sized(-half).sized(half); "
                   "var tight = cutout.space_check(gap - 1).polygons + cutout.width_check(2 * half - 1).polygons; "
                   "_output(pieces, cutout.not_interacting(tight).rectilinear, false); ")
    for at, (pairs, minus) in enumerate(drawn):
        process.input(f"drawn{at}", shapes(pairs))
        process.input(f"minus{at}", shapes(minus))
        found[f"area{at}"] = PerTile()
        process.output(f"area{at}", found[f"area{at}"])
        script += f"_output(area{at}, ((drawn{at} - minus{at}) & _tile).area); "
    process.queue(script)
    process.execute("fill")
    return {output: receiver.found for output, receiver in found.items()}


# Fill off the 5 nm grid or slanted stops the run here rather than at sign-off DRC.
def add(fill, number):
    raw = fill.dup()
    raw.merged_semantics = False
    off_grid = raw.grid_check(grid_step, grid_step)
    slanted = raw.non_rectilinear()
    if off_grid.count() or slanted.count():
        spread = (off_grid.bbox() + slanted.bbox()).to_dtype(dbu)
        fail(f"{number}/{FILLER} fill has {off_grid.count()} vertices off the {MANUFACTURING_GRID} um grid "
             f"and {slanted.count()} slanted shapes, within {spread}")
    top.shapes(layout.layer(number, FILLER)).insert(fill)


def total(found):
    return sum(value for _, value in found.values())


die_area = die.area()
report = {}

# Front end: outside every cell that carries front-end layers
drawn = [([(1, DRAWING), (1, MASK), (1, FILLER)], [(1, SLIT)]), ([(5, DRAWING), (5, FILLER)], [(5, SLIT)])]
footprint = ((POLY_TILE[0], ACTIV_TILE[1]), FRONT_PITCH, FRONT_CLEARANCE)
found = fill_tiles(footprint, 0.0, [PAD_OPENING], front_cells, drawn)
tiles = pya.Region()
for _, boxes in found["squares"].values():
    tiles.insert(boxes)
activ = tiles.sized(-to_dbu((POLY_TILE[0] - ACTIV_TILE[0]) / 2), 0, 2)
poly = tiles.sized(0, -to_dbu((ACTIV_TILE[1] - POLY_TILE[1]) / 2), 2)
add(activ, 1)
add(poly, 5)
report["Activ"] = (total(found["area0"]) / die_area, activ.area() / die_area)
report["GatPoly"] = (total(found["area1"]) / die_area, poly.area() / die_area)
log(f"Activ and GatPoly fill, {tiles.count()} tiles")

# Metals: each tile is filled towards one aim, first by squares, shrunk
# alike where they give more than enough, then by evenly chosen pieces. The
# aim starts at the middle of the density window and rises up to five points
# below its maximum, so that open tiles make up for crowded ones. Alternate
# layers are shifted by half a pitch.
trans = flat([TRANS])
for position, (metal, (side, pitch, clearance)) in enumerate(METAL_FILL.items()):
    number, low, high = DENSITY[metal]
    shift = pitch / 2 if position % 2 else 0.0
    obstacles = [(number, DRAWING), (number, PIN), (number, FILLER), (number, NOFILL), (number, SLIT),
                 NO_METAL_FILL, PAD_OPENING]
    extra = trans.sized(to_dbu(TRANS_CLEARANCE.get(metal, 1.0)))
    drawn = [([(number, DRAWING), (number, FILLER)], [(number, SLIT)])]
    found = fill_tiles(((side, side), pitch, clearance), shift, obstacles, extra, drawn,
                       pieces=metal in BETWEEN_ROUTES)
    plan = []
    for key, (tile, area) in found["area0"].items():
        squares = found["squares"][key][1] if key in found["squares"] else pya.Region()
        pieces = found["pieces"][key][1] if key in found.get("pieces", {}) else pya.Region()
        plan.append(((tile & die).area(), area, squares, squares.count() * to_dbu(side) ** 2, pieces, pieces.area()))

    middle = (low + high) / 2
    aim = middle
    while aim < high - 0.05 and total(found["area0"]) + sum(
            min(full + spare, max(0.0, aim * room - area)) for room, area, _, full, _, spare in plan) < middle * die_area:
        aim += 0.005

    fill = pya.Region()
    for room, area, squares, full, pieces, spare in plan:
        wanted = aim * room - area
        if wanted <= 0:
            continue
        if full >= wanted:
            # Sides in steps of 0.01 um keep the shrunk squares on the 5 nm grid.
            fitted = min(side, max(MINIMUM_SIDE.get(metal, 1.0), math.floor(side * math.sqrt(wanted / full) * 100) / 100))
            fill.insert(squares.sized(-to_dbu((side - fitted) / 2)))
            continue
        fill.insert(squares)
        share = (wanted - full) / spare if spare else 0.0
        if share >= 1.0:
            fill.insert(pieces)
            continue
        owed = 0.0
        for piece in pieces.each():
            owed += share * piece.area()
            if owed > 0:
                fill.insert(piece)
                owed -= piece.area()
    add(fill, number)
    report[metal] = (total(found["area0"]) / die_area, fill.area() / die_area)
    log(f"{metal} fill, {fill.count()} shapes, {100 * aim:.1f}% aimed in each tile")

# ----------------------------------------------------------------------------
# Densities and output
# ----------------------------------------------------------------------------
print(f"{'layer':<10} {'drawn':>7} {'fill':>7} {'total':>7} {'min':>6} {'max':>6}")
misses = []
for metal, (drawn_share, fill_share) in report.items():
    low, high = DENSITY[metal][1:]
    density = drawn_share + fill_share
    print(f"{metal:<10} {100 * drawn_share:6.2f}% {100 * fill_share:6.2f}% {100 * density:6.2f}% "
          f"{100 * low:5.1f}% {100 * high:5.1f}%")
    if not low <= density <= high:
        misses.append(metal)
if misses:
    fail(f"global density out of the kit's bounds on {', '.join(misses)}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(target + ".part", options)
os.replace(target + ".part", target)
log(f"wrote {target}")
