# ============================================================================
# gds_picture.py: PNG of a GDS layout with its metal stack
# ============================================================================
# Usage: klayout -b -r scripts/gds_picture.py -rd input=GDS -rd output=PNG [-rd width=600]

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

START = time.time()


def log(text):
    print(f"gds_picture: {text} ({time.time() - START:.0f} s)", flush=True)


def fail(text):
    print(f"gds_picture: ERROR: {text}", flush=True)
    sys.exit(1)


def option(name, default=None):
    value = globals().get(name, default)
    if value in (None, ""):
        fail(f"-rd {name}=... is missing")
    return value


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

source = option("input")
target = option("output")
pixels = str(option("width", "600"))
if not pixels.isdigit() or not 64 <= int(pixels) <= 8000:
    fail(f"width {pixels} must be a whole number of pixels from 64 to 8000")
width = int(pixels)
if not target.lower().endswith(".png"):
    fail(f"output {target} must end in .png")

if not os.path.isfile(source):
    fail(f"input {source} does not exist")
folder = os.path.dirname(os.path.abspath(target))
if not os.path.isdir(folder) or not os.access(folder, os.W_OK):
    fail(f"folder {folder} of the output cannot be written")
if os.path.isdir(target):
    fail(f"output {target} is a folder")

# ----------------------------------------------------------------------------
# Kit layer numbers
# ----------------------------------------------------------------------------
# Only the layer numbers are taken from the kit's layer properties. Its colours
# are not used, because Metal2 and TopMetal1 are too pale to tell apart on a
# small picture. The kit is named here rather than read from PDK, which can
# point at another kit in the shell.

PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(PROPERTIES):
    fail(f"no layer properties {PROPERTIES}: set PDK_ROOT")

kit_layers = {}
for entry in ElementTree.parse(PROPERTIES).getroot().iter("properties"):
    name = entry.findtext("name")
    where = (entry.findtext("source") or "").split("@")[0]
    if name and "/" in where:
        layer, datatype = where.split("/")
        kit_layers[name] = (int(layer), int(datatype))

# Drawn bottom first, so each layer covers the ones listed above it.
#     name                 fill       dither  frame
STACK = [
    ("Metal1.drawing",    "#2f5fd0",  0,      False),
    ("Metal2.drawing",    "#20b0c0",  2,      False),
    ("Metal3.drawing",    "#d03030",  2,      False),
    ("Metal4.drawing",    "#40c040",  2,      False),
    ("Metal5.drawing",    "#d040d0",  2,      False),
    ("TopMetal1.drawing", "#e0c020",  2,      False),
    ("TopMetal2.drawing", "#f08020",  2,      False),
    ("Passiv.drawing",    "#ffffff",  1,      True),
    ("EdgeSeal.drawing",  "#a0a0a0",  1,      True),
]

# Metal fill is drawn under the routing in one faint colour.
FILL = ["Metal1.filler", "Metal2.filler", "Metal3.filler", "Metal4.filler",
        "Metal5.filler", "TopMetal1.filler", "TopMetal2.filler"]
FILL_COLOUR = "#383838"

missing = [name for name in [entry[0] for entry in STACK] + FILL if name not in kit_layers]
if missing:
    fail(f"{PROPERTIES} has no layers {', '.join(missing)}")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

try:
    index = view.load_layout(source, False)
except RuntimeError as error:
    fail(f"{source} cannot be read: {error}")
cellview = view.cellview(index)
layout = cellview.layout()
tops = layout.top_cells()
if not tops:
    fail(f"{source} has no top cell")
top = max(tops, key=lambda cell: cell.bbox().area())
if len(tops) > 1:
    log(f"{len(tops)} top cells, {top.name} is drawn as the largest")
die = top.bbox()
if die.empty():
    fail(f"top cell {top.name} of {source} is empty")
cellview.cell = top
log(f"read {source}, top cell {top.name}, {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def shown(layer, datatype):
    found = layout.find_layer(layer, datatype)
    return found is not None and not top.begin_shapes_rec(found).at_end()


def add_layer(where, colour, dither, frame):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{where}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = properties.fill_color
    properties.dither_pattern = dither
    properties.width = 1 if frame else 0
    view.insert_layer(view.end_layers(), properties)


# The die box goes on a layer that exists in memory only and marks the die against the margin.
die_layer = layout.insert_layer(pya.LayerInfo("picture_die"))
top.shapes(die_layer).insert(die)
view.clear_layers()
add_layer("picture_die", "#161616", 0, False)

for name in FILL:
    if shown(*kit_layers[name]):
        add_layer("%d/%d" % kit_layers[name], FILL_COLOUR, 0, False)

drawn = []
for name, colour, dither, frame in STACK:
    if shown(*kit_layers[name]):
        add_layer("%d/%d" % kit_layers[name], colour, dither, frame)
        drawn.append(name.split(".")[0])
if not drawn:
    fail(f"{source} has no shapes on the metal, pad or seal ring layers")
log(f"layers {' '.join(drawn)}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view.max_hier()
margin = max(die.width(), die.height()) // 50
extent = die.enlarged(margin, margin)
height = max(1, round(width * extent.height() / extent.width()))

if os.path.exists(target):
    os.remove(target)
try:
    # At a resolution of 1 a stipple keeps the size of an oversampled pixel,
    # which blends a patterned layer with the ones below instead of hatching it.
    view.save_image_with_options(target, width, height, 1, 3, 1, extent.to_dtype(layout.dbu), False)
except RuntimeError as error:
    fail(f"{target} cannot be written: {error}")
if not os.path.isfile(target) or os.path.getsize(target) == 0:
    fail(f"{target} was not written")
log(f"wrote {target}, {width} x {height} px")
