#!/usr/bin/env python3
# ============================================================================
# check_utilization.py: flat core utilization over all three levels
# ============================================================================
"""Count standard-cell and macro area of every level against the top's core.

The figures are compared with the floorplan of the specification and reported.
The check fails only when a database or the specification cannot be read.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = "helsingor"
PARTITIONS = ["forwarding", "timekeeping"]
SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")
TIMEOUT = 900


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
def read_areas(level, odb, work):
    if not os.path.isfile(odb):
        raise CannotRun(f"{level}: database {odb} does not exist")
    facts = os.path.join(work, f"{level}.area")
    log = os.path.join(work, f"{level}.log")
    if os.path.exists(facts):
        os.remove(facts)
    env = dict(os.environ, AREA_ODB=os.path.abspath(odb), AREA_OUT=facts)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "checks", "utilization", "area.tcl")],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        raise CannotRun("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{level}: OpenROAD took more than {TIMEOUT} s on {odb}")
    if result.returncode != 0 or not os.path.isfile(facts):
        raise CannotRun(f"{level}: OpenROAD could not read {odb} (exit {result.returncode}, see {log})")

    level_facts = {"masters": {}, "blocks": []}
    with open(facts) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{level}: the area dump of {odb} is cut short")
    for line in lines[:-1]:
        words = line.split()
        try:
            if words[0] == "design":
                level_facts["design"] = words[1]
            elif words[0] in ("die", "core"):
                level_facts[words[0]] = [float(value) for value in words[1:5]]
            elif words[0] == "block":
                level_facts["blocks"].append({"name": words[1], "master": words[2], "status": words[3]})
            elif words[0] == "master":
                level_facts["masters"][words[1]] = {"type": words[2], "count": int(words[3]), "area": float(words[4])}
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{level}: unreadable line in the area dump: {line!r}")
    for key in ("design", "die", "core"):
        if key not in level_facts:
            raise CannotRun(f"{level}: the area dump has no {key}")
    if level_facts["design"] != level:
        raise CannotRun(f"{level}: {odb} holds the design {level_facts['design']}")
    return level_facts


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def sums(level_facts):
    """Standard-cell, spacer, SRAM and partition areas of one level."""
    total = {"cells": 0.0, "spacers": 0.0, "srams": 0.0, "partitions": 0.0, "pads": 0.0}
    for name, master in level_facts["masters"].items():
        area = master["area"] * master["count"]
        if master["type"] == "CORE_SPACER":
            total["spacers"] += area
        elif master["type"].startswith("CORE"):
            total["cells"] += area
        elif master["type"] == "BLOCK":
            total["partitions" if name in PARTITIONS else "srams"] += area
        elif master["type"].startswith(("PAD", "COVER")):
            total["pads"] += area
        else:
            raise CannotRun(f"{level_facts['design']}: master {name} of class {master['type']} is not counted")
    return total


# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------
def change(value):
    return f"{value:+.1%}" if round(value, 3) else "0.0%"


def number(text):
    return float(text.replace(",", ""))


def read_specification(path):
    if not os.path.isfile(path):
        raise CannotRun(f"the specification {path} does not exist")
    with open(path) as stream:
        text = stream.read()
    patterns = {
        "cells": r"^\s*standard cells,.*?\s([\d,]+) um2\s*$",
        "macros": r"^\s*macros,.*?\s([\d,]+) um2\s*$",
        "target": r"^\s*core at (\d+)% utilization\s",
        "core": r"^\s*core at \d+% utilization\s+([\d,]+) um2\s*$",
    }
    plan = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise CannotRun(f"the core derivation of the specification has no row for {key}")
        plan[key] = number(match.group(1))
    plan["target"] /= 100.0
    placed = {}
    for item in ("top core", "forwarding", "timekeeping"):
        match = re.search(rf"^\s*{item}\s+([\d,.]+) x ([\d,.]+)\s+(\d+)%\s*$", text, re.M)
        if not match:
            raise CannotRun(f"the as-placed outline of the specification has no row for {item}")
        placed[item] = (number(match.group(1)), number(match.group(2)), number(match.group(3)) / 100.0)
    return plan, placed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "utilization"))
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this database for a level instead of the flow's")
    args = parser.parse_args()

    try:
        databases = {level: os.path.join(args.flow, level, "results", "ihp-sg13g2", level, os.environ.get(f"FINAL_VARIANT_{level}", "base"), f"{args.stage}.odb")
                     for level in [TOP] + PARTITIONS}
        for entry in args.odb:
            level, _, path = entry.partition("=")
            if level not in databases or not path:
                raise CannotRun(f"--odb {entry} names no level")
            databases[level] = path
        plan, placed = read_specification(SPECIFICATION)
    except CannotRun as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    # Every database is tried, so that each one missing or unreadable is named.
    os.makedirs(args.work, exist_ok=True)
    facts, errors = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = {level: pool.submit(read_areas, level, path, args.work) for level, path in databases.items()}
        for level, job in jobs.items():
            try:
                facts[level] = job.result()
            except CannotRun as error:
                errors.append(str(error))
    for error in errors:
        print(f"FAIL the check could not run: {error}")
    if errors:
        return 1

    top = facts[TOP]
    used = {block["master"] for block in top["blocks"]}
    try:
        areas = {level: sums(level_facts) for level, level_facts in facts.items()}
        if used & set(PARTITIONS) != set(PARTITIONS):
            raise CannotRun(f"the top holds {sorted(used & set(PARTITIONS))} of the partitions {PARTITIONS}")
        for block in top["blocks"]:
            if block["master"] in PARTITIONS and top["masters"][block["master"]]["count"] != 1:
                raise CannotRun(f"the top holds {block['master']} more than once")
    except CannotRun as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    # ------------------------------------------------------------------------
    # Flat and per-level figures
    # ------------------------------------------------------------------------
    top_core = box_area(top["core"])
    flat_cells = sum(areas[level]["cells"] for level in areas)
    flat_srams = sum(areas[level]["srams"] for level in areas)
    flat = (flat_cells + flat_srams) / top_core
    print(f"utilization at {args.stage}, standard cells without fill and decap, macros at their outline")
    print()
    print(f"{'level':<13} {'cells um2':>12} {'SRAM um2':>12} {'blocks um2':>12} {'core um2':>12} {'core (um)':>20} {'util':>7}")
    rows = {}
    for level in [TOP] + PARTITIONS:
        core = facts[level]["core"]
        own = areas[level]["cells"] + areas[level]["srams"] + areas[level]["partitions"]
        rows[level] = own / box_area(core)
        size = f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f}"
        print(f"{level:<13} {areas[level]['cells']:>12,.0f} {areas[level]['srams']:>12,.0f} "
              f"{areas[level]['partitions']:>12,.0f} {box_area(core):>12,.0f} {size:>20} {rows[level]:>7.1%}")
    print(f"{'flat':<13} {flat_cells:>12,.0f} {flat_srams:>12,.0f} {0:>12,.0f} {top_core:>12,.0f} {'':>20} {flat:>7.1%}")
    spacers = sum(areas[level]["spacers"] for level in areas)
    if spacers:
        print(f"fill and decap cells, left out: {spacers:,.0f} um2")

    # ------------------------------------------------------------------------
    # Against the specification
    # ------------------------------------------------------------------------
    print()
    print("against the floorplan of the specification (section 9)")
    print(f"  flat utilization       {flat:7.1%}  target {plan['target']:.0%} at RTL freeze, "
          f"{100 * (flat - plan['target']):+.1f} points")
    print(f"  standard cells         {flat_cells:>11,.0f} um2  estimate {plan['cells']:,.0f} um2, "
          f"{change(flat_cells / plan['cells'] - 1)}")
    print(f"  macros                 {flat_srams:>11,.0f} um2  estimate {plan['macros']:,.0f} um2, "
          f"{change(flat_srams / plan['macros'] - 1)}")
    print(f"  top core               {top_core:>11,.0f} um2  estimate {plan['core']:,.0f} um2, "
          f"{change(top_core / plan['core'] - 1)}")
    # The as-placed table gives the top's core and the partitions' outlines.
    for item, level, box in (("top core", TOP, top["core"]), ("forwarding", "forwarding", facts["forwarding"]["die"]),
                             ("timekeeping", "timekeeping", facts["timekeeping"]["die"])):
        width, height, listed = placed[item]
        print(f"  {item:<12} {box[2] - box[0]:8.1f} x {box[3] - box[1]:<8.1f} listed {width:,.1f} x {height:,.1f}, "
              f"utilization {rows[level]:.1%} of its core, listed {listed:.0%}")
    print()
    print(f"check_utilization: flat {flat:.1%}, {100 * (flat - plan['target']):+.1f} points from the "
          f"{plan['target']:.0%} target (reported, not judged)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
