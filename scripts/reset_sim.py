#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (MACRO_MODELS, PROJECT, NetlistError, fail,  # noqa: E402
                        netlist_file, prepare_netlist)

BENCH = os.path.join(PROJECT, "tb/reset/modinv_reset_tb.sv")


def rtl_sources(directory):
    package = os.path.join(directory, "modinv_pkg.sv")
    if not os.path.isfile(package):
        fail(f"no modinv_pkg.sv in {directory}")
    others = sorted(os.path.join(directory, name) for name in os.listdir(directory)
                    if name.endswith(".sv") and name != "modinv_pkg.sv")
    return [package] + others + MACRO_MODELS


def gate_scopes(netlist_copy):
    """Name every ICG instance of the netlist copy as the bench sees it."""
    with open(netlist_copy) as handle:
        text = handle.read()
    names = re.findall(r"^\s*ICG\w+\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE)
    return [f"modinv_reset_tb.dut.{name} " if name.startswith("\\") else f"modinv_reset_tb.dut.{name}"
            for name in names]


def write_dump(path, vcd, scopes):
    """Write a second top that dumps the bench's clocks and resets and the gates."""
    lines = ["module reset_gate_dump;", "  initial begin", f'    $dumpfile("{vcd}");',
             "    $dumpvars(1, modinv_reset_tb);"]
    for scope, depth in scopes:
        lines.append(f"    $dumpvars({depth}, {scope});")
    lines += ["  end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def check_gate_enables(vcd, rtl):
    """Return the gate enables that are unknown at a rising core_clk edge after both resets."""
    watched = {}
    top = {}
    scope = []
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                if len(scope) == 1 and name in ("core_clk", "core_rst_n", "fabric_rst_n"):
                    top[name] = code
                elif len(scope) > 1 and ((rtl and name == "enable_latched") or (not rtl and name in ("ENA", "SE"))):
                    watched.setdefault(code, []).append(".".join(scope[1:] + [name]))
            elif words[0] == "$enddefinitions":
                break
        if set(top) != {"core_clk", "core_rst_n", "fabric_rst_n"}:
            fail(f"the dump lacks {sorted({'core_clk', 'core_rst_n', 'fabric_rst_n'} - set(top))}")
        if not watched:
            fail("the dump holds no clock gate enable")
        values = {}
        released = False
        edges = 0
        unknown = {}
        for line in handle:
            line = line.strip()
            if not line or line[0] in "#$":
                continue
            if line[0] in "01xzXZ":
                value, code = line[0].lower(), line[1:]
            elif line[0] == "b":
                bits, code = line[1:].split()
                value = "x" if re.search("[xzXZ]", bits) else "1" if "1" in bits else "0"
            else:
                continue
            previous = values.get(code)
            values[code] = value
            if code == top["core_clk"] and value == "1" and previous == "0":
                if not released and values.get(top["core_rst_n"]) == "1" and values.get(top["fabric_rst_n"]) == "1":
                    released = True
                if released:
                    edges += 1
                    for gate in watched:
                        if values.get(gate, "x") in ("x", "z"):
                            unknown.setdefault(gate, edges)
    if not released:
        fail("the resets were never both released in the dump")
    names = sum(watched.values(), [])
    return names, edges, {watched[code][0]: edge for code, edge in unknown.items()}


def main():
    parser = argparse.ArgumentParser(description="Release both resets from an all-X start.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", metavar="DIRECTORY")
    design.add_argument("--netlist", metavar="FILE")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build/scan-sim"))
    parser.add_argument("--tag", default="reset")
    parser.add_argument("--core-reset-cycles", type=int, default=8)
    parser.add_argument("--fabric-reset-cycles", type=int, default=4)
    parser.add_argument("--run-cycles", type=int, default=64)
    parser.add_argument("--unknown-data", action="store_true",
                        help="leave the data inputs unknown while the valids are low")
    arguments = parser.parse_args()

    arguments.build = os.path.abspath(arguments.build)
    os.makedirs(arguments.build, exist_ok=True)
    if not os.path.isfile(BENCH):
        fail(f"no bench at {BENCH}")
    vcd = os.path.join(arguments.build, f"{arguments.tag}_gates.vcd")
    dump = os.path.join(arguments.build, f"{arguments.tag}_gate_dump.sv")
    if arguments.rtl:
        print(f"reset simulation of the RTL in {arguments.rtl}", flush=True)
        sources = rtl_sources(arguments.rtl)
        write_dump(dump, vcd, [("modinv_reset_tb.dut", 0)])
    else:
        print(f"reset simulation of {arguments.netlist}", flush=True)
        try:
            netlist = netlist_file(arguments.netlist, arguments.build)
            sources = prepare_netlist(netlist, arguments.build, arguments.tag)
        except NetlistError as error:
            fail(str(error))
        scopes = gate_scopes(sources[0])
        if not scopes:
            fail("the netlist has no ICG cell")
        write_dump(dump, vcd, [(scope, 1) for scope in scopes])
    if os.path.exists(vcd):
        os.remove(vcd)

    # compile
    binary = os.path.join(arguments.build, f"{arguments.tag}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "modinv_reset_tb", "-s", "reset_gate_dump",
               BENCH, dump] + sources
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        fail(f"iverilog exit {result.returncode}")
    print(f"compiled in {time.time() - started:.1f} s", flush=True)

    # run and echo the bench
    started = time.time()
    plusargs = [f"+core_reset_cycles={arguments.core_reset_cycles}",
                f"+fabric_reset_cycles={arguments.fabric_reset_cycles}",
                f"+run_cycles={arguments.run_cycles}"]
    if arguments.unknown_data:
        plusargs.append("+unknown_data")
    process = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, cwd=arguments.build)
    verdict = None
    for line in process.stdout:
        line = line.rstrip("\n")
        print(line, flush=True)
        if line.startswith("RESET PASS") or line.startswith("RESET FAIL"):
            verdict = line
    process.wait()
    print(f"simulated in {time.time() - started:.1f} s", flush=True)
    if process.returncode != 0:
        fail(f"vvp exit {process.returncode}")
    if verdict is None:
        fail("the bench ended without a verdict")
    if not verdict.startswith("RESET PASS"):
        fail("reset simulation")

    # every clock gate's enable known after reset
    if not os.path.isfile(vcd):
        fail(f"no dump at {vcd}")
    names, edges, unknown = check_gate_enables(vcd, bool(arguments.rtl))
    print(f"clock gate enables: {len(names)} watched over {edges} core_clk edges after both resets")
    for name, edge in sorted(unknown.items(), key=lambda item: item[1])[:20]:
        print(f"ERROR clock gate enable unknown: {name} at edge {edge} after both resets")
    if unknown:
        fail(f"{len(unknown)} clock gate enables unknown after reset")
    print("PASS reset simulation")


if __name__ == "__main__":
    main()
