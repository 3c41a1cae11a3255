#!/usr/bin/env python3
# ============================================================================
# check_em.py: DC current density of supply grids and pads
# ============================================================================
"""Hold every supply segment, via and core supply pad to the DC limits of the technology LEF.

Each level's currents and shapes come from power_grid.py (summary.json). Metal is
judged in mA per um of width across the current, and cut layers in mA per cut.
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
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
PAD_TERMS = {"VDD": "vdd", "VSS": "vss"}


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


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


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
            if (not ends[0] or not ends[1]) and layer == CELL_LAYER:
                # one end on the pin of a standard cell, whose own metal is not judged
                counts[(level, net, "cell")] += 1
                counts[(level, net, "cell mA")] = max(counts[(level, net, "cell mA")], milliamps)
                continue
            if not ends[0] or not ends[1]:
                raise CannotRun(f"{level}: {net} has a segment on {layer} at {second[1:]} off every shape")
            kinds = {owner[0] for _, owner in ends[0] + ends[1]}
            if "macro" in kinds and ("grid" not in kinds or not common or
                                     all(owner[0] == "macro" for _, owner in common)):
                counts[(level, net, "macro")] += 1
                continue
            # Across two abutting shapes the narrower one counts.
            width = min(cross_width(first, second, [box for box, owner in end if owner[0] != "macro"] or
                                    [box for box, _ in end]) for end in ([common] if common else ends))
            group = "grid" if "grid" in kinds else "pad"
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


def judge_pads(level, net, segments, shapes, limits, volts, power_w, failures, lines):
    master = SUPPLY_PADS[net]
    pads = [pad for pad in shapes.pads if pad["master"] == master]
    if not pads:
        return
    covers = [pad for pad in shapes.pads if pad["type"] == "COVER"]
    rated = documented_rating(master)
    if rated:
        raise CannotRun(f"the I/O library states a current for {master} in {', '.join(rated)}, which this check does not read")
    top, width, capacity = pad_capacity(shapes, master, PAD_TERMS[net], limits)
    total = 0.0
    worst = (0.0, None)
    for pad in pads:
        box = pad["box"]
        near = [cover["box"] for cover in covers
                if min(box[2], cover["box"][2]) - max(box[0], cover["box"][0]) > 0
                and min(box[3], cover["box"][3]) - max(box[1], cover["box"][1]) >= 0]
        near += [cover["box"] for cover in covers
                 if min(box[3], cover["box"][3]) - max(box[1], cover["box"][1]) > 0
                 and min(box[2], cover["box"][2]) - max(box[0], cover["box"][0]) >= 0]
        near = list(set(near))
        if len(near) != 1:
            raise CannotRun(f"{level}: pad {pad['name']} has {len(near)} bond pads beside it")
        bond = near[0]
        milliamps = 1e3 * sum(amperes for first, second, amperes in segments
                              if inside(first[1:], bond) != inside(second[1:], bond))
        total += milliamps
        if milliamps >= worst[0]:
            worst = (milliamps, pad["name"])
        if milliamps > capacity:
            failures.append((milliamps / capacity, (level, net, "pad"),
                             f"{level} {net} pad {pad['name']}: {milliamps:.3g} mA above {capacity:.4g} mA"))
    expected = 1e3 * power_w / volts
    lines.append(f"  {net} pads: {len(pads)} x {master}, {total:.1f} mA in all ({expected:.1f} mA from "
                 f"{power_w * 1e3:.1f} mW at {volts:g} V), most {worst[0]:.2f} mA at {worst[1]}")
    lines.append(f"    limit {capacity:.0f} mA: the pin is {width:g} um of {top} across the current at "
                 f"{limits[top][1]:g} mA/um; the I/O library states no current rating")
    # The pads must carry the whole chip current, so a gap means the pads were not found as sources.
    if abs(total - expected) > 0.05 * expected:
        raise CannotRun(f"{level}: the {net} pads carry {total:.1f} mA of {expected:.1f} mA")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="summary.json of each level from power_grid.py")
    parser.add_argument("--lef", default=TECH_LEF)
    args = parser.parse_args()

    failures, lines = [], []
    worst, counts = {}, collections.Counter()
    try:
        limits = read_limits(args.lef)
        for path in args.summaries:
            if not os.path.isfile(path):
                raise CannotRun(f"summary {path} does not exist")
            with open(path) as stream:
                summary = json.load(stream)
            base = os.path.dirname(path)
            shapes = Shapes(os.path.join(base, summary["shapes"]))
            for net, currents in sorted(summary["currents"].items()):
                segments = judge_net(summary["level"], net, os.path.join(base, currents), shapes, limits,
                                     worst, counts, failures)
                judge_pads(summary["level"], net, segments, shapes, limits, summary["volts"], summary["power_w"],
                           failures, lines)
            print(f"{summary['level']} at {summary['stage']}: {summary['power_w'] * 1e3:.2f} mW, {summary['power_source']}")
    except (CannotRun, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    print()
    print(f"{'level':<13} {'net':<4} {'layer':<10} {'worst':>9} {'limit':>7} {'unit':<7} {'use':>6}  where")
    for (level, net, layer), (density, limit, unit, milliamps, where, spot, group) in sorted(worst.items()):
        print(f"{level:<13} {net:<4} {layer:<10} {density:>9.4f} {limit:>7g} {unit:<7} {density / limit:>6.1%}  "
              f"{milliamps:.3g} mA on {where} at {spot} ({group})")
    print()
    for line in lines:
        print(line)
    words = {"cell": "end on standard-cell pins", "macro": "lie in macro pins"}
    for (level, net, group), count in sorted(counts.items()):
        if group in words:
            print(f"  {level} {net}: {count} segments {words[group]}, not judged"
                  + (f", at most {counts[(level, net, group + ' mA')]:.3g} mA" if group != "macro" else ""))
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
    if failures:
        print(f"check_em: {len(failures)} failures")
        return 1
    print("check_em: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
