#!/usr/bin/env python3
# ============================================================================
# power_grid.py: supply currents and static drop of one level
# ============================================================================
"""Solve the supply grid of a level's database and gather its currents and drop.

Every instance draws the power of the sign-off run's workload where that run judged
this database, or else a vectorless estimate at the corner and mode of the sign-off
power check. The grid is fed only at the level's own feed points: its supply pads,
or where the top's straps cross a partition's supply pins. Layers have the
resistances of the technology LEF, as in the sign-off IR check.
"""

import argparse
import csv
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
NETS = ["VDD", "VSS"]
PARTITIONS = {"u_forwarding": "forwarding", "u_timekeeping": "timekeeping"}
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
TOP_GRID = os.path.join(ROOT, "flow", "helsingor", "pdn.tcl")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
TIMEOUT = 1800
# The solver prints the total power of a net to three digits.
TOTAL_TOLERANCE = 0.01


class CannotRun(Exception):
    pass


def results(flow, level, stage):
    # The flow's make files export the variant of each level's final layout.
    variant = os.environ.get(f"FINAL_VARIANT_{level}")
    if not variant:
        raise CannotRun(f"FINAL_VARIANT_{level} is not set, so the {level} layout is not known")
    return os.path.join(flow, level, "results", "ihp-sg13g2", level, variant, f"{stage}.odb")


def shown(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# Sign-off configuration and results
# ----------------------------------------------------------------------------
def read_configuration(level):
    """The mode, corner and views that the sign-off power check uses for a level."""
    path = os.path.join(ROOT, "signoff", f"{level}.toml")
    merged = {"mode": [], "corner": [], "macro": [], "power": {}}
    todo = [path]
    while todo:
        name = todo.pop()
        if not os.path.isfile(name):
            raise CannotRun(f"sign-off configuration {name} does not exist")
        with open(name, "rb") as stream:
            try:
                table = tomllib.load(stream)
            except tomllib.TOMLDecodeError as error:
                raise CannotRun(f"cannot read {name}: {error}")
        if "include" in table:
            todo += [os.path.join(ROOT, entry) for entry in
                     ([table["include"]] if isinstance(table["include"], str) else table["include"])]
        for key in ("mode", "corner", "macro"):
            merged[key] += table.get(key, [])
        merged["power"].update(table.get("power", {}))
    if not merged["mode"]:
        raise CannotRun(f"{path} names no mode")
    mode = next((m for m in merged["mode"] if m["name"] == merged["power"].get("mode")), merged["mode"][0])
    corners = sorted({corner["name"] for corner in merged["corner"]})
    corner = merged["power"].get("corner") or next((name for name in corners if name.startswith("typ")), None)
    if corner not in corners:
        raise CannotRun(f"{path}: no typical corner among {corners}")
    return mode, corner, merged["macro"]


def libraries(level, corner, macros, flow):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libs = [os.path.join(platform, f"sg13g2_stdcell_{corner}.lib")]
    for macro in macros:
        if "lib" in macro:
            libs.append(flow_path(macro["lib"]["typical"], flow))
        elif macro["name"].startswith("RM_IHPSG13_"):
            libs.append(os.path.join(sram, f"{macro['name']}_{corner}.lib"))
    missing = [lib for lib in libs if not os.path.isfile(lib)]
    if missing:
        raise CannotRun(f"{level}: missing Liberty {', '.join(missing)}")
    return libs


def flow_path(path, flow):
    """A path of the sign-off configuration, with the flow's build folder taken from --flow."""
    prefix = os.path.join("build", "flow") + os.sep
    return os.path.join(flow, path[len(prefix):]) if path.startswith(prefix) else os.path.join(ROOT, path)


def kit_resistances(path):
    """Sheet resistance of each routing layer and resistance per cut of each cut layer.

    The database holds the flow's set_layer_rc values, which are made for signal
    extraction, so the grid is solved with the technology LEF's own.
    """
    if not os.path.isfile(path):
        raise CannotRun(f"technology LEF {path} does not exist")
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    ohms = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        value = re.search(r"\bRESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            if not value:
                raise CannotRun(f"{path}: layer {name} states no resistance")
            ohms[name] = float(value.group(1))
    if not ohms:
        raise CannotRun(f"{path} gives no layer resistances")
    return ohms


def nominal_voltage(lib):
    with open(lib) as stream:
        match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", stream.read())
    if not match:
        raise CannotRun(f"{lib} states no nom_voltage")
    return float(match.group(1))


def signoff_run(signoff, level, odb, sha):
    """The sign-off report of a level, if it judged this very database.

    The run lists its inputs by their path in the checkout that it ran in, so the
    database is recognized by its digest alone.
    """
    path = os.path.join(signoff, level, "report.json")
    if not os.path.isfile(path):
        return None
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    inputs = report.get("inputs", {})
    if report.get("early") or not any(name.endswith(".odb") and value == sha for name, value in inputs.items()):
        return None
    return report


def unfinished_run(signoff, level, odb):
    """A sign-off run still under way whose power check has finished on this database.

    Such a run has no report yet. Its export of the layout must equal the flow's DEF
    beside the database, apart from the escaped hierarchy separators that the export
    removes.
    """
    run = os.path.join(signoff, level)
    if os.path.isfile(os.path.join(run, "report.json")):
        return False
    log = os.path.join(run, "power", "power.log")
    exported, flow_def = os.path.join(run, "layout", "final.def"), os.path.splitext(odb)[0] + ".def"
    if not all(os.path.isfile(path) for path in (log, exported, flow_def)):
        return False
    with open(log) as stream:
        if "SCRIPT FINISHED" not in stream.read():
            return False
    with open(exported) as first, open(flow_def) as second:
        for line, other in itertools.zip_longest(first, second):
            if line is None or other is None or line != other.replace("\\/", "/"):
                return False
    return True


def figure_of(report, check, name):
    """A figure of a sign-off report, from its check or from the run's own list, or None."""
    for table in ((report or {}).get("checks", {}).get(check, {}).get("figures", {}), (report or {}).get("figures", {})):
        value = table.get(name)
        value = value.get("value") if isinstance(value, dict) else value
        if isinstance(value, (int, float)):
            return float(value)
    return None


def signoff_drops(report, path):
    """drop/NET items of the sign-off ir check, in percent of the supply."""
    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            return None
        match = re.match(r"^([\d.eE+-]+) % \(at most [\d.eE+-]+\), ([\d.eE+-]+) mV at (\S+)", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: cannot read the item drop/{net}: {item.get('text')!r}")
        drops[net] = {"pct": float(match.group(1)), "volts": float(match.group(2)) / 1e3, "at": match.group(3)}
    return drops


# ----------------------------------------------------------------------------
# OpenROAD
# ----------------------------------------------------------------------------
def run_openroad(level, work, env, threads, task):
    log = os.path.join(work, f"{task}.log")
    stale = [os.path.join(work, f"{net}.{kind}.csv") for net in NETS for kind in ("current", "voltage", "feeds")]
    stale += [os.path.join(work, name) for name in ("loads.txt", "shapes.txt", "estimate.tsv")]
    for path in stale if task == "estimate" else stale[:-1]:
        if os.path.exists(path):
            os.remove(path)
    env = dict(env, GRID_TASK=task)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-threads", str(threads), "-exit", "-no_init",
                                     os.path.join(ROOT, "checks", "power_em", "power_grid.tcl")],
                                    cwd=ROOT, env=dict(os.environ, **env), stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
    except FileNotFoundError:
        raise CannotRun("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{level}: OpenROAD took more than {TIMEOUT} s (see {log})")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0 or ("GRID estimated" if task == "estimate" else "GRID done") not in text:
        error = re.search(r"^(?:\[ERROR [^\]]*\]|Error:).*$", text, re.M)
        raise CannotRun(f"{level}: OpenROAD stopped (exit {result.returncode}"
                        + (f", {error.group(0)}" if error else "") + f", see {log})")
    # The solver invents its own sources when none of the given ones lies on its nodes.
    if re.search(r"PSM-007[123]\]", text):
        raise CannotRun(f"{level}: the solver found no node under the feed points (see {log})")
    return text


def read_loads(level, path):
    """Power on each net by kind of instance, and the pads' power that is left out."""
    loads = {net: {"cells_w": 0.0, "macros_w": 0.0, "blocks_w": 0.0} for net in NETS}
    left_out, unfed, counts = 0.0, [], None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "load" and words[1] in loads:
                loads[words[1]][f"{words[2]}_w"] = float(words[3])
            elif words[0] == "leftout":
                left_out = float(words[2])
            elif words[0] == "unfed":
                unfed.append((words[2], words[1]))
            elif words[0] == "given":
                counts = (int(words[1]), int(words[3]))
            else:
                raise CannotRun(f"{path}: unreadable line {line.strip()!r}")
    if counts is None:
        raise CannotRun(f"{path} is cut short")
    if unfed:
        names = sorted({name for name, _ in unfed})
        raise CannotRun(f"{level}: {len(names)} instances draw power but lack a pin on "
                        f"{' or '.join(sorted({net for _, net in unfed}))}, such as {', '.join(names[:3])}")
    for net in NETS:
        loads[net]["total_w"] = sum(loads[net].values())
    return loads, left_out, counts


def top_straps(layer):
    """Width, pitch and offset of the top's core straps on a layer, from its grid script."""
    with open(TOP_GRID) as stream:
        text = stream.read()
    match = re.search(rf"add_pdn_stripe\s+-grid\s+core\s+-layer\s+{layer}\s+-width\s+([\d.]+)\s+"
                      rf"-pitch\s+([\d.]+)\s+-offset\s+([\d.]+)", text)
    if not match:
        raise CannotRun(f"{TOP_GRID} gives no core straps on {layer}")
    return f"{layer} {match.group(1)} {match.group(2)} {match.group(3)}"


def worst_drop(path, net, volts, skipped):
    if not os.path.isfile(path):
        raise CannotRun(f"the solver wrote no {path}")
    worst = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                instance, value = row["Instance"].replace("\\", ""), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{path}: unreadable row {row}")
            if instance in skipped:
                continue
            drop = volts - value if net != "VSS" else value
            if worst is None or drop > worst[0]:
                worst = (drop, instance)
    if worst is None:
        raise CannotRun(f"{path} holds no instance voltage")
    return {"volts": worst[0], "pct": 100 * worst[0] / volts, "at": worst[1]}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def gather(args):
    odb = os.path.abspath(results(args.flow, args.level, args.stage))
    if not os.path.isfile(odb):
        raise CannotRun(f"{args.level}: database {odb} does not exist")
    sha = digest(odb)
    work = os.path.abspath(os.path.join(args.out, args.level))
    os.makedirs(work, exist_ok=True)
    summary_path = os.path.join(work, "summary.json")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    mode, corner, macros = read_configuration(args.level)
    libs = libraries(args.level, corner, macros, args.flow)
    volts = nominal_voltage(libs[0])
    report = signoff_run(args.signoff, args.level, odb, sha)
    instances = os.path.join(args.signoff, args.level, "power", "instances.tsv")
    if report and os.path.isfile(instances):
        power, source = "workload", "power of the sign-off run's workload"
    elif os.path.isfile(instances) and unfinished_run(args.signoff, args.level, odb):
        power, source = "workload", "power of the sign-off run's workload, run without a report yet"
    else:
        power, source = "estimate", f"vectorless estimate, mode {mode['name']}, corner {corner}"
        instances = os.path.join(work, "estimate.tsv")

    # A partition counts in the top with the power of its own run.
    blocks = []
    if args.level == "helsingor":
        for instance, partition in PARTITIONS.items():
            partition_odb = results(args.flow, partition, args.stage)
            partition_report = signoff_run(args.signoff, partition, os.path.abspath(partition_odb),
                                           digest(partition_odb)) if os.path.isfile(partition_odb) else None
            figure = figure_of(partition_report, "power", "power_mw")
            if figure:
                blocks += [instance, str(figure / 1e3)]
                continue
            own = os.path.join(args.out, partition, "summary.json")
            if not os.path.isfile(own):
                raise CannotRun(f"helsingor: the power of {partition} is not known; gather {partition} first")
            with open(own) as stream:
                partition_summary = json.load(stream)
            if partition_summary.get("stage") != args.stage:
                raise CannotRun(f"helsingor: the power of {partition} was gathered at {partition_summary.get('stage')}")
            blocks += [instance, str(partition_summary["power_w"])]

    # A partition is fed through the top's vias onto its pins.
    top_odb, instance, straps = "", "", ""
    if args.level in PARTITIONS.values():
        instance = next(name for name, level in PARTITIONS.items() if level == args.level)
        top_odb = os.path.abspath(results(args.flow, "helsingor", args.stage))
        if os.path.isfile(top_odb):
            origin, feeds = "top", f"the top's vias onto its pins in {shown(top_odb)}"
        else:
            top_odb, straps, origin = "", top_straps("TopMetal2"), "assumed"
            feeds = f"assumed crossings of the top's straps ({straps} um), the top's layout is missing"
    else:
        origin, feeds = "pads", "supply pads " + ", ".join(SUPPLY_PADS.values())

    env = {"GRID_ODB": odb, "GRID_OUT": work, "GRID_NETS": " ".join(NETS), "GRID_VOLTS": str(volts),
           "GRID_LIBS": " ".join(libs), "GRID_SDC": " ".join(mode["sdc"]),
           "GRID_INSTANCES": instances, "GRID_BLOCKS": " ".join(blocks),
           "GRID_PADS": " ".join(f"{net} {master}" for net, master in SUPPLY_PADS.items()),
           "GRID_TOP": top_odb, "GRID_INSTANCE": instance, "GRID_STRAPS": straps,
           "GRID_OHMS": " ".join(f"{layer} {value}" for layer, value in kit_resistances(TECH_LEF).items())}
    if power == "estimate":
        run_openroad(args.level, work, env, args.threads, "estimate")
    text = run_openroad(args.level, work, env, args.threads, "solve")
    currents = {net: os.path.join(work, f"{net}.current.csv") for net in NETS}
    for net, path in currents.items():
        if not os.path.isfile(path):
            raise CannotRun(f"{args.level}: no currents for {net} in {path}")

    # ------------------------------------------------------------------------
    # Power and drop
    # ------------------------------------------------------------------------
    loads, left_out, (given, found) = read_loads(args.level, os.path.join(work, "loads.txt"))
    if found != given:
        raise CannotRun(f"{args.level}: {given - found} instances with power are not in the database")
    totals = dict(re.findall(r"^Net\s*:\s*(\S+)\s*\nCorner\s*:.*\nTotal power\s*:\s*([\d.eE+-]+) W", text, re.M))
    for net in NETS:
        if net not in totals:
            raise CannotRun(f"{args.level}: the solver's report gives no total power for {net}")
        if abs(float(totals[net]) - loads[net]["total_w"]) > TOTAL_TOLERANCE * loads[net]["total_w"]:
            raise CannotRun(f"{args.level}: the solver drew {float(totals[net]) * 1e3:.3g} mW on {net}, "
                            f"not the {loads[net]['total_w'] * 1e3:.4g} mW given")

    skipped = set()
    with open(os.path.join(work, "shapes.txt")) as stream:
        for line in stream:
            if line.startswith("pad "):
                skipped.add(line.split()[1].replace("\\", ""))
    drops = {}
    for net in NETS:
        drops[net] = worst_drop(os.path.join(work, f"{net}.voltage.csv"), net, volts, skipped)
        drops[net]["source"] = "OpenROAD analyze_power_grid, " + source
    # Sign-off feeds a partition over all of its pins, and its top may lack a
    # partition whose run was under way, so the larger drop of the two counts.
    signed = signoff_drops(report, os.path.join(args.signoff, args.level, "report.json")) if report else None
    for net in NETS:
        drops[net]["own_pct"] = drops[net]["pct"]
        if signed:
            drops[net]["signoff_pct"] = signed[net]["pct"]
            if signed[net]["pct"] > drops[net]["pct"]:
                drops[net] = dict(signed[net], source="sign-off run", own_pct=drops[net]["pct"],
                                  signoff_pct=signed[net]["pct"])

    figure = figure_of(report, "power", "power_mw")
    summary = {"level": args.level, "stage": args.stage, "odb": odb, "sha256": sha, "volts": volts,
               "power_w": loads["VDD"]["total_w"], "power_source": source, "loads": loads,
               "pads_left_out_w": left_out, "signoff_power_w": figure / 1e3 if figure else None,
               "feeds": feeds, "feed_origin": origin, "currents": currents,
               "shapes": os.path.join(work, "shapes.txt"), "drops": drops}
    with open(summary_path, "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"{args.level}: {summary['power_w'] * 1e3:.2f} mW ({source}), fed at {feeds}; "
          + ", ".join(f"{net} drop {drops[net]['volts'] * 1e3:.2f} mV = {drops[net]['pct']:.3f}%" for net in NETS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["forwarding", "timekeeping", "helsingor"])
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "power_em"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        gather(args)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL power_grid could not run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
