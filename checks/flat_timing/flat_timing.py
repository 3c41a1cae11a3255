#!/usr/bin/env python3
# ============================================================================
# flat_timing.py: flat timing and clock insertion across the levels
# ============================================================================

import argparse
import fnmatch
import json
import os
import shutil
import statistics
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "helsingor"
PARTITIONS = {"u_forwarding": "forwarding", "u_timekeeping": "timekeeping"}
LEVELS = [TOP] + list(PARTITIONS.values())
SINK_LEVELS = ["top"] + list(PARTITIONS.values())
MODES = ["func", "mbist", "shift"]
PARASITICS = ["extract", "estimate", "signoff"]
MEMORIES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
            "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# Liberty names of each corner: cells, memories, pads
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_3p0V_125C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_3p6V_m40C"),
}

# Clocks whose insertion is reported, in each mode
# Clock balance targets for clk_core in operation, at every corner: the
# spread of each level's rising-edge sinks (registers, memory clock pins and
# spare flops) and each partition's mean against the top's. Falling-edge
# registers capture half a period later on the clock's falling edge, whose
# insertion includes the pad's and the tree's fall delays, so they are shown
# apart and left out of the spread.
BALANCE_MODE = "func"
BALANCE_SPREAD_NS = 0.300
BALANCE_OFFSET_NS = 0.150

SKEW_CLOCKS = {"func": ["clk_core", "rx_clk", "tx_clk", "spi_sclk"],
               "mbist": ["clk_core", "rx_clk", "tx_clk", "spi_sclk"],
               "shift": ["clk_core"]}

SUMMARY_KEYS = {"mode", "corner", "cells", "unannotated", "unannotated_driver", "clocks", "unconstrained",
                "unconstrained_endpoint", "unclocked", "unclocked_pin", "endpoints", "slack", "crossing",
                "pulse_width_violations", "sinks", "unclocked_sink", "done", "error"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def results(level, name):
    return f"build/flow/{level}/results/ihp-sg13g2/{level}/{os.environ.get('FINAL_VARIANT_' + level, 'base')}/{name}"


def liberty(corner):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells, memories, pads = CORNERS[corner]
    files = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib",
             f"{kit}/sg13g2_io/lib/sg13g2_io_{pads}.lib"]
    files += [f"{kit}/sg13g2_sram/lib/{memory}_{memories}.lib" for memory in MEMORIES]
    return files


def require(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


def stamp(paths):
    return {path: [os.path.getmtime(path), os.path.getsize(path)] for path in paths}


def finished(log, inputs):
    if not os.path.isfile(log) or any(os.path.getmtime(log) < os.path.getmtime(path) for path in inputs):
        return False
    with open(log, errors="replace") as handle:
        return "FLAT-EXPORT" in handle.read()


def run(command, log, timeout, env=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, stdin=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


# ----------------------------------------------------------------------------
# Netlists and parasitics of each level
# ----------------------------------------------------------------------------

def export_level(args, level, stage, parasitics):
    odb = require(results(level, f"{stage}.odb"), f"{level} database")
    os.makedirs(args.levels, exist_ok=True)
    netlist = os.path.join(args.levels, f"{level}_{stage}.v")
    spef = os.path.join(args.levels, f"{level}_{stage}_{parasitics}.spef")
    log = os.path.join(args.levels, f"{level}_{stage}_{parasitics}.log")
    script = os.path.join(HERE, "export_level.tcl")
    if parasitics == "signoff":
        spefs = {corner: require(f"build/signoff/{level}/parasitics/{corner}.spef", f"{level} sign-off parasitics")
                 for corner in args.corners}
        outputs = [netlist]
    else:
        spefs = {corner: spef for corner in args.corners}
        outputs = [netlist, spef]

    if not (finished(log, [odb, script]) and all(os.path.isfile(output) for output in outputs)):
        if not shutil.which("openroad"):
            raise CheckError("openroad is not on the path")
        env = dict(os.environ, FLAT_ODB=odb, FLAT_NETLIST=netlist, FLAT_SPEF=spef, FLAT_PARASITICS=parasitics,
                   FLAT_LIBERTY=" ".join(liberty("slow_1p08V_125C")),
                   FLAT_RCX_RULES=os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/IHP_rcx_patterns.rules"))
        for output in outputs:
            if os.path.exists(output):
                os.remove(output)
        seconds = run(["openroad", "-exit", "-no_init", "-threads", str(args.jobs), script], log,
                      args.timeout, env)
        if not finished(log, []):
            raise CheckError(f"export of {level} ended without its closing line, see {log}")
        print(f"exported {level} {stage} ({parasitics}) in {seconds:.0f} s")
    require(netlist, f"{level} netlist")
    for path in spefs.values():
        require(path, f"{level} parasitics")
    return netlist, spefs


# ----------------------------------------------------------------------------
# Sessions, one mode and one corner each
# ----------------------------------------------------------------------------

def sessions(args):
    if not shutil.which("sta"):
        raise CheckError("sta is not on the path")
    stages = {level: args.stage_of.get(level, args.stage) for level in LEVELS}
    sources = {level: args.parasitics_of.get(level, args.parasitics) for level in LEVELS}
    netlists, spefs = {}, {}
    for level in LEVELS:
        netlists[level], spefs[level] = export_level(args, level, stages[level], sources[level])
    for level in args.omit:
        del netlists[level]

    jobs = []
    for mode in args.modes:
        sdc = require(args.sdc.get(mode, f"constraints/{TOP}_{mode}.sdc"), f"{mode} constraints")
        for corner in args.corners:
            spef_pairs = ["-", spefs[TOP][corner]]
            for instance, module in PARTITIONS.items():
                spef_pairs += [instance, spefs[module][corner]]
            out = os.path.join(args.build, "sessions", f"{mode}_{corner}")
            env = {
                "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": out, "FLAT_TOP": TOP,
                "FLAT_PARTITIONS": " ".join(f"{i} {m}" for i, m in PARTITIONS.items()),
                "FLAT_LIBERTY": " ".join(require(path, "Liberty") for path in liberty(corner)),
                "FLAT_NETLISTS": " ".join(netlists[level] for level in LEVELS if level in netlists),
                "FLAT_SPEF": " ".join(spef_pairs), "FLAT_SDC": sdc, "FLAT_CLOCKS": args.clocks,
            }
            inputs = (env["FLAT_LIBERTY"].split() + env["FLAT_NETLISTS"].split() + spef_pairs[1::2]
                      + [sdc, f"constraints/{TOP}.sdc", os.path.join(HERE, "flat_sta.tcl")])
            key = {"env": env, "inputs": stamp(inputs), "stages": stages, "parasitics": sources}
            jobs.append((mode, corner, out, env, key))

    def session(job):
        mode, corner, out, env, key = job
        keyfile = os.path.join(out, "inputs.json")
        if os.path.isfile(keyfile) and os.path.isfile(os.path.join(out, "runtime")):
            with open(keyfile) as handle:
                if json.load(handle) == key:
                    with open(os.path.join(out, "runtime")) as handle:
                        return mode, corner, float(handle.read()), True
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        log = os.path.join(out, "sta.log")
        try:
            seconds = run(["sta", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "flat_sta.tcl")], log,
                          args.timeout, dict(os.environ, **env))
        except CheckError as error:
            return mode, corner, error, False
        with open(log, errors="replace") as handle:
            mismatched = [line for line in handle if line.startswith("Warning") and ".spef line" in line]
        if mismatched:
            return mode, corner, CheckError(f"{len(mismatched)} parasitics warnings, first: "
                                            f"{mismatched[0].strip()}"), False
        with open(os.path.join(out, "runtime"), "w") as handle:
            handle.write(f"{seconds:.1f}\n")
        with open(keyfile, "w") as handle:
            json.dump(key, handle)
        return mode, corner, seconds, False

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(session, jobs))
    return stages, sources, done


def read_summary(path):
    rows = []
    with open(require(path, "session summary")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in SUMMARY_KEYS:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append(fields)
    return rows


def session_errors(args, mode, corner, error):
    found = [f"{mode}/{corner}: {error}"]
    summary = os.path.join(args.build, "sessions", f"{mode}_{corner}", "summary.tsv")
    if os.path.isfile(summary):
        with open(summary, errors="replace") as handle:
            found += [f"{mode}/{corner}: {line.rstrip().split(chr(9), 1)[-1]}"
                      for line in handle if line.startswith("error\t")]
    return found


def describe(args, stages, sources):
    names = {"extract": "extracted here by OpenRCX (IHP_rcx_patterns.rules, one nominal model)",
             "estimate": "estimated from placement (development only)",
             "signoff": "read from build/signoff/LEVEL/parasitics"}
    lines = [f"stages: {', '.join(f'{level} {stages[level]}' for level in LEVELS)}"]
    for source in dict.fromkeys(sources[level] for level in LEVELS):
        levels = ", ".join(level for level in LEVELS if sources[level] == source)
        lines.append(f"parasitics of {levels}: {names[source]}")
    lines.append("partitions' parasitics by read_spef -path after the top's")
    lines.append(f"clocks: {args.clocks}")
    return lines


# ----------------------------------------------------------------------------
# Timing verdict
# ----------------------------------------------------------------------------

def timing(args):
    stages, sources, done = sessions(args)
    lines = describe(args, stages, sources)
    failures = []
    passed = 0
    table = [f"{'mode':6} {'corner':16} {'setup_ns':>9} {'fail':>6} {'hold_ns':>9} {'fail':>6} "
             f"{'unconstr':>8} {'unclocked':>9} {'unannot':>7} {'runtime_s':>9}"]
    levels, crossings = [], []
    for mode, corner, result, cached in done:
        name = f"{mode}/{corner}"
        if isinstance(result, CheckError):
            failures += session_errors(args, mode, corner, result)
            continue
        try:
            rows = read_summary(os.path.join(args.build, "sessions", f"{mode}_{corner}", "summary.tsv"))
        except CheckError as error:
            failures.append(f"{name}: {error}")
            continue
        found = {}
        examples = {}
        session_failures = []
        try:
            for row in rows:
                kind = row[0]
                if kind == "error":
                    session_failures.append(row[1])
                elif kind == "slack":
                    side, key, worst, count, tns = row[1:6]
                    found[("slack", side, key)] = (float(worst), int(count), float(tns))
                    if key != "all":
                        levels.append((name, side, key, float(worst), int(count)))
                elif kind == "crossing" and row[3] == "none":
                    session_failures.append(f"no {row[1]} path crosses the boundary of {row[2]}")
                elif kind == "crossing":
                    crossings.append((name, row[1], row[2], float(row[3]), row[4], row[5]))
                elif kind == "sinks":
                    found["unclocked_sinks"] = int(row[2])
                elif kind in ("unconstrained", "unclocked", "pulse_width_violations", "unannotated"):
                    found[kind] = int(row[1])
                elif kind in ("unconstrained_endpoint", "unclocked_pin", "unannotated_driver", "unclocked_sink"):
                    examples.setdefault(kind.replace("_", " "), []).append(row[1])
                elif kind == "done":
                    found[kind] = True
        except (ValueError, IndexError):
            failures.append(f"{name}: unparsed summary line: {' '.join(row)}")
            continue
        required = [("slack", "max", "all"), ("slack", "min", "all"), "unconstrained", "unclocked",
                    "unclocked_sinks", "pulse_width_violations", "unannotated", "done"]
        missing = [str(item) for item in required if item not in found]
        if missing:
            failures.append(f"{name}: summary lacks {', '.join(missing)}")
            continue
        setup, hold = found[("slack", "max", "all")], found[("slack", "min", "all")]
        table.append(f"{mode:6} {corner:16} {setup[0]:9.3f} {setup[1]:6d} {hold[0]:9.3f} {hold[1]:6d} "
                     f"{found['unconstrained']:8d} {found['unclocked'] + found['unclocked_sinks']:9d} "
                     f"{found['unannotated']:7d} "
                     f"{result:9.0f}{' (kept)' if cached else ''}")
        if setup[0] < 0:
            session_failures.append(f"setup slack {setup[0]:.3f} ns at {setup[1]} endpoints")
        if hold[0] < 0:
            session_failures.append(f"hold slack {hold[0]:.3f} ns at {hold[1]} endpoints")
        for kind in ("unconstrained", "unclocked", "unclocked_sinks", "pulse_width_violations", "unannotated"):
            if found[kind]:
                session_failures.append(f"{found[kind]} {kind.replace('_', ' ')}")
        for kind, names in examples.items():
            session_failures.append(f"{kind} {', '.join(names[:3])}{' ...' if len(names) > 3 else ''}")
        if session_failures:
            failures.append(f"{name}: " + "; ".join(dict.fromkeys(session_failures)))
        else:
            passed += 1

    lines += ["", "Worst slack and failing endpoints per mode and corner:"] + table
    lines += ["", "Worst slack by level of start and end point (setup max, hold min):"]
    for side in ("max", "min"):
        for key in sorted({item[2] for item in levels}):
            entries = [item for item in levels if item[1] == side and item[2] == key]
            if not entries:
                continue
            worst = min(entries, key=lambda item: item[3])
            lines.append(f"  {side:3} {key:26} {worst[3]:9.3f} ns in {worst[0]:22} "
                         f"failing endpoints {max(item[4] for item in entries)}")
    lines += ["", "Worst paths across a partition boundary:"]
    for side in ("max", "min"):
        for module in PARTITIONS.values():
            entries = sorted((item for item in crossings if item[1] == side and item[2] == module),
                             key=lambda item: item[3])
            for item in entries[:2]:
                lines.append(f"  {side:3} {module:11} {item[3]:8.3f} {item[0]:22} {item[4]} -> {item[5]}")
    lines += ["", "Failures:" if failures else "No failures."] + [f"  {item}" for item in failures]
    lines.append(f"flat_timing: {passed} passed, {len(done) - passed} failed")
    return lines, not failures and passed == len(done)


# ----------------------------------------------------------------------------
# Clock insertion and skew across the levels
# ----------------------------------------------------------------------------

def clock_limits():
    entries = []
    for path in sorted(os.listdir("signoff")):
        if path.endswith(".limits.toml"):
            with open(os.path.join("signoff", path), "rb") as handle:
                data = tomllib.load(handle)
            for entry in data.get("timing", {}).get("clock", []):
                entries.append((path.split(".")[0], entry))
    return entries


def clock_period(entries, level, clock, mode):
    for owner, entry in entries:
        if owner != level or ("modes" in entry and mode not in entry["modes"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatchcase(clock, name) for name in names) and "period_ns" in entry:
            return float(entry["period_ns"])
    return None


def read_latency(path):
    sinks = []
    with open(require(path, "latency table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "level", "kind", "clock", "edge", "early_ns", "late_ns", "slew_ns"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[1] not in SINK_LEVELS or fields[2] not in ("register", "memory"):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                early = float(fields[5]) if fields[3] != "-" else None
                late = float(fields[6]) if fields[3] != "-" else None
                slew = float(fields[7])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed number: {line.strip()}")
            if fields[3] != "-" and fields[4] not in ("rise", "fall"):
                raise CheckError(f"{path}:{number}: unparsed edge: {line.strip()}")
            sinks.append((fields[0], fields[1], fields[2], fields[3], early, late, slew, fields[4]))
    if not sinks:
        raise CheckError(f"{path}: no clock sinks")
    return sinks


def skew(args):
    stages, sources, done = sessions(args)
    lines = describe(args, stages, sources)
    if args.clocks != "propagated":
        lines.append("note: ideal clocks give no insertion delay")
    limits = clock_limits()
    failures = []
    passed = 0
    lines.append("")
    lines.append("Insertion delay from the clock pad, midway between early and late, in ns; offset against "
                 "the top's own registers:")
    for mode, corner, result, cached in done:
        name = f"{mode}/{corner}"
        if isinstance(result, CheckError):
            failures += session_errors(args, mode, corner, result)
            continue
        try:
            sinks = read_latency(os.path.join(args.build, "sessions", f"{mode}_{corner}", "latency.tsv"))
        except CheckError as error:
            failures.append(f"{name}: {error}")
            continue
        session_failures = []
        unclocked = [sink[0] for sink in sinks if sink[3] == "-"]
        if unclocked:
            session_failures.append(f"{len(unclocked)} sinks without a clock, first {unclocked[0]}")
        lines.append(f"{name}")
        lines.append(f"  {'clock':9} {'group':22} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} "
                     f"{'offset':>7} {'slew_max':>8}")
        for clock in SKEW_CLOCKS[mode]:
            clocked = [sink for sink in sinks if sink[3] == clock]
            if not clocked:
                session_failures.append(f"{clock} reaches no register or memory")
                continue
            groups = {}
            for sink in clocked:
                group = sink[1] + (" memories" if sink[2] == "memory" else "")
                groups.setdefault(group, []).append(sink)
            reference = None
            if "top" in groups:
                reference = statistics.fmean((sink[4] + sink[5]) / 2 for sink in groups["top"])
            means = []
            for group in sorted(groups, key=lambda g: (SINK_LEVELS.index(g.split()[0]), g)):
                members = groups[group]
                middle = [(sink[4] + sink[5]) / 2 for sink in members]
                mean = statistics.fmean(middle)
                means.append(mean)
                offset = f"{mean - reference:7.3f}" if reference is not None else f"{'-':>7}"
                lines.append(f"  {clock:9} {group:22} {len(members):6d} {min(middle):7.3f} {mean:7.3f} "
                             f"{max(middle):7.3f} {offset} {max(sink[6] for sink in members):8.3f}")
            if clock == "clk_core":
                for level in SINK_LEVELS:
                    if level not in groups:
                        session_failures.append(f"clk_core reaches no register in {level}")
            spread = max(sink[5] for sink in clocked) - min(sink[4] for sink in clocked)
            period = clock_period(limits, TOP, clock, mode)
            share = f", {100 * spread / period:.1f}% of the {period} ns period" if period else ""
            lines.append(f"  {clock:9} skew {spread:.3f} ns (latest late less earliest early{share}), "
                         f"group means {max(means) - min(means):.3f} ns apart")
            if period is None:
                session_failures.append(f"no period for {clock} in {mode} in the limits")
            elif spread >= period:
                session_failures.append(f"{clock} spreads {spread:.3f} ns, beyond its period of {period} ns")
            for level in PARTITIONS.values():
                own = clock_period(limits, level, clock, mode)
                if own is not None and period is not None and own != period:
                    session_failures.append(f"{clock} period {own} ns in {level}'s limits, {period} ns at the top")
        if mode == BALANCE_MODE:
            session_failures += balance(lines, [sink for sink in sinks if sink[3] == "clk_core"])
        if session_failures:
            failures.append(f"{name}: " + "; ".join(session_failures))
        else:
            passed += 1
    lines += ["", "Failures:" if failures else "No failures."] + [f"  {item}" for item in failures]
    lines.append(f"skew: {passed} passed, {len(done) - passed} failed")
    return lines, not failures and passed == len(done)


def balance(lines, sinks):
    failures = []
    middle = lambda sink: (sink[4] + sink[5]) / 2
    levels = {level: [sink for sink in sinks if sink[1] == level and sink[7] == "rise"] for level in SINK_LEVELS}
    if not levels["top"]:
        return ["clk_core reaches no rising-edge sink at the top"]
    reference = statistics.fmean(middle(sink) for sink in levels["top"])
    lines.append(f"  clk_core balance, rising-edge registers, memory clock pins and spare flops "
                 f"(spread at most {BALANCE_SPREAD_NS:.3f} ns, partition mean within {BALANCE_OFFSET_NS:.3f} ns "
                 f"of the top's):")
    for level, members in levels.items():
        if not members:
            failures.append(f"clk_core reaches no rising-edge sink in {level}")
            continue
        times = [middle(sink) for sink in members]
        spread = max(times) - min(times)
        mean = statistics.fmean(times)
        spares = sum(1 for sink in members if "spare_c" in sink[0])
        verdict = "met" if spread <= BALANCE_SPREAD_NS else "missed"
        offset = mean - reference
        if level != "top":
            verdict += ", offset " + ("met" if abs(offset) <= BALANCE_OFFSET_NS else "missed")
        lines.append(f"    {level:12} sinks {len(members):5d} (spare flops {spares:3d})  spread {spread:6.3f}  "
                     f"mean {mean:6.3f}  offset {offset:+6.3f}  {verdict}")
        if spread > BALANCE_SPREAD_NS:
            failures.append(f"clk_core spread {spread:.3f} ns in {level}, over {BALANCE_SPREAD_NS:.3f} ns")
        if level != "top" and abs(offset) > BALANCE_OFFSET_NS:
            failures.append(f"clk_core mean of {level} {offset:+.3f} ns from the top's, beyond {BALANCE_OFFSET_NS:.3f} ns")
    falling = [sink for sink in sinks if sink[7] == "fall"]
    for sink in falling:
        lines.append(f"    falling edge {sink[0]} ({sink[1]}) at {middle(sink):.3f} ns")
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def pairs(items, what):
    found = {}
    for item in items:
        key, _, value = item.partition("=")
        if not key or not value:
            raise CheckError(f"{what} {item} is not KEY=VALUE")
        found[key] = value
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "skew", "balance"])
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--stage-of", action="append", default=[], help="LEVEL=STAGE")
    parser.add_argument("--parasitics", choices=PARASITICS, default="extract")
    parser.add_argument("--parasitics-of", action="append", default=[], help="LEVEL=SOURCE")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of the mode's SDC")
    parser.add_argument("--omit", action="append", default=[], help="a partition whose netlist is left out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--build", default="build/checks/flat_timing")
    parser.add_argument("--levels", default="build/checks/flat_timing/levels")
    parser.add_argument("--report")
    parser.add_argument("--latency-table", help="balance: a latency table of one operation session")
    args = parser.parse_args()

    try:
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            if variable not in os.environ:
                raise CheckError(f"{variable} is not set")
        args.stage_of = pairs(args.stage_of, "stage")
        args.parasitics_of = pairs(args.parasitics_of, "parasitics")
        wrong = [value for value in args.parasitics_of.values() if value not in PARASITICS]
        if wrong:
            raise CheckError(f"unknown parasitics source: {', '.join(wrong)}")
        args.sdc = pairs(args.sdc, "constraints")
        args.modes = args.modes.split(",")
        args.corners = args.corners.split(",")
        unknown = ([m for m in args.modes if m not in MODES] + [c for c in args.corners if c not in CORNERS]
                   + [level for level in [*args.stage_of, *args.parasitics_of, *args.omit] if level not in LEVELS])
        if unknown:
            raise CheckError(f"unknown mode, corner or level: {', '.join(unknown)}")
        args.jobs = max(1, min(args.jobs, 4))
        if args.check == "balance":
            lines = [f"balance of {args.latency_table}"]
            failures = balance(lines, [sink for sink in read_latency(args.latency_table) if sink[3] == "clk_core"])
            lines += [f"  {item}" for item in failures] + [f"balance: {'failed' if failures else 'passed'}"]
            ok = not failures
        else:
            lines, ok = timing(args) if args.check == "timing" else skew(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        lines, ok = [f"flat_timing: cannot run: {error}", f"{args.check}: 0 passed, 1 failed"], False

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
