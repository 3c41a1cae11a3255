# ============================================================================
# gate_level.py: netlists, kit models and tool runs for the checks
# ============================================================================

import os
import re
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
LEVELS = ("forwarding", "timekeeping", "helsingor")
SHARED = os.path.join(ROOT, os.environ.get("CHECKS_BUILD") or "build/checks")
FLOW_RESULTS = os.path.join(os.environ.get("FLOW_BUILD") or "build/flow",
                            "{level}", "results", "ihp-sg13g2", "{level}", "{variant}")


class CheckError(Exception):
    pass


def kit_path(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(pdk, "ihp-sg13g2", "libs.ref", *parts)
    if not os.path.exists(path):
        raise CheckError(f"kit file missing: {path}")
    return path


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------
def run(command, log_path, timeout, env=None):
    """Run a tool with its output in a log; a time-out or a missing tool is an error."""
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=merged)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (log {log_path})")
    with open(log_path) as log:
        output = log.read()
    return result.returncode, output


# ----------------------------------------------------------------------------
# Netlists per level
# ----------------------------------------------------------------------------
def level_netlist(level, stage):
    """The level's netlist at a stage: the flow's 6_final.v, or one written
    from the stage's database without physical-only cells."""
    results = os.path.join(ROOT, FLOW_RESULTS.format(level=level, variant=os.environ.get(f"FINAL_VARIANT_{level}", "base")))
    if stage == "6_final":
        path = os.path.join(results, "6_final.v")
        if not os.path.exists(path):
            raise CheckError(f"{level}: no final netlist {os.path.relpath(path, ROOT)}")
        return path

    database = os.path.join(results, f"{stage}.odb")
    if not os.path.exists(database):
        raise CheckError(f"{level}: no database {os.path.relpath(database, ROOT)}")
    path = os.path.join(SHARED, "netlist", stage, f"{level}.v")
    if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(database):
        return path
    os.makedirs(os.path.dirname(path), exist_ok=True)
    script = os.path.join(ROOT, "checks", "scan", "write_netlist.tcl")
    code, output = run(["openroad", "-threads", "4", "-exit", "-no_init", script],
                       path + ".log", 900, env={"NETLIST_DB": database, "NETLIST_OUT": path + ".tmp"})
    if code != 0 or not os.path.exists(path + ".tmp"):
        raise CheckError(f"{level}: openroad could not write a netlist from {stage}.odb (log {path}.log)")
    os.replace(path + ".tmp", path)
    return path


def chip_netlists(stage, override=None):
    """Partitions first, then the top, so that the reader knows the
    partitions' ports before the top instantiates them."""
    override = override or {}
    return [override.get(level) or level_netlist(level, stage) for level in LEVELS]


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
def delayed_cells():
    """The kit's cell models with 10 ps on every flop output.

    Clock trees are zero-delay buffers here, so without it a flop near the
    root can change before a flop deeper in the tree samples it."""
    source = kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    path = os.path.join(SHARED, "cells", "sg13g2_stdcell_q_delay.v")
    if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(source):
        return path
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"^(\s*)(ihp_dff\w*)(\s*\()", r"\1\2 #(0.01)\3", text, flags=re.M)
    if count == 0:
        raise CheckError(f"no flop primitive found in {source}")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)
    return path


def sram_models(names):
    files = []
    for name in sorted(set(names)):
        files.append(kit_path("sg13g2_sram", "verilog", f"{name}.v"))
    files.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files.append(kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return files


def sram_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", handle.read(), flags=re.M))
    return names


def simulation_models(srams):
    """Model files for Icarus: SRAMs, pads, primitives and the delayed cells."""
    return (sram_models(srams)
            + [kit_path("sg13g2_io", "verilog", "sg13g2_io.v"),
               kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
               delayed_cells()])


def port_models(srams):
    """Model files to read pin directions from."""
    return ([kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
             kit_path("sg13g2_io", "verilog", "sg13g2_io.v")]
            + [kit_path("sg13g2_sram", "verilog", f"{name}.v") for name in sorted(set(srams))])


# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------
def icarus(sources, top, work, name, plusargs, timeout, defines=("FUNCTIONAL",)):
    """Compile and run; returns the simulation's output."""
    image = os.path.join(work, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + [f"-D{define}" for define in defines] + sources
    code, output = run(command, os.path.join(work, f"{name}_compile.log"), 900)
    errors = [line for line in output.splitlines()
              if "error" in line.lower() and "ifnone with an edge" not in line]
    if code != 0 or not os.path.exists(image):
        detail = "; ".join(errors[:3]) if errors else f"exit {code}"
        raise CheckError(f"iverilog could not compile {name}: {detail}")
    code, output = run(["vvp", "-n", image] + plusargs, os.path.join(work, f"{name}_simulation.log"), timeout)
    if code != 0:
        raise CheckError(f"vvp ended with exit {code} (log {work}/{name}_simulation.log)")
    return output
