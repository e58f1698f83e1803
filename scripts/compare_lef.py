#!/usr/bin/env python3
"""Drop-in comparison of two LEF abstracts of the macro."""

import argparse
import re
import sys

METALS = [f"M{index}" for index in range(1, 10)]


def parse(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and pin is None and section is None:
                macro["size"] = (words[1], words[3])
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "FOREIGN":
                macro["foreign"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin["shapes"].sort()
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE", "SHAPE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                if len(values) == 5:
                    values = values[1:]
                try:
                    rect = tuple(round(float(value), 4) for value in values)
                except ValueError:
                    sys.exit(f"FAIL: {path}:{number}: unparsed RECT line: {line}")
                if pin is not None:
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(rect)
                else:
                    sys.exit(f"FAIL: {path}:{number}: RECT outside a pin or OBS")
    for key in ("name", "size", "class"):
        if key not in macro:
            sys.exit(f"FAIL: {path} has no {key.upper()}")
    if not macro["pins"]:
        sys.exit(f"FAIL: {path} has no PIN")
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="release 1.4's abstract")
    parser.add_argument("grade", help="the grade's abstract")
    args = parser.parse_args()

    print(f"Reading {args.reference} and {args.grade}")
    reference = parse(args.reference)
    grade = parse(args.grade)
    failures = []

    # outline
    for key in ("name", "size", "class", "foreign"):
        if reference.get(key) != grade.get(key):
            failures.append(f"{key}: {reference.get(key)} against {grade.get(key)}")
    print(f"Outline: {grade['size'][0]} by {grade['size'][1]} um, class {grade['class']}")

    # signal and supply pins
    missing = sorted(set(reference["pins"]) - set(grade["pins"]))
    extra = sorted(set(grade["pins"]) - set(reference["pins"]))
    for name in missing:
        failures.append(f"pin {name} missing")
    for name in extra:
        failures.append(f"pin {name} not in the reference")
    supply = 0
    for name in sorted(set(reference["pins"]) & set(grade["pins"])):
        before, after = reference["pins"][name], grade["pins"][name]
        if before.get("use") in ("POWER", "GROUND"):
            supply += 1
        for key in ("direction", "use", "shape"):
            if before.get(key) != after.get(key):
                failures.append(f"pin {name} {key}: {before.get(key)} against {after.get(key)}")
        if before["shapes"] != after["shapes"]:
            moved = sorted(set(before["shapes"]) ^ set(after["shapes"]))
            failures.append(f"pin {name}: {len(moved)} shapes differ, first {moved[0]}")
    print(f"Pins: {len(grade['pins'])} compared, {supply} of them supply pins")

    # obstructions on the metal layers, which hold the keep-out
    for layer in METALS:
        before = sorted(reference["obs"].get(layer, []))
        after = sorted(grade["obs"].get(layer, []))
        if before != after:
            failures.append(f"OBS {layer}: {before} against {after}")
    others = sorted((set(reference["obs"]) | set(grade["obs"])) - set(METALS))
    changed = [layer for layer in others if sorted(reference["obs"].get(layer, [])) != sorted(grade["obs"].get(layer, []))]
    print(f"Obstructions: {len(METALS)} metal layers compared; implant layers {', '.join(others) or 'none'}"
          f"{', of which differ: ' + ', '.join(changed) if changed else ''}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"LEF comparison: FAIL, {len(failures)} differences")
        return 1
    print("LEF comparison: PASS, outline, every pin and the metal obstructions match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
