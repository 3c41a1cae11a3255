#!/usr/bin/env python3
# ============================================================================
# unit_cells.py: logic cells of every unit, hierarchy kept
# ============================================================================

import argparse
import collections
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("forwarding", "timekeeping", "helsingor")

# Cells left out as by flow/count_cells.py
LEFT_OUT = re.compile(r"^sg13g2_(buf_|dlygate|tiehi|tielo|IOPad|Corner|Filler)")
FLOP = re.compile(r"^sg13g2_s?df")
NOT_INSTANCES = ("module", "input", "output", "wire", "inout", "assign", "reg")

# Units of each level by instance path, the level's own module as "". A
# module's cells belong to the unit of its nearest listed ancestor.
UNITS = {
    "forwarding": [
        ("dedup",              ["u_dedup"]),
        ("message buffer",     ["u_message_buffer"]),
        ("log",                ["u_message_log"]),
        ("collars, registers", ["", "u_registers", "u_dedup.u_*_collar*", "u_message_log.u_*_collar*"]),
    ],
    "timekeeping": [
        ("link_delay",         ["u_link_delay"]),
        ("stamping",           ["u_stamping"]),
        ("gm_select",          ["u_gm_select"]),
        ("servo",              ["u_servo"]),
        ("registers, collar",  ["", "u_registers", "u_link_delay.u_delay_collar"]),
    ],
    "helsingor": [
        ("link_rx",                  ["u_link_rx"]),
        ("link_tx",                  ["u_link_tx"]),
        ("FIFO control",             ["u_rx_fifo_control", "u_tx_fifo_control"]),
        ("SPI slave, register bank", ["u_spi_slave", "u_register_bank"]),
        ("memory test",              ["u_mbist_controller", "u_*_fifo_collar_*", "u_*_fifo_ram"]),
        ("clock, reset, test",       ["", "u_clock_reset", "u_*_reset", "u_*_memory_clock_mux"]),
    ],
}

# Inputs whose local changes would move a figure
INPUTS = ["rtl", "designs", "constraints", "flow/common/config.mk", "flow/common/synth.tcl"] + \
         [f"flow/{level}/config.mk" for level in LEVELS]


# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
def orfs(level, work, targets):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    files = " ".join(str(ROOT / name) for name in design["files"])

    # A -j of the calling make must not reach ORFS, whose steps run in order.
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = ["make", "-C", environment["FLOW_HOME"], "--no-print-directory",
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"WORK_HOME={work}",
               "FLOW_VARIANT=base", f"VERILOG_FILES={files}"] + targets
    with open(work / "synth.log", "a") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"unit_cells: synthesis of {level} failed, see {work / 'synth.log'}")


def unit_modules(level, rtlil):
    """Modules of the elaborated design that are units or collars."""
    modules = []
    for line in rtlil.read_text().splitlines():
        header = re.match(r"module \\(\S+)\$" + level + r"\.(\S+)$", line)
        if header and any(fnmatch.fnmatchcase(header.group(2), pattern)
                          for _, patterns in UNITS[level] for pattern in patterns if pattern):
            modules.append(f"{header.group(1)}${level}.{header.group(2)}")
    return modules


def synthesize(level, variant, out):
    work = out / variant / level
    work.mkdir(parents=True, exist_ok=True)
    (work / "synth.log").unlink(missing_ok=True)
    results = work / "results/ihp-sg13g2" / level / "base"
    start = time.time()

    # Only the units' boundaries are kept. With every module kept, each adder
    # was mapped whole, constant operands included (567 cells for the 56-bit
    # incrementer of the time), and timekeeping came out 31% above its flat
    # count (run size-1).
    if variant == "flow":
        orfs(level, work, ["do-yosys-canonicalize", "do-yosys"])
    else:
        orfs(level, work, ["do-yosys-canonicalize"])
        keep = unit_modules(level, results / "1_1_yosys_canonicalize.rtlil")
        orfs(level, work, ["SYNTH_KEEP_MODULES=" + " ".join(keep).replace("$", "$$"), "do-yosys"])
    return results / "1_2_yosys.v", time.time() - start


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    cells = collections.defaultdict(collections.Counter)
    children = collections.defaultdict(list)
    module = None
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"\s*module\s+(\\?\S+)", line)
            if header:
                module = header.group(1).split("(")[0]
                continue
            instance = re.match(r"\s*(\\?\S+)\s+(?:#\(|(\\?\S+)\s*\()", line)
            if not (module and instance) or instance.group(1) in NOT_INSTANCES:
                continue
            name = instance.group(1)
            if name.startswith("sg13g2_"):
                if not LEFT_OUT.match(name):
                    cells[module][name] += 1
            elif instance.group(2):
                children[module].append((name, instance.group(2).lstrip("\\")))
    return cells, children


def instances(cells, children, top):
    """Own cells of every instance, by path below the top."""
    table = {}

    def walk(module, path):
        table[path] = cells.get(module, collections.Counter())
        for child, name in children.get(module, []):
            if child in cells or child in children:
                walk(child, f"{path}.{name}" if path else name)

    walk(top, "")
    return table


def figures(counter):
    return sum(counter.values()), sum(n for cell, n in counter.items() if FLOP.match(cell))


def flow_count(netlist):
    report = subprocess.run([sys.executable, str(ROOT / "flow/count_cells.py"), str(netlist)],
                            capture_output=True, text=True, check=True).stdout
    return int(re.search(r"logic cells (\d+)", report).group(1))


def unit_of(level, path):
    parts = path.split(".") if path else []
    for depth in range(len(parts), -1, -1):
        ancestor = ".".join(parts[:depth])
        for unit, patterns in UNITS[level]:
            if any(fnmatch.fnmatchcase(ancestor, pattern) for pattern in patterns):
                return unit
    sys.exit(f"unit_cells: {level}.{path} belongs to no unit")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="logic cells of every unit")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run-name", required=True)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + INPUTS, cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout.split("\n")
    changed = [line[3:] for line in changed if line.strip()]

    start = time.time()
    jobs = [(level, variant) for level in arguments.levels for variant in ("flow", "kept")]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        runs = dict(zip(jobs, pool.map(lambda job: synthesize(*job, out), jobs)))

    # Units and instances
    lines = []
    detail = []
    total_flat = total_kept = 0
    for level in arguments.levels:
        flat = flow_count(runs[level, "flow"][0])
        netlist = runs[level, "kept"][0]
        cells, children = read_netlist(netlist)
        table = instances(cells, children, level)
        kept = sum(figures(counter)[0] for counter in table.values())
        if kept != flow_count(netlist):
            sys.exit(f"unit_cells: {level}: {kept} cells by instance, {flow_count(netlist)} by count_cells.py")

        units = collections.OrderedDict((unit, collections.Counter()) for unit, _ in UNITS[level])
        for path, counter in table.items():
            units[unit_of(level, path)].update(counter)
            own, flops = figures(counter)
            if own:
                detail.append(f"{level:<13}{path or '(own module)':<52}{own:>8}{flops:>8}")

        for unit, counter in units.items():
            lines.append(f"{level:<13}{unit:<28}{figures(counter)[0]:>8}{figures(counter)[1]:>8}")
        difference = kept - flat
        lines.append(f"{level:<13}{'sum of units':<28}{kept:>8}")
        lines.append(f"{level:<13}{'flow synthesis':<28}{flat:>8}{'':>8}  "
                     f"difference {difference:+d} ({100.0 * difference / flat:+.1f}%)")
        lines.append("")
        total_flat += flat
        total_kept += kept

    seconds = time.time() - start
    difference = total_kept - total_flat
    header = [
        "Generated by scripts/unit_cells.py (make unit-cells); do not edit.",
        f"run {arguments.run_name}, commit {commit}, {seconds:.0f} s",
        "inputs changed against the commit: " + (", ".join(changed) if changed else "none"),
        "",
        f"{'level':<13}{'unit':<28}{'cells':>8}{'flops':>8}",
        "",
    ]
    footer = [
        f"{'all levels':<13}{'sum of units':<28}{total_kept:>8}",
        f"{'all levels':<13}{'flow synthesis':<28}{total_flat:>8}{'':>8}  "
        f"difference {difference:+d} ({100.0 * difference / total_flat:+.1f}%)",
        "",
        "synthesis seconds: " + ", ".join(f"{level} {variant} {runs[level, variant][1]:.0f}"
                                         for level, variant in jobs),
    ]
    (out / "unit_cells.txt").write_text("\n".join(header + lines + footer) + "\n")
    (out / "instance_cells.txt").write_text("\n".join(header[:4] + [
        f"{'level':<13}{'instance':<52}{'cells':>8}{'flops':>8}", ""] + detail) + "\n")
    print((out / "unit_cells.txt").read_text(), end="")


if __name__ == "__main__":
    main()
