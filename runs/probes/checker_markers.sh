#!/bin/bash
# Probe: the router's checker (drt::check_drc) over a whole routed macro
# Usage: runs/probes/checker_markers.sh DATABASE OUTDIR
# Tiles the die into 6 x 8 boxes, checks them in four openroad sessions of
# one thread (the box mode of flow/eco_wires.tcl), and sorts the markers
# with classify_markers.tcl. Written for the record "Hold ECO trial"; run
# from the repository's top folder.
set -euo pipefail
db=$(realpath "$1"); out=$2
here=$(cd "$(dirname "$0")" && pwd); flow=$(cd "$here/../../flow" && pwd)
mkdir -p "$out"; cd "$out"
read -r width height < <(echo "read_db $db; set b [[ord::get_db_block] getDieArea]; puts \"DIE [\$b dx] [\$b dy]\"" \
  | openroad -no_init -no_splash 2>/dev/null | sed -n 's/^DIE //p')
test -n "$width" && test -n "$height"
python3 - "$width" "$height" <<'PY'
import sys
w, h = int(sys.argv[1]), int(sys.argv[2])
boxes = [(i * w // 6, j * h // 8, (i + 1) * w // 6, (j + 1) * h // 8) for i in range(6) for j in range(8)]
for k in range(4):
    open(f'tile.boxes{k}', 'w').write(' '.join('{%d %d %d %d}' % b for b in boxes[k::4]) + '\n')
PY
pids=()
for k in 0 1 2 3; do
  ECO_BOXES_DB=$db ECO_BOXES_LIST=tile.boxes$k ECO_BOXES_OUT=tile.found$k \
    openroad -no_init -no_splash -threads 1 -exit "$flow/eco_wires.tcl" > tile.check$k.log 2>&1 &
  pids+=($!)
done
for p in "${pids[@]}"; do wait "$p"; done
for k in 0 1 2 3; do
  tail -n 1 tile.found$k | grep -qx "checked 12 boxes" || { echo "session $k did not check its 12 boxes" >&2; exit 1; }
done
DB=$db FOUND="tile.found0 tile.found1 tile.found2 tile.found3" FLOW_DIR=$flow \
  openroad -no_init -no_splash -exit "$here/classify_markers.tcl" 2>&1 | grep '^PROBE' | tee markers.txt
grep -q '^PROBE: [0-9]* markers' markers.txt
