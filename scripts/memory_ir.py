#!/usr/bin/env python3
# Memory IR drop

import argparse
import csv
import sys
from pathlib import Path

NOMINAL_VOLTS = {"VDD": 0.63, "VSS": 0.0}
MEMORY_COUNT = 6
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def worst_drops(path, net):
    """Return each memory's worst drop on the net in volts."""
    nominal = NOMINAL_VOLTS[net]
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {','.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                volts = float(row[5])
                float(row[3])
                float(row[4])
            except ValueError:
                fail(f"{path} line {number}: cannot read {row}")
            name = row[0]
            if not name.endswith(".u_macro"):
                continue
            # VSS rises above 0 V where VDD falls below its nominal.
            drop = nominal - volts if net == "VDD" else volts - nominal
            drops[name] = max(drop, drops.get(name, drop))
    return drops


def main():
    parser = argparse.ArgumentParser(description="Worst IR drop at each memory of a sign-off run")
    parser.add_argument("run", type=Path, help="sign-off run folder, for example build/signoff/modinv_eco")
    args = parser.parse_args()

    # read both nets
    drops = {}
    for net in NOMINAL_VOLTS:
        path = args.run / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"no {path}")
        print(f"Reading {path}")
        drops[net] = worst_drops(path, net)

    # match the memories on both nets
    names = sorted(drops["VDD"])
    if len(names) != MEMORY_COUNT:
        fail(f"found {len(names)} memories (.u_macro) in the VDD voltages, expected {MEMORY_COUNT}")
    if sorted(drops["VSS"]) != names:
        fail("the VDD and VSS voltages name different memories")

    # print the table
    nominal = NOMINAL_VOLTS["VDD"]
    width = max(len(name) for name in names)
    print(f"{'Memory':<{width}}  {'VDD mV':>7}  {'VDD %':>6}  {'VSS mV':>7}  {'VSS %':>6}")
    for name in names:
        vdd = drops["VDD"][name]
        vss = drops["VSS"][name]
        print(f"{name:<{width}}  {vdd * 1e3:7.2f}  {vdd / nominal * 100:6.2f}  {vss * 1e3:7.2f}  {vss / nominal * 100:6.2f}")

    worst_vdd = max(names, key=lambda name: drops["VDD"][name])
    worst_vss = max(names, key=lambda name: drops["VSS"][name])
    print(f"Memory IR: worst VDD {drops['VDD'][worst_vdd] * 1e3:.2f} mV at {worst_vdd}, "
          f"worst VSS {drops['VSS'][worst_vss] * 1e3:.2f} mV at {worst_vss}, of {nominal} V")


if __name__ == "__main__":
    main()
