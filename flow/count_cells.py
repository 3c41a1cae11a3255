#!/usr/bin/env python3
# ============================================================================
# count_cells.py: logic cells of a synthesized netlist
# ============================================================================
"""Count the standard cells under the top module of a netlist, through its
hierarchy, leaving out buffers, ties, pads, macros and black boxes, as the
size figure does."""

import collections
import re
import sys

LEFT_OUT = re.compile(r"^sg13g2_(buf_|dlygate|tiehi|tielo|IOPad|Corner|Filler)")

cells = collections.defaultdict(collections.Counter)
children = collections.defaultdict(collections.Counter)
module = None
with open(sys.argv[1]) as netlist:
    for line in netlist:
        header = re.match(r"\s*module\s+(\\?\S+)", line)
        if header:
            module = header.group(1)
            continue
        instance = re.match(r"\s*(\\?\S+)\s+(?:#\(|\\?\S+\s*\()", line)
        if module and instance and instance.group(1) not in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            name = instance.group(1)
            if name.startswith("sg13g2_"):
                if not LEFT_OUT.match(name):
                    cells[module][name] += 1
            else:
                children[module][name] += 1


def total(name):
    count = collections.Counter(cells.get(name, {}))
    for child, copies in children.get(name, {}).items():
        if child in cells:
            for cell, n in total(child).items():
                count[cell] += n * copies
    return count


tops = [m for m in cells if not any(m in c for c in children.values())]
count = total(tops[0] if len(tops) == 1 else sys.argv[2])
flops = sum(n for cell, n in count.items() if re.match(r"sg13g2_s?df", cell))
gates = sum(n for cell, n in count.items() if "lgcp" in cell)
print(f"logic cells {sum(count.values())}, flops {flops}, clock gates {gates}")
