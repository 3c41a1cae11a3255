#!/usr/bin/env python3
# ============================================================================
# check_em.py: DC current density of supply grids and pads
# ============================================================================
"""Hold every supply segment, via and supply pad to the DC limits of the technology LEF.

Each level's currents, shapes and feed points come from power_grid.py (summary.json).
Metal is judged in mA per um of width across the current, and cut layers in mA per cut.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
IO_LIBRARY = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_io")
CELL_LAYER = "Metal1"
BUCKET = 50000
VIA_REACH = 1500
SHOWN = 3
PAD_TERMS = {"VDD": "vdd", "VSS": "vss"}
FEED_REACH = 10.0
FEED_TOLERANCE = 0.01


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each routing and cut layer."""
    if not os.path.isfile(path):
        raise CannotRun(f"technology LEF {path} does not exist")
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        statements = re.findall(r"\bDCCURRENTDENSITY\b([^;]*);", body)
        if not statements:
            continue
        simple = re.fullmatch(r"\s*AVERAGE\s+([\d.]+)\s*", statements[0])
        if len(statements) != 1 or not simple:
            raise CannotRun(f"{path}: layer {name} has a DCCURRENTDENSITY form this check does not read")
        limits[name] = (kind.group(1), float(simple.group(1)))
    if not any(kind == "CUT" for kind, _ in limits.values()) or not any(kind == "ROUTING" for kind, _ in limits.values()):
        raise CannotRun(f"{path} gives no DCCURRENTDENSITY for metal and cut layers")
    return limits


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
class Shapes:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CannotRun(f"shape file {path} does not exist")
        layered = lambda: collections.defaultdict(lambda: collections.defaultdict(list))
        self.metal, self.vias = collections.defaultdict(layered), collections.defaultdict(layered)
        self.pads, self.pad_pins, self.units = [], collections.defaultdict(list), None
        self.feeds, self.feed_layers = collections.defaultdict(list), {}
        with open(path) as stream:
            lines = stream.read().splitlines()
        if not lines or lines[-1] != "end":
            raise CannotRun(f"{path} is cut short")
        for line in lines[:-1]:
            words = line.split()
            try:
                if words[0] == "units":
                    self.units = int(words[1])
                elif words[0] == "die":
                    self.die = tuple(map(int, words[1:5]))
                elif words[0] in ("wire", "port", "viametal"):
                    self.add(self.metal[words[1]], words[2], tuple(map(int, words[3:7])), ("grid", words[0]))
                elif words[0] == "instpin":
                    kind = "macro" if words[3] == "BLOCK" else "pad"
                    self.add(self.metal[words[1]], words[4], tuple(map(int, words[5:9])), (kind, words[2]))
                elif words[0] == "via":
                    layers = frozenset(words[2:4])
                    self.add(self.vias[words[1]], layers, tuple(map(int, words[6:10])), (words[4], int(words[5])))
                elif words[0] == "pad":
                    self.pads.append({"name": words[1], "master": words[2], "type": words[3],
                                      "box": tuple(map(int, words[5:9]))})
                elif words[0] == "padmaster":
                    pass
                elif words[0] == "feedlayer":
                    self.feed_layers[words[1]] = words[2]
                elif words[0] == "feed":
                    x, y, size = map(int, words[4:7])
                    self.feeds[words[1]].append({"kind": words[2], "name": words[3], "x": x, "y": y, "size": size})
                elif words[0] == "padpin":
                    self.pad_pins[(words[1], words[2])].append((words[3], tuple(map(int, words[4:8]))))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CannotRun(f"{path}: unreadable line {line!r}")
        if not self.units:
            raise CannotRun(f"{path} gives no database units")

    @staticmethod
    def add(index, layer, box, owner):
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                index[layer][(bx, by)].append((box, owner))

    @staticmethod
    def under(index, layer, point, reach=1):
        found = []
        for bx in {(point[0] - reach) // BUCKET, (point[0] + reach) // BUCKET}:
            for by in {(point[1] - reach) // BUCKET, (point[1] + reach) // BUCKET}:
                found += [(box, owner) for box, owner in index.get(layer, {}).get((bx, by), [])
                          if box[0] - reach <= point[0] <= box[2] + reach and box[1] - reach <= point[1] <= box[3] + reach
                          and (box, owner) not in found]
        return found


def cross_width(first, second, boxes):
    if first[2] == second[2] and first[1] != second[1]:
        return max(box[3] - box[1] for box in boxes)
    if first[1] == second[1] and first[2] != second[2]:
        return max(box[2] - box[0] for box in boxes)
    return max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)


def distance(point, box):
    return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
def judge_net(level, net, currents, shapes, limits, worst, counts, failures):
    if not os.path.isfile(currents):
        raise CannotRun(f"{level}: current file {currents} does not exist")
    metal, vias = shapes.metal[net], shapes.vias[net]
    units = shapes.units
    segments = []
    with open(currents) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1].strip() != "Current":
            raise CannotRun(f"{currents}: not a segment current file (header {header})")
        for row in reader:
            try:
                first = (row[0], round(float(row[1]) * units), round(float(row[2]) * units))
                second = (row[3], round(float(row[4]) * units), round(float(row[5]) * units))
                amperes = abs(float(row[6]))
            except (ValueError, IndexError):
                raise CannotRun(f"{currents}: unreadable row {row}")
            segments.append((first, second, amperes))
    if not segments:
        raise CannotRun(f"{currents} holds no segment")

    for first, second, amperes in segments:
        milliamps = 1e3 * amperes
        if first[0] == second[0]:
            layer = first[0]
            ends = [Shapes.under(metal, layer, first[1:]), Shapes.under(metal, layer, second[1:])]
            common = [(box, owner) for box, owner in ends[0] if (box, owner) in ends[1]]
            pin = None
            if (not ends[0] or not ends[1]) and layer == CELL_LAYER:
                # The solver models a standard cell's own pin metal, which is the library's
                # and not judged. A stub from a rail into that pin is held to the rail's width.
                if not ends[0] and not ends[1]:
                    counts[(level, net, "cell")] += 1
                    counts[(level, net, "cell mA")] = max(counts[(level, net, "cell mA")], milliamps)
                    continue
                ends, pin = [ends[0] or ends[1]], "cell pin"
            if not ends[0] or not ends[-1]:
                raise CannotRun(f"{level}: {net} has a segment on {layer} at {second[1:]} off every shape")
            kinds = {owner[0] for end in ends for _, owner in end}
            if "macro" in kinds and ("grid" not in kinds or not common or
                                     all(owner[0] == "macro" for _, owner in common)):
                # Inside a macro's or a partition's pin, held to the pin's own width.
                pin = "macro pin"
                ends = [[(box, owner) for box, owner in end if owner[0] == "macro"] or end for end in ends]
                common = [(box, owner) for box, owner in ends[0] if (box, owner) in ends[1]]
            # Across two abutting shapes the narrower one counts.
            width = min(cross_width(first, second, [box for box, owner in end if owner[0] != "macro"] or
                                    [box for box, _ in end]) for end in ([common] if common else ends))
            group = pin or ("grid" if "grid" in kinds else "pad")
            if layer not in limits:
                raise CannotRun(f"{level}: {net} carries current on {layer}, which has no DCCURRENTDENSITY")
            density, unit = milliamps / (width / units), "mA/um"
            where = f"{layer} {width / units:g} um wide"
        else:
            pair = frozenset((first[0], second[0]))
            found = Shapes.under(vias, pair, second[1:]) or Shapes.under(vias, pair, first[1:])
            if not found:
                # The solver puts a via's nodes on its own grid, up to a micron off the cut array.
                middle = ((first[1] + second[1]) // 2, (first[2] + second[2]) // 2)
                near = [(distance(middle, box), box, owner) for box, owner in
                        Shapes.under(vias, pair, middle, VIA_REACH)]
                found = [(box, owner) for _, box, owner in sorted(near)[:1]]
            if not found:
                raise CannotRun(f"{level}: {net} joins {first[0]} and {second[0]} at {second[1:]} where no via is drawn")
            cut_layers = {owner[0] for _, owner in found}
            if len(cut_layers) != 1:
                raise CannotRun(f"{level}: vias of several cut layers at {second}")
            layer = cut_layers.pop()
            cuts = sum(owner[1] for _, owner in found)
            if layer not in limits:
                raise CannotRun(f"{level}: {net} carries current through {layer}, which has no DCCURRENTDENSITY")
            if cuts < 1:
                raise CannotRun(f"{level}: a via on {layer} at {second} has no cut")
            density, unit = milliamps / cuts, "mA/cut"
            where = f"{layer} {cuts} cuts"
            group = "grid"
        counts[(level, net, group)] += 1
        limit = limits[layer][1]
        spot = f"({second[1] / units:.2f}, {second[2] / units:.2f})"
        key = (level, net, layer)
        if key not in worst or density > worst[key][0]:
            worst[key] = (density, limit, unit, milliamps, where, spot, group)
        if density > limit:
            failures.append((density / limit, key, f"{level} {net} {group}: {milliamps:.3g} mA, {density:.3g} {unit} "
                                                   f"on {where} at {spot}, limit {limit:g} {unit}"))
    return segments


# ----------------------------------------------------------------------------
# Supply pads
# ----------------------------------------------------------------------------
def pad_capacity(shapes, master, term, limits):
    """Width of the pad's supply pin across the current, on its top metal, and what it carries."""
    pins = shapes.pad_pins.get((master, term))
    if not pins:
        raise CannotRun(f"no pin {term} of {master} in the shapes")
    top = max((layer for layer, _ in pins if layer in limits), key=lambda layer: limits[layer][1])
    # Current runs from the outer edge (y = 0 in the cell) into the core, so the width is along x.
    width = min(box[2] - box[0] for layer, box in pins if layer == top) / shapes.units
    return top, width, width * limits[top][1]


def documented_rating(master):
    """Any current rating that the I/O library gives a supply pad, in its Liberty or its notes."""
    found = []
    for folder, pattern in (("lib", r"\.lib$"), ("doc", r"\.(md|txt)$")):
        path = os.path.join(IO_LIBRARY, folder)
        if not os.path.isdir(path):
            raise CannotRun(f"the I/O library has no folder {path}")
        for name in sorted(os.listdir(path)):
            if not re.search(pattern, name):
                continue
            with open(os.path.join(path, name), errors="replace") as stream:
                text = stream.read()
            cell = re.search(rf"cell\s*\(\s*{master}\s*\)\s*\{{(.*?)\n  \}}", text, re.S)
            scope = cell.group(1) if cell else (text if folder == "doc" and master in text else "")
            if re.search(r"max_current|electromigration|current rating|\d\s*mA\b", scope, re.I):
                found.append(name)
    return found


def feed_nodes(level, net, feeds, nodes, layer, units):
    """The solver's nodes under each feed point.

    A bond pad's current is all that leaves its square on any layer, because the
    solver joins the pad's layers without a resistor. Elsewhere the solver feeds
    the nodes of the top layer in the square, or the nearest one if there is none.
    """
    top = [node for node in nodes if node[0] == layer]
    owner = {}
    for index, feed in enumerate(feeds):
        half = feed["size"] / 2 + 1
        square = [node for node in (nodes if feed["kind"] == "pad" else top)
                  if abs(node[1] - feed["x"]) <= half and abs(node[2] - feed["y"]) <= half]
        if not square and feed["kind"] == "pad":
            raise CannotRun(f"{level}: no {net} node lies on the bond pad of {feed['name']}")
        if not square:
            nearest = min(top, key=lambda node: (node[1] - feed["x"]) ** 2 + (node[2] - feed["y"]) ** 2)
            reach = ((nearest[1] - feed["x"]) ** 2 + (nearest[2] - feed["y"]) ** 2) ** 0.5 / units
            if reach > FEED_REACH:
                raise CannotRun(f"{level}: the {net} feed at ({feed['x'] / units:.2f}, {feed['y'] / units:.2f}) "
                                f"is {reach:.1f} um from the grid")
            square = [nearest]
        for node in square:
            owner.setdefault(node, index)
    return owner


def judge_feeds(level, net, segments, shapes, limits, summary, failures, lines):
    """Current into the grid at each feed point, which must add up to what the loads draw."""
    feeds, layer = shapes.feeds.get(net), shapes.feed_layers.get(net)
    if not feeds or not layer:
        raise CannotRun(f"{level}: the shapes give no feed point for {net}")
    nodes = {end for first, second, _ in segments for end in (first, second)}
    if not any(node[0] == layer for node in nodes):
        raise CannotRun(f"{level}: no {net} segment on {layer}, the layer that the feed points are on")
    owner = feed_nodes(level, net, feeds, nodes, layer, shapes.units)
    fed = [0.0] * len(feeds)
    for first, second, amperes in segments:
        ends = [owner.get(first), owner.get(second)]
        if (ends[0] is None) != (ends[1] is None):
            fed[ends[0] if ends[0] is not None else ends[1]] += 1e3 * amperes
    total = sum(fed)
    drawn = 1e3 * summary["loads"][net]["total_w"] / summary["volts"]
    kinds = {feed["kind"] for feed in feeds}
    most = max(range(len(feeds)), key=lambda index: fed[index])
    where = feeds[most]["name"] if feeds[most]["kind"] == "pad" else \
        f"({feeds[most]['x'] / shapes.units:.2f}, {feeds[most]['y'] / shapes.units:.2f})"
    lines.append(f"  {net}: {total:.2f} mA of {drawn:.2f} mA drawn enters at {len(feeds)} feed points "
                 f"({', '.join(sorted(kinds))}), most {fed[most]:.3f} mA at {where}")
    # Current that enters elsewhere or is lost would make every figure below wrong.
    if abs(total - drawn) > FEED_TOLERANCE * drawn:
        raise CannotRun(f"{level}: the {net} feed points carry {total:.2f} mA of the {drawn:.2f} mA "
                        f"that the loads draw")
    if kinds == {"pad"}:
        judge_pads(level, net, feeds, fed, shapes, limits, failures, lines)
    elif "pad" in kinds:
        raise CannotRun(f"{level}: {net} is fed at pads and elsewhere")


def judge_pads(level, net, feeds, fed, shapes, limits, failures, lines):
    """Each pad at its share as the grid divides the rail, or at the even share if that is more."""
    masters = {pad["name"]: pad["master"] for pad in shapes.pads}
    for master in sorted({masters.get(feed["name"]) for feed in feeds}, key=str):
        if master is None:
            raise CannotRun(f"{level}: a {net} feed lies on a pad that the shapes do not list")
        rated = documented_rating(master)
        if rated:
            raise CannotRun(f"the I/O library states a current for {master} in {', '.join(rated)}, "
                            f"which this check does not read")
        top, width, capacity = pad_capacity(shapes, master, PAD_TERMS[net], limits)
        mine = [(fed[index], feed["name"]) for index, feed in enumerate(feeds) if masters[feed["name"]] == master]
        even = sum(fed) / len(feeds)
        lines.append(f"    {len(mine)} x {master}, limit {capacity:.0f} mA ({width:g} um of {top} at "
                     f"{limits[top][1]:g} mA/um, no rating in the I/O library), even share {even:.2f} mA:")
        for milliamps, name in sorted(mine, key=lambda pair: pair[1]):
            judged = max(milliamps, even)
            lines.append(f"      {name:<20} {milliamps:>8.3f} mA {judged / capacity:>7.2%} of the limit")
            if judged > capacity:
                failures.append((judged / capacity, (level, net, "pad"),
                                 f"{level} {net} pad {name}: {judged:.4g} mA above {capacity:.4g} mA"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="summary.json of each level from power_grid.py")
    parser.add_argument("--lef", default=TECH_LEF)
    args = parser.parse_args()

    failures, lines, stopped = [], [], []
    worst, counts = {}, collections.Counter()
    try:
        limits = read_limits(args.lef)
    except CannotRun as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    # One level that cannot run does not keep the others from being judged.
    for path in args.summaries:
        try:
            if not os.path.isfile(path):
                raise CannotRun(f"summary {path} does not exist")
            with open(path) as stream:
                summary = json.load(stream)
            level, base = summary["level"], os.path.dirname(path)
            lines.append(f"{level} at {summary['stage']}: {summary['power_w'] * 1e3:.2f} mW, "
                         f"{summary['power_source']}, fed at {summary['feeds']}")
            if summary.get("pads_left_out_w"):
                lines.append(f"  pads' own {summary['pads_left_out_w'] * 1e3:.2f} mW left out, drawn from IOVDD")
            shapes = Shapes(os.path.join(base, summary["shapes"]))
            for net, currents in sorted(summary["currents"].items()):
                segments = judge_net(level, net, os.path.join(base, currents), shapes, limits, worst, counts, failures)
                judge_feeds(level, net, segments, shapes, limits, summary, failures, lines)
            if summary.get("feed_origin") == "assumed":
                stopped.append(f"{level}: fed at assumed points, because the top's layout is missing")
        except (CannotRun, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            stopped.append(str(error))

    print(f"{'level':<15} {'net':<4} {'layer':<10} {'worst':>9} {'limit':>7} {'unit':<7} {'use':>6}  where")
    for (level, net, layer), (density, limit, unit, milliamps, where, spot, group) in sorted(worst.items()):
        print(f"{level:<15} {net:<4} {layer:<10} {density:>9.4f} {limit:>7g} {unit:<7} {density / limit:>6.1%}  "
              f"{milliamps:.3g} mA on {where} at {spot} ({group})")
    print()
    for line in lines:
        print(line)
    words = {"cell": "lie in standard-cell pins",
             "cell pin": "run from a rail into a standard-cell pin, judged at the rail's width",
             "macro pin": "lie in macro or partition pins, judged at the pin's width"}
    for (level, net, group), count in sorted(counts.items()):
        if group in words:
            judged = group != "cell"
            print(f"  {level} {net}: {count} segments {words[group]}" + ("" if judged else
                  f", not judged, at most {counts[(level, net, group + ' mA')]:.3g} mA"))
    print()

    # the worst few of each layer, and a count
    by_key = collections.defaultdict(list)
    for ratio, key, text in failures:
        by_key[key].append((ratio, text))
    for key, found in sorted(by_key.items()):
        for _, text in sorted(found, reverse=True)[:SHOWN]:
            print(f"FAIL {text}")
        if len(found) > SHOWN:
            print(f"FAIL {' '.join(key)}: {len(found) - SHOWN} more above the limit")
    for text in stopped:
        print(f"FAIL the check could not run: {text}")
    if failures or stopped:
        print(f"check_em: {len(failures)} failures" + (f", {len(stopped)} not judged" if stopped else ""))
        return 1
    print("check_em: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
