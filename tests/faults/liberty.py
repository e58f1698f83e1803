#!/usr/bin/env python3
# Liberty fault

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the views with one clock-to-output arc of a slow Liberty view moved.")
    parser.add_argument("views", type=Path)
    parser.add_argument("faulty", type=Path)
    parser.add_argument("--pin", default="job_out_valid")
    parser.add_argument("--shift", type=float, default=50.0, help="ps")
    parser.add_argument("--early", action="store_true", help="move the arc of the early model instead of the late one")
    options = parser.parse_args()

    source = options.views / ("modinv_ss_early.lib" if options.early else "modinv_ss.lib")
    if not source.is_file():
        print(f"FAIL: {source} is missing")
        return 1
    options.faulty.mkdir(parents=True, exist_ok=True)

    # Link every other view unchanged
    for path in options.views.iterdir():
        if path.is_file() and path.name != source.name:
            link = options.faulty / path.name
            link.unlink(missing_ok=True)
            link.symlink_to(path.resolve())

    # Move the rising clock-to-output table of one pin
    text = source.read_text()
    pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(options.pin), text)
    following = text.find('pin("', pin.end()) if pin else -1
    end = following if following >= 0 else len(text)
    table = pin and re.compile(r'(cell_rise\([^)]*\)\s*\{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)(")').search(text, pin.end(), end)
    if not table:
        print(f"FAIL: no clock-to-output table for {options.pin} in {source}")
        return 1
    values = ",".join(f"{float(value) + options.shift:.5f}" for value in table[2].split(","))
    text = text[:table.start(2)] + values + text[table.end(2):]
    (options.faulty / source.name).write_text(text)
    print(f"Planted: {options.pin} rising clock-to-output of {source.name} moved by {options.shift:+g} ps in {options.faulty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
