#!/usr/bin/env python3
# Batch unit bench runner

import argparse
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import modinv_model as model

SOURCES = ["rtl/modinv_clock_gate.sv", "rtl/modinv_batch_unit.sv", "tb/unit/tb_modinv_batch_unit.sv"]
MASK32 = (1 << 32) - 1


def chains(rng, count):
    # random chains, and ramps of even g that push delta to its limits
    records = []
    deltas = {}
    ramp = {0: 0, 1: 0}
    while len(records) < count:
        slot = rng.randrange(2)
        fresh = slot not in deltas or rng.random() < 0.05
        if fresh:
            f_low, g_low, d_low, e_low = rng.getrandbits(32) | 1, rng.getrandbits(32), 0, 1
            if rng.random() < 0.2:
                # swap on the first step only, so v reaches 2^32
                g_low = f_low
            deltas[slot] = 1
            ramp[slot] = rng.randrange(63) if rng.random() < 0.3 else 0
        else:
            f_low = rng.getrandbits(32) | 1
            g_low = 0 if ramp[slot] > 0 else rng.getrandbits(32) << rng.randrange(24) & MASK32
            d_low, e_low = rng.getrandbits(32), rng.getrandbits(32)
            ramp[slot] = max(ramp[slot] - 1, 0)
        delta, matrix = model.batch_unit(deltas[slot], f_low, g_low)
        deltas[slot] = delta
        low_d = (matrix.u * d_low + matrix.v * e_low) & MASK32
        low_e = (matrix.q * d_low + matrix.r * e_low) & MASK32
        fields = [int(fresh), slot, f_low, g_low, d_low, e_low, delta & 0xFFF]
        fields += [value & model.mask(model.MATRIX_BITS) for value in matrix] + [low_d, low_e]
        records.append(fields)
    return records


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the batch unit bench against the model.")
    parser.add_argument("--limb-bits", type=int, nargs="+", default=[32], choices=model.LIMB_WIDTHS)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=0x5EED)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "engine" / "batch_unit")
    arguments = parser.parse_args(argv)

    records = chains(random.Random(arguments.seed), arguments.count)
    largest = max(model.signed(fields[6], 12) for fields in records)
    smallest = min(model.signed(fields[6], 12) for fields in records)
    u_tops = sum(1 for fields in records if fields[7] == 1 << 32)
    v_tops = sum(1 for fields in records if fields[8] == 1 << 32)
    print(f"run_batch_unit: {len(records)} batches, delta from {smallest} to {largest}, "
          f"{u_tops} with u = 2^32, {v_tops} with v = 2^32", flush=True)

    failures = 0
    for width in arguments.limb_bits:
        directory = arguments.build / f"w{width}"
        directory.mkdir(parents=True, exist_ok=True)
        vectors = directory / "vectors.hex"
        lines = [f"{len(records):016x}"] + [f"{value:016x}" for fields in records for value in fields]
        vectors.write_text("\n".join(lines) + "\n")
        package = re.sub(r"localparam int LIMB_BITS = \d+;", f"localparam int LIMB_BITS = {width};",
                         (ROOT / "rtl" / "modinv_pkg.sv").read_text())
        (directory / "modinv_pkg.sv").write_text(package)
        command = ["verilator", "--binary", "--timing", "--assert", "-j", "3", "--top-module", "tb_modinv_batch_unit",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(directory / "obj"), "-o", "tb",
                   str(directory / "modinv_pkg.sv")] + [str(ROOT / name) for name in SOURCES]
        print(f"run_batch_unit: building LIMB_BITS = {width}", flush=True)
        built = subprocess.run(command, capture_output=True, text=True)
        if built.returncode != 0:
            print(built.stdout[-3000:], built.stderr[-3000:])
            failures += 1
            continue
        result = subprocess.run([str(directory / "obj" / "tb"), f"+vectors={vectors}"], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("tb:")]
        passed = result.returncode == 0 and any("PASS" in line for line in lines)
        for line in lines:
            if "error" in line or "PASS" in line or "FAIL" in line:
                print(f"  {line}")
        print(f"run_batch_unit: W={width}: {'PASS' if passed else 'FAIL'}", flush=True)
        failures += 0 if passed else 1

    print(f"run_batch_unit: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
