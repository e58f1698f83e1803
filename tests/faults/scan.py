#!/usr/bin/env python3
# Faults for the scan shift simulation

import argparse
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(PROJECT, "scripts"))
from scan_shift import (Connectivity, Netlist, NetlistError,  # noqa: E402
                        netlist_file, trace_chains)

FAULTS = ("swap", "break", "enable", "latch")


def rewire(text, instance, pin, value):
    """Connect one pin of one instance to another net."""
    start = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(", text)
    if start is None:
        sys.exit(f"FAIL no instance {instance}")
    end = text.index(");", start.end())
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})",
                          text[start.end():end])
    if count != 1:
        sys.exit(f"FAIL {instance} has no pin {pin}")
    return text[:start.end()] + body + text[end:]


def chain_elements(netlist_path):
    netlist = Netlist(netlist_path)
    chains, _missing = trace_chains(netlist, Connectivity(netlist))
    return [chain["elements"] for chain in chains]


def middle_flop(netlist_path, chain):
    flops = [name for kind, name, _clock in chain_elements(netlist_path)[chain] if kind == "flop"]
    if not flops:
        sys.exit(f"FAIL chain {chain} has no flops")
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a copy of a netlist.")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # write a netlist first when given a database
    build = os.path.dirname(os.path.abspath(arguments.output))
    os.makedirs(build, exist_ok=True)
    try:
        arguments.netlist = netlist_file(arguments.netlist, build)
    except NetlistError as error:
        sys.exit(f"FAIL {error}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    print(f"planting fault {arguments.fault}", flush=True)

    # swap the loads of scan_in[1] and scan_in[6]
    if arguments.fault == "swap":
        first = text.count("(scan_in[1])")
        second = text.count("(scan_in[6])")
        if first != 1 or second != 1:
            sys.exit(f"FAIL scan_in[1] has {first} loads and scan_in[6] {second}")
        text = text.replace("(scan_in[1])", "(scan_in_swap)")
        text = text.replace("(scan_in[6])", "(scan_in[1])")
        text = text.replace("(scan_in_swap)", "(scan_in[6])")
        print("scan_in[1] and scan_in[6] swapped")

    # cut chain 3 at its middle flop
    if arguments.fault == "break":
        flop = middle_flop(arguments.netlist, 3)
        text = rewire(text, flop, "SI", "1'b0")
        print(f"SI of {flop} tied low")

    # Tie one scan enable low, which the trace cannot see but the shift must.
    if arguments.fault == "enable":
        flop = middle_flop(arguments.netlist, 5)
        text = rewire(text, flop, "SE", "1'b0")
        print(f"SE of {flop} tied low")

    # Turn the first lock-up latch into one that is open while its clock is high.
    if arguments.fault == "latch":
        latches = [name for elements in chain_elements(arguments.netlist)
                   for kind, name, _clock in elements if kind == "latch"]
        if not latches:
            sys.exit("FAIL no lock-up latch on any chain")
        pattern = r"(?m)^(\s*)DLL(x\d+_ASAP7_75t_\w+\s+" + re.escape(latches[0]) + r"\s*\()"
        text, count = re.subn(pattern, r"\1DHL\2", text)
        if count != 1:
            sys.exit(f"FAIL cannot find the cell of {latches[0]}")
        print(f"{latches[0]} made a DHL latch")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
