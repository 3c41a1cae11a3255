#!/usr/bin/env python3
# ============================================================================
# report_bundles.py: worst port-bundle slack per mode and corner
# ============================================================================
# Each mode and corner of the run is timed again as its sta.tcl times it.
# A bundle's worst setup or hold slack is the least slack of the paths that
# start at its inputs or end at its outputs. Clock source ports are left
# out of every bundle.

import argparse
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_folder import ReportError, check_reproduced, run_all, session, text_table, views  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bundles.tcl")
CORNER_ORDER = ("slow", "typical", "fast")

# Bundles of the chip top
TOP_BUNDLES = """
# bundle    modes              ports
ingress     func,mbist,shift   rx_data[*] rx_valid rx_credit
egress      func,mbist,shift   tx_data[*] tx_valid tx_credit
spi         func,mbist,shift   spi_mosi spi_cs_n spi_miso
board       func,mbist,shift   pps holdover irq
scan_in     shift              rx_data[7:0]
scan_out    shift              tx_data[7:0]
"""


# ----------------------------------------------------------------------------
# Bundle lists
# ----------------------------------------------------------------------------

def expanded(pattern):
    """rx_data[7:0] becomes its eight bits; other patterns go to get_ports as they are."""
    match = re.fullmatch(r"((?:in:|out:)?[^\[]+)\[(\d+):(\d+)\]", pattern)
    if not match:
        return [pattern]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def read_bundles(text, where):
    bundles = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 3:
            raise ReportError(f"{where}:{number}: a bundle needs a name, its modes and at least one port")
        name, modes, patterns = words[0], words[1], words[2:]
        if not re.fullmatch(r"[A-Za-z0-9_]+", name) or any(bundle["name"] == name for bundle in bundles):
            raise ReportError(f"{where}:{number}: bad or repeated bundle name {name}")
        bundles.append({"name": name, "modes": None if modes == "all" else modes.split(","),
                        "ports": [bit for pattern in patterns for bit in expanded(pattern)]})
    if not bundles:
        raise ReportError(f"{where} names no bundle")
    return bundles


# ----------------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------------

def read_result(path):
    found = {"worst": {}, "ports": {}, "slack": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                found["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "ports":
                found["ports"][fields[1]] = (int(fields[2]), int(fields[3]), fields[4:])
            elif fields[0] == "slack":
                bundle, side, slack, start, end, clock = fields[1:7]
                found["slack"][(bundle, side)] = (float(slack), start, end, clock)
            elif fields[0] == "untimed":
                found["slack"][(fields[1], fields[2])] = None
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise ReportError(f"{path} is incomplete")
    return found


def rst_table(headers, rows, title):
    out = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: auto", ""]
    for index, row in enumerate([headers] + rows):
        cells = [f"``{cell}``" if index and column in (6, 9) and cell != "-" else str(cell)
                 for column, cell in enumerate(row)]
        out.append(f"   * - {cells[0]}")
        out += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(out)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/helsingor", help="run folder of the level")
    parser.add_argument("--bundles", default="", help="bundle list in place of the chip top's")
    parser.add_argument("--out", default="build/reports")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()

    try:
        for table in ("bundles.txt", "bundles.rst"):
            if os.path.exists(os.path.join(arguments.out, table)):
                os.remove(os.path.join(arguments.out, table))
        if arguments.bundles:
            try:
                with open(arguments.bundles) as handle:
                    bundles = read_bundles(handle.read(), arguments.bundles)
            except OSError as error:
                raise ReportError(f"cannot read {arguments.bundles}: {error.strerror}")
        else:
            bundles = read_bundles(TOP_BUNDLES, "the chip top's bundles")
        run = arguments.run
        found_views = views(run)
        for bundle in bundles:
            for mode in bundle["modes"] or []:
                if mode not in found_views:
                    raise ReportError(f"bundle {bundle['name']} is for mode {mode}, which the run does not time")
        work = os.path.join(arguments.out, "bundles")

        def corner_rank(item):
            role = item[1][0]
            return CORNER_ORDER.index(role) if role in CORNER_ORDER else len(CORNER_ORDER)

        tasks = []
        plans = {}
        for mode, corners in found_views.items():
            chosen = [bundle for bundle in bundles if bundle["modes"] is None or mode in bundle["modes"]]
            if not chosen:
                continue
            for corner, (role, sta_tcl, _) in sorted(corners.items(), key=corner_rank):
                folder = os.path.join(work, mode, corner)
                os.makedirs(folder, exist_ok=True)
                listing = os.path.join(folder, "bundles.tsv")
                with open(listing, "w") as handle:
                    handle.writelines("\t".join([bundle["name"]] + bundle["ports"]) + "\n" for bundle in chosen)
                result = os.path.join(folder, "result.tsv")
                if os.path.exists(result):
                    os.remove(result)
                environment = {"REPORT_RUN": os.path.abspath(run), "REPORT_STA": os.path.abspath(sta_tcl),
                               "REPORT_OUT": os.path.abspath(result), "REPORT_BUNDLES": os.path.abspath(listing)}
                def work_item(folder=folder, environment=environment, result=result, sta_tcl=sta_tcl,
                              where=f"{mode} {corner}"):
                    seconds = session(SCRIPT, folder, environment, os.path.join(folder, "session.log"))
                    found = read_result(result)
                    check_reproduced(os.path.dirname(sta_tcl), found["worst"], where)
                    return found, seconds
                tasks.append(((mode, corner), work_item))
                plans[(mode, corner)] = chosen
        if not tasks:
            raise ReportError("no bundle is timed in any mode of the run")
        results = run_all(tasks, arguments.jobs)

        # Table, bundle by mode and corner
        rows = []
        for bundle in bundles:
            for (mode, corner), chosen in plans.items():
                if bundle not in chosen:
                    continue
                found, _ = results[(mode, corner)]
                inputs, outputs, clocks = found["ports"][bundle["name"]]
                cells = [bundle["name"], f"{inputs}/{outputs}", mode, corner]
                for side in ("max", "min"):
                    worst = found["slack"].get((bundle["name"], side), "missing")
                    if worst == "missing":
                        raise ReportError(f"{mode} {corner}: no {side} result for bundle {bundle['name']}")
                    if worst is None:
                        cells += ["untimed", "-", "-"]
                    else:
                        slack, start, end, clock = worst
                        cells += [f"{slack:.3f}", clock, f"{start} > {end}"]
                rows.append(cells)
        headers = ["bundle", "in/out", "mode", "corner", "setup ns", "against", "setup worst path",
                   "hold ns", "against", "hold worst path"]
        seconds = {label: value[1] for label, value in results.items()}
        clocks = sorted({clock for found, _ in results.values() for _, _, names in found["ports"].values()
                         for clock in names})
        meaning = ("A bundle's slack is the least of the paths from its inputs and to its outputs, timed as the run's "
                   "sta.tcl times them. In/out gives its data ports, 'against' the clock of the port delay on the "
                   "worst path.")
        header = [f"Worst slack per port bundle, run {os.path.abspath(run)}", *textwrap.wrap(meaning, 100)]
        if clocks:
            header.append(f"Clock source ports left out of the bundles: {' '.join(clocks)}")
        text = "\n".join(header) + "\n\n" + text_table(headers, rows, right=(4, 7)) + "\n"
        with open(os.path.join(arguments.out, "bundles.txt"), "w") as handle:
            handle.write(text)
        with open(os.path.join(arguments.out, "bundles.rst"), "w") as handle:
            handle.write("\n".join(textwrap.wrap(f"Run {os.path.abspath(run)}. {meaning}", 100)) + "\n\n"
                         + rst_table(headers, rows, "Worst slack per port bundle") + "\n")
        untimed = [f"{row[0]} {row[2]} {row[3]}" for row in rows if "untimed" in row]
    except ReportError as error:
        print(f"report-bundles: cannot run: {error}")
        return 1

    print(text)
    if untimed:
        print("No timed path at: " + ", ".join(untimed))
    for (mode, corner), value in sorted(seconds.items()):
        print(f"{mode} {corner}: {value:.0f} s of session time")
    print(f"report-bundles: {arguments.out}/bundles.txt and bundles.rst written in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
