#!/usr/bin/env python3
"""Plant a drop-in fault in a copy of a LEF abstract."""

import re
import sys

fault, source, target = sys.argv[1:4]
text = open(source).read()

# move the first VDD strap by one M9 pitch
if fault == "strap":
    start = text.index("  PIN VDD")
    match = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;").search(text, start)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT  {x0 - 5.6:g} {y0:g} {x1 - 5.6:g} {y1:g} ;"
    text = text[:match.start()] + moved + text[match.end():]

# fill the keep-out on M1
elif fault == "keepout":
    start = text.index("  OBS")
    layer = text.index("LAYER M1 ;", start)
    end = text.index("LAYER M2 ;", layer)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    text = text[:layer] + f"LAYER M1 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n    " + text[end:]

# move job_in_valid one track north
elif fault == "pin":
    start = text.index("  PIN job_in_valid")
    match = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;").search(text, start)
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT  {x0:g} {y0 + 0.048:g} {x1:g} {y1 + 0.048:g} ;"
    text = text[:match.start()] + moved + text[match.end():]

else:
    sys.exit(f"unknown fault {fault}")

open(target, "w").write(text)
print(f"fault {fault} planted in {target}")
