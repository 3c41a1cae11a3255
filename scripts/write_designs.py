#!/usr/bin/env python3
# ============================================================================
# write_designs.py: generates designs/*.json from the RTL folders
# ============================================================================

import glob
import json
import re
import sys

PLUSARGS = [
    "+test=workload",
    "+test=resets",
    "+test=framing",
    "+test=overrun",
    "+test=backlog",
    "+test=phase +seed=1",
    "+test=phase +seed=2",
    "+test=dedup",
    "+test=time",
    "+test=mbist",
]

MACROS = {
    "forwarding": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
    "timekeeping": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
    "helsingor": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                  "RM_IHPSG13_2P_256x32_c2_bm_bist", "forwarding", "timekeeping"],
}

CORE_CLOCK = [{"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518}]

TOP_CLOCKS = CORE_CLOCK + [
    {"port": "rx_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tx_clk_in", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sclk", "period_ns": 40.0, "target_ns": 40.0},
]


# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

def sources(folder):
    return sorted(glob.glob(f"rtl/{folder}/*.sv"))


def used_common(own_files):
    text = "".join(open(name).read() for name in own_files)
    used = []
    for name in sources("common"):
        module = name.split("/")[-1][:-3]
        if re.search(r"\b" + module + r"\b", text):
            used.append(name)
    return used


def level_files(level):
    if level == "helsingor":
        own = sources("forwarding") + sources("timekeeping") + sources("top")
    else:
        own = sources(level)
    return used_common(own) + own


def bench_files(level):
    own = set(level_files(level))
    rest = [name for name in level_files("helsingor") if name not in own]
    return rest + ["tb/helsingor_tb.sv"]


# ----------------------------------------------------------------------------
# Design descriptions
# ----------------------------------------------------------------------------

def design(level):
    bench = {
        "top": "helsingor_tb",
        "files": bench_files(level),
        "inc": ["tb"],
        "data": [],
        "seconds": 40,
        "plusargs": PLUSARGS,
    }
    if level != "helsingor":
        bench["instance"] = f"dut.u_{level}"
    return {
        "top": level,
        "files": level_files(level),
        "inc": [],
        "clocks": TOP_CLOCKS if level == "helsingor" else CORE_CLOCK,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/helsingor_model/__init__.py",
        "macros": MACROS[level],
        "platform": "ihp-sg13g2",
        "flow": {"config": f"flow/{level}/config.mk", "sdc": [f"constraints/{level}.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    for level in ["forwarding", "timekeeping", "helsingor"]:
        with open(f"designs/{level}.json", "w") as handle:
            json.dump(design(level), handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
