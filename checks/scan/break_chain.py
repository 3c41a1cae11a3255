#!/usr/bin/env python3
# ============================================================================
# break_chain.py: netlist copy with one scan input moved
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_scan
import gate_level
import netlist

SCD_PIN = re.compile(r"\.SCD\s*\(\s*(.*?)\s*\)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--level", default="forwarding", choices=("forwarding", "timekeeping"))
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=40)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    source = gate_level.level_netlist(arguments.level, arguments.stage)
    srams = gate_level.sram_names([source])
    cell_ports = netlist.model_ports(gate_level.port_models(srams))
    modules, texts = netlist.read_modules([source], cell_ports)
    module = modules[arguments.level]
    level = check_scan.Level(module, netlist.pin_directions(cell_ports, modules))
    start = level.connectivity.port_net(f"scan_in[{arguments.chain}]")
    members, error = check_scan.trace_segment(
        level, start, lambda end: end == ("port", f"scan_out[{arguments.chain}]"), "scan_out")
    if error or len(members) <= arguments.position:
        sys.exit(f"break_chain: chain {arguments.chain} of {arguments.level} cannot be cut at "
                 f"{arguments.position} ({error or f'{len(members)} flops'})")

    # The flop at the position takes the scan input of the flop before it, so
    # that flop leaves the chain and the chain is one shorter.
    text = texts[source]
    victim = module.instances[members[arguments.position]]
    donor = module.instances[members[arguments.position - 1]]
    donor_net = SCD_PIN.search(text, donor.start, donor.end).group(1)
    pin = SCD_PIN.search(text, victim.start, victim.end)
    broken = text[:pin.start(1)] + donor_net + text[pin.end(1):]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(broken)
    print(f"break_chain: {arguments.level} chain {arguments.chain}, SCD of {victim.name} "
          f"moved to the scan input net of {donor.name} ({donor_net.strip()}), written to {arguments.out}")


if __name__ == "__main__":
    main()
