#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: floorplan and scan targets of a placed level
# ============================================================================
"""Check a placed level against its flow settings.

The layout is read by OpenROAD from an .odb, or from a DEF with its LEFs.
Every check that cannot run counts as a failure.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ALLOWED_ORIENTATIONS = {"R0", "MX"}
SCAN_PORTS = 8
BALANCE = 0.10

# Pin sides of each level; the first matching pattern wins.
PIN_SIDES = {
    "forwarding": [(r".*", "bottom")],
    "timekeeping": [(r"^(pps|holdover|irq)$", "bottom"), (r".*", "top")],
}

# ----------------------------------------------------------------------------
# Layout facts from OpenROAD
# ----------------------------------------------------------------------------
DUMP_TCL = r"""
if {[string match *.odb $::env(CHECK_LAYOUT)]} {
    read_db $::env(CHECK_LAYOUT)
} else {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    read_def $::env(CHECK_LAYOUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { return [expr {double($v) / $::dbu}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
set out [open $::env(CHECK_FACTS) w]

puts $out "DESIGN [$block getName]"
puts $out "DIE [box [$block getDieArea]]"
puts $out "CORE [box [$block getCoreArea]]"
foreach row [$block getRows] {
    puts $out "ROW [box [$row getBBox]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "INST [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] [$inst getOrient] [box [$inst getBBox]]"
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL"} {
        set names {}
        foreach pin {SCD SCE Q} {
            set net [[$inst findITerm $pin] getNet]
            lappend names [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        puts $out "SCAN [$inst getName] [join $names " "]"
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set in  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        if {$in ne "NULL" && $out_net ne "NULL"} { puts $out "BUFFER [$in getName] [$out_net getName]" }
    }
}
foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    puts $out "BLOCKAGE [box [$blockage getBBox]] [expr {$inst eq "NULL" ? "-" : [$inst getName]}]"
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set netname [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set special [expr {$net ne "NULL" && [$net isSpecial]}]
    foreach bpin [$bterm getBPins] {
        foreach b [$bpin getBoxes] {
            puts $out "PIN [$bterm getName] [$bterm getIoType] $special [[$b getTechLayer] getName] [box $b] $netname"
        }
    }
    if {![llength [$bterm getBPins]]} { puts $out "PIN [$bterm getName] [$bterm getIoType] $special - - - - - $netname" }
}
foreach getter {getMinRoutingLayer getMaxRoutingLayer} {
    if {![catch { $block $getter } level] && $level > 0} {
        puts $out "ROUTING $getter [[[[ord::get_db] getTech] findRoutingLayer $level] getName]"
    }
}
close $out
"""


def read_facts(layout, lefs):
    if not os.path.isfile(layout):
        raise RuntimeError(f"layout {layout} does not exist")
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "dump.tcl")
        facts = os.path.join(work, "facts.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, CHECK_LAYOUT=os.path.abspath(layout), CHECK_FACTS=facts,
                   CHECK_LEFS=" ".join(os.path.abspath(lef) for lef in lefs))
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.isfile(facts):
            tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
            raise RuntimeError(f"OpenROAD could not read {layout}:\n{tail}")
        with open(facts) as handle:
            lines = handle.read().splitlines()

    layout_facts = {"rows": [], "insts": {}, "scan": {}, "blockages": [], "pins": [], "routing": {}, "buffers": {}}
    for line in lines:
        kind, _, rest = line.partition(" ")
        words = rest.split()
        if kind == "DESIGN":
            layout_facts["design"] = words[0]
        elif kind in ("DIE", "CORE"):
            layout_facts[kind.lower()] = [float(v) for v in words]
        elif kind == "ROW":
            layout_facts["rows"].append([float(v) for v in words])
        elif kind == "INST":
            name, master, mtype, status, orient = words[:5]
            layout_facts["insts"][name] = {"master": master, "type": mtype, "status": status,
                                           "orient": orient, "box": [float(v) for v in words[5:9]]}
        elif kind == "SCAN":
            layout_facts["scan"][words[0]] = dict(zip(("SCD", "SCE", "Q"), words[1:4]))
        elif kind == "BLOCKAGE":
            layout_facts["blockages"].append(([float(v) for v in words[:4]], words[4]))
        elif kind == "PIN":
            name, direction, special, layer = words[:4]
            box = None if words[4] == "-" else [float(v) for v in words[4:8]]
            layout_facts["pins"].append({"name": name, "direction": direction, "special": special == "1",
                                         "layer": layer, "box": box, "net": words[8]})
        elif kind == "BUFFER":
            layout_facts["buffers"].setdefault(words[0], []).append(words[1])
        elif kind == "ROUTING":
            layout_facts["routing"][words[0]] = words[1]
    for key in ("design", "die", "core"):
        if key not in layout_facts:
            raise RuntimeError(f"no {key} in {layout}")
    return layout_facts


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_settings(level):
    settings = {}
    for path in (os.path.join(ROOT, "flow", level, "config.mk"), os.path.join(ROOT, "flow", "common", "config.mk")):
        if not os.path.isfile(path):
            raise RuntimeError(f"flow settings {path} do not exist")
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for match in re.finditer(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|=)\s*(.*)$", text, re.M):
            name, operator, value = match.groups()
            # The level's file comes first and wins, as its values are set ahead of the include.
            if name not in settings:
                settings[name] = value.strip()
    return settings


def number(settings, name):
    try:
        return float(settings[name].split()[0])
    except (KeyError, ValueError, IndexError):
        raise RuntimeError(f"flow setting {name} is missing or not a number")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Antenna diodes stand locked in a macro's halo beside its input pins.
DIODE = "sg13g2_antennanp"


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_macros(facts, settings, report):
    core = facts["core"]
    partitions = settings.get("PARTITIONS", "").split()
    macros = {n: i for n, i in facts["insts"].items() if i["type"] == "BLOCK"}
    for name, inst in sorted(macros.items()):
        # Hardened partitions keep a narrower channel than SRAMs
        halo = number(settings, "BLOCK_HALO" if inst["master"] in partitions else "MACRO_HALO")
        if inst["orient"] not in ALLOWED_ORIENTATIONS:
            report(f"macro {name} is placed {inst['orient']}, only R0 or MX is allowed")
        if inst["status"] not in ("FIRM", "FIXED", "LOCKED", "PLACED"):
            report(f"macro {name} is not placed ({inst['status']})")
        box = inst["box"]
        want = [max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                min(core[2], box[2] + halo), min(core[3], box[3] + halo)]
        covered = [b for b, owner in facts["blockages"] if owner == name]
        # The halo is one blockage, or blockages cut around the antenna diodes
        # locked beside the SRAM's pins, which must not overlap and, with the
        # diodes, must cover it.
        diodes = [c["box"] for c in facts["insts"].values()
                  if c["master"] == DIODE and c["status"] == "LOCKED" and overlap(c["box"], want) > 0]
        whole = any(b[0] <= want[0] + 0.5 and b[1] <= want[1] + 0.5 and b[2] >= want[2] - 0.5
                    and b[3] >= want[3] - 0.5 for b in covered)
        pieces = covered + diodes
        apart = all(overlap(a, b) == 0 for i, a in enumerate(pieces) for b in pieces[i + 1:])
        cut = bool(covered) and apart and sum(overlap(b, want) for b in pieces) >= 0.999 * area(want)
        if not (whole or cut):
            report(f"macro {name} has no keep-out of {halo:g} um")
        for other, cell in facts["insts"].items():
            if cell["type"] == "CORE" and cell["status"] != "NONE" and overlap(cell["box"], want) > 0 \
                    and overlap(cell["box"], box) == 0 and not cell["master"].startswith("sg13g2_fill") \
                    and not (cell["master"] == DIODE and cell["status"] == "LOCKED"):
                report(f"cell {other} lies in the keep-out of {name}")
                break
    return macros


def check_utilization(facts, settings, macros, report):
    target = number(settings, "TARGET_UTILIZATION")
    limit = number(settings, "UTILIZATION_LIMIT")
    blocked = [b for b, _ in facts["blockages"]] + [m["box"] for m in macros.values()]
    # Per row, the length left once the union of every blocked span is taken out
    placeable = 0.0
    for row in facts["rows"]:
        spans = sorted((max(row[0], b[0]), min(row[2], b[2])) for b in blocked
                       if b[0] < row[2] and row[0] < b[2] and b[1] < row[3] and row[1] < b[3])
        covered, reach = 0.0, row[0]
        for start, end in spans:
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        placeable += (row[2] - row[0] - covered) * (row[3] - row[1])
    if placeable <= 0:
        report("no placeable row area")
        return None
    cells = sum(area(i["box"]) for i in facts["insts"].values()
                if i["type"] == "CORE" and not i["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = cells / placeable
    if utilization > limit:
        report(f"utilization {utilization:.1%} of the placeable area exceeds {limit:.0%}")
    # A pad ring sets the top's outline, so only a block is held to a floor.
    if utilization < target / 2 and "FOOTPRINT_TCL" not in settings:
        report(f"utilization {utilization:.1%} is under half the target of {target:.0%}")
    return utilization


def pin_side(pin, die):
    box = pin["box"]
    distances = {"left": box[0] - die[0], "bottom": box[1] - die[1],
                 "right": die[2] - box[2], "top": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 1.0 else "inside"


def check_pins(facts, level, report):
    rules = PIN_SIDES.get(level)
    for pin in facts["pins"]:
        if pin["special"]:
            continue
        if pin["box"] is None:
            report(f"pin {pin['name']} is not placed")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            report(f"pin {pin['name']} is on {pin['layer']}, outside Metal1 to Metal5")
        if rules:
            want = next(side for pattern, side in rules if re.match(pattern, pin["name"]))
            got = pin_side(pin, facts["die"])
            if got != want:
                report(f"pin {pin['name']} is on the {got} edge, not the {want} edge")


def read_pad_order():
    path = os.path.join(ROOT, "flow", "helsingor", "pad_order.tcl")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    order = {side: re.search(side + r"\s*\{([^}]*)\}", text) for side in ("west", "east", "south", "north")}
    if not all(order.values()):
        raise RuntimeError(f"cannot read the pad order in {path}")
    return {side: match.group(1).split() for side, match in order.items()}


def check_pads(facts, report):
    die = facts["die"]
    for side, names in read_pad_order().items():
        placed = []
        for name in names:
            if name == "-":
                continue
            inst = facts["insts"].get(name)
            if inst is None:
                report(f"pad {name} is missing")
                continue
            box = inst["box"]
            distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                         "east": die[2] - box[2], "north": die[3] - box[3]}
            got = min(distances, key=distances.get)
            if got != side:
                report(f"pad {name} is on the {got} side, not the {side} side")
            placed.append((box[1] if side in ("west", "east") else box[0], name))
        if [n for _, n in sorted(placed)] != [n for _, n in placed]:
            report(f"pads on the {side} side are out of order")


def check_layers(facts, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        report(f"signal routing layers {low} to {high} leave Metal1 to Metal5")
    elif high != "Metal5":
        report(f"signal routing stops at {high}, not Metal5")
    for getter, layer in facts["routing"].items():
        if layer not in SIGNAL_LAYERS:
            report(f"the layout's signal routing reaches {layer}")


def check_scan(facts, settings, report):
    if number(settings, "SCAN_CHAINS") != SCAN_PORTS:
        report(f"the flow declares {settings.get('SCAN_CHAINS')} scan chains, not {SCAN_PORTS}")
    ports = {p["name"]: p for p in facts["pins"]}
    for k in range(SCAN_PORTS):
        for name in (f"scan_in[{k}]", f"scan_out[{k}]"):
            if name not in ports:
                report(f"scan port {name} is missing")
    for name in ("scan_en", "test_mode"):
        if name not in ports:
            report(f"scan port {name} is missing")
    if any(f"scan_{d}[{SCAN_PORTS}]" in ports for d in ("in", "out")):
        report(f"more than {SCAN_PORTS} scan ports")
    if not facts["scan"]:
        report("no scan flops")
        return

    # Follow each chain from scan_in[k] through SCD and Q to scan_out[k],
    # across the buffers that placement adds.
    def fanout(net):
        nets, todo = {net}, [net]
        while todo:
            for driven in facts["buffers"].get(todo.pop(), []):
                if driven not in nets:
                    nets.add(driven)
                    todo.append(driven)
        return nets

    by_input = {}
    for name, pins in facts["scan"].items():
        by_input.setdefault(pins["SCD"], []).append(name)
    if "scan_en" in ports:
        enables = fanout(ports["scan_en"]["net"])
        wrong = [name for name, pins in facts["scan"].items() if pins["SCE"] not in enables]
        if wrong:
            report(f"{len(wrong)} scan flops take their enable from elsewhere than scan_en, e.g. {wrong[0]}")
    lengths, seen = [], set()
    for k in range(SCAN_PORTS):
        if f"scan_in[{k}]" not in ports or f"scan_out[{k}]" not in ports:
            continue
        net, length = ports[f"scan_in[{k}]"]["net"], 0
        end = ports[f"scan_out[{k}]"]["net"]
        while True:
            reached = fanout(net)
            nxt = [f for n in reached for f in by_input.get(n, []) if f not in seen]
            if end in reached or len(nxt) != 1:
                break
            seen.add(nxt[0])
            length += 1
            net = facts["scan"][nxt[0]]["Q"]
        if end not in fanout(net) or length == 0:
            report(f"scan chain {k} breaks after {length} flops")
        lengths.append(length)
    unstitched = len(facts["scan"]) - len(seen)
    if unstitched:
        report(f"{unstitched} scan flops are on no chain")
    if lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) > BALANCE * max(lengths):
        report(f"scan chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    return lengths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed .odb, or a DEF with --lef")
    parser.add_argument("--level", required=True, choices=["forwarding", "timekeeping", "helsingor"])
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology first")
    args = parser.parse_args()

    failures = []

    def report(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        settings = read_settings(args.level)
        facts = read_facts(args.layout, args.lef)
        if facts["design"] != args.level:
            report(f"the layout holds {facts['design']}, not {args.level}")
        macros = check_macros(facts, settings, report)
        utilization = check_utilization(facts, settings, macros, report)
        check_pins(facts, args.level, report)
        if args.level == "helsingor":
            check_pads(facts, report)
        check_layers(facts, settings, report)
        lengths = check_scan(facts, settings, report) if args.level != "helsingor" else None
    except (RuntimeError, OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    summary = f"{args.level}: {len(macros)} macros"
    if utilization is not None:
        summary += f", utilization {utilization:.1%}"
    if lengths:
        summary += f", scan chains of {min(lengths)} to {max(lengths)} flops"
    print(summary)
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
