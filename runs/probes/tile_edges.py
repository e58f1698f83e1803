# Probe: sort the markers of drt::check_drc by whether their box touches an
# edge of the checker's tiles (a multiple of PITCH dbu in x or y; 3990 for
# 7 gcells of 0.57 um on this macro). Usage: tile_edges.py PITCH REPORT...
# Written for the record "Hold ECO trial".
import re, sys, collections
text = ''.join(open(f).read() for f in sys.argv[2:])
pitch = int(sys.argv[1])
items = set()
for v in text.split('violation type:')[1:]:
    items.add(re.sub(r'\nchecked \d+ boxes\n', '\n', v).strip())
tally = collections.Counter()
for v in items:
    m = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', v)
    x1, y1, x2, y2 = (round(float(g) * 1000) for g in m.groups())
    # a multiple of the pitch lies within the box's span in x or in y
    edge = (x2 // pitch) * pitch >= x1 or (y2 // pitch) * pitch >= y1
    nets = len(re.findall(r'net:', v))
    tally[(v.split('\n')[0].strip(), 'two nets' if nets > 1 else 'one net', 'at a tile edge' if edge else 'inside a tile')] += 1
print(len(items))
for k, n in sorted(tally.items(), key=lambda x: -x[1]): print(n, *k, sep=' | ')
