#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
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
    if arguments.rtl:
        print(f"reset simulation of the RTL in {arguments.rtl}", flush=True)
        sources = rtl_sources(arguments.rtl)
    else:
        print(f"reset simulation of {arguments.netlist}", flush=True)
        try:
            netlist = netlist_file(arguments.netlist, arguments.build)
            sources = prepare_netlist(netlist, arguments.build, arguments.tag)
        except NetlistError as error:
            fail(str(error))

    # compile
    binary = os.path.join(arguments.build, f"{arguments.tag}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "modinv_reset_tb", BENCH] + sources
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
    print("PASS reset simulation")


if __name__ == "__main__":
    main()
