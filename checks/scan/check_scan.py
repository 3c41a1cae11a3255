#!/usr/bin/env python3
# ============================================================================
# check_scan.py: scan chains traced and shifted at gate level
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gate_level
import netlist
from gate_level import CheckError

CHAINS = 8
SPREAD = 0.10
AVOID_LAST = "*sync_stage1*"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_\d+$")
INPUT_PAD = re.compile(r"^sg13g2_IOPadIn$")


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, module, directions):
        self.module = module
        self.name = module.name
        self.connectivity = netlist.Connectivity(module, directions)
        self.directions = directions
        self.scan_flops = {name for name, instance in module.instances.items()
                           if "SCD" in instance.pins and "SCE" in directions.get(instance.cell, {})}
        self.polarity = {}

    def cell(self, instance):
        return self.module.instances[instance].cell

    def net(self, instance, pin):
        if instance not in self.module.instances:
            raise CheckError(f"{self.name}: no instance {instance}")
        net = self.connectivity.net(instance, pin)
        if net is None:
            raise CheckError(f"{self.name}: {instance}/{pin} is not connected")
        return net

    # Loads of a net, seen through buffers
    def reach(self, net):
        ends = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.connectivity.loads.get(current, []):
                if instance != "port" and pin == "A" and BUFFER.match(self.cell(instance)):
                    output = self.connectivity.net(instance, "X")
                    if output is not None:
                        pending.append(output)
                    continue
                ends.append((instance, pin))
        return ends

    # Clock polarity of a net: 0 for the root's rising edge, 1 for its falling edge
    def clock_polarity(self, net):
        path = []
        inversions = 0
        while True:
            if net in self.polarity:
                inversions ^= self.polarity[net]
                break
            path.append((net, inversions))
            if len(path) > 500:
                return None
            drivers = self.connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "port":
                break
            cell = self.cell(instance)
            if INPUT_PAD.match(cell):
                break
            if BUFFER.match(cell):
                net = self.connectivity.net(instance, "A")
            elif INVERTER.match(cell):
                inversions ^= 1
                net = self.connectivity.net(instance, "A")
            elif CLOCK_GATE.match(cell):
                net = self.connectivity.net(instance, "CLK")
            elif CLOCK_MUX.match(cell):
                # every clock mux of the chip selects clk_core on A1 in test mode
                net = self.connectivity.net(instance, "A1")
            else:
                return None
            if net is None:
                return None
        for step, before in path:
            self.polarity[step] = inversions ^ before
        return inversions ^ path[0][1] if path else inversions


def trace_segment(level, start, is_sink, sink_name):
    """Follow SCD->Q from a start net to the sink; returns the flops and an error or None."""
    members = []
    seen = set()
    net = start
    while True:
        ends = level.reach(net)
        inputs = [instance for instance, pin in ends if pin == "SCD" and instance in level.scan_flops]
        sinks = [end for end in ends if is_sink(end)]
        after = f"after {members[-1]}" if members else "at its start"
        if sinks and not inputs:
            return members, None
        if len(inputs) == 1 and not sinks:
            flop = inputs[0]
            if flop in seen:
                return members, f"loops back to {flop} {after}"
            seen.add(flop)
            members.append(flop)
            net = level.connectivity.net(flop, "Q")
            if net is None:
                return members, f"ends on {flop}, whose Q is not connected"
            continue
        if not inputs:
            return members, f"is broken {after}: that net reaches no scan input and not {sink_name}"
        listed = ", ".join(inputs[:3])
        also = f" and {sink_name}" if sinks else ""
        return members, f"forks {after}: one net feeds the scan inputs of {listed}{also}"


def trace_tail(level, start):
    """Follow SCD->Q from a start net to the first net with no scan input; returns the flops, that net and an error."""
    members = []
    net = start
    while True:
        inputs = [instance for instance, pin in level.reach(net) if pin == "SCD" and instance in level.scan_flops]
        if not inputs:
            return members, net, None
        if len(inputs) > 1:
            after = f"after {members[-1]}" if members else "at its start"
            return members, net, f"forks {after}: one net feeds the scan inputs of {', '.join(inputs[:3])}"
        if inputs[0] in members:
            return members, net, f"loops back to {inputs[0]}"
        members.append(inputs[0])
        net = level.connectivity.net(inputs[0], "Q")
        if net is None:
            return members, net, f"ends on {inputs[0]}, whose Q is not connected"


def reaches_through_logic(level, start, target, depth=8):
    frontier = {start}
    seen = set()
    for _ in range(depth):
        following = set()
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in level.connectivity.loads.get(net, []):
                if (instance, pin) == target:
                    return True
                if instance == "port":
                    continue
                cell = level.cell(instance)
                pins = level.directions.get(cell, {})
                if "CLK" in pins or "GATE" in pins or cell.startswith("RM_"):
                    continue
                for output, direction in pins.items():
                    if direction == "output" and output in level.module.instances[instance].pins:
                        following.add(level.connectivity.net(instance, output))
        frontier = following
    return False


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def trace_chains(levels):
    top, forwarding, timekeeping = levels["helsingor"], levels["forwarding"], levels["timekeeping"]
    failures = []
    chains = []
    used = {name: set() for name in levels}

    for partition in ("u_forwarding", "u_timekeeping"):
        polarity = top.clock_polarity(top.net(partition, "clk_core"))
        if polarity is None:
            failures.append(f"top: the clock of {partition} is not traced to the clk_core pad")
        elif polarity:
            failures.append(f"top: {partition} takes an inverted clk_core")

    for chain in range(CHAINS):
        segments = []
        pad_net = top.net(f"u_pad_rx_data_{chain}", "p2c")
        segments.append((top, pad_net, lambda end, k=chain: end == ("u_forwarding", f"scan_in[{k}]"),
                         f"u_forwarding/scan_in[{chain}]"))
        segments.append((forwarding, forwarding.connectivity.port_net(f"scan_in[{chain}]"),
                         lambda end, k=chain: end == ("port", f"scan_out[{k}]"), f"scan_out[{chain}]"))
        segments.append((top, top.net("u_forwarding", f"scan_out[{chain}]"),
                         lambda end, k=chain: end == ("u_timekeeping", f"scan_in[{k}]"),
                         f"u_timekeeping/scan_in[{chain}]"))
        segments.append((timekeeping, timekeeping.connectivity.port_net(f"scan_in[{chain}]"),
                         lambda end, k=chain: end == ("port", f"scan_out[{k}]"), f"scan_out[{chain}]"))

        record = {"chain": chain, "counts": [], "flops": [], "ends": [], "broken": False}
        for level, start, is_sink, sink_name in segments:
            members, error = trace_segment(level, start, is_sink, sink_name)
            used[level.name].update(members)
            record["counts"].append(len(members))
            if error:
                failures.append(f"chain {chain}: {level.name} segment {error}")
                record["broken"] = True
            if members:
                record["ends"].append((level.name, members[-1]))
            if level is top:
                offset = 0
            else:
                offset = top.clock_polarity(top.net(f"u_{level.name}", "clk_core")) or 0
            for flop in members:
                polarity = level.clock_polarity(level.connectivity.net(flop, "CLK"))
                if polarity is None:
                    failures.append(f"chain {chain}: clock of {level.name}/{flop} not traced to a clock root")
                    polarity = 0
                record["flops"].append((level.name, flop, polarity ^ offset))

        # The top's own segment follows timekeeping and leaves through the tx_data scan mux.
        members, last_net, error = trace_tail(top, top.net("u_timekeeping", f"scan_out[{chain}]"))
        used["helsingor"].update(members)
        record["counts"].append(len(members))
        if error:
            failures.append(f"chain {chain}: helsingor tail segment {error}")
            record["broken"] = True
        for flop in members:
            polarity = top.clock_polarity(top.connectivity.net(flop, "CLK"))
            if polarity is None:
                failures.append(f"chain {chain}: clock of helsingor/{flop} not traced to a clock root")
                polarity = 0
            record["flops"].append(("helsingor", flop, polarity))
        if members:
            record["ends"].append(("helsingor", members[-1]))
        if last_net is None or not reaches_through_logic(top, last_net, (f"u_pad_tx_data_{chain}", "c2p")):
            end = f"helsingor/{members[-1]}" if members else f"u_timekeeping/scan_out[{chain}]"
            failures.append(f"chain {chain}: the chain end after {end} does not reach pad tx_data[{chain}]")
            record["broken"] = True
        record["length"] = len(record["flops"])
        chains.append(record)

    for name, level in levels.items():
        orphans = sorted(level.scan_flops - used[name])
        if orphans:
            failures.append(f"{name}: {len(orphans)} scan flops are on no chain (first {orphans[0]})")
    return chains, failures


def expected_delay(polarities):
    """Cycles from driving rx_data to sampling tx_data: inputs change a quarter
    period after a rising edge, tx_data is sampled a quarter before the next."""
    moment = 0.25
    for falling in polarities:
        if falling:
            moment = math.floor(moment - 0.5) + 1.5
        else:
            moment = math.floor(moment) + 1.0
    return math.floor(moment - 0.75) + 1


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(paths, work, cycles, timeout):
    srams = gate_level.sram_names(paths)
    sources = ([os.path.join(gate_level.ROOT, "checks", "scan", "scan_shift_tb.sv")] + paths
               + gate_level.simulation_models(srams))
    output = gate_level.icarus(sources, "scan_shift_tb", work, "scan_shift", [f"+cycles={cycles}"], timeout)
    rows = re.findall(r"^shift (\d+) ([01xz]{8}) ([01xz]{8})$", output, flags=re.M)
    if "shift done" not in output or len(rows) != cycles:
        raise CheckError(f"simulation output incomplete: {len(rows)} of {cycles} cycles "
                         f"(log {work}/scan_shift_simulation.log)")
    return rows


def measured_delay(rows, chain, longest):
    inputs = "".join(row[1][7 - chain] for row in rows)
    outputs = "".join(row[2][7 - chain] for row in rows)
    total = len(rows)
    for delay in range(0, longest + 1):
        if outputs[delay:] == inputs[:total - delay]:
            return delay, None
    best = min(range(0, longest + 1),
               key=lambda delay: sum(a != b for a, b in zip(outputs[delay:], inputs[:total - delay])))
    misses = sum(a != b for a, b in zip(outputs[best:], inputs[:total - best]))
    unknown = outputs[-256:].count("x") + outputs[-256:].count("z")
    return None, (f"tx_data[{chain}] never returns rx_data[{chain}] within {longest} cycles "
                  f"(closest at {best} cycles, {misses} of {total - best} bits wrong, "
                  f"{unknown} unknown in the last 256)")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--work", default=None)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work or os.path.join(gate_level.SHARED, "scan", arguments.stage))
    os.makedirs(work, exist_ok=True)
    started = time.time()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    try:
        override = dict(item.split("=", 1) for item in arguments.netlist)
        paths = gate_level.chip_netlists(arguments.stage, override)
        for path in paths:
            say(f"netlist {os.path.relpath(path, gate_level.ROOT)}")
        srams = gate_level.sram_names(paths)
        cell_ports = netlist.model_ports(gate_level.port_models(srams))
        modules, _ = netlist.read_modules(paths, cell_ports)
        missing = [name for name in gate_level.LEVELS if name not in modules]
        if missing:
            raise CheckError(f"no module {', '.join(missing)} in the netlists")
        directions = netlist.pin_directions(cell_ports, modules)
        levels = {name: Level(modules[name], directions) for name in gate_level.LEVELS}

        chains, failures = trace_chains(levels)
        for record in chains:
            last = record["flops"][-1][1] if record["flops"] else None
            if last and fnmatch.fnmatch(last, AVOID_LAST):
                failures.append(f"chain {record['chain']}: ends on a synchronizer first stage ({last})")
            for level_name, flop in record["ends"][:-1]:
                if fnmatch.fnmatch(flop, AVOID_LAST):
                    failures.append(f"chain {record['chain']}: {level_name} segment ends on a synchronizer "
                                    f"first stage ({flop})")
        complete = [record["length"] for record in chains if not record["broken"]]
        if complete and (min(complete) == 0 or max(complete) > (1 + SPREAD) * min(complete)):
            failures.append(f"chain lengths {min(complete)} to {max(complete)} differ by more than "
                            f"{SPREAD:.0%}")

        expected = [expected_delay([falling for _, _, falling in record["flops"]]) for record in chains]
        total_flops = sum(len(level.scan_flops) for level in levels.values())
        longest = max(max(expected), total_flops // CHAINS) + arguments.margin // 2
        cycles = longest + arguments.margin
        rows = simulate(paths, work, cycles, arguments.timeout)

        say("")
        say(f"{'chain':>5} {'top':>5} {'fwd':>5} {'tk':>5} {'traced':>7} {'falling':>7} "
            f"{'expected':>8} {'simulated':>9}  last flop")
        for record, delay_expected in zip(chains, expected):
            chain = record["chain"]
            delay, problem = measured_delay(rows, chain, longest)
            if problem:
                failures.append(f"chain {chain}: {problem}")
            elif record["broken"]:
                failures.append(f"chain {chain}: simulated length {delay}, no traced length to compare")
            elif delay != delay_expected:
                failures.append(f"chain {chain}: simulated length {delay} differs from the traced "
                                f"{record['length']} flops (expected {delay_expected} cycles)")
            counts = record["counts"]
            falling = sum(flag for _, _, flag in record["flops"])
            last = record["flops"][-1][1] if record["flops"] else "-"
            say(f"{chain:>5} {counts[0] + counts[2] + counts[4]:>5} {counts[1]:>5} {counts[3]:>5} {record['length']:>7} "
                f"{falling:>7} {delay_expected:>8} {delay if delay is not None else '-':>9}  {last}")
        say("")
        say(f"{total_flops} scan flops, {cycles} shift cycles, {time.time() - started:.0f} s")
    except (CheckError, netlist.NetlistError, OSError) as error:
        failures = [f"cannot run: {error}"]

    for failure in failures:
        say(f"FAIL {failure}")
    say("check-scan: " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(work, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
