# ============================================================================
# run_folder.py: sign-off run folders and report sessions
# ============================================================================

import os
import re
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))

# Statements of the run's sta.tcl that timing_session.tcl repeats. A run
# written another way is refused rather than timed differently.
LOADING = [
    "suppress_message STA 1212",
    "foreach ::so::lib $::so::libs { read_liberty $::so::lib }",
    "read_db $::so::odb",
    "source $::so::helper",
    "set ::clock_tree_built 1",
    "rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd",
    "foreach ::so::command {port_ext_pin_cap port_ext_wire_cap}",
    "proc derated {real args}",
    "dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }",
    "cd $::so::root",
    "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }",
    "sta::set_analysis_type_cmd on_chip_variation",
    "sta::set_recovery_removal_checks_enabled 1",
    "sta::set_gated_clk_checks_enabled 1",
]
SPEF_READS = 2


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings of a timing view
# ----------------------------------------------------------------------------

def tcl_words(text, where):
    words = []
    for match in re.finditer(r'\s*(?:"((?:[^"\\]|\\.)*)"|(\S+))', text):
        quoted, bare = match.groups()
        if bare is not None and re.search(r'[\[\]{}$"\\]', bare):
            raise ReportError(f"{where}: cannot read '{text}'")
        words.append(quoted if quoted is not None else bare)
    return words


def settings(sta_tcl):
    try:
        with open(sta_tcl) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {sta_tcl}: {error.strerror}")
    found = {}
    for line in text.splitlines():
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        listed = re.fullmatch(r"\[list ?(.*)\]", value)
        if listed:
            found[name] = tcl_words(listed.group(1), f"{sta_tcl}: ::so::{name}")
        else:
            words = tcl_words(value, f"{sta_tcl}: ::so::{name}")
            if len(words) != 1:
                raise ReportError(f"{sta_tcl}: cannot read the setting ::so::{name}")
            found[name] = words[0]
    for name in ("here", "odb", "libs", "spef", "sdc", "vars", "root"):
        if name not in found:
            raise ReportError(f"{sta_tcl}: no setting ::so::{name}")
    missing = [statement for statement in LOADING if statement not in text]
    if missing or text.count("read_spef $::so::spef") != SPEF_READS:
        what = missing[0] if missing else f"{SPEF_READS} reads of the SPEF"
        raise ReportError(f"{sta_tcl} loads the run in a way these reports do not repeat (no '{what}')")
    variables = found["vars"]
    found["vars"] = dict(zip(variables[0::2], variables[1::2]))
    return found


def views(run):
    """Every mode and corner of a run folder: {mode: {corner: (role, sta.tcl, settings)}}."""
    if not os.path.isdir(run):
        raise ReportError(f"no run folder {run}")
    for needed in ("layout/final.odb", "timing"):
        if not os.path.exists(os.path.join(run, needed)):
            raise ReportError(f"the run folder {run} has no {needed}")
    found = {}
    timing = os.path.join(run, "timing")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            folder = os.path.join(timing, mode, corner)
            for needed in ("sta.tcl", "setup.rpt", "hold.rpt"):
                if not os.path.isfile(os.path.join(folder, needed)):
                    raise ReportError(f"{folder} has no {needed}")
            spef = os.path.join(run, "parasitics", f"{corner}.spef")
            if not os.path.isfile(spef):
                raise ReportError(f"the run folder {run} has no parasitics/{corner}.spef")
            found_settings = settings(os.path.join(folder, "sta.tcl"))
            role = found_settings["vars"].get("SIGNOFF_ROLE")
            if found_settings["vars"].get("SIGNOFF_MODE") != mode or found_settings["vars"].get("SIGNOFF_CORNER") != corner:
                raise ReportError(f"{folder}/sta.tcl is set up for another mode or corner")
            found.setdefault(mode, {})[corner] = (role, os.path.join(folder, "sta.tcl"), found_settings)
    if not found:
        raise ReportError(f"the run folder {run} has no timing views")
    return found


def slow_corner(run, mode, corners):
    slow = [corner for corner, (role, _, _) in corners.items() if role == "slow"]
    if len(slow) != 1:
        raise ReportError(f"{run}: mode {mode} has {len(slow)} slow corners, not one")
    return slow[0]


def reported_worst(report):
    """The least slack in a run's setup.rpt or hold.rpt, in ns."""
    with open(report) as handle:
        slacks = [float(match) for match in re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)", handle.read(), re.M)]
    if not slacks:
        raise ReportError(f"{report} holds no slack")
    return min(slacks)


def check_reproduced(folder, worst, where):
    """The session's worst slacks against the run's own reports, which give four digits."""
    for side, report in (("max", "setup.rpt"), ("min", "hold.rpt")):
        expected = reported_worst(os.path.join(folder, report))
        if side not in worst:
            raise ReportError(f"{where}: the session gave no worst {side} slack")
        if abs(worst[side] - expected) > 0.0001:
            raise ReportError(f"{where}: the session's worst {side} slack {worst[side]:.4f} ns differs from "
                              f"{report} ({expected:.4f} ns), so it does not repeat the run")


# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

def session(script, folder, environment, log):
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                cwd=folder, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as handle:
        text = handle.read()
    errors = re.findall(r"^REPORT-ERROR: (.*)$", text, re.M)
    if errors:
        raise ReportError(errors[-1])
    if status != 0 or "REPORT-DONE" not in text:
        tail = " | ".join(line for line in text.strip().splitlines()[-3:])
        raise ReportError(f"openroad stopped (exit {status}), see {log}: {tail}")
    return time.time() - started


def run_all(tasks, jobs):
    """Runs (label, function) pairs on at most jobs threads; the first failure is raised."""
    results = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {label: pool.submit(function) for label, function in tasks}
        failures = []
        for label, future in futures.items():
            try:
                results[label] = future.result()
            except ReportError as error:
                name = " ".join(str(part) for part in label) if isinstance(label, tuple) else label
                failures.append(f"{name}: {error}")
    if failures:
        raise ReportError("\n".join(failures))
    return results


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def text_table(headers, rows, right=()):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    def line(row):
        return "  ".join(str(cell).rjust(widths[column]) if column in right else str(cell).ljust(widths[column])
                         for column, cell in enumerate(row)).rstrip()
    return "\n".join([line(headers), "  ".join("-" * width for width in widths)] + [line(row) for row in rows])
