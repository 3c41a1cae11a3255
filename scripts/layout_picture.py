#!/usr/bin/env python3
# ============================================================================
# layout_picture.py: PNG of a placed or routed level from its instance boxes
# ============================================================================
# Usage: layout_picture.py BOXES PNG [WIDTH]; BOXES comes from scripts/layout_dump.tcl.

import struct
import sys
import zlib

COLOURS = {
    "background": (255, 255, 255),
    "die": (236, 236, 236),
    "core": (250, 250, 250),
    "core_outline": (90, 90, 90),
    "pad": (150, 150, 150),
    "bondpad": (200, 170, 60),
    "block": (120, 190, 120),
    "ram": (70, 110, 200),
    "cell": (200, 60, 60),
}


# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

def kind_of(word, width, height):
    if word.startswith("pad") or word == "endcap" or word.startswith("cover"):
        return "pad"
    if word.startswith("block"):
        # kit memories are far flatter than the partitions
        return "ram" if height < 200.0 else "block"
    return "cell"


def read_boxes(path):
    die = None
    core = None
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"unparsed line: {line.strip()}")
            word = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            if word == "die_area":
                die = (x0, y0, x1, y1)
            elif word == "core_area":
                core = (x0, y0, x1, y1)
            else:
                boxes.append((kind_of(word, x1 - x0, y1 - y0), (x0, y0, x1, y1)))
    if die is None or core is None:
        raise ValueError("no die or core line")
    return die, core, boxes


# ----------------------------------------------------------------------------
# Raster and PNG
# ----------------------------------------------------------------------------

def draw(die, core, boxes, width):
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[COLOURS["background"]] * width for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height - 1, int((box[3] - die[1]) * scale))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            if outline and y not in (y0, y1):
                row[x0] = colour
                row[x1] = colour
                continue
            for x in range(x0, x1 + 1):
                row[x] = colour

    fill(die, COLOURS["die"])
    fill(core, COLOURS["core"])
    for order in ("pad", "block", "ram", "cell"):
        for kind, box in boxes:
            if kind == order:
                fill(box, COLOURS[kind])
    fill(core, COLOURS["core_outline"], outline=True)
    return pixels


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        print("usage: layout_picture.py BOXES PNG [WIDTH]")
        return 1
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    die, core, boxes = read_boxes(sys.argv[1])
    if not boxes:
        print("layout_picture: no instances")
        return 1
    write_png(sys.argv[2], draw(die, core, boxes, width))
    print(f"layout_picture: {len(boxes)} instances drawn into {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
