#!/usr/bin/env python3
# ============================================================================
# check_antenna_gds.py: antenna ratios of the chip's GDS, a driver or diode
# counting only from the metal layer that joins it
# ============================================================================
# The kit's antenna deck counts a gate as protected once any diffusion is on
# its net, even where that diffusion joins the gate only through a higher
# metal layer than the one being etched. This check writes a stricter copy of
# the deck into the work folder at run time, in which a layer's metal counts
# toward a gate's ratio unless a diffusion over 0.16 um2 is already joined to
# the gate through that layer and the ones below it. The limits stay the
# kit's: 200 for the cumulative metal ratio, as in the technology LEF, and 20
# for the cumulative via ratio. The kit's deck itself is read
# from $PDK_ROOT and never copied into the project.
#
# Usage: check_antenna_gds.py --gds GDS --topcell CELL --work DIR [--threads N]
#
# It fails when the deck cannot be rewritten, when KLayout fails or runs out
# of time, when the report lacks a rule section or holds an item it cannot
# read, and on every gate above the limit.

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# Cumulative ratios the kit limits without a diode: metal (Ant.b, the
# technology LEF's 200) and via (Ant.d, 20), with the value that each layer's
# rule reads
RULES = {
    "Ant.b": (200.0, {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                      "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}),
    "Ant.d": (20.0, {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
                     "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}),
}
TIME_OUT = 4 * 3600

# Each rewrite of the kit's deck, with the number of places it must change
REWRITES = [
    # no gate counts as protected as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # every layer's ratio sees the diffusion joined so far ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and is 0 once a diffusion over 0.16 um2 is joined
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
    # the deck's included files are read from the kit
    (r"^ *script_dir = .*$", None, 1),
]


def strict_deck(kit_deck, out):
    text = open(kit_deck).read()
    script_dir = os.path.dirname(kit_deck)
    for pattern, replacement, count in REWRITES:
        if replacement is None:
            replacement = "script_dir = '%s'" % script_dir
        text, made = re.subn(pattern, replacement, text, flags=re.M)
        if made != count:
            sys.exit(f"check-antenna-gds: failed: '{pattern}' matched {made} times in {kit_deck}, expected {count}")
    with open(out, "w") as handle:
        handle.write("# Written by checks/kit_rules/check_antenna_gds.py from %s\n" % kit_deck)
        handle.write(text)


def read_report(path):
    """Return the rule sections, each gate's first layer and ratio above a limit, by rule, and the
    items of other rules or that cannot be read."""
    root = ET.parse(path).getroot()
    sections = {c.findtext("name") for c in root.iter("category")}
    gates = collections.OrderedDict()
    problems = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif not value.startswith("polygon:"):
                problems.append(f"{category}: value not read: {value}")
        if polygon is None:
            problems.append(f"{category}: an item without a polygon in {cell}")
            continue
        rule, _, layer = category.partition("_")
        if rule not in RULES or layer not in RULES[rule][1]:
            problems.append(f"{category}: {cell} {polygon}")
            continue
        name = RULES[rule][1][layer]
        if name not in ratios:
            problems.append(f"{category}: no {name} value in {cell} {polygon}")
            continue
        key = (rule, cell, polygon)
        if key not in gates:
            gates[key] = (layer, ratios[name])
    return sections, gates, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                            "rule_decks", "antenna.drc")
    if not os.path.isfile(kit_deck):
        sys.exit(f"check-antenna-gds: failed: no antenna deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        sys.exit(f"check-antenna-gds: failed: no GDS at {args.gds}")
    # KLayout reads a relative report path from the input's folder, so every
    # path it gets is absolute.
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print("check-antenna-gds:", " ".join(command))
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_OUT)
    except subprocess.TimeoutExpired:
        sys.exit(f"check-antenna-gds: failed: KLayout ran out of {TIME_OUT} s (log {log})")
    if run.returncode != 0:
        sys.exit(f"check-antenna-gds: failed: KLayout exited with {run.returncode} (log {log})")
    if not os.path.isfile(report):
        sys.exit(f"check-antenna-gds: failed: KLayout wrote no report (log {log})")

    sections, gates, problems = read_report(report)
    failures = []
    for rule, (_, layers) in RULES.items():
        for layer in layers:
            if f"{rule}_{layer}" not in sections:
                failures.append(f"the report has no {rule}_{layer} section")
    failures += problems

    for rule, (limit, layers) in RULES.items():
        found = {key: value for key, value in gates.items() if key[0] == rule}
        by_layer = collections.Counter(layer for layer, _ in found.values())
        print(f"check-antenna-gds: {rule}: {len(found)} gates above {limit:g}"
              + "".join(f", {by_layer[layer]} first on {layer}" for layer in layers if by_layer[layer]))
        for (_, cell, polygon), (layer, ratio) in sorted(found.items(), key=lambda kv: -kv[1][1]):
            failures.append(f"{rule}: gate {polygon[len('polygon: '):]} in {cell}: {ratio:.0f} on {layer}, "
                            f"against {limit:g}")

    for failure in failures[:60]:
        print(f"  FAIL {failure}")
    if len(failures) > 60:
        print(f"  ... {len(failures) - 60} more")
    print(f"check-antenna-gds: {'failed' if failures else 'passed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
