#!/usr/bin/env python3
# ============================================================================
# report_exceptions.py: timing exceptions per level and mode, with endpoints
# ============================================================================
# Endpoint count. The timed endpoints of a mode are those with a setup or
# hold path at the run's slow corner, on its layout and parasitics. A path
# exception (false path, multicycle path, max or min delay, clock group)
# counts the endpoints with a setup or hold path through its -from, -through
# and -to points. These are found in a second session without the false
# paths, multicycle paths and clock groups, so that none hides the paths of
# another, but with the delay limits, which cut no path and time some that
# had no clock. The sign-off run's own audit counts them the same way, and
# the two counts must agree. Any other exception (case analysis, disabled
# arcs, clock sense) counts the endpoints whose worst setup or hold path
# differs when that one call is left out: the path appears or vanishes, or
# its check, slack (by 0.01 ps or more), startpoint, launch clock or capture
# clock changes. Endpoints that exist only without such a call, as where
# case analysis disables a check, are listed apart. A call made in a loop
# counts once per pass.

import argparse
import json
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_folder import (ReportError, check_reproduced, run_all, session, slow_corner,  # noqa: E402
                        text_table, views)

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "exceptions.tcl")
LEVELS = ["forwarding", "timekeeping", "helsingor"]
PATH_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")
COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
            "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc", "set_disable_timing",
            "set_sense", "set_clock_sense")
DEFINITION = ("The timed endpoints of a mode are those with a setup or hold path at the slow corner, on the run's "
              "layout and parasitics. A path exception (false path, multicycle path, max or min delay, clock group) "
              "counts the endpoints with a setup or hold path through its -from, -through and -to points, found "
              "without the false paths, multicycle paths and clock groups, so that none hides the paths of another, "
              "but with the delay limits, as the sign-off run's own audit counts them. Any other exception (case "
              "analysis, disabled arcs, clock sense) counts the endpoints whose worst setup or hold path differs "
              "when that one call is left out: the path appears or vanishes, or its check, slack (by 0.01 ps or "
              "more), startpoint, launch clock or capture clock changes. A call made in a loop counts once per pass.")
PLURAL = {"clock": "clocks", "port": "ports", "pin": "pins", "instance": "instances", "net": "nets",
          "library_cell": "library cells", "library_pin": "library pins"}
WITHOUT_IT = ("'Without it' counts the endpoints that exist only when such a call is left out, as where case "
              "analysis disables a check.")


# ----------------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------------

def read_result(path):
    calls = {}
    worst = {}
    paths = {"max": {}, "min": {}}
    endpoints = set()
    matches = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "exception":
                number, command, file, line_number, held, value = fields[1:7]
                calls[int(number)] = {"command": command, "file": file, "line": int(line_number),
                                      "held": held == "1", "value": value, "words": fields[7:], "named": []}
            elif kind == "named":
                number, option, object_kind, count = fields[1:5]
                calls[int(number)]["named"].append((option, object_kind, int(count), fields[5:]))
            elif kind == "endpoint":
                endpoints.add(fields[1])
            elif kind == "match":
                matches.setdefault(int(fields[1]), set()).add(fields[2])
            elif kind == "worst":
                worst[fields[1]] = float(fields[2])
            elif kind == "path":
                side, pin, role, slack, start, launch, capture = fields[1:8]
                entry = (float(slack), role, start, launch, capture)
                known = paths[side].get(pin)
                if known is None or entry < known:
                    paths[side][pin] = entry
            elif kind == "end":
                ended = True
    if not ended:
        raise ReportError(f"{path} is incomplete")
    return {"calls": calls, "worst": worst, "paths": paths, "endpoints": endpoints, "matches": matches}


def signature(entry):
    if entry is None:
        return None
    slack, role, start, launch, capture = entry
    return (role, round(slack * 1e5), start, launch, capture)


def changed(base, other):
    found = set()
    for side in ("max", "min"):
        for pin in base["endpoints"]:
            if signature(base["paths"][side].get(pin)) != signature(other["paths"][side].get(pin)):
                found.add(pin)
    return found


# ----------------------------------------------------------------------------
# Written reason
# ----------------------------------------------------------------------------
# The comment block right above the call. Lines that open a block or set a
# variable for the call may stand between them, as in a loop over clocks.
# A call in an else branch takes the comment above its if.

def reason(lines, number, command):
    if number > len(lines) or not re.search(rf"\b{command}\b", lines[number - 1]):
        raise ReportError(f"line {number} does not hold {command}; the file changed since the run")
    index = number - 2
    while index >= 0:
        text = lines[index].strip()
        if text.startswith("#"):
            break
        if text.startswith("}") and text.endswith("{"):
            depth = 1
            while depth and index > 0:
                index -= 1
                above = lines[index].strip()
                if not above.startswith("#"):
                    depth -= above.count("{") - above.count("}")
            if depth:
                return ""
            index -= 1
            continue
        if not text or text.startswith("}") or any(re.match(rf"{name}\b", text) for name in COMMANDS):
            return ""
        if not (text.endswith("{") or re.match(r"set\s+\S+\s", text)):
            return ""
        index -= 1
    comment = []
    while index >= 0 and lines[index].strip().startswith("#"):
        text = lines[index].strip().lstrip("#").strip()
        if re.fullmatch(r"[-=]{8,}", text):
            break
        comment.insert(0, text)
        index -= 1
    return " ".join(comment).strip()


# ----------------------------------------------------------------------------
# The sign-off run's own figures
# ----------------------------------------------------------------------------
# sta.tsv of a view lists the exception calls it read, with their sites
# innermost first, and the slack of every timed endpoint. audit.tsv, written
# at the slow corner, gives the endpoints each path exception covers.

def signoff_rows(path):
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
    except OSError as error:
        raise ReportError(f"cannot read the run's {path}: {error.strerror}")
    if not rows or rows[-1][0] != "end":
        raise ReportError(f"the run's {path} is incomplete")
    return rows


def signoff_view(folder, root):
    found = {"calls": [], "timed": set(), "covers": []}
    for fields in signoff_rows(os.path.join(folder, "sta.tsv")):
        if fields[0] == "call" and fields[1] in COMMANDS:
            found["calls"].append((fields[1], os.path.relpath(fields[2].split("|")[0], root)))
        elif fields[0] == "slack":
            found["timed"].add(fields[5])
    for fields in signoff_rows(os.path.join(folder, "audit.tsv")):
        if fields[0] == "covers":
            found["covers"].append((fields[1], os.path.relpath(fields[2].split("|")[0], root), int(fields[3])))
    return found


def compare_signoff(where, own, signoff):
    """The session's calls, timed endpoints and path exception counts against the run's."""
    if own["calls"] != signoff["calls"]:
        at = next(index for index, pair in enumerate(zip(own["calls"] + [None], signoff["calls"] + [None]))
                  if pair[0] != pair[1])
        here = own["calls"][at] if at < len(own["calls"]) else None
        there = signoff["calls"][at] if at < len(signoff["calls"]) else None
        shown = (f"{here[0]} at {here[1]} is not in the run" if not there else
                 f"the run's {there[0]} at {there[1]} is not here" if not here else
                 f"{here[0]} at {here[1]} here, {there[0]} at {there[1]} in the run")
        raise ReportError(f"{where}: the constraints are not those the run read: {shown}. "
                          f"A run of an earlier commit needs its constraints, given with --root")
    if own["timed"] != signoff["timed"]:
        raise ReportError(f"{where}: {len(own['timed'])} endpoints timed here, {len(signoff['timed'])} in the run's "
                          f"sta.tsv ({len(own['timed'] ^ signoff['timed'])} differ)")
    if [entry[:2] for entry in own["covers"]] != [entry[:2] for entry in signoff["covers"]]:
        raise ReportError(f"{where}: the path exceptions differ from those of the run's audit.tsv")
    for (command, site, count), (_, _, expected) in zip(own["covers"], signoff["covers"]):
        if count != expected:
            raise ReportError(f"{where}: {command} at {site} covers {count} endpoints here, {expected} in the "
                              f"run's audit.tsv")


# ----------------------------------------------------------------------------
# Short forms
# ----------------------------------------------------------------------------

def ports_named(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base = match.group(1) if match else name
        buses.setdefault(base, []).append(int(match.group(2)) if match else None)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(base)
        else:
            bits = sorted(bit for bit in bits if bit is not None)
            contiguous = bits == list(range(bits[0], bits[-1] + 1))
            parts.append(f"{base}[{bits[-1]}:{bits[0]}]" if contiguous and len(bits) > 1 else
                         f"{base}[{bits[0]}]" if len(bits) == 1 else f"{len(bits)} bits of {base}")
    return " ".join(parts) if len(parts) <= 4 else f"{len(names)} ports"


def objects_short(kind, count, summary):
    if kind == "clock":
        return " ".join(summary) if count <= 4 else f"{count} clocks"
    if kind == "port":
        return ports_named(summary)
    if kind == "library_pin" and count == 1:
        return summary[0]
    if kind in ("pin", "library_pin"):
        ends = f" (*/{summary[0]})" if len(summary) == 1 else ""
        return f"{count} {'pin' if count == 1 else 'pins'}{ends}"
    return f"{count} {PLURAL[kind]}" if count != 1 else " ".join(summary)


def short_form(call):
    words = [call["command"]]
    if call["value"] != "-" and call["command"] == "set_case_analysis":
        words.append(call["value"])
    words += call["words"]
    for option, kind, count, summary in call["named"]:
        if option != "objects":
            words.append(option)
        words.append(objects_short(kind, count, summary))
    if call["value"] != "-" and call["command"] != "set_case_analysis":
        words.append(call["value"])
    return " ".join(words)


def names_counted(call):
    parts = []
    for option, kind, count, _ in call["named"]:
        noun = kind.replace("_", " ") if count == 1 else PLURAL[kind]
        parts.append(f"{count} {noun}" if option == "objects" else f"{option} {count} {noun}")
    return ", ".join(parts)


# The level's figures in report.json, where the run finished: timed
# endpoints summed over modes and exception calls counted once per line.
# Its excepted endpoints are shown beside the report's but not held to them.
def level_totals(level, found, run, replaced):
    timed = sum(view["timed"] for view in found)
    sites = len({(call["file"], call["line"]) for view in found for call in view["exceptions"]})
    summed = sum(call["endpoints"] for view in found for call in view["exceptions"] if call["kind"] == "path")
    union = sum(view["under_path"] for view in found)
    totals = {"level": level, "timed": timed, "exceptions": sites, "path_endpoints_summed": summed,
              "path_endpoints": union, "signoff": None}
    line = (f"{level}: {timed} timed endpoints, {sites} exception lines, {union} endpoints under a path exception "
            f"({summed} counted once per exception)")
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        return totals, line + "; the run has no report.json to compare"
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        signoff = {name: figures[name] for name in ("timed_endpoints", "exceptions", "excepted_endpoints")}
    except (OSError, ValueError, KeyError) as error:
        raise ReportError(f"cannot read the figures of {path}: {error}")
    if not replaced and (signoff["timed_endpoints"], signoff["exceptions"]) != (timed, sites):
        raise ReportError(f"{level}: {timed} timed endpoints and {sites} exception lines here, "
                          f"{signoff['timed_endpoints']} and {signoff['exceptions']} in {path}")
    totals["signoff"] = signoff
    return totals, line + (f"; report.json agrees, with {signoff['excepted_endpoints']} excepted endpoints "
                           f"by its own count")


# ----------------------------------------------------------------------------
# Copied runs
# ----------------------------------------------------------------------------

def moved_environment(pairs, root):
    for pair in pairs:
        if pair.count("=") != 1:
            raise ReportError(f"--moved {pair}: not of the form OLD=NEW")
        if not os.path.isdir(pair.split("=")[1]):
            raise ReportError(f"--moved {pair}: no folder {pair.split('=')[1]}")
    if root and not os.path.isdir(os.path.join(root, "constraints")):
        raise ReportError(f"--root {root} holds no constraints folder")
    moved = [f"{os.path.abspath(old)}={os.path.abspath(new)}" for old, new in (pair.split("=") for pair in pairs)]
    return {"REPORT_MOVED": " ".join(moved), "REPORT_ROOT": os.path.abspath(root) if root else ""}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER", help="run folder of a level")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--out", default="build/reports")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--moved", action="append", default=[], metavar="OLD=NEW",
                        help="folder the run read libraries from, and where a copied run has them")
    parser.add_argument("--root", default="", help="checkout of the run's commit, for its constraints")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL/MODE=FILE",
                        help="replace a mode's constraint files (bad-input cases only)")
    arguments = parser.parse_args()
    started = time.time()

    try:
        for option in arguments.run + arguments.sdc:
            if "=" not in option:
                raise ReportError(f"'{option}' is not of the form NAME=FILE")
        runs = dict(item.split("=", 1) for item in arguments.run)
        replaced = dict(item.split("=", 1) for item in arguments.sdc)
        for table in ("exceptions.txt", "exceptions.json"):
            if os.path.exists(os.path.join(arguments.out, table)):
                os.remove(os.path.join(arguments.out, table))
        work = os.path.join(arguments.out, "exceptions")
        moved = moved_environment(arguments.moved, arguments.root)
        plans = []
        for level in arguments.levels:
            run = runs.get(level, f"build/signoff/{level}")
            for mode, corners in views(run).items():
                corner = slow_corner(run, mode, corners)
                _, sta_tcl, found = corners[corner]
                plans.append({"level": level, "mode": mode, "corner": corner, "run": run, "sta": sta_tcl,
                              "settings": found, "sdc": replaced.get(f"{level}/{mode}", ""),
                              "folder": os.path.join(work, level, mode)})
        for key in replaced:
            if key not in {f"{plan['level']}/{plan['mode']}" for plan in plans}:
                raise ReportError(f"--sdc {key}: no such level and mode in the runs")

        def timed(plan, hold):
            folder = os.path.join(plan["folder"], f"without_{hold}" if hold else "as_written")
            result = os.path.join(folder, "result.tsv")
            environment = {"REPORT_RUN": os.path.abspath(plan["run"]), "REPORT_STA": os.path.abspath(plan["sta"]),
                           "REPORT_OUT": os.path.abspath(result), "REPORT_HOLD": str(hold),
                           "REPORT_SDC": os.path.abspath(plan["sdc"]) if plan["sdc"] else "", **moved}
            def work_item():
                if os.path.exists(result):
                    os.remove(result)
                seconds = session(SCRIPT, folder, environment, os.path.join(folder, "session.log"))
                return read_result(result), seconds
            return work_item

        # As written first, then without the cutting path exceptions and without each other call
        written = run_all([((plan["level"], plan["mode"]), timed(plan, 0)) for plan in plans], arguments.jobs)
        for plan in plans:
            base, _ = written[(plan["level"], plan["mode"])]
            where = f"{plan['level']} {plan['mode']}"
            if not plan["sdc"]:
                check_reproduced(os.path.dirname(plan["sta"]), base["worst"], where)
            if not base["endpoints"] or not (base["paths"]["max"] or base["paths"]["min"]):
                raise ReportError(f"{where}: the session timed no endpoint")
        tasks = []
        for plan in plans:
            base, _ = written[(plan["level"], plan["mode"])]
            if any(call["command"] in PATH_COMMANDS for call in base["calls"].values()):
                tasks.append(((plan["level"], plan["mode"], "paths"), timed(plan, "paths")))
            for number, call in base["calls"].items():
                if call["command"] not in PATH_COMMANDS:
                    tasks.append(((plan["level"], plan["mode"], number), timed(plan, number)))
        left_out = run_all(tasks, arguments.jobs)

        # Counts, checked against the run's own where it has them
        sections = []
        views_found = []
        timings = []
        for plan in plans:
            key = (plan["level"], plan["mode"])
            where = f"{plan['level']} {plan['mode']}"
            base, seconds = written[key]
            root = os.path.abspath(arguments.root) if arguments.root else plan["settings"]["root"]
            rows = []
            entries = []
            own = {"calls": [], "covers": [], "timed": set(base["paths"]["max"]) | set(base["paths"]["min"])}
            under_path = set()
            under_other = set()
            sessions = [label for label in left_out if label[:2] == key]
            total_seconds = seconds + sum(left_out[label][1] for label in sessions)
            for number, call in base["calls"].items():
                path = call["command"] in PATH_COMMANDS
                other, _ = left_out[key + ("paths" if path else number,)]
                mirror = other["calls"].get(number)
                if not mirror or (mirror["file"], mirror["line"]) != (call["file"], call["line"]) or \
                        (not path and not mirror["held"]):
                    raise ReportError(f"{where}: exception {number} was not the same call when left out")
                place = f"{os.path.relpath(call['file'], root)}:{call['line']}"
                own["calls"].append((call["command"], place))
                if path:
                    endpoints = other["matches"].get(number, set())
                    own["covers"].append((call["command"], place, len(endpoints)))
                    under_path |= endpoints
                    added = "-"
                else:
                    endpoints = changed(base, other)
                    under_other |= endpoints
                    added = len(other["endpoints"] - base["endpoints"])
                try:
                    with open(call["file"]) as handle:
                        lines = handle.read().splitlines()
                    written_reason = reason(lines, call["line"], call["command"]) or "(no comment above)"
                except (OSError, ReportError) as error:
                    raise ReportError(f"{call['file']}:{call['line']}: {error}")
                rows.append([number, place, short_form(call), names_counted(call), len(endpoints), added,
                             written_reason])
                entries.append({"number": number, "file": os.path.relpath(call["file"], root), "line": call["line"],
                                "command": call["command"], "constraint": short_form(call),
                                "names": names_counted(call), "kind": "path" if path else "other",
                                "endpoints": len(endpoints), "without_it": None if path else added,
                                "reason": written_reason})
            compare_signoff(where, own, signoff_view(os.path.dirname(plan["sta"]), plan["settings"]["root"]))
            timings.append(f"{where}: {1 + len(sessions)} sessions, {total_seconds:.0f} s of session time")
            sdc = " ".join(os.path.relpath(file, plan["settings"]["root"]) for file in plan["settings"]["sdc"])
            header = [f"Timing exceptions of {plan['level']} in mode {plan['mode']}",
                      f"Run {os.path.abspath(plan['run'])}, corner {plan['corner']}",
                      f"Constraints {sdc}" + (f" from {root}" if arguments.root else "") +
                      (f", replaced by {plan['sdc']}" if plan["sdc"] else ""),
                      f"Endpoints: {len(own['timed'])} timed, {len(under_path)} under a path exception, "
                      f"{len(under_other)} changed by another exception ({len(rows)} exception "
                      f"call{'' if len(rows) == 1 else 's'})", ""]
            if rows:
                table = text_table(["#", "file:line", "constraint", "names", "endpoints", "without it", "reason"],
                                   rows, right=(0, 4, 5))
            else:
                table = "The constraints of the mode hold no timing exception."
            sections.append(("\n".join(header), table))
            views_found.append({"level": plan["level"], "mode": plan["mode"], "corner": plan["corner"],
                                "run": os.path.abspath(plan["run"]), "timed": len(own["timed"]),
                                "under_path": len(under_path), "under_other": len(under_other),
                                "exceptions": entries})

        levels = []
        for level in arguments.levels:
            found = [view for view in views_found if view["level"] == level]
            levels.append(level_totals(level, found, runs.get(level, f"build/signoff/{level}"),
                                       any(plan["sdc"] for plan in plans if plan["level"] == level)))
        sections.append(("Totals per level, summed over modes", "\n".join(line for _, line in levels)))

        definition = "\n".join(textwrap.wrap(f"Endpoint count. {DEFINITION} {WITHOUT_IT}", 100))
        os.makedirs(work, exist_ok=True)
        for plan, (header, table) in zip(plans, sections[:len(plans)]):
            with open(os.path.join(work, f"{plan['level']}_{plan['mode']}.txt"), "w") as handle:
                handle.write(f"{header}\n{definition}\n\n{table}\n")
        combined = definition + "\n\n\n" + "\n\n\n".join(f"{header}\n{table}" for header, table in sections) + "\n"
        with open(os.path.join(arguments.out, "exceptions.json"), "w") as handle:
            json.dump({"definition": DEFINITION, "views": views_found, "levels": [totals for totals, _ in levels]},
                      handle, indent=1)
        with open(os.path.join(arguments.out, "exceptions.txt"), "w") as handle:
            handle.write(combined)
    except ReportError as error:
        print(f"report-exceptions: cannot run: {error}")
        return 1

    print(combined)
    print("\n".join(timings))
    print(f"report-exceptions: {arguments.out}/exceptions.txt and exceptions.json written in "
          f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
