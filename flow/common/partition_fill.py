#!/usr/bin/env python3
# ============================================================================
# partition_fill.py: the platform's fill rules without the top metals
# ============================================================================
# The top fills TopMetal1 and TopMetal2 over the whole chip, and a partition's
# own fill there lay under the top's straps (TM2Fil.c), so partitions fill
# Metal1 to Metal5 only. Writes the rules to the path given.

import json
import os
import sys

source = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "fill.json")
with open(source) as file:
    rules = json.load(file)

for layer in ("TopMetal1", "TopMetal2"):
    if layer not in rules["layers"]:
        sys.exit(f"partition_fill: {layer} is not in {source}")
    del rules["layers"][layer]

with open(sys.argv[1], "w") as file:
    json.dump(rules, file, indent=2)
