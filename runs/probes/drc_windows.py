# Probe: which windows of the die sign-off's DRC drew, and how far draws overlap
# Usage: $PYTHON_EXE runs/probes/drc_windows.py COLUMNS,ROWS DIE_WIDTH,DIE_HEIGHT RUN_DRC_FOLDER...
#   e.g. 12,15 117.6,146.88 for the macro and 25,16 246.4,151.2 for the pair
# Each RUN_DRC_FOLDER is the drc folder of one sign-off run (default draw or
# --seed N), in the order given. The die is split into COLUMNS x ROWS equal windows, which gives
# the totals that sign-off's note names (180 and 400). A window's place is
# read from its clipped GDS: the most common window cell among its layers'
# bounding-box centres, the outline layer left out. This reads files that
# sign-off wrote; it judges nothing.
import collections, glob, sys

import klayout.db as db

columns, rows = [int(v) for v in sys.argv[1].split(",")]
width, height = [float(v) for v in sys.argv[2].split(",")]
pitch_x, pitch_y = width / columns, height / rows
draws = []
for folder in sys.argv[3:]:
    places = []
    for name in sorted(glob.glob(folder + "/window*.gds")):
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        votes = collections.Counter()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 235:
                continue
            box = top.dbbox_per_layer(index)
            if not box.empty():
                votes[(int(box.center().x // pitch_x), int(box.center().y // pitch_y))] += 1
        if not votes:
            sys.exit(f"{name} has no shape outside the outline")
        places.append(votes.most_common(1)[0][0])
    if not places:
        sys.exit(f"{folder} has no window GDS")
    distinct = set(places)
    if len(distinct) != len(places):
        sys.exit(f"{folder}: {len(places)} windows fall on {len(distinct)} places; the window grid is not {columns} x {rows}")
    draws.append(distinct)
    print(f"{folder}: {len(places)} windows")
total = columns * rows
seen = set()
for number, draw in enumerate(draws, 1):
    seen |= draw
    print(f"after draw {number}: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.0f}%)")
never = sorted(set((x, y) for x in range(columns) for y in range(rows)) - seen)
print(f"in no draw: {len(never)} windows" + (f", first at column {never[0][0]}, row {never[0][1]} from the south-west" if never else ""))
