#!/usr/bin/env python3
# ============================================================================
# drop_reset.py: RTL unit copy with one register's reset removed
# ============================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", default="rtl/timekeeping/pps_generator.sv")
    parser.add_argument("--register", default="pps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.unit) as handle:
        text = handle.read()

    # The register's assignment inside an active-low reset branch
    branch = re.compile(r"if\s*\(\s*!\s*\w*reset\w*\s*\)\s*begin(.*?)\bend\b", re.S)
    assignment = re.compile(rf"^[ \t]*{re.escape(arguments.register)}\s*<=[^;]*;[ \t]*\n", re.M)
    found = []
    for block in branch.finditer(text):
        for match in assignment.finditer(text, block.start(1), block.end(1)):
            found.append(match)
    if len(found) != 1:
        sys.exit(f"drop_reset: {len(found)} reset assignments of {arguments.register} in {arguments.unit}, "
                 "expected exactly one")

    removed = found[0]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text[:removed.start()] + text[removed.end():])
    print(f"drop_reset: '{removed.group(0).strip()}' removed from the reset of {arguments.unit}, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
