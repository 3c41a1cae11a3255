#!/usr/bin/env python3
# ============================================================================
# check_xcheck.py: four-state run, control outputs known after reset
# ============================================================================

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

import gate_level
from gate_level import CheckError, ROOT

DESIGN = "designs/helsingor.json"
TESTBENCH = "checks/xcheck/xcheck_tb.sv"


def flow_lib(name):
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib", name)
    if not os.path.exists(path):
        raise CheckError(f"kit library missing: {path}")
    return path


# ----------------------------------------------------------------------------
# RTL, elaborated for Icarus
# ----------------------------------------------------------------------------
def elaborate(work, replacements):
    """Icarus cannot read the RTL as written (unpacked array parameters), so
    yosys elaborates it and writes it back before any mapping. Kit cells stay
    instances and take the kit's own models in the simulation."""
    with open(os.path.join(ROOT, DESIGN)) as handle:
        design = json.load(handle)
    files = []
    for name in design["files"]:
        path = replacements.pop(name, name)
        if not os.path.exists(os.path.join(ROOT, path)):
            raise CheckError(f"RTL file missing: {path}")
        files.append(path)
    if replacements:
        raise CheckError(f"not in {DESIGN}: {', '.join(replacements)}")
    srams = [name for name in design["macros"] if name.startswith("RM_")]

    libraries = [flow_lib("sg13g2_stdcell_typ_1p20V_25C.lib"), flow_lib("sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    libraries += [gate_level.kit_path("sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib") for name in srams]
    output = os.path.join(work, "helsingor_rtl.v")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_slang --top {design['top']} {' '.join(files)}\n")
        handle.write("proc\nopt_clean\n")
        handle.write(f"write_verilog -noattr {output}.tmp\n")
    code, log = gate_level.run(["yosys", "-q", "-s", script], os.path.join(work, "elaborate.log"), 900)
    if code != 0 or not os.path.exists(output + ".tmp"):
        errors = [line for line in log.splitlines() if "error" in line.lower()]
        raise CheckError(f"yosys could not elaborate the RTL: {'; '.join(errors[:3]) or f'exit {code}'}")
    os.replace(output + ".tmp", output)
    return [output], srams


# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", choices=("rtl", "gate"), default="rtl")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--cycles", type=int, default=500)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL_FILE=COPY")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    label = "rtl" if arguments.view == "rtl" else arguments.stage
    work = os.path.abspath(arguments.work or os.path.join(gate_level.SHARED, "xcheck", label))
    os.makedirs(work, exist_ok=True)
    started = time.time()
    failures = []
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        if arguments.view == "rtl":
            replacements = dict(item.split("=", 1) for item in arguments.replace)
            for original, copy in replacements.items():
                say(f"RTL {original} replaced by {copy}")
            designs, srams = elaborate(work, replacements)
        else:
            if arguments.replace:
                raise CheckError("--replace applies to the RTL view only")
            designs = gate_level.chip_netlists(arguments.stage)
            srams = gate_level.sram_names(designs)
        for path in designs:
            say(f"design {os.path.relpath(path, ROOT)}")

        sources = [os.path.join(ROOT, TESTBENCH)] + designs + gate_level.simulation_models(srams)
        output = gate_level.icarus(sources, "xcheck_tb", work, "xcheck", [f"+cycles={arguments.cycles}"],
                                   arguments.timeout)
        summary = re.search(r"^xcheck samples (\d+) unknown (\d+)$", output, flags=re.M)
        if not summary or "xcheck done" not in output:
            raise CheckError(f"simulation output incomplete (log {work}/xcheck_simulation.log)")
        samples, unknown = int(summary.group(1)), int(summary.group(2))
        if samples == 0:
            raise CheckError("no sample was taken")

        first = {}
        for name, value, at in re.findall(r"^xcheck unknown (\S+)=(\S+) at (\S+) ns$", output, flags=re.M):
            first.setdefault(name, (value, at))
        for name, (value, at) in first.items():
            failures.append(f"{name} is {value} at {at} ns")
        if unknown:
            failures.append(f"{unknown} unknown output bits in {samples} samples")
        say(f"{arguments.cycles} core cycles after reset, {samples} samples of 23 output bits, "
            f"{time.time() - started:.0f} s")
    except (CheckError, OSError) as error:
        failures = [f"cannot run: {error}"]

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"check-xcheck ({label}): " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(work, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
