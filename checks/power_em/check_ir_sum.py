#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py: static drop of the top and a partition together
# ============================================================================
"""A partition's cells see the top's drop and their own in series, so the top's
drop plus the worst partition's must stay within the chip's limit on each rail,
and each level's drop within its own share of that limit.
"""

import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")
TOP = "helsingor"
NETS = ["VDD", "VSS"]


class CannotRun(Exception):
    pass


def read_budget(path):
    """The chip's limit per rail and each level's share, from the power grid section."""
    if not os.path.isfile(path):
        raise CannotRun(f"the specification {path} does not exist")
    with open(path) as stream:
        text = stream.read()
    total = re.search(r"static IR drop limit of ([\d.]+)% per rail", text)
    if not total:
        raise CannotRun("the specification states no static IR drop limit per rail")
    shares = {}
    for level in ("helsingor", "forwarding", "timekeeping"):
        match = re.search(rf"^\s*{level}\s+([\d.]+)%\s", text, re.M)
        if not match:
            raise CannotRun(f"the IR-drop budget of the specification has no share for {level}")
        shares[level] = float(match.group(1))
    return float(total.group(1)), shares


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def read_summary(path, stage):
    if not os.path.isfile(path):
        raise CannotRun(f"summary {path} does not exist")
    try:
        with open(path) as stream:
            summary = json.load(stream)
        level, drops = summary["level"], summary["drops"]
        figures = {net: float(drops[net]["pct"]) for net in NETS}
        sources = {net: drops[net]["source"] for net in NETS}
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error!r}")
    # A stale summary would judge an older database.
    if stage is not None:
        if summary.get("stage") != stage:
            raise CannotRun(f"{path} was gathered at {summary.get('stage')}, not {stage}")
        if not os.path.isfile(summary["odb"]) or digest(summary["odb"]) != summary["sha256"]:
            raise CannotRun(f"{path} no longer matches {summary['odb']}")
    return level, figures, sources, summary.get("stage")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="summary.json of each level from power_grid.py")
    parser.add_argument("--stage", help="require every summary to be of this stage and current")
    args = parser.parse_args()

    try:
        total, shares = read_budget(SPECIFICATION)
        levels = {}
        for path in args.summaries:
            level, figures, sources, stage = read_summary(path, args.stage)
            if level in levels:
                raise CannotRun(f"two summaries of {level}")
            levels[level] = (figures, sources, stage)
        partitions = [level for level in levels if level != TOP]
        if TOP not in levels or not partitions:
            raise CannotRun(f"the sum needs {TOP} and at least one partition, got {sorted(levels)}")
        missing = [level for level in shares if level not in levels]
        if missing:
            raise CannotRun(f"no summary of {', '.join(missing)}")
    except CannotRun as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    print(f"{'level':<12} {'stage':<9} {'share':>6} {'VDD':>8} {'VSS':>8}  source")
    for level in [TOP] + sorted(partitions):
        figures, sources, stage = levels[level]
        source = sources["VDD"] if sources["VDD"] == sources["VSS"] else "; ".join(sources.values())
        print(f"{level:<12} {str(stage):<9} {shares[level]:>5.1f}% {figures['VDD']:>7.3f}% {figures['VSS']:>7.3f}%  {source}")

    failures = 0
    print()
    for net in NETS:
        for level in [TOP] + sorted(partitions):
            figure = levels[level][0][net]
            if figure > shares[level]:
                print(f"FAIL {net}: {level} drops {figure:.3f}% of the supply, above its share of {shares[level]:g}%")
                failures += 1
        worst = max(partitions, key=lambda level: levels[level][0][net])
        both = levels[TOP][0][net] + levels[worst][0][net]
        verdict = "within" if both <= total else "above"
        print(f"{net}: {TOP} {levels[TOP][0][net]:.3f}% + {worst} {levels[worst][0][net]:.3f}% = {both:.3f}%, "
              f"{verdict} the {total:g}% per rail")
        if both > total:
            print(f"FAIL {net}: the drops in series reach {both:.3f}% of the supply, above {total:g}%")
            failures += 1
    if failures:
        print(f"check_ir_sum: {failures} failures")
        return 1
    print("check_ir_sum: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
