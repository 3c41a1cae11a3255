#!/usr/bin/env python3
# ============================================================================
# clock_report.py: clock cells, hold buffers and clock power per level
# ============================================================================

import argparse
import csv
import os
import subprocess
import sys

LEVELS = ["forwarding", "timekeeping", "helsingor"]


def cells(odb, out):
    env = dict(os.environ, CLOCK_ODB=odb, CLOCK_OUT=out)
    result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_cells.tcl")], env=env,
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(out):
        raise SystemExit(f"clock_report: cannot read {odb}: {result.stderr.strip()[-300:]}")
    with open(out) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
    return rows


def power(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise SystemExit(f"clock_report: {path} has no instance power")
    return {row["instance"].replace("\\", ""): float(row["total_w"]) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--work", default="build/reports/clock")
    parser.add_argument("--label", default="")
    parser.add_argument("--levels", default=",".join(LEVELS))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    print(f"{'level':12} {'clock cells':>11} {'clock delays':>12} {'hold buffers':>12} {'clock mW':>9} {'total mW':>9}  {args.label}")
    for level in args.levels.split(","):
        variant = os.environ.get(f"FINAL_VARIANT_{level}", "base")
        odb = os.path.join(args.flow, level, "results", "ihp-sg13g2", level, variant, "6_final.odb")
        listed = cells(odb, os.path.join(args.work, f"{level}_cells.tsv"))
        watts = power(os.path.join(args.signoff, level, "power", "instances.tsv"))
        clock = [row for row in listed if row["kind"] == "clock"]
        delays = [row for row in clock if row["cell"].startswith("sg13g2_dlygate")]
        holds = [row for row in listed if row["instance"].startswith("hold")]
        missing = [row["instance"] for row in clock if row["instance"] not in watts]
        if missing:
            raise SystemExit(f"clock_report: {level}: no power for {len(missing)} clock cells, first {missing[0]}")
        clock_mw = 1e3 * sum(watts[row["instance"]] for row in clock)
        total_mw = 1e3 * sum(watts.values())
        print(f"{level:12} {len(clock):11d} {len(delays):12d} {len(holds):12d} {clock_mw:9.3f} {total_mw:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
