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

.. [#] Runs cts-designed-7 and -8 were made with the flow files that commit
   a20ec86 holds (run 7) or with one of its two changes left out (run 8).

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

The layout pictures come from run signoff-ef4adba and are written by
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
``--seed 6`` of the pair found none (record "Release 1.2").
