#!/usr/bin/env python3
# ============================================================================
# handoff.py: checks, constraints, reports and manifest of the hand-off
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = ["forwarding", "timekeeping", "helsingor"]
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
HANDED_VERDICTS = ("PASS", "OPEN")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
VIEW_CORNERS = {"slow": ("slow_1p08V_125C", 1.08, 125.0),
                "typ": ("typ_1p20V_25C", 1.20, 25.0),
                "fast": ("fast_1p32V_m40C", 1.32, -40.0)}

# Text that a sign-off run leaves beside its views and simulator builds
REPORT_SUFFIXES = (".json", ".log", ".txt", ".rpt", ".csv", ".tsv", ".sdc", ".tcl", ".cmd")
SKIPPED_FOLDERS = {"obj"}
MEMORIES = 7


class HandoffError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def inside(path, folder):
    return bool(folder) and os.path.commonpath([os.path.abspath(path), os.path.abspath(folder)]) == os.path.abspath(folder)


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT) if inside(path, ROOT) else os.path.abspath(path)


def signoff_key(path, args):
    """The name under which a sign-off run lists a file: the configurations
    name the flow's files under build/flow, wherever FLOW_BUILD puts them."""
    if inside(path, args.views):
        return "build/flow/views/" + os.path.relpath(os.path.abspath(path), os.path.abspath(args.views))
    if inside(path, args.flow):
        return "build/flow/" + os.path.relpath(os.path.abspath(path), os.path.abspath(args.flow))
    return relative(path)


def need(path, what):
    if not os.path.isfile(path):
        raise HandoffError(f"missing input {relative(path)} ({what})")
    return path


def read_report(run):
    path = need(os.path.join(run, "report.json"), "sign-off report")
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, json.JSONDecodeError) as error:
        raise HandoffError(f"cannot read {relative(path)}: {error}")


# ----------------------------------------------------------------------------
# Sign-off run of the final layout
# ----------------------------------------------------------------------------
def check_run(args):
    report = read_report(args.run)
    verdict = report.get("verdict")
    # OPEN is handed off because its failures are all on the pending list,
    # which the copied report states; FAIL, PARTIAL and ERROR are not.
    if verdict not in HANDED_VERDICTS or report.get("not_run"):
        raise HandoffError(f"{relative(args.run)} holds no full sign-off run (verdict {verdict}, not run "
                           f"{report.get('not_run') or 'nothing'}); run make signoff-{args.level}")
    inputs = report.get("inputs", {})
    for path in [args.odb, *args.file]:
        key = signoff_key(need(path, "input of the sign-off run"), args)
        if key not in inputs:
            raise HandoffError(f"{relative(args.run)}/report.json does not list {key}, so the run cannot be "
                               f"tied to {relative(path)}")
        if inputs[key] != digest(path):
            raise HandoffError(f"{relative(path)} is not the {key} that {relative(args.run)} judged; "
                               f"run make signoff-{args.level} again")
    print(f"handoff: {args.level}: sign-off run {relative(args.run)}, verdict {verdict}, on "
          f"{signoff_key(args.odb, args)} and {len(args.file)} further inputs")


# ----------------------------------------------------------------------------
# Partition Liberty from the views of the top
# ----------------------------------------------------------------------------
def check_lef(path, macro):
    with open(need(path, "abstract")) as stream:
        text = stream.read()
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.M)
    if not re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.M) or not re.search(
            rf"^END {re.escape(macro)}\s*$", text, re.M) or not re.search(r"^END LIBRARY", text, re.M):
        raise HandoffError(f"{relative(path)} holds no complete MACRO {macro}")
    if not pins or not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+", text, re.M):
        raise HandoffError(f"{relative(path)} gives MACRO {macro} no size or no pin")
    return len(pins)


def clock_to_output(path):
    """First cell_rise value of every clock-to-output arc, by output pin and clock pin."""
    arcs, pin, related, kind, waiting = {}, None, None, None, False
    with open(path) as stream:
        for line in stream:
            words = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', words)
            if match:
                pin, related, kind = match.group(1), None, None
                continue
            if words.startswith("timing()") or words.startswith("timing ()"):
                related, kind, waiting = None, None, False
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', words)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", words)
            if match:
                kind = match.group(1)
                waiting = kind in ("rising_edge", "falling_edge")
                continue
            if waiting and words.startswith("values("):
                arcs[(pin, related, kind)] = float(re.search(r"[-\d.eE+]+", words[7:]).group(0))
                waiting = False
    return arcs


def copy_views(args):
    # The views folder is also written from placed layouts (ci-views), so its
    # abstract must equal the one just written from the final layout.
    views_lef = need(os.path.join(args.views, f"{args.level}.lef"), "partition abstract of make views")
    if digest(views_lef) != digest(need(args.lef, "abstract written from the final layout")):
        raise HandoffError(f"{relative(views_lef)} was not written from the final layout; "
                           f"run make views-{args.level}")
    arcs = {}
    for short, (corner, volts, degrees) in VIEW_CORNERS.items():
        source = need(os.path.join(args.views, f"{args.level}_{short}.lib"), "partition Liberty of make views")
        with open(source) as stream:
            head = stream.read(4096)
        name = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", head, re.M)
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", head, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", head, re.M)
        if not (name and voltage and temperature):
            raise HandoffError(f"{relative(source)} states no library name, nom_voltage or nom_temperature")
        if (name.group(1) != f"{args.level}_{short}" or abs(float(voltage.group(1)) - volts) > 1e-6
                or abs(float(temperature.group(1)) - degrees) > 1e-6):
            raise HandoffError(f"{relative(source)} is {name.group(1)} at {voltage.group(1)} V and "
                               f"{temperature.group(1)} C, not {corner}")
        arcs[short] = clock_to_output(source)
        if not arcs[short]:
            raise HandoffError(f"{relative(source)} holds no clock-to-output arc")

    # A view written with several corners loaded carries the slow delays at
    # every corner, so each clock-to-output arc must fall from slow to fast.
    keys = set(arcs["slow"])
    if set(arcs["typ"]) != keys or set(arcs["fast"]) != keys:
        raise HandoffError(f"the {args.level} views differ in their clock-to-output arcs between corners")
    for key in sorted(keys):
        fast, typical, slow = arcs["fast"][key], arcs["typ"][key], arcs["slow"][key]
        if not fast < typical < slow:
            raise HandoffError(f"{args.level}: clock {key[1]} to {key[0]} takes {fast} ns fast, {typical} ns typical "
                               f"and {slow} ns slow, so the views were not written one corner a session")

    os.makedirs(args.out, exist_ok=True)
    for short, (corner, _, _) in VIEW_CORNERS.items():
        shutil.copyfile(os.path.join(args.views, f"{args.level}_{short}.lib"),
                        os.path.join(args.out, f"{args.level}_{corner}.lib"))
    example = sorted(keys)[0]
    print(f"handoff: {args.level}: Liberty at {', '.join(corner for corner, _, _ in VIEW_CORNERS.values())}; "
          f"{len(keys)} clock-to-output arcs fall from slow to fast, {example[1]} to {example[0]} "
          f"{arcs['slow'][example]} > {arcs['typ'][example]} > {arcs['fast'][example]} ns")


def check_abstract(args):
    pins = check_lef(args.lef, args.level)
    print(f"handoff: {args.level}: {os.path.basename(args.lef)} holds MACRO {args.level} with {pins} pins")


# ----------------------------------------------------------------------------
# Constraints by mode, flattened
# ----------------------------------------------------------------------------
def configuration_modes(level):
    """[[mode]] entries of a level's sign-off configuration and its includes."""
    modes, todo = [], [os.path.join(ROOT, "signoff", f"{level}.toml")]
    while todo:
        path = need(todo.pop(0), "sign-off configuration")
        with open(path, "rb") as stream:
            try:
                table = tomllib.load(stream)
            except tomllib.TOMLDecodeError as error:
                raise HandoffError(f"cannot read {relative(path)}: {error}")
        include = table.get("include", [])
        todo += [os.path.join(ROOT, name) for name in ([include] if isinstance(include, str) else include)]
        modes += table.get("mode", [])
    if not modes:
        raise HandoffError(f"signoff/{level}.toml names no mode")
    return modes


def flatten(path, chain):
    """The file's lines with each project file it sources put in its place."""
    lines, sourced = [], []
    with open(need(path, "constraints")) as stream:
        text = stream.readlines()
    for number, line in enumerate(text, 1):
        words = line.strip()
        if words.startswith("#"):
            lines.append(line)
            continue
        match = re.fullmatch(r"source\s+(\S+)", words)
        if match and match.group(1) == SIGNOFF_HELPER:
            lines.append(line)
        elif match and not os.path.isabs(match.group(1)):
            target = match.group(1)
            if target in chain:
                raise HandoffError(f"{relative(path)}:{number}: {target} sources itself")
            inner, inner_sourced = flatten(os.path.join(ROOT, target), chain + [target])
            lines += [f"# begin {target}\n", *inner, f"# end {target}\n"]
            sourced += [target, *inner_sourced]
        elif re.search(r"(?<![-\w$:])source\b", words):
            raise HandoffError(f"{relative(path)}:{number}: cannot flatten {words!r}")
        else:
            lines.append(line)
    return lines, sourced


def recorded_calls(run):
    """(file, line, command) of every constraint call that the run's timing
    sessions record, the file named from the checkout the run read."""
    calls = set()
    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        raise HandoffError(f"{relative(run)} has no timing folder")
    for folder, _, files in os.walk(timing, followlinks=True):
        if "sta.tsv" not in files:
            continue
        with open(need(os.path.join(folder, "sta.tcl"), "timing session of the sign-off run")) as stream:
            root = re.search(r'^set ::so::root "([^"]+)"$', stream.read(), re.M)
        if not root:
            raise HandoffError(f"{relative(folder)}/sta.tcl names no project root")
        with open(os.path.join(folder, "sta.tsv")) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "call" or len(fields) < 3:
                    continue
                # The place is a stack of file:line, innermost first.
                match = re.fullmatch(r"([^|]+):(\d+)", fields[2].split("|")[0])
                if not match:
                    raise HandoffError(f"{relative(folder)}/sta.tsv: unreadable call {line.strip()!r}")
                calls.add((os.path.relpath(match.group(1), root.group(1)), int(match.group(2)), fields[1]))
    return calls


def check_sourced(name, calls, run):
    """A sourced file that the run does not list must still hold each call the
    run recorded from it, on the same line."""
    own = [(number, command) for path, number, command in calls if path == name]
    if not own:
        raise HandoffError(f"{name} is neither listed in {relative(run)}/report.json nor named by its timing "
                           f"sessions, so it cannot be tied to the run")
    with open(os.path.join(ROOT, name)) as stream:
        lines = stream.read().splitlines()
    for number, command in sorted(own):
        if number > len(lines) or not re.search(rf"(?<![\w-]){re.escape(command)}\b", lines[number - 1]):
            raise HandoffError(f"{name}:{number} no longer holds the {command} that {relative(run)} read there, "
                               f"so the file has changed since the run")
    return len(own)


def write_constraints(args):
    report = read_report(args.run)
    inputs = report.get("inputs", {})
    calls = recorded_calls(args.run)
    commit = git_state()["commit"]
    os.makedirs(args.out, exist_ok=True)
    checked = {}
    for mode in configuration_modes(args.level):
        if mode.get("vars"):
            raise HandoffError(f"signoff/{args.level}.toml: mode {mode['name']} sets vars, which a flat SDC "
                               f"cannot carry")
        body, files = [], []
        for sdc in mode["sdc"]:
            lines, sourced = flatten(os.path.join(ROOT, sdc), [sdc])
            body += lines
            files += [sdc, *sourced]
        for name in dict.fromkeys(files):
            if name in checked:
                continue
            if name in inputs:
                if inputs[name] != digest(os.path.join(ROOT, name)):
                    raise HandoffError(f"{name} has changed since {relative(args.run)} was run")
                checked[name] = "digest"
            else:
                checked[name] = f"{check_sourced(name, calls, args.run)} recorded calls"
        out = os.path.join(args.out, f"{args.level}_{mode['name']}.sdc")
        with open(out, "w") as stream:
            stream.write(f"# Generated by handoff/handoff.py from {', '.join(mode['sdc'])} and the files\n"
                         f"# it sources, at commit {commit}. Do not edit.\n"
                         f"# {SIGNOFF_HELPER} comes with the sign-off command. The constraints as\n"
                         f"# read at each corner are in reports/{args.level}/signoff/timing/.\n")
            stream.writelines(body)
        print(f"handoff: {args.level}: {os.path.basename(out)} from {', '.join(dict.fromkeys(files))}")
    print(f"handoff: {args.level}: constraints tied to the run by " +
          ", ".join(f"{name} ({how})" for name, how in checked.items()))


# ----------------------------------------------------------------------------
# Parasitics per corner
# ----------------------------------------------------------------------------
def copy_parasitics(args):
    for corner in CORNERS:
        source = need(os.path.join(args.run, "parasitics", f"{corner}.spef"), "parasitics of the sign-off run")
        with open(source, errors="replace") as stream:
            head = stream.read(4096)
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not head.startswith("*SPEF") or not design or design.group(1) != args.level:
            raise HandoffError(f"{relative(source)} is no SPEF of {args.level}")
        shutil.copyfile(source, os.path.join(args.out, f"{args.level}_{corner}.spef"))
    digests = {digest(os.path.join(args.out, f"{args.level}_{corner}.spef")) for corner in CORNERS}
    if len(digests) != len(CORNERS):
        raise HandoffError(f"{relative(args.run)}: two corners share one SPEF")
    print(f"handoff: {args.level}: SPEF at {', '.join(CORNERS)}")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def copy_reports(args):
    read_report(args.run)
    summary_path = need(args.summary, "IR and current summary of make check-ir-sum")
    try:
        with open(summary_path) as stream:
            summary = json.load(stream)
    except json.JSONDecodeError as error:
        raise HandoffError(f"cannot read {relative(summary_path)}: {error}")
    if summary.get("stage") != "6_final" or summary.get("sha256") != digest(args.odb):
        raise HandoffError(f"{relative(summary_path)} was gathered on another layout than "
                           f"{relative(args.odb)}; run make check-ir-sum again")

    target = os.path.join(args.out, "signoff")
    copied = 0
    for folder, subfolders, files in os.walk(args.run, followlinks=True):
        subfolders[:] = sorted(name for name in subfolders
                               if name not in SKIPPED_FOLDERS and not name.startswith("."))
        for name in sorted(files):
            if not name.endswith(REPORT_SUFFIXES):
                continue
            destination = os.path.join(target, os.path.relpath(os.path.join(folder, name), args.run))
            os.makedirs(os.path.dirname(destination), exist_ok=True)
            shutil.copyfile(os.path.join(folder, name), destination)
            copied += 1
    shutil.copyfile(need(args.log, "sign-off log of make signoff"), os.path.join(args.out, "signoff.log"))
    shutil.copyfile(summary_path, os.path.join(args.out, "power_em.json"))
    print(f"handoff: {args.level}: {copied} report files of {relative(args.run)}, the sign-off log and the "
          f"IR summary")


def memory_report(args):
    report = read_report(args.run)
    items = {item["name"]: item for item in report.get("checks", {}).get("bench", {}).get("items", [])}
    bench = items.get("run/test=mbist")
    cycles = report.get("figures", {}).get("bench_mbist_cycles")
    if not bench or bench.get("status") != "pass" or cycles is None:
        raise HandoffError(f"{relative(args.run)} holds no passed memory test bench with its cycle count")
    with open(need(args.log, "memory test log of the sign-off bench")) as stream:
        clean = [line.strip() for line in stream if not line.startswith("- ")]
    if "BENCH PASS" not in clean:
        raise HandoffError(f"{relative(args.log)} does not end the memory test with BENCH PASS")

    with open(need(args.faults, "log of make check-mbist-faults")) as stream:
        text = stream.read()
    rows = re.findall(r"^(\d)\s+(.+?)\s{2,}(\S+ stuck at [01])\s+([01]{7})\s+(\d+)\s+(\d+)\s+([01]{7})\s+(\d+)"
                      r"\s+(\d+)\s+(pass|fail)\s*$", text, re.M)
    summary = re.search(r"^mbist_faults: (\d+) passed, (\d+) failed$", text, re.M)
    ending = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if len(rows) != MEMORIES or not summary or not ending or ending[-1] != "BENCH PASS":
        raise HandoffError(f"{relative(args.faults)} holds {len(rows)} of the {MEMORIES} memory rows, or no verdict")

    lines = [f"Memory test of helsingor, {MEMORIES} memories",
             f"Sign-off bench run/test=mbist of {relative(args.run)}: BENCH PASS in {cycles:.0f} clk_core cycles, "
             f"every fail bit clear.",
             f"Planted faults of make check-mbist-faults ({relative(args.faults)}): one stuck read data bit in "
             f"each memory in turn, which must set that memory's fail bit alone.",
             "",
             f"{'mem':<4}{'name':<18}{'clean run':<11}{'planted fault':<23}{'fail 6:0':<10}{'cycles':>7}  verdict",
             f"{'---':<4}{'-' * 16:<18}{'-' * 9:<11}{'-' * 21:<23}{'-' * 8:<10}{'-' * 7:>7}  -------"]
    failed = 0
    for memory, name, fault, bits, cycles_reset, _, bits_spi, _, _, verdict in rows:
        expected = format(1 << int(memory), "07b")
        good = verdict == "pass" and bits == expected and bits_spi == expected
        failed += not good
        lines.append(f"{memory:<4}{name:<18}{'pass':<11}{fault:<23}{bits:<10}{cycles_reset:>7}  "
                     f"{'pass' if good else 'fail'}")
    lines += ["", f"memory test: {MEMORIES - failed} of {MEMORIES} memories pass"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if failed:
        raise HandoffError(f"{failed} memories fail the memory test, see {relative(args.out)}")
    print(f"handoff: memory test, {MEMORIES} memories pass, {cycles:.0f} cycles")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def git_state():
    try:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "-C", ROOT, "status", "--porcelain"], capture_output=True, text=True,
                                check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the git state of {ROOT}: {error}")
    changes = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    return {"commit": commit.stdout.strip(), "dirty": bool(changes), "changes": changes}


def write_manifest(args):
    layouts = {}
    for item in args.odb:
        level, _, path = item.partition("=")
        layouts[level] = {"variant": os.environ.get(f"FINAL_VARIANT_{level}", "base"), "odb": relative(path),
                          "sha256": digest(need(path, "final layout"))}
    verdicts = {}
    for level in LEVELS:
        report = os.path.join(args.folder, "reports", level, "signoff", "report.json")
        with open(need(report, "copied sign-off report")) as stream:
            verdicts[level] = json.load(stream).get("verdict")

    files = []
    for folder, subfolders, names in os.walk(args.folder):
        subfolders.sort()
        for name in sorted(names):
            path = os.path.join(folder, name)
            if os.path.relpath(path, args.folder) == "MANIFEST.json":
                continue
            files.append({"path": os.path.relpath(path, args.folder), "bytes": os.path.getsize(path),
                          "sha256": digest(path)})
    manifest = {"source": git_state(), "layouts": layouts, "signoff_verdicts": verdicts, "files": files}
    with open(os.path.join(args.folder, "MANIFEST.json"), "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")
    state = manifest["source"]
    print(f"handoff: {len(files)} files, commit {state['commit'][:12]}"
          + (f", tree dirty ({len(state['changes'])} changes)" if state["dirty"] else ", tree clean"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hand-off views from the signed-off layouts.")
    parser.add_argument("--flow", default=os.path.join(ROOT, "build", "flow"), help="FLOW_BUILD of the layouts")
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "flow", "views"), help="partition views")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="tie a level's sign-off run to its final layout")
    run.add_argument("level", choices=LEVELS)
    run.add_argument("--run", required=True)
    run.add_argument("--odb", required=True)
    run.add_argument("--file", nargs="*", default=[], help="further inputs that the run must have read as they are")
    run.set_defaults(action=check_run)

    abstract = commands.add_parser("lef", help="check an abstract written from a final layout")
    abstract.add_argument("level", choices=LEVELS)
    abstract.add_argument("--lef", required=True)
    abstract.set_defaults(action=check_abstract)

    views = commands.add_parser("views", help="a partition's Liberty, one file per corner")
    views.add_argument("level", choices=LEVELS[:2])
    views.add_argument("--lef", required=True)
    views.add_argument("--out", required=True)
    views.set_defaults(action=copy_views)

    constraints = commands.add_parser("sdc", help="a level's constraints by mode, flattened")
    constraints.add_argument("level", choices=LEVELS)
    constraints.add_argument("--run", required=True)
    constraints.add_argument("--out", required=True)
    constraints.set_defaults(action=write_constraints)

    parasitics = commands.add_parser("spef", help="a level's SPEF at each corner of its sign-off run")
    parasitics.add_argument("level", choices=LEVELS)
    parasitics.add_argument("--run", required=True)
    parasitics.add_argument("--out", required=True)
    parasitics.set_defaults(action=copy_parasitics)

    reports = commands.add_parser("reports", help="a level's sign-off reports and IR summary")
    reports.add_argument("level", choices=LEVELS)
    reports.add_argument("--run", required=True)
    reports.add_argument("--log", required=True)
    reports.add_argument("--summary", required=True)
    reports.add_argument("--odb", required=True)
    reports.add_argument("--out", required=True)
    reports.set_defaults(action=copy_reports)

    memory = commands.add_parser("memory", help="memory test report of the chip")
    memory.add_argument("--run", required=True)
    memory.add_argument("--log", required=True)
    memory.add_argument("--faults", required=True)
    memory.add_argument("--out", required=True)
    memory.set_defaults(action=memory_report)

    manifest = commands.add_parser("manifest", help="size and sha256 of every file, and the source")
    manifest.add_argument("folder")
    manifest.add_argument("--odb", action="append", default=[], metavar="LEVEL=PATH")
    manifest.set_defaults(action=write_manifest)

    args = parser.parse_args()
    try:
        args.action(args)
    except (HandoffError, OSError) as error:
        print(f"handoff: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
