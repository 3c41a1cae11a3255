#!/usr/bin/env python3
# ============================================================================
# check_pdn_log.py: no grid generator warning in any level's logs
# ============================================================================

import argparse
import glob
import os
import re
import sys

LEVELS = ["forwarding", "timekeeping", "helsingor"]
MESSAGE = re.compile(r"\[(WARNING|ERROR) PDN-\d+\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--logs", action="append", default=[], help="LEVEL=FOLDER in place of the flow's")
    args = parser.parse_args()
    folders = dict(item.split("=", 1) for item in args.logs)

    failures = []
    for level in LEVELS:
        folder = folders.get(level, os.path.join(args.flow, level, "logs", "ihp-sg13g2", level, "base"))
        grid_logs = glob.glob(os.path.join(folder, "2_4_floorplan_pdn.log"))
        if not grid_logs:
            failures.append(f"{level}: no grid log in {folder}")
            continue
        if not any("PDN-0001" in line for line in open(grid_logs[0], errors="replace")):
            failures.append(f"{level}: {grid_logs[0]} holds no grid insertion, so it is not a grid log")
        logs = sorted(glob.glob(os.path.join(folder, "*.log")))
        if level not in folders:
            variants = os.path.join(os.path.dirname(folder), "*", "*.log")
            logs = sorted(set(logs) | set(glob.glob(variants)))
        found = 0
        for path in logs:
            with open(path, errors="replace") as handle:
                for number, line in enumerate(handle, 1):
                    if MESSAGE.search(line):
                        found += 1
                        if found <= 5:
                            failures.append(f"{level}: {os.path.basename(path)}:{number}: {line.strip()}")
        if found > 5:
            failures.append(f"{level}: {found - 5} more grid messages")
        print(f"{level}: {len(logs)} logs read, {found} grid warnings or errors")

    for failure in failures:
        print(f"  {failure}")
    print(f"check-pdn-log: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
