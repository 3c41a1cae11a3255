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
VIEW_CORNERS = {"slow": ("slow_1p08V_125C", 1.08, 125.0),
                "typ": ("typ_1p20V_25C", 1.20, 25.0),
                "fast": ("fast_1p32V_m40C", 1.32, -40.0)}

# Text that a sign-off run leaves beside its views and simulator builds
REPORT_SUFFIXES = (".json", ".log", ".txt", ".rpt", ".csv", ".tsv", ".sdc", ".tcl", ".cmd")
SKIPPED_FOLDERS = {"obj"}


class HandoffError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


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
    if report.get("early") or verdict in (None, "PARTIAL", "ERROR"):
        raise HandoffError(f"{relative(args.run)} holds no full sign-off run (verdict {verdict}); "
                           f"run make signoff-{args.level}")
    inputs = report.get("inputs", {})
    odb = relative(need(args.odb, "final layout"))
    if odb not in inputs:
        raise HandoffError(f"{relative(args.run)}/report.json does not list {odb}, so the run cannot be tied "
                           f"to the final layout")
    if inputs[odb] != digest(args.odb):
        raise HandoffError(f"{relative(args.run)} judged another {odb}; run make signoff-{args.level} again")
    for path in args.file:
        key = relative(need(path, "input of the sign-off run"))
        if key not in inputs:
            print(f"handoff: {args.level}: {key} is not listed in the run's inputs, so its identity is not checked")
        elif inputs[key] != digest(path):
            raise HandoffError(f"{key} has changed since {relative(args.run)} was run")
    print(f"handoff: {args.level}: sign-off run {relative(args.run)}, verdict {verdict}, on {odb}")


# ----------------------------------------------------------------------------
# Partition Liberty from the views of the top
# ----------------------------------------------------------------------------
def copy_views(args):
    # The views folder is also written from placed layouts (ci-views), so its
    # abstract must equal the one just written from the final layout.
    views_lef = need(os.path.join(args.views, f"{args.level}.lef"), "partition abstract of make views")
    if digest(views_lef) != digest(need(args.lef, "abstract written from the final layout")):
        raise HandoffError(f"{relative(views_lef)} was not written from the final layout; "
                           f"run make views-{args.level}")
    os.makedirs(args.out, exist_ok=True)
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
        shutil.copyfile(source, os.path.join(args.out, f"{args.level}_{corner}.lib"))
    print(f"handoff: {args.level}: Liberty at {', '.join(corner for corner, _, _ in VIEW_CORNERS.values())}")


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


def write_constraints(args):
    report = read_report(args.run)
    inputs = report.get("inputs", {})
    commit = git_state()["commit"]
    os.makedirs(args.out, exist_ok=True)
    unlisted = []
    for mode in configuration_modes(args.level):
        if mode.get("vars"):
            raise HandoffError(f"signoff/{args.level}.toml: mode {mode['name']} sets vars, which a flat SDC "
                               f"cannot carry")
        body, files = [], []
        for sdc in mode["sdc"]:
            lines, sourced = flatten(os.path.join(ROOT, sdc), [sdc])
            body += lines
            files += [sdc, *sourced]
        for name in files:
            if name not in inputs:
                unlisted.append(name)
            elif inputs[name] != digest(os.path.join(ROOT, name)):
                raise HandoffError(f"{name} has changed since {relative(args.run)} was run")
        out = os.path.join(args.out, f"{args.level}_{mode['name']}.sdc")
        with open(out, "w") as stream:
            stream.write(f"# Generated by handoff/handoff.py from {', '.join(mode['sdc'])} and the files\n"
                         f"# it sources, at commit {commit}. Do not edit.\n"
                         f"# {SIGNOFF_HELPER} comes with the sign-off command. The constraints as\n"
                         f"# read at each corner are in reports/{args.level}/signoff/timing/.\n")
            stream.writelines(body)
        print(f"handoff: {args.level}: {os.path.basename(out)} from {', '.join(dict.fromkeys(files))}")
    for name in dict.fromkeys(unlisted):
        print(f"handoff: {args.level}: {name} is not listed in the run's inputs, so its identity is not checked")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def copy_reports(args):
    read_report(args.run)
    summary_path = need(args.summary, "IR and current summary of make check-ir-sum")
    with open(summary_path) as stream:
        summary = json.load(stream)
    if summary.get("stage") != "6_final" or summary.get("sha256") != digest(args.odb):
        raise HandoffError(f"{relative(summary_path)} was gathered on another layout than "
                           f"{relative(args.odb)}; run make check-ir-sum again")

    target = os.path.join(args.out, "signoff")
    copied = 0
    for folder, subfolders, files in os.walk(args.run):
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
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="tie a level's sign-off run to its final layout")
    run.add_argument("level", choices=LEVELS)
    run.add_argument("--run", required=True)
    run.add_argument("--odb", required=True)
    run.add_argument("--file", nargs="*", default=[], help="further inputs that the run must have read as they are")
    run.set_defaults(action=check_run)

    views = commands.add_parser("views", help="a partition's Liberty, one file per corner")
    views.add_argument("level", choices=LEVELS[:2])
    views.add_argument("--views", required=True)
    views.add_argument("--lef", required=True)
    views.add_argument("--out", required=True)
    views.set_defaults(action=copy_views)

    constraints = commands.add_parser("sdc", help="a level's constraints by mode, flattened")
    constraints.add_argument("level", choices=LEVELS)
    constraints.add_argument("--run", required=True)
    constraints.add_argument("--out", required=True)
    constraints.set_defaults(action=write_constraints)

    reports = commands.add_parser("reports", help="a level's sign-off reports and IR summary")
    reports.add_argument("level", choices=LEVELS)
    reports.add_argument("--run", required=True)
    reports.add_argument("--log", required=True)
    reports.add_argument("--summary", required=True)
    reports.add_argument("--odb", required=True)
    reports.add_argument("--out", required=True)
    reports.set_defaults(action=copy_reports)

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
