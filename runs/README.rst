Runs
====

Each row is one run of the flow on the full design.
Slacks are at the slow corner (SS) in ps, areas are standard-cell area in
um2, and a dash means the stage was not reached.
The record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - synth-w24
     - 98851b2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,162.5
     - Trial synthesis at four limb widths
   * - synth-w32
     - 98851b2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6,004.2
     - Trial synthesis at four limb widths
   * - synth-w40
     - 98851b2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6,902.4
     - Trial synthesis at four limb widths
   * - synth-w48
     - 98851b2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,726.3
     - Trial synthesis at four limb widths
   * - place-w32
     - 98851b2
     - placement and repair
     - +70.4
     - 0
     - +0.15
     - -
     - -
     - 6,485.7
     - Placement of the full design at LIMB_BITS 32
   * - cts-grt-baseline
     - af45f01
     - global route
     - +22.5
     - 0
     - +9.9
     - 0
     - -
     - 7,261
     - Clock tree and global route with the stock tree settings
   * - route-baseline
     - af45f01
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - 7,261
     - Clock tree and global route with the stock tree settings
   * - place-w32b
     - e7d0460
     - placement and repair
     - +114.9
     - 0
     - +0.13
     - -
     - -
     - 6,499.6
     - Placement of the full design at LIMB_BITS 32
   * - cts-stock
     - a2ce62e
     - global route
     - +26.9
     - 0
     - +10.0
     - 0
     - -
     - -
     - Designed clock tree, judged at global route
   * - cts-designed-6
     - 1314ee4
     - global route
     - +46.6
     - 0
     - +10.0
     - 0
     - -
     - -
     - Designed clock tree, judged at global route
   * - cts-designed-8
     - a20ec86 [#]_
     - global route
     - +40.0
     - 0
     - +10.0
     - 0
     - -
     - -
     - Designed clock tree, judged at global route
   * - cts-designed-7
     - a20ec86
     - global route
     - +51.0
     - 0
     - +10.0
     - 0
     - -
     - -
     - Designed clock tree, judged at global route
   * - route-r1
     - 85b87cc
     - GDS, sign-off
     - +59.1
     - 0
     - +3.9
     - 0
     - 1,384
     - 6,852.3
     - First routed run and its sign-off
   * - signoff-dd2e2e5
     - dd2e2e5
     - GDS, sign-off
     - +91.5
     - 0
     - +1.3
     - 0
     - 0
     - 6,871.8
     - Sign-off of both levels from a clean checkout
   * - signoff-dd2e2e5, pair
     - dd2e2e5
     - GDS, sign-off
     - +304.3
     - 0
     - -238.9
     - 0
     - 0
     - 41.8
     - Sign-off of both levels from a clean checkout
   * - signoff-4e72a17
     - 4e72a17
     - GDS, sign-off
     - +41.5
     - 0
     - +3.6
     - 0
     - 0
     - 6,919.0
     - Sign-off of both levels from a clean checkout
   * - signoff-4e72a17, pair
     - 4e72a17
     - GDS, sign-off
     - +288.3
     - 0
     - -232.2
     - 0
     - 0
     - 41.5
     - Sign-off of both levels from a clean checkout
   * - r2
     - 16708b6
     - GDS, sign-off
     - +24.9
     - 0
     - +14.2
     - 0
     - 0
     - 7,076.5
     - Route r2: the 117.6 x 146.88 um outline
   * - signoff-4067796
     - 4067796
     - GDS, sign-off
     - +23.1
     - 0
     - -5.1
     - 0
     - 48
     - 7,063.1
     - Release 1.0
   * - signoff-4067796, pair
     - 4067796
     - GDS, sign-off
     - -135.0
     - -664.2
     - -234.9
     - 0
     - 139
     - 41.5
     - Release 1.0
   * - r3
     - fb23a7e
     - GDS, sign-off subset
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - -
     - Release 1.0 (section Fix)
   * - signoff-a977423
     - 90135e1, a977423
     - GDS, sign-off
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - 7,071.0
     - Closure run
   * - signoff-a977423, pair
     - 90135e1, a977423
     - GDS, sign-off
     - -110.5
     - -556.4
     - -219.4
     - 0
     - 0
     - 41.5
     - Closure run
   * - signoff-e80378a
     - e80378a
     - GDS, sign-off
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - 7,071.0
     - Memory supply stacks
   * - signoff-e80378a, pair
     - e80378a
     - GDS, sign-off
     - -110.5
     - -556.4
     - -219.4
     - 0
     - 0
     - 41.5
     - Memory supply stacks
   * - signoff-eco-7
     - e4fc14e
     - hold ECO, sign-off
     - +17.9
     - 0
     - +20.0
     - -
     - 0
     - 7,071.2
     - Hold ECO trial
   * - signoff-86bd712
     - 86bd712
     - GDS, sign-off
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - 7,071.0
     - Hold ECO trial
   * - signoff-86bd712, ECO
     - 86bd712
     - hold ECO, sign-off
     - +17.9
     - 0
     - +20.0
     - -
     - 0
     - 7,071.2
     - Hold ECO trial
   * - signoff-86bd712, pair
     - 86bd712
     - GDS, sign-off
     - -110.6
     - -556.5
     - -216.6
     - 0
     - 0
     - 41.5
     - Hold ECO trial
   * - signoff-6e5d8e4
     - 6e5d8e4
     - GDS, sign-off, release bars
     - +17.9
     - 0
     - +12.5
     - 0
     - 0
     - 7,071.0
     - Release 1.1
   * - signoff-6e5d8e4, ECO
     - 6e5d8e4
     - hold ECO, sign-off, release bars
     - +17.9
     - 0
     - +20.0
     - -
     - 0
     - 7,071.2
     - Release 1.1
   * - signoff-6e5d8e4, pair
     - 6e5d8e4
     - GDS, sign-off, release bars
     - -110.6
     - -556.5
     - -216.6
     - 0
     - 0
     - 41.5
     - Release 1.1
   * - signoff-15e9504
     - 15e9504
     - GDS, sign-off
     - +17.3
     - 0
     - +7.1
     - 0
     - 0
     - 7,076.2
     - Memories on the strap grid
   * - signoff-15e9504, ECO
     - 15e9504
     - hold ECO, sign-off
     - +17.3
     - 0
     - +20.0
     - -
     - 0
     - 7,076.9
     - Memories on the strap grid
   * - signoff-ef4adba
     - ef4adba
     - GDS, sign-off, release bars
     - +17.3
     - 0
     - +7.1
     - 0
     - 0
     - 7,076.2
     - Release 1.2
   * - signoff-ef4adba, ECO
     - ef4adba
     - hold ECO, sign-off, release bars
     - +17.3
     - 0
     - +20.0
     - -
     - 0
     - 7,076.9
     - Release 1.2
   * - signoff-ef4adba, pair
     - ef4adba
     - GDS, sign-off, release bars
     - -95.2
     - -655.3
     - -209.2
     - 0
     - 0
     - 41.5
     - Release 1.2
   * - gates-icgx1
     - c0374ca [#]_
     - clock tree, stopped in hold repair
     - -
     - -
     - -
     - -
     - -
     - -
     - Memory clock gates
   * - signoff-c0374ca
     - c0374ca
     - GDS, sign-off
     - +28.9
     - 0
     - +12.2
     - 0
     - 0
     - 7,097.4
     - Memory clock gates
   * - signoff-c0374ca, ECO
     - c0374ca
     - hold ECO, sign-off
     - +28.9
     - 0
     - +20.0
     - -
     - 0
     - 7,098.0
     - Memory clock gates
   * - signoff-c0374ca, pair
     - c0374ca
     - GDS, sign-off
     - -134.1
     - -651.8
     - -212.0
     - 0
     - 0
     - 41.5
     - Memory clock gates
   * - signoff-48ec0ff
     - 48ec0ff
     - GDS, sign-off, release bars
     - +28.9
     - 0
     - +12.2
     - 0
     - 0
     - 7,097.4
     - Release 1.3
   * - signoff-48ec0ff, ECO
     - 48ec0ff
     - hold ECO, sign-off, release bars
     - +28.9
     - 0
     - +20.0
     - -
     - 0
     - 7,098.0
     - Release 1.3
   * - signoff-48ec0ff, pair
     - 48ec0ff
     - GDS, sign-off, release bars
     - -134.1
     - -651.8
     - -212.0
     - 0
     - 0
     - 41.5
     - Release 1.3
   * - signoff-409bec1, counter ECO
     - 409bec1
     - counter ECO, sign-off
     - +28.9
     - 0
     - +20.0
     - -
     - 0
     - 7,100.5
     - Counter clear ECO
   * - signoff-409bec1, pair
     - 409bec1
     - GDS, sign-off
     - -134.3
     - -654.1
     - -211.9
     - 0
     - 0
     - 41.5
     - Counter clear ECO
   * - signoff-b9b0ca4
     - b9b0ca4
     - GDS, sign-off, release bars
     - +28.9
     - 0
     - +12.2
     - 0
     - 0
     - 7,097.4
     - Release 1.4
   * - signoff-b9b0ca4, ECO
     - b9b0ca4
     - hold ECO, sign-off, release bars
     - +28.9
     - 0
     - +20.0
     - -
     - 0
     - 7,098.0
     - Release 1.4
   * - signoff-b9b0ca4, counter ECO
     - b9b0ca4
     - counter ECO, sign-off, release bars
     - +28.9
     - 0
     - +20.0
     - -
     - 0
     - 7,100.5
     - Release 1.4
   * - signoff-b9b0ca4, pair
     - b9b0ca4
     - GDS, sign-off, release bars
     - -134.3
     - -654.1
     - -211.9
     - 0
     - 0
     - 41.5
     - Release 1.4
   * - grade900-abc1111
     - c150b04
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 6,008.7
     - 900 MHz speed grade
   * - grade900-attempt1
     - c150b04
     - global route
     - -115.4
     - -
     - +20.0
     - 0
     - -
     - -
     - 900 MHz speed grade
   * - grade900-attempt2
     - 81956db
     - global route
     - +0.9
     - 0
     - +20.0
     - 0
     - -
     - -
     - 900 MHz speed grade
   * - signoff-41b59a5
     - acdf0d4
     - GDS, sign-off
     - +28.9
     - 0
     - +12.2
     - 0
     - 0
     - 7,097.4
     - AXI accept ECO
   * - signoff-41b59a5, ECO
     - acdf0d4
     - hold ECO, sign-off
     - +28.9
     - 0
     - +20.0
     - -
     - 0
     - 7,098.0
     - AXI accept ECO
   * - signoff-41b59a5, counter ECO
     - acdf0d4
     - counter ECO, sign-off
     - +28.9
     - 0
     - +20.0
     - -
     - 0
     - 7,100.5
     - AXI accept ECO
   * - signoff-41b59a5, AXI ECO
     - 41b59a5
     - AXI accept ECO, sign-off
     - +28.9
     - 0
     - +20.0
     - -
     - 0
     - 7,102.0
     - AXI accept ECO
   * - signoff-41b59a5, pair
     - 41b59a5
     - GDS, sign-off
     - -134.3
     - -654.7
     - -211.9
     - 0
     - 0
     - 41.5
     - AXI accept ECO
   * - grade900-axi
     - 089d498
     - global route
     - -2.2
     - -2.7
     - +20.0
     - 0
     - -
     - -
     - 900 MHz speed grade
   * - signoff-36d0779, grade
     - ae05375
     - GDS, sign-off
     - +4.0
     - 0
     - +10.1
     - 0
     - 0
     - 7,157.2
     - 900 MHz speed grade
   * - signoff-36d0779, grade ECO
     - 36d0779
     - hold ECO, sign-off
     - +4.0
     - 0
     - +21.0
     - -
     - 0
     - 7,157.8
     - 900 MHz speed grade

.. [#] Runs cts-designed-7 and -8 were made with the flow files that commit
   a20ec86 holds (run 7) or with one of its two changes left out (run 8).
.. [#] Run gates-icgx1 had the RTL of commit c0374ca with every memory
   clock gate left as the ICGx1 of synthesis; it was stopped during hold
   repair after the tree.

Hold in the route-r1 row is sign-off's at FF, and its DRC count is the
markers of the rules that sign-off judges.
The pair's cell area is that of its own 560 cells; its hold miss is at
its inputs (record "Sign-off of both levels from a clean checkout").

Run signoff-eco-7 is the hold ECO on the routed database of run
signoff-e80378a and the ECO's own sign-off configuration on its result;
its hold is at FF. Run signoff-86bd712 is ``make signoff`` with the hold
ECO in a clean clone; its macro rows are the routed macro and the ECO's
result, and its pair is built from the ECO's views. Run signoff-6e5d8e4
is ``make release`` in a clean clone, the release run of release 1.1; it
repeated run signoff-86bd712 figure for figure. Run signoff-15e9504 is
``make signoff`` with the memories on the strap grid, in a build folder
whose stages up to global route ran earlier on 4 threads, so it is not a
clean run. Run signoff-ef4adba is ``make release`` in a clean clone, the
release run of release 1.2; it repeated run signoff-15e9504 database for
database.
Run signoff-c0374ca is ``make signoff`` with the memory clocks gated, in a
build folder whose stages up to global route ran earlier in it at the same
commit's flow files, so it is not a clean run.
Run signoff-48ec0ff is ``make release`` in a clean clone, the release run
of release 1.3; it repeated run signoff-c0374ca database for database, except the
macro's global-route database.
Run signoff-409bec1 is the counter clear ECO in the working build of run
signoff-c0374ca, whose routed and hold ECO databases have release 1.3's
SHA-256: ``make counter-eco`` in a clean clone with the hold ECO's results
copied in, then ``make views pair-finish``, the counter ECO's whole
``signoff run`` (``make signoff-counter-run``), and ``make signoff-steps``
with the pair's whole run and every own check. It is not a clean run and
not a release.
Run signoff-b9b0ca4 is ``make release`` in a clean clone, the release run
of release 1.4; it repeated the databases of run signoff-409bec1 and of
release 1.3 except the macro's global-route database.
Run signoff-41b59a5 is the AXI accept ECO in a working build on a new
machine, begun empty: ``make counter-copy eco`` on 8 threads at commit
acdf0d4, then ``make counter-eco``, ``make axi-eco``, ``make views``
and ``make pair-finish``, the whole runs of the macro as routed, after
each ECO and of the pair, and every own check.
Its routed, hold ECO and counter ECO databases have SHA-256s that differ
from release 1.4's, while every figure of their sign-off equals release
1.4's; the AXI ECO's run was made again at commit 41b59a5 after the patch
changed (record "AXI accept ECO").
It is not a clean run and not a release.

The layout pictures come from run signoff-41b59a5 and are written by
``make pictures``: ``modinv-route.png`` is the flow's final routing image
of the macro, scaled with ImageMagick (``convert IMAGE -resize 60%
-colors 128``), and ``modinv_pair-layout.png`` draws the pair's GDS with
KLayout on the cells' active layer, M5 to M7, the pins and the outlines,
without the supply layers (``scripts/layout_picture.py``).
The pair's WNS and TNS in the signoff-4067796, signoff-a977423 and
signoff-e80378a rows
are at its scan outputs, and its hold at its inputs, all from budgets that count from its clock
ports (record "Pair port budgets against the registers' arrival").
DRC counts are the markers of the rules that sign-off judges, in its
default draw of windows. Another draw found 40 markers in the pair of
signoff-a977423 (record "Closure run", section "Other draws of the DRC
windows"); in run signoff-e80378a the draws ``--seed 2`` and ``--seed 3``
found none at either level (record "Memory supply stacks").
On the layout of runs signoff-15e9504 and signoff-ef4adba, the draws
``--seed 2`` to ``--seed 9`` of the macro after its ECO and ``--seed 2`` to
``--seed 6`` of the pair found none (record "Release 1.2"), and on the
layout of runs signoff-c0374ca and signoff-48ec0ff the draws ``--seed 2``
to ``--seed 11`` found none at either level (record "Release 1.3").

Closed items by release
-----------------------

The README gives the state of the current release. What was closed before
it, and in which run, is kept here.

Closed: the specification, interface and integration notes, the reference
model and its vectors, the RTL of both levels (frozen at LIMB_BITS = 32;
the one change since freeze made r's constant bit 0 and lane B's constant
digit bits wires, for the rtl check, which now pairs every register), the
testbenches of both levels with one shared package, the constraints of
both modes, the flow of both levels to GDS with scan, designed clock
trees, floorplan, pins and power grid, the hand-off views and folder, and
the project's own checks. Each own check is seen to fail on planted
faults.

Closed since release 1.0, in run signoff-a977423: the macro's DRC (the
48 M7.W.2 markers came from via stacks drawn across the whole strap;
commit fb23a7e draws four-column stacks) and its hold at FF (+12.5 ps,
from -5.1 ps), the pair's DRC (0 judged markers, from 139), the pair's
levels check, and flat pair timing at FF (ports +19.4 ps, inside an
instance +5.6 ps).

Closed in run signoff-e80378a: DRC outside the default draw of windows.
``signoff run --only drc --seed 2`` on the pair of run signoff-a977423
failed with 16 M4.S.2 and 24 M4.W.3 markers inside u_east, at the east
edge of the mirrored job memory, where a VDD strap ended over the ends of
the memory's supply bars and pdngen cut the via stacks short
(three-column stacks on 360 x 96 nm pads, 36 nm from the memory's pins).
The flow's final stage drops every memory stack with fewer than four
columns on the routed database (88 on this layout, 44 of them two-column
stacks at the result memory), and its check, ``make check-stacks-fault``,
holds the rest to four columns, finds stubs and counts the stacks of
every bar. The draws ``--seed 2`` and ``--seed 3`` then pass at both levels
(record "Memory supply stacks"). Release 1.2 replaces the drop with
memories placed on the strap grid (below).

Closed in runs signoff-eco-7 and signoff-86bd712: the hold ECO (``make eco``). It failed its
own layout check in six trials that added 59 to 126 delay cells and
routed 120 to 250 nets among held wires. It now first swaps each LVT
register that launches a path below the 20 ps margin for its RVT twin.
The twin has the same size, pins and obstructions (checked for each
swap), so no cell or wire moves. Delay cells then take the two port paths
that are left. On the routed macro of run signoff-e80378a, 110 swaps and 2
delay cells left 4 nets to route, with no violation around them. The
planted faults of ``make eco-fault`` (a hold miss, a short, a swap to
another footprint) were each caught. ``signoff run signoff/modinv_eco.toml``
passed on the result with the macro's limits, its [frozen] table against
the routed macro, and every other check of the macro, and the DRC draws
``--seed 2`` and ``--seed 3`` passed on it too. Hold is +20.0 ps at
FF, +30.1 ps at TT and +40.8 ps at SS, and setup is +17.9 ps unchanged
(record "Hold ECO trial", seventh trial).

Closed in release 1.2 (runs signoff-15e9504 and signoff-ef4adba): the
memory supply at its cause (design review rows C2, C3 and C5). The flow
moves each memory by at most 2.16 um to where both ends of every supply
bar lie between M9 straps and every VDD bar crosses two VDD straps, so
pdngen draws only four-column stacks and no metal is deleted after
routing. The stack check runs right after the power grid, which CI's flow
through placement reaches, and again on the final database, and it fails
a bar with fewer stacks than whole straps crossing it. The macro gets
SIGNOFF PASS as routed (setup +17.3 ps at SS, hold +7.1 ps at FF) and
after its hold ECO (114 swaps and 7 delay cells, hold +20.0 ps at FF),
with 484 stacks, a drop of 1.55% on VDD and 1.84% on VSS, and 0 judged
DRC markers in the default draw and the draws ``--seed 2`` to ``--seed 9``. The hold ECO needed
two changes of its rerouting to pass its own layout check on this layout
(record "Memories on the strap grid"). Run signoff-15e9504 was not a clean
run; the release run signoff-ef4adba, in a clean clone, repeated it
database for database (record "Release 1.2").

Closed after release 1.2: the floorplan check holds each memory's x to the
strap rule on the placed and the routed database (design review row D9);
it fails the four moved memories on release 1.1's placed database, and its
planted fault ``memory_x`` is caught. It passes on the placed and routed
databases of run signoff-ef4adba, and ``make test`` passed with it in a
clean clone of commit 08511f4.

Closed in release 1.3 (runs signoff-c0374ca and signoff-48ec0ff): power.
Each memory's read and write clocks are gated by the port's own enable,
through an ICGx8DC that the flow places beside the memory's clock pin and
hangs on the core tree after it is built; power in the sustained
workload at SS fell from 47.6 to 27.95 mW against a goal of 29.6 mW
(record "Memory clock gates"). The macro gets SIGNOFF PASS as routed
(setup +28.9 ps at SS, hold +12.2 ps at FF) and after its hold ECO (112
swaps and 6 delay cells, hold +20.0 ps at FF), also under the release
bars, with a drop of 0.90% on VDD and 1.06% on VSS, and 0 judged DRC
markers in the default draw and the draws ``--seed 2`` to ``--seed 11`` at
both levels. The release run signoff-48ec0ff, in a clean clone, repeated
run signoff-c0374ca database for database except the global-route
database (record "Release 1.3").

Closed in release 1.4 (runs signoff-409bec1 and signoff-b9b0ca4): the
counters JOBS_DONE and JOBS_FAILED are cleared by a write with wstrb 1111,
made as an ECO on release 1.3's hold ECO result that adds 22 cells and
moves none (record "Counter clear ECO"). The macro after that ECO gets
SIGNOFF PASS, also under the release bars, with setup +28.9 ps at SS,
hold +20.0 ps at FF, 27.95 mW, and 0 judged DRC markers in the default
draw and the draws ``--seed 2`` to ``--seed 11``. The release run
signoff-b9b0ca4, in a clean clone, repeated the databases of run
signoff-409bec1 except the global-route database (record "Release 1.4").
