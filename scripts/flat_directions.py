#!/usr/bin/env python3
# ============================================================================
# flat_directions.py: flat timing slack by direction between levels
# ============================================================================

import argparse
import os
import sys

DIRECTIONS = ["top>forwarding", "forwarding>top", "top>timekeeping", "timekeeping>top",
              "forwarding>timekeeping", "timekeeping>forwarding",
              "top>top", "forwarding>forwarding", "timekeeping>timekeeping"]


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 4:
                slacks[(fields[1], fields[2])] = float(fields[3])
    if not slacks:
        raise SystemExit(f"flat_directions: no slack lines in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", default="build/checks/flat_timing/sessions")
    parser.add_argument("--modes", default="func,mbist,shift")
    parser.add_argument("--corners", default="slow_1p08V_125C,fast_1p32V_m40C")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    print(f"Flat timing slack by direction, ns {args.label}".rstrip())
    print("t top, f forwarding, k timekeeping; t>f is a path launched at the top and captured in forwarding")
    short = {"top": "t", "forwarding": "f", "timekeeping": "k"}
    names = [">".join(short[level] for level in d.split(">")) for d in DIRECTIONS]
    header = f"{'mode':6} {'corner':16} {'check':5} " + " ".join(f"{name:>8}" for name in names)
    print(header)
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            path = os.path.join(args.sessions, f"{mode}_{corner}", "summary.tsv")
            if not os.path.exists(path):
                raise SystemExit(f"flat_directions: missing {path}")
            slacks = read(path)
            for check in ("max", "min"):
                row = []
                for direction in DIRECTIONS:
                    value = slacks.get((check, direction))
                    row.append(f"{value:8.3f}" if value is not None else f"{'-':>8}")
                print(f"{mode:6} {corner:16} {'setup' if check == 'max' else 'hold':5} " + " ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
