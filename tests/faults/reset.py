#!/usr/bin/env python3
# Faults for the reset simulation

import argparse
import os
import re
import shutil
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(PROJECT, "scripts"))
from scan_shift import (BUFFER, INVERTER, Connectivity, Netlist,  # noqa: E402
                        NetlistError, base_name, netlist_file)

PORT = "axi_bvalid"


def plant_rtl(source, output):
    """Copy the RTL and drop the reset of axi_bvalid in the AXI slave."""
    os.makedirs(output, exist_ok=True)
    for name in sorted(os.listdir(source)):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(source, name), os.path.join(output, name))
    path = os.path.join(output, "modinv_axi_slave.sv")
    with open(path) as handle:
        text = handle.read()
    start = text.find("if (reset) begin")
    end = text.find("end else begin", start)
    if start < 0 or end < 0:
        sys.exit("FAIL no reset branch in modinv_axi_slave.sv")
    branch, count = re.subn(r"\n\s*" + PORT + r" <= 1'b0;", "", text[start:end])
    if count != 1:
        sys.exit(f"FAIL {count} resets of {PORT} in the reset branch")
    with open(path, "w") as handle:
        handle.write(text[:start] + branch + text[end:])
    print(f"reset of {PORT} removed in {path}")


def written_net(bit):
    return bit + " " if bit.startswith("\\") else bit


def plant_netlist(source, output):
    """Feed the flop behind axi_bvalid its own value, so nothing clears it."""
    netlist = Netlist(source)
    connectivity = Connectivity(netlist)
    bit = netlist.resolve(PORT)
    flop = None
    for _ in range(16):
        if bit not in connectivity.drivers:
            break
        name, pin = connectivity.drivers[bit]
        cell = base_name(connectivity.instances[name][0])
        if cell.startswith("SDF") and pin == "QN":
            flop = name
            break
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            break
        bit = connectivity.pin(name, "A")
    if flop is None:
        sys.exit(f"FAIL no flop found behind {PORT}")

    with open(source) as handle:
        text = handle.read()
    start = re.search(r"(?<=\s)" + re.escape(flop) + r"\s*\(", text)
    end = text.index(");", start.end())
    body, count = re.subn(r"\.D\([^()]*\)", ".D(fault_hold)", text[start.end():end])
    if count != 1:
        sys.exit(f"FAIL {flop} has no D pin")
    text = text[:start.end()] + body + text[end:]

    # declare the new net ahead of every use
    first_wire = re.search(r"^\s*wire\s", text, re.MULTILINE)
    if first_wire is None:
        sys.exit("FAIL no wire declarations in the netlist")
    text = text[:first_wire.start()] + "\n wire fault_hold;" + text[first_wire.start():]
    inverter = (f" INVx1_ASAP7_75t_R fault_hold_inverter (.A({written_net(bit)}),\n"
                f"    .Y(fault_hold));\n")
    closing = text.rindex("endmodule")
    text = text[:closing] + inverter + text[closing:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"D of {flop} held at its own value in {output}")


GATE = "u_mem_f.u_read_gate"


def plant_gate_rtl(source, output):
    """Copy the RTL and leave the read gate's enable of every 64-word memory unknown."""
    os.makedirs(output, exist_ok=True)
    for name in sorted(os.listdir(source)):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(source, name), os.path.join(output, name))
    path = os.path.join(output, "modinv_sram_64x64.sv")
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"\.enable(\s*)\(read_enable\)", r".enable\1(1'bx)", text)
    if count != 1:
        sys.exit(f"FAIL {count} read gate enables in modinv_sram_64x64.sv")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"read gate enable left unknown in {path}")


def plant_gate_netlist(source, output):
    """Leave the ENA pin of the f memory's read gate unconnected."""
    with open(source) as handle:
        text = handle.read()
    start = re.search(r"^\s*ICG\w+\s+\\\S*" + re.escape(GATE) + r"\S*\s*\(", text, re.MULTILINE)
    if start is None:
        sys.exit(f"FAIL no clock gate {GATE} in the netlist")
    end = text.index(");", start.end())
    body, count = re.subn(r"\.ENA\([^()]*\)", ".ENA()", text[start.end():end])
    if count != 1:
        sys.exit(f"FAIL the clock gate {GATE} has no ENA pin")
    with open(output, "w") as handle:
        handle.write(text[:start.end()] + body + text[end:])
    print(f"ENA of the clock gate {GATE} left open in {output}")


def main():
    parser = argparse.ArgumentParser(description="Remove the reset of one control output, or leave a clock gate's enable unknown.")
    parser.add_argument("kind", choices=("rtl", "netlist"))
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("reset", "gate"), default="reset")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.source):
        sys.exit(f"FAIL no {arguments.source}")
    if arguments.fault == "gate":
        print(f"planting an unknown clock gate enable in the {arguments.kind}", flush=True)
    else:
        print(f"planting a lost reset of {PORT} in the {arguments.kind}", flush=True)
    if arguments.kind == "rtl":
        if arguments.fault == "gate":
            plant_gate_rtl(arguments.source, arguments.output)
        else:
            plant_rtl(arguments.source, arguments.output)
        return

    # write a netlist first when given a database
    build = os.path.dirname(os.path.abspath(arguments.output))
    os.makedirs(build, exist_ok=True)
    try:
        source = netlist_file(arguments.source, build)
    except NetlistError as error:
        sys.exit(f"FAIL {error}")
    if arguments.fault == "gate":
        plant_gate_netlist(source, arguments.output)
    else:
        plant_netlist(source, arguments.output)


if __name__ == "__main__":
    main()
