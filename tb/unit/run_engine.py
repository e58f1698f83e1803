#!/usr/bin/env python3
# Engine unit bench runner

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import modinv_model as model

SOURCES = [
    "rtl/modinv_clock_gate.sv",
    "rtl/modinv_sram_64x64.sv",
    "sim/fakeregfile_64x64.sv",
    "rtl/modinv_booth_encoder.sv",
    "rtl/modinv_booth_rows.sv",
    "rtl/modinv_csa_tree.sv",
    "rtl/modinv_mau_lane.sv",
    "rtl/modinv_mau.sv",
    "rtl/modinv_batch_unit.sv",
    "rtl/modinv_sequencer.sv",
    "rtl/modinv_result_stage.sv",
    "rtl/modinv_engine.sv",
    "tb/unit/tb_modinv_engine.sv",
]

# traced jobs: (modulus, operand)
TRACES = [
    (model.P384, 11),
    (model.P384, 0),
    (model.P384, model.P384 - 1),
    (model.P384, 0xC0FFEE << 64),
    (model.BLS12_381_P, 0x1234567890ABCDEF1234567890ABCDEF),
]


def build(width, build_directory, jobs):
    # compile the bench against a package with this limb width
    directory = build_directory / f"w{width}"
    directory.mkdir(parents=True, exist_ok=True)
    package = (ROOT / "rtl" / "modinv_pkg.sv").read_text()
    package, count = re.subn(r"localparam int LIMB_BITS = \d+;", f"localparam int LIMB_BITS = {width};", package)
    if count != 1:
        raise SystemExit("run_engine: LIMB_BITS not found in the package")
    (directory / "modinv_pkg.sv").write_text(package)
    sources = [str(directory / "modinv_pkg.sv")] + [str(ROOT / name) for name in SOURCES]
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "tb_modinv_engine",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--assert", "--x-initial", "unique", "--x-assign", "unique",
        "--Mdir", str(directory / "obj"), "-o", "tb_modinv_engine",
    ] + sources
    print(f"run_engine: building LIMB_BITS = {width}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit(f"run_engine: build failed for LIMB_BITS = {width}")
    return directory / "obj" / "tb_modinv_engine"


def simulate(binary, arguments, seed):
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + arguments
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write_trace_vector(path, modulus, operand):
    batches, ninv = model.configure(modulus)
    outcome = model.invert(modulus, operand, batches, ninv)
    meta = outcome.status | batches << 8 | ninv << 32
    digits = model.MOD_BITS // 4
    lines = [f"{word:0{digits}x}" for word in (modulus, operand, outcome.value, meta)]
    lines += ["0" * digits] * 4
    path.write_text("\n".join(lines) + "\n")


def run_vectors(binary, width, files, pairs, seed, reserve=18):
    failures = 0
    for path in files:
        mode = "back to back" if pairs else "one at a time"
        if reserve < 18:
            mode += f", {reserve} result entries"
        code, output = simulate(binary, [f"+vectors={path}", f"+pairs={1 if pairs else 0}", f"+reserve={reserve}"], seed)
        summary = [line for line in output.splitlines() if line.startswith("tb:")]
        errors = [line for line in output.splitlines() if "error" in line.lower()]
        passed = code == 0 and any("PASS" in line for line in summary)
        print(f"run_engine: W={width} {path.name} {mode}: {'PASS' if passed else 'FAIL'}", flush=True)
        for line in summary:
            if "cycles" in line or "PASS" in line or "FAIL" in line:
                print(f"  {line}")
        if not passed:
            failures += 1
            for line in errors[:20]:
                print(f"  {line}")
    return failures


def run_traces(binary, width, directory, seed):
    failures = 0
    for number, (modulus, operand) in enumerate(TRACES):
        vector = directory / f"trace_{number}.hex"
        write_trace_vector(vector, modulus, operand)
        expected = [line for line in model.trace_lines(modulus, operand, width) if line.startswith("batch ")]
        code, output = simulate(binary, [f"+vectors={vector}", "+trace=0"], seed)
        seen = [line[len("trace: "):] for line in output.splitlines() if line.startswith("trace: ")]
        mismatch = next((index for index, (left, right) in enumerate(zip(expected, seen)) if left != right), None)
        if mismatch is None and len(seen) != len(expected):
            mismatch = min(len(seen), len(expected))
        passed = code == 0 and mismatch is None and "PASS" in output
        print(f"run_engine: W={width} trace {number}: {len(seen)} lines, {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            failures += 1
            if mismatch is not None:
                print(f"  first difference at line {mismatch}")
                print(f"  model: {expected[mismatch] if mismatch < len(expected) else '(none)'}")
                print(f"  bench: {seen[mismatch] if mismatch < len(seen) else '(none)'}")
            for line in output.splitlines():
                if "error" in line or "FAIL" in line:
                    print(f"  {line}")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build and run the engine bench against the model.")
    parser.add_argument("--limb-bits", type=int, nargs="+", default=[32], choices=model.LIMB_WIDTHS)
    parser.add_argument("--vectors", type=pathlib.Path, nargs="*", default=sorted((ROOT / "tests" / "cases").glob("*.hex")))
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "engine" / "bench")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-traces", action="store_true")
    parser.add_argument("--no-pairs", action="store_true")
    arguments = parser.parse_args(argv)

    failures = 0
    for width in arguments.limb_bits:
        binary = build(width, arguments.build, arguments.jobs)
        if not arguments.no_traces:
            failures += run_traces(binary, width, binary.parent.parent, arguments.seed)
        failures += run_vectors(binary, width, arguments.vectors, False, arguments.seed)
        if not arguments.no_pairs:
            failures += run_vectors(binary, width, arguments.vectors, True, arguments.seed)
            failures += run_vectors(binary, width, arguments.vectors[:1], True, arguments.seed, reserve=1)

    print(f"run_engine: {'PASS' if failures == 0 else f'FAIL, {failures} runs failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
