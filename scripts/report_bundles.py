#!/usr/bin/env python3
# ============================================================================
# report_bundles.py: worst port-bundle slack per mode and corner
# ============================================================================
# Each mode and corner of the run is timed again as its sta.tcl times it.
# A bundle's worst setup or hold slack is the least slack of the paths that
# start at its inputs or end at its outputs, or for a macro's pins, that end
# at its inputs or pass its outputs. Clock pins are left out of every
# bundle. Each figure is held against the slack of every endpoint in the
# run's own sta.tsv.

import argparse
import json
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_exceptions import moved_environment, signoff_rows  # noqa: E402
from run_folder import ReportError, check_reproduced, run_all, session, text_table, views  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bundles.tcl")
CORNER_ORDER = ("slow", "typical", "fast")

# Sign-off's sta.tsv gives slacks to six decimals in ns.
DIGITS = 2e-6

# Bundles of the chip top. The link sides of the FIFO macros are the memory
# test's paths across the glitch-free clock muxes.
TOP_BUNDLES = """
# bundle        modes              ports
ingress         func,mbist,shift   rx_data[*] rx_valid rx_credit
egress          func,mbist,shift   tx_data[*] tx_valid tx_credit
spi             func,mbist,shift   spi_mosi spi_cs_n spi_miso
board           func,mbist,shift   pps holdover irq
scan_in         shift              rx_data[7:0]
scan_out        shift              tx_data[7:0]
rx_credit       func,mbist         rx_credit
tx_credit       func,mbist         tx_credit
rx_fifo_link    mbist              pin:u_rx_fifo_ram/u_macro/A_*
tx_fifo_link    mbist              pin:u_tx_fifo_ram/u_macro/B_*
"""

# Bundles of either partition
PARTITION_BUNDLES = """
# bundle    modes   ports
inputs      all     in:*
outputs     all     out:*
"""


# ----------------------------------------------------------------------------
# Bundle lists
# ----------------------------------------------------------------------------

def expanded(pattern):
    """rx_data[7:0] becomes its eight bits; other patterns go to get_ports as they are."""
    match = re.fullmatch(r"((?:in:|out:|pin:)?[^\[]+)\[(\d+):(\d+)\]", pattern)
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
    found = {"worst": {}, "worst_path": {}, "ports": {}, "points": {}, "slack": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                found["worst"][fields[1]] = float(fields[2])
            elif fields[0] == "worst_path":
                found["worst_path"][fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif fields[0] == "ports":
                found["ports"][fields[1]] = (int(fields[2]), int(fields[3]), fields[4:])
            elif fields[0] == "points":
                found["points"][fields[1]] = (set(fields[2].split()), set(fields[3].split()), int(fields[4]))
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


# ----------------------------------------------------------------------------
# The sign-off run's own slacks
# ----------------------------------------------------------------------------
# sta.tsv holds the worst path of every endpoint: its side, slack, pin and
# startpoint. A bundle's paths that end at its outputs are all there, so
# those figures must agree. A path from an input or through a macro's
# output shows only where it is the worst at its endpoint, so there the
# run's figure bounds the report's.

def signoff_slacks(folder):
    found = {"max": {}, "min": {}}
    for fields in signoff_rows(os.path.join(folder, "sta.tsv")):
        if fields[0] == "slack":
            found[fields[1]][fields[5]] = (float(fields[4]), fields[6])
    return found


def compare_signoff(bundle, side, worst, points, signoff):
    starts, ends, passed = points
    ended = [slack for pin, (slack, _) in signoff[side].items() if pin in ends]
    started = [slack for pin, (slack, start) in signoff[side].items() if start in starts]
    if worst is None:
        if ended or started:
            raise ReportError(f"bundle {bundle} has no {side} path here but has in the run's sta.tsv")
        return
    slack, _, end, _ = worst
    if end not in signoff[side]:
        raise ReportError(f"bundle {bundle}'s worst {side} path ends at {end}, which the run did not time")
    if signoff[side][end][0] > slack + DIGITS:
        raise ReportError(f"bundle {bundle}'s worst {side} path ({slack:.6f} ns) is worse than the run's "
                          f"worst path at {end} ({signoff[side][end][0]:.6f} ns)")
    if ended + started and slack > min(ended + started) + DIGITS:
        raise ReportError(f"bundle {bundle}'s worst {side} slack {slack:.6f} ns misses a path of "
                          f"{min(ended + started):.6f} ns in the run's sta.tsv")
    if not starts and not passed and abs(slack - min(ended)) > DIGITS:
        raise ReportError(f"bundle {bundle}'s worst {side} slack {slack:.6f} ns differs from the run's "
                          f"{min(ended):.6f} ns")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/helsingor", help="run folder of the level")
    parser.add_argument("--bundles", default="", help="bundle list in place of the chip top's")
    parser.add_argument("--partition", action="store_true", help="a partition's bundles in place of the chip top's")
    parser.add_argument("--out", default="build/reports")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--moved", action="append", default=[], metavar="OLD=NEW",
                        help="folder the run read libraries from, and where a copied run has them")
    parser.add_argument("--root", default="", help="checkout of the run's commit, for its constraints")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="replace a mode's constraint files (bad-input cases only)")
    arguments = parser.parse_args()
    started = time.time()

    try:
        for table in ("bundles.txt", "bundles.json"):
            if os.path.exists(os.path.join(arguments.out, table)):
                os.remove(os.path.join(arguments.out, table))
        if arguments.bundles:
            try:
                with open(arguments.bundles) as handle:
                    bundles = read_bundles(handle.read(), arguments.bundles)
            except OSError as error:
                raise ReportError(f"cannot read {arguments.bundles}: {error.strerror}")
        elif arguments.partition:
            bundles = read_bundles(PARTITION_BUNDLES, "the partition bundles")
        else:
            bundles = read_bundles(TOP_BUNDLES, "the chip top's bundles")
        run = arguments.run
        found_views = views(run)
        for bundle in bundles:
            for mode in bundle["modes"] or []:
                if mode not in found_views:
                    raise ReportError(f"bundle {bundle['name']} is for mode {mode}, which the run does not time")
        if any("=" not in item for item in arguments.sdc):
            raise ReportError("--sdc takes MODE=FILE")
        replaced = dict(item.split("=", 1) for item in arguments.sdc)
        for mode in replaced:
            if mode not in found_views:
                raise ReportError(f"--sdc {mode}: the run does not time that mode")
        work = os.path.join(arguments.out, "bundles")
        moved = moved_environment(arguments.moved, arguments.root)

        def corner_rank(item):
            role = item[1][0]
            return CORNER_ORDER.index(role) if role in CORNER_ORDER else len(CORNER_ORDER)

        tasks = []
        plans = {}
        roles = {}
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
                               "REPORT_OUT": os.path.abspath(result), "REPORT_BUNDLES": os.path.abspath(listing),
                               "REPORT_SDC": os.path.abspath(replaced[mode]) if mode in replaced else "", **moved}

                def work_item(folder=folder, environment=environment, result=result, sta_tcl=sta_tcl,
                              where=f"{mode} {corner}", chosen=chosen, written=mode not in replaced):
                    seconds = session(SCRIPT, folder, environment, os.path.join(folder, "session.log"))
                    found = read_result(result)
                    if written:
                        check_reproduced(os.path.dirname(sta_tcl), found["worst"], where)
                    for side in ("max", "min"):
                        if side not in found["worst_path"] or \
                                abs(found["worst_path"][side][0] - found["worst"][side]) > DIGITS:
                            raise ReportError(f"the worst {side} path found is not the one of the worst slack")
                    signoff = signoff_slacks(os.path.dirname(sta_tcl))
                    for bundle in chosen:
                        for side in ("max", "min"):
                            worst = found["slack"].get((bundle["name"], side), "missing")
                            if worst == "missing":
                                raise ReportError(f"no {side} result for bundle {bundle['name']}")
                            compare_signoff(bundle["name"], side, worst, found["points"][bundle["name"]],
                                            signoff)
                    return found, seconds
                tasks.append(((mode, corner), work_item))
                plans[(mode, corner)] = chosen
                roles[(mode, corner)] = role
        if not tasks:
            raise ReportError("no bundle is timed in any mode of the run")
        results = run_all(tasks, arguments.jobs)

        # Table, bundle by mode and corner
        rows = []
        entries = []
        for bundle in bundles:
            for (mode, corner), chosen in plans.items():
                if bundle not in chosen:
                    continue
                found, _ = results[(mode, corner)]
                inputs, outputs, clocks = found["ports"][bundle["name"]]
                cells = [bundle["name"], f"{inputs}/{outputs}", mode, corner]
                entry = {"bundle": bundle["name"], "inputs": inputs, "outputs": outputs, "mode": mode,
                         "corner": corner, "role": roles[(mode, corner)]}
                for side in ("max", "min"):
                    worst = found["slack"][(bundle["name"], side)]
                    if worst is None:
                        cells += ["untimed", "-", "-"]
                        entry[side] = None
                    else:
                        slack, start, end, clock = worst
                        cells += [f"{slack:.3f}", clock, f"{start} > {end}"]
                        entry[side] = {"slack": slack, "start": start, "end": end, "against": clock}
                rows.append(cells)
                entries.append(entry)
        headers = ["bundle", "in/out", "mode", "corner", "setup ns", "against", "setup worst path",
                   "hold ns", "against", "hold worst path"]
        seconds = {label: value[1] for label, value in results.items()}
        clocks = sorted({clock for found, _ in results.values() for _, _, names in found["ports"].values()
                         for clock in names})
        modes = []
        for mode, corner in plans:
            found = results[(mode, corner)][0]
            entry = {"mode": mode, "corner": corner, "role": roles[(mode, corner)]}
            for side in ("max", "min"):
                _, start, end = found["worst_path"][side]
                entry[side] = {"slack": found["worst"][side], "start": start, "end": end}
            modes.append(entry)
        meaning = ("A bundle's slack is the least of the paths from its inputs and to its outputs, timed as the run's "
                   "sta.tcl times them. For a macro's pins it is the least of the paths to its inputs and from its "
                   "outputs. In/out gives its data ports or pins, 'against' the clock of the port delay or check on "
                   "the worst path.")
        header = [f"Worst slack per port bundle, run {os.path.abspath(run)}", *textwrap.wrap(meaning, 100)]
        if clocks:
            header.append(f"Clock pins left out of the bundles: {' '.join(clocks)}")
        worst_lines = [f"{mode['mode']} {mode['corner']}: worst setup {mode['max']['slack']:.3f} ns "
                       f"({mode['max']['start']} > {mode['max']['end']}), worst hold {mode['min']['slack']:.3f} ns "
                       f"({mode['min']['start']} > {mode['min']['end']})" for mode in modes]
        text = ("\n".join(header) + "\n\n" + text_table(headers, rows, right=(4, 7)) + "\n\n"
                + "Worst slack of every path, as the run's setup.rpt and hold.rpt\n" + "\n".join(worst_lines) + "\n")
        with open(os.path.join(arguments.out, "bundles.json"), "w") as handle:
            json.dump({"run": os.path.abspath(run), "meaning": meaning, "bundles": entries, "modes": modes},
                      handle, indent=1)
        with open(os.path.join(arguments.out, "bundles.txt"), "w") as handle:
            handle.write(text)
        untimed = [f"{row[0]} {row[2]} {row[3]}" for row in rows if "untimed" in row]
    except ReportError as error:
        print(f"report-bundles: cannot run: {error}")
        return 1

    print(text)
    if untimed:
        print("No timed path at: " + ", ".join(untimed))
    for (mode, corner), value in sorted(seconds.items()):
        print(f"{mode} {corner}: {value:.0f} s of session time")
    print(f"report-bundles: {arguments.out}/bundles.txt and bundles.json written in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
