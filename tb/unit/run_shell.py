#!/usr/bin/env python3
# Shell unit bench runner

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

BENCHES = {
    "ring": [
        "rtl/modinv_pkg.sv",
        "rtl/modinv_reset_entry.sv",
        "rtl/modinv_clock_gate.sv",
        "rtl/modinv_sram_128x64.sv",
        "sim/fakeregfile_128x64.sv",
        "rtl/modinv_core_reset.sv",
        "rtl/modinv_ring_stop.sv",
        "rtl/modinv_job_queue.sv",
        "rtl/modinv_result_queue.sv",
        "tb/unit/tb_modinv_ring_source.sv",
        "tb/unit/tb_modinv_ring_sink.sv",
        "tb/unit/tb_modinv_ring.sv",
    ],
    "axi": [
        "rtl/modinv_pkg.sv",
        "rtl/modinv_reset_entry.sv",
        "rtl/modinv_clock_gate.sv",
        "rtl/modinv_core_reset.sv",
        "rtl/modinv_fabric_reset.sv",
        "rtl/modinv_regs.sv",
        "rtl/modinv_axi_slave.sv",
        "tb/unit/tb_modinv_axi.sv",
    ],
}


def build(name, build_directory, jobs):
    directory = build_directory / name
    directory.mkdir(parents=True, exist_ok=True)
    top = f"tb_modinv_{name}"
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", top,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
        "--x-initial", "unique", "--x-assign", "unique",
        "--Mdir", str(directory), "-o", top,
    ] + [str(ROOT / source) for source in BENCHES[name]]
    print(f"run_shell: building {top}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit(f"run_shell: build of {top} failed")
    return directory / top


def simulate(name, binary, seed):
    # start every register and memory from a random value
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print(f"run_shell: {name} seed {seed}: FAIL, timed out", flush=True)
        return False
    lines = (result.stdout + result.stderr).splitlines()
    passed = result.returncode == 0 and any(line == f"{name} bench: PASS" for line in lines)
    print(f"run_shell: {name} seed {seed}: {'PASS' if passed else 'FAIL'}", flush=True)
    for line in lines:
        if line.startswith("  ") or (not passed and ("ERROR" in line or "FAIL" in line)):
            print(f"  {line.strip()}")
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build and run the ring and AXI unit benches.")
    parser.add_argument("benches", nargs="*", help="ring, axi or both")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "shell" / "bench")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    arguments = parser.parse_args(argv)
    unknown = set(arguments.benches) - set(BENCHES)
    if unknown:
        parser.error(f"unknown bench {', '.join(sorted(unknown))}")

    failures = 0
    for name in arguments.benches or sorted(BENCHES):
        binary = build(name, arguments.build, arguments.jobs)
        for seed in arguments.seeds:
            if not simulate(name, binary, seed):
                failures += 1

    print(f"run_shell: {'PASS' if failures == 0 else f'FAIL, {failures} runs failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
