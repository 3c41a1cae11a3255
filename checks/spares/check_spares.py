#!/usr/bin/env python3
# ============================================================================
# check_spares.py: spare clusters of every level
# ============================================================================
"""Hold the spare clusters of each level's layout to the rules of the
specification, and write the hand-off table of the spares on request."""

import argparse
import collections
import concurrent.futures
import csv
import hashlib
import math
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FACTS_SCRIPT = os.path.join(ROOT, "checks", "spares", "spare_facts.tcl")
LEVELS = ["forwarding", "timekeeping", "helsingor"]
CLOCK_ROOTS = {"forwarding": "clk_core", "timekeeping": "clk_core", "helsingor": "u_pad_clk_core/p2c"}
PLACED_STAGE = "3_place"
TIMEOUT = 900

ROLES = {"tiehi": "sg13g2_tiehi", "tielo": "sg13g2_tielo", "nand2": "sg13g2_nand2_2", "inv": "sg13g2_inv_2",
         "nor2": "sg13g2_nor2_2", "a21oi": "sg13g2_a21oi_2", "o21ai": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_2",
         "xor2": "sg13g2_xor2_1", "buf": "sg13g2_buf_4", "delay": "sg13g2_dlygate4sd3_1",
         "antenna": "sg13g2_antennanp", "flop": "sg13g2_dfrbp_1"}
MINIMUM = {"sg13g2_inv_2": 2, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2, "sg13g2_a21oi_2": 1, "sg13g2_o21ai_1": 1,
           "sg13g2_mux2_2": 1, "sg13g2_xor2_1": 1, "sg13g2_buf_4": 1, "sg13g2_dfrbp_1": 1,
           "sg13g2_dlygate4sd3_1": 2, "sg13g2_antennanp": 2}
TIE_ROLES = ("tiehi", "tielo")
TIE_LOADS = 8
REACH_UM = 200.0
HELD = ("LOCKED", "FIXED")
SCAN_PINS = {"SCD", "SCE", "SI", "SE"}
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
# Fill and decap cells are of class CORE SPACER. The kit has no tap cell, but one would be left out too.
LEFT_OUT = ("CORE_SPACER", "CORE_WELLTAP")

SPARE_NAME = re.compile(r"spare_c(\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_c(\d{3})_(tiehi|tielo)_(\d+)_net$")
SHOWN = 10


class CannotRun(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
def read_facts(level, label, odb, work):
    if not os.path.isfile(odb):
        raise CannotRun(f"{level}: database {odb} does not exist")
    facts = os.path.join(work, f"{level}_{label}.facts")
    log = os.path.join(work, f"{level}_{label}.log")
    if os.path.exists(facts):
        os.remove(facts)
    env = dict(os.environ, SPARES_ODB=os.path.abspath(odb), SPARES_OUT=facts, SPARES_ROOT=CLOCK_ROOTS[level])
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-exit", "-no_init", FACTS_SCRIPT], env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        raise CannotRun("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{level}: OpenROAD took more than {TIMEOUT} s on {odb}")
    if result.returncode != 0 or not os.path.isfile(facts):
        raise CannotRun(f"{level}: OpenROAD could not read {odb} (exit {result.returncode}, see {log})")
    return parse_facts(level, facts, odb)


def parse_facts(level, path, odb):
    found = {"odb": odb, "masters": {}, "cells": [], "spares": {}, "pins": collections.defaultdict(dict),
             "clocks": {}, "master_pins": {}, "nets": {}}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{level}: the spare facts of {odb} are cut short")
    for line in lines[:-1]:
        words = line.split()
        try:
            kind = words[0]
            if kind == "design" and len(words) == 2:
                found["design"] = words[1]
            elif kind == "master" and len(words) == 5:
                found["masters"][words[1]] = {"class": words[2], "count": int(words[3]), "area": float(words[4])}
            elif kind == "cell" and len(words) == 6:
                found["cells"].append((words[1], words[2], words[3], float(words[4]), float(words[5])))
            elif kind == "spare" and len(words) == 12:
                found["spares"][words[1]] = {
                    "master": words[2], "status": words[3], "dont_touch": words[4] == "1",
                    "x": float(words[5]), "y": float(words[6]), "orient": words[7],
                    "box": tuple(float(value) for value in words[8:12])}
            elif kind == "pin" and len(words) == 6:
                found["pins"][words[1]][words[2]] = {"io": words[3], "signal": words[4], "net": words[5]}
            elif kind == "clock" and len(words) >= 4:
                found["clocks"][words[1]] = {"pin": words[2], "path": words[3:]}
            elif kind == "masterpins" and len(words) >= 2:
                found["master_pins"][words[1]] = set(words[2:])
            elif kind == "net" and len(words) == 4:
                found["nets"][words[1]] = {"dont_touch": words[2] == "1", "signal": words[3], "pins": [], "ports": []}
            elif kind == "netpin" and len(words) == 5:
                found["nets"][words[1]]["pins"].append((words[2], words[3], words[4]))
            elif kind == "netport" and len(words) == 4:
                found["nets"][words[1]]["ports"].append((words[2], words[3]))
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise CannotRun(f"{level}: unreadable line in the spare facts of {odb}: {line!r}")
    if found.get("design") != level:
        raise CannotRun(f"{level}: {odb} holds the design {found.get('design')}")
    if not found["spares"]:
        raise CannotRun(f"{level}: {odb} holds no spare cell")
    return found


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def clusters_of(spares):
    clusters = collections.defaultdict(list)
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)].append(name)
    return clusters


def judge_contents(level, final, fail):
    clusters = clusters_of(final["spares"])
    for name, spare in sorted(final["spares"].items()):
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} does not follow the name spare_cNNN_ROLE_K")
            continue
        role = match.group(2)
        if role not in ROLES:
            fail(f"{name} has the unknown role {role}")
        elif spare["master"] != ROLES[role]:
            fail(f"{name} is a {spare['master']}, the role {role} is a {ROLES[role]}")
        if spare["status"] not in HELD:
            fail(f"{name} is {spare['status']}, not LOCKED")
        if not spare["dont_touch"]:
            fail(f"{name} is not dont_touch")

    for number, names in sorted(clusters.items()):
        held = collections.Counter(final["spares"][name]["master"] for name in names)
        for master, least in MINIMUM.items():
            if held[master] < least:
                fail(f"spare_c{number} holds {held[master]} {master}, needs {least}")
        if not any(SPARE_NAME.match(name).group(2) in TIE_ROLES for name in names):
            fail(f"spare_c{number} has no tie cell of its own")
    return clusters


def judge_nets(level, final, fail):
    nets = final["nets"]
    for name in sorted(final["spares"]):
        match = SPARE_NAME.match(name)
        number, role = (match.group(1), match.group(2)) if match else (None, None)
        for pin, term in sorted(final["pins"][name].items()):
            if term["signal"] in ("POWER", "GROUND"):
                continue
            net = term["net"]
            if term["io"] == "OUTPUT":
                if role in TIE_ROLES:
                    expected = f"{name}_net"
                    if net != expected:
                        fail(f"{name}/{pin} drives {net}, not {expected}")
                elif net != "-":
                    fail(f"{name}/{pin} is an output on {net}, not open")
                continue
            if role == "flop" and pin == "CLK":
                continue
            tie = TIE_NET.match(net)
            if net == "-":
                fail(f"{name}/{pin} is open, not on a tie net of spare_c{number}")
            elif not tie or tie.group(1) != number:
                fail(f"{name}/{pin} is on {net}, not on a tie net of spare_c{number}")

    for net, facts in sorted(nets.items()):
        tie = TIE_NET.match(net)
        if not tie:
            continue
        number = tie.group(1)
        driver = net[:-len("_net")]
        if not facts["dont_touch"]:
            fail(f"tie net {net} is not dont_touch")
        drivers = [f"{inst}/{pin}" for inst, pin, io in facts["pins"] if io != "INPUT"]
        if len(drivers) != 1 or drivers[0].split("/")[0] != driver:
            fail(f"tie net {net} is driven by {', '.join(drivers) or 'nothing'}, not by {driver}")
        loads = [(inst, pin) for inst, pin, io in facts["pins"] if io == "INPUT"]
        if len(loads) > TIE_LOADS:
            fail(f"tie net {net} has {len(loads)} loads, at most {TIE_LOADS}")
        for inst, pin in sorted(loads):
            owner = SPARE_NAME.match(inst)
            if inst not in final["spares"] or not owner or owner.group(1) != number:
                fail(f"tie net {net} feeds {inst}/{pin}, which is no spare of spare_c{number}")
        for port, _ in facts["ports"]:
            fail(f"tie net {net} reaches the port {port}")


def judge_clocks(level, final, fail):
    """Returns the number of clock buffers in front of each spare flop."""
    depths = []
    root = CLOCK_ROOTS[level]
    for name, spare in sorted(final["spares"].items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) != "flop":
            continue
        scan = final["master_pins"].get(spare["master"], set()) & SCAN_PINS
        if not spare["master"].startswith("sg13g2_dfrbp") or scan:
            fail(f"{name} is a {spare['master']}, not a dfrbp without scan pins")
        clock = final["clocks"].get(name)
        if not clock or clock["pin"] != "CLK":
            fail(f"{name} has no clock pin CLK")
            continue
        stages, end = clock["path"][:-1], clock["path"][-1]
        if end != "root":
            fail(f"{name}/CLK does not reach {root}: the path ends at {end}")
            continue
        for stage in stages:
            if not stage.startswith("inst:") or stage.count(":") < 4:
                raise CannotRun(f"{level}: unreadable clock path of {name}: {stage}")
            instance, master, _, _ = stage[len("inst:"):].rsplit(":", 3)
            if not CLOCK_CELLS.match(master):
                fail(f"{name}/CLK reaches {root} through {instance} ({master}), which is no clock buffer")
        depths.append(len(stages))
    return depths


def judge_placement(level, final, placed, fail):
    before, after = placed["spares"], final["spares"]
    for name in sorted(before.keys() - after.keys()):
        fail(f"{name} of the placement is missing from the layout")
    for name in sorted(after.keys() - before.keys()):
        fail(f"{name} was added after placement")
    for name in sorted(before.keys() & after.keys()):
        was, now = before[name], after[name]
        if was["master"] != now["master"]:
            fail(f"{name} was a {was['master']} at placement and is a {now['master']}")
        if (was["x"], was["y"], was["orient"]) != (now["x"], now["y"], now["orient"]):
            fail(f"{name} moved from ({was['x']:.3f}, {was['y']:.3f}) {was['orient']} at placement "
                 f"to ({now['x']:.3f}, {now['y']:.3f}) {now['orient']}")


def judge_reach(level, final, clusters, fail):
    centres = []
    for number, names in sorted(clusters.items()):
        boxes = [final["spares"][name]["box"] for name in names]
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    far, unplaced = [], []
    farthest = (0.0, "-")
    for name, _, status, x, y in final["cells"]:
        if status in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > REACH_UM:
            far.append((distance, name, x, y))
    for distance, name, x, y in sorted(far, reverse=True)[:SHOWN]:
        fail(f"{name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um from the nearest cluster, more than {REACH_UM:.0f} um")
    if len(far) > SHOWN:
        fail(f"{len(far) - SHOWN} more cells are farther than {REACH_UM:.0f} um from a cluster")
    if unplaced:
        fail(f"{len(unplaced)} standard cells are not placed, {unplaced[0]} first")
    return farthest


def judge_level(level, final, placed):
    failures = []

    def fail(text):
        failures.append(f"{level}: {text}")

    clusters = judge_contents(level, final, fail)
    if not clusters:
        raise CannotRun(f"{level}: no spare cell of {final['odb']} belongs to a cluster")
    judge_nets(level, final, fail)
    depths = judge_clocks(level, final, fail)
    judge_placement(level, final, placed, fail)
    farthest = judge_reach(level, final, clusters, fail)

    masters = final["masters"]
    spare_area = sum(masters[spare["master"]]["area"] for spare in final["spares"].values())
    cell_area = sum(master["count"] * master["area"] for master in masters.values()
                    if master["class"].startswith("CORE") and master["class"] not in LEFT_OUT)
    left_out = {name: master["count"] for name, master in masters.items() if master["class"] in LEFT_OUT}
    figures = {"clusters": len(clusters), "spares": len(final["spares"]), "spare_area": spare_area,
               "cell_area": cell_area, "share": spare_area / cell_area if cell_area else 0.0,
               "cells": len(final["cells"]), "farthest": farthest, "depths": depths, "left_out": left_out}
    return failures, figures


# ----------------------------------------------------------------------------
# Hand-off table
# ----------------------------------------------------------------------------
def write_table(level, final, path):
    rows = []
    for name, spare in sorted(final["spares"].items()):
        pins = final["pins"][name]
        inputs = " ".join(f"{pin}={term['net']}" for pin, term in sorted(pins.items())
                          if term["io"] == "INPUT" and term["signal"] not in ("POWER", "GROUND"))
        drives = " ".join(term["net"] for pin, term in sorted(pins.items())
                          if term["io"] == "OUTPUT" and term["net"] != "-")
        rows.append([name, spare["master"], f"{spare['x']:.3f}", f"{spare['y']:.3f}", spare["orient"], inputs, drives])
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by checks/spares/check_spares.py from {relative(final['odb'])} "
                     f"(sha256 {final['sha256']}). Do not edit.\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "inputs", "drives"])
        writer.writerows(rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def database(flow, level, variant, stage):
    return os.path.join(flow, level, "results", "ihp-sg13g2", level, variant, f"{stage}.odb")


def overrides(entries, levels):
    chosen = {}
    for entry in entries:
        level, _, path = entry.partition("=")
        if level not in levels or not path:
            raise CannotRun(f"{entry} names no level of {', '.join(levels)}")
        chosen[level] = path
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "spares"))
    parser.add_argument("--level", action="append", choices=LEVELS, help="check this level only (repeatable)")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this database for a level instead of the flow's")
    parser.add_argument("--placed", action="append", default=[], metavar="LEVEL=PATH",
                        help="the placement database of a level instead of the flow's")
    parser.add_argument("--table", metavar="FOLDER", help="write LEVEL.csv of the spares here if the level passes")
    args = parser.parse_args()
    levels = args.level or LEVELS

    try:
        chosen, placed_chosen = overrides(args.odb, levels), overrides(args.placed, levels)
        layouts, placements = {}, {}
        for level in levels:
            # Only the final stage has a variant of its own, as in the flow's views.
            variant = "base"
            if args.stage == "6_final" and level not in chosen:
                variant = os.environ.get(f"FINAL_VARIANT_{level}")
                if not variant:
                    raise CannotRun(f"FINAL_VARIANT_{level} is not set; run the check through make")
            layouts[level] = chosen.get(level) or database(args.flow, level, variant, args.stage)
            placements[level] = placed_chosen.get(level) or database(args.flow, level, "base", PLACED_STAGE)
    except CannotRun as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    # Every database is tried, so that each one missing or unreadable is named.
    os.makedirs(args.work, exist_ok=True)
    facts, errors = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=6) as pool:
        jobs = {}
        for level in levels:
            jobs[(level, "final")] = pool.submit(read_facts, level, "final", layouts[level], args.work)
            jobs[(level, "placed")] = pool.submit(read_facts, level, "placed", placements[level], args.work)
        for key, job in jobs.items():
            try:
                facts[key] = job.result()
            except CannotRun as error:
                errors.append(str(error))
    if errors:
        for error in errors:
            print(f"FAIL the check could not run: {error}")
        return 1

    failures, figures = [], {}
    try:
        for level in levels:
            final = facts[(level, "final")]
            final["sha256"] = digest(final["odb"])
            found, figures[level] = judge_level(level, final, facts[(level, "placed")])
            failures += found
    except CannotRun as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    # ------------------------------------------------------------------------
    # Report and summary
    # ------------------------------------------------------------------------
    lines = [f"spare clusters at {args.stage}, compared with {PLACED_STAGE}", ""]
    for level in levels:
        lines.append(f"{level:<12} {relative(layouts[level])} sha256 {facts[(level, 'final')]['sha256']}")
        lines.append(f"{'':<12} {relative(placements[level])}")
    lines += ["", f"{'level':<12} {'clusters':>8} {'spares':>7} {'spare um2':>10} {'cells um2':>11} {'share':>6} "
              f"{'cells':>7} {'farthest um':>11}  {'clock buffers':<13}  farthest cell"]
    for level in levels:
        figure = figures[level]
        depths = figure["depths"]
        buffers = f"{min(depths)} to {max(depths)}" if depths else "-"
        lines.append(f"{level:<12} {figure['clusters']:>8} {figure['spares']:>7} {figure['spare_area']:>10,.0f} "
                     f"{figure['cell_area']:>11,.0f} {figure['share']:>6.2%} {figure['cells']:>7} "
                     f"{figure['farthest'][0]:>11.1f}  {buffers:<13}  {figure['farthest'][1]}")
    lines += ["", "Cell area and the 200 um rule count every standard cell, spares included, and leave out the",
              "CORE SPACER class (fill and decap cells) and any CORE WELLTAP cell, of which the kit has none:"]
    for level in levels:
        left_out = figures[level]["left_out"]
        lines.append(f"  {level}: " + (", ".join(f"{name} {count}" for name, count in sorted(left_out.items()))
                                       or "none"))
    lines.append("")
    lines += [f"FAIL {text}" for text in failures]
    lines.append(f"check_spares: {len(failures)} failures" if failures else "check_spares: passed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(args.work, "summary.txt"), "w") as stream:
        stream.write(text)

    if failures:
        return 1
    if args.table:
        for level in levels:
            write_table(level, facts[(level, "final")], os.path.join(args.table, f"{level}.csv"))
            print(f"check_spares: {relative(os.path.join(args.table, level + '.csv'))} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
