# Probe: whether two GDS files hold the same layout
# Usage: $PYTHON_EXE runs/probes/gds_compare.py A.gds B.gds
# KLayout's LayoutDiff compares the cells, their shapes, instances and
# properties; the files' dates in the library and cell headers are not part
# of the layout. Exit status 0 when the layouts are the same, 1 when not.
import sys

import klayout.db as db

first = db.Layout()
first.read(sys.argv[1])
second = db.Layout()
second.read(sys.argv[2])
if db.LayoutDiff().compare(first, second, 0):
    print(f"same layout: {first.cells()} cells, top {first.top_cell().name}")
    sys.exit(0)
print(f"layouts differ: {first.cells()} and {second.cells()} cells")
sys.exit(1)
