Memory supply stacks
====================

Run signoff-a977423 signed the macro off, but a second draw of the pair's
DRC windows (``signoff run --only drc --seed 2``) failed with 16 M4.S.2
and 24 M4.W.3 markers inside u_east, at the east edge of the job memory.
They are the macro's own (record "Closure run").

Cause
-----

The memories take their supply from the M9 straps through stacks of four
columns onto their M4 supply bars, 96 nm tall.
Where a strap ends over the end of the bars, pdngen fits fewer columns
and a narrower pad into the overlap.
The job memory is mirrored, so its pins face east, and the VDD strap at
x 20.48 to 22.08 um overlapped its bars by 0.36 um at that end.
Its 44 stacks got three columns on 360 x 96 nm pads, which M4.W.3 bars
(a pad narrower than 481 nm may not be an even multiple of 24 nm tall),
and they ended 36 nm from the memory's pins, under M4.S.2's 40 nm.
A query of the routed database found 44 more stacks cut short, two
columns on 160 x 46 nm pads at the result memory's east end, which break
neither rule, since 46 nm is no multiple of 24 nm and that end has no
pins.
Every other memory stack has four columns on a 1.104 um pad.
While the cause was sought, KLayout ran the deck's two M4 rules alone on
the whole macro's GDS. They gave 88 M4.W.3 and 50 M4.S.2 markers, all at
the job memory's east end, and none on the GDS after the drop. That run
was a diagnosis, not a check of the project, and is not kept.

Fix
---

The final stage (``flow/memory_stacks.tcl``, sourced by the flow's final
report step before it writes 6_final) drops every memory stack with fewer
than four columns, with every shape of its net on M5 to M8 that overlaps
its pad.
It then stops unless every remaining stack has four columns, no supply
shape above a memory stands off a stack, and every supply bar keeps a
stack of its net.
A bar is 8.264 um long in the 128-word memories and 8.168 um in the
64-word ones, longer than the strap pitch and one strap width, so a whole
strap of each net crosses every bar wherever the memory stands.
The stage runs after detailed routing, so cells and signal wires stay as
the route left them.

Placing the memories so that no strap ends over a bar would remove the
cause without a drop, and would give the job and result memories two VDD
crossings again.
It was not done in this run because it moves placement and routing of
the whole macro, whose hold inside an instance of the pair keeps only
+5.6 ps at FF.

``make check-stacks-fault`` runs the check alone on the final database
and on three planted faults (a two-column stack beside the job memory's
pins, a VSS bar without stacks, a stack without its M4 via). It fails on
the routed database of run signoff-a977423 with 88 partial stacks.

Trial on the routed database of run signoff-a977423
---------------------------------------------------

A first version dropped only the shapes inside each M4 pad.
On a copy of that database (the flow's final report and GDS steps in a
variant of their own) it left the wider M5 to M8 pads and V8 vias of the
result memory's stacks standing, 308 shapes, which the stub check of the
second version found.
With that first version, sign-off's ir, grid and lvs passed, and drc with
``--seed 2`` passed on the macro.
The second version, which is the committed one, dropped 704 shapes and
vias::

  Memory stacks: dropped 88 stacks with fewer than 4 columns (704 shapes and vias)
  Memory stacks: u_job_queue.u_job_mem.u_macro, 44 VDD bars with 1 to 1 stacks, 44 VSS bars with 2 to 2 stacks
  Memory stacks: u_result_queue.u_result_mem.u_macro, 44 VDD bars with 1 to 1 stacks, 44 VSS bars with 2 to 2 stacks
  Memory stacks: PASS, 486 stacks of 4 columns on 6 memories, no stub, every bar fed

Static drop at the memories in sign-off's ir (estimates, since each
memory is an abstract with 2 mW added to its Liberty figure), before the
drop in run signoff-a977423 and after it in run signoff-e80378a, which
gave the same figures as the first version's trial:

.. list-table::
   :header-rows: 1

   * - Memory, net
     - signoff-a977423
     - signoff-e80378a
   * - job memory, VDD
     - 3.76 mV
     - 6.02 mV
   * - result memory, VDD
     - 3.85 mV
     - 5.79 mV
   * - operand memories d and e, VDD (worst of the macro)
     - 12.64 mV (2.01%)
     - 12.64 mV (2.01%)
   * - operand memories f and g, VSS (worst of the macro)
     - 11.10 mV (1.76%)
     - 11.10 mV (1.76%)

Whole run
---------

Run signoff-e80378a is ``make signoff`` in a clean clone of commit
e80378a.
Its floorplan, placement and tree databases are byte for byte those of
run signoff-a977423, and its detailed route gave the same violation
count and wire length at every iteration, ending at 0 violations (the
routed databases were not compared byte for byte).
The final stage's lines::

  Memory stacks: dropped 88 stacks with fewer than 4 columns (704 shapes and vias)
  Memory stacks: u_engine.u_mem_d.u_macro, 18 VDD bars with 1 to 1 stacks, 19 VSS bars with 2 to 2 stacks
  Memory stacks: u_engine.u_mem_f.u_macro, 18 VDD bars with 2 to 2 stacks, 19 VSS bars with 1 to 1 stacks
  Memory stacks: u_job_queue.u_job_mem.u_macro, 44 VDD bars with 1 to 1 stacks, 44 VSS bars with 2 to 2 stacks
  Memory stacks: u_result_queue.u_result_mem.u_macro, 44 VDD bars with 1 to 1 stacks, 44 VSS bars with 2 to 2 stacks
  Memory stacks: PASS, 486 stacks of 4 columns on 6 memories, no stub, every bar fed

The summary::

  pass signoff-modinv: SIGNOFF PASS modinv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  pass signoff-pair: SIGNOFF OPEN modinv_pair (not signed off): 25 passed; open: parasitics, slack; ...
  pass check-stacks-fault: fault stub: caught, Memory stacks: FAIL, 2 faults, first VSS M8 shape at (18.282, 110.188) ...
  pass pair-timing: PASS flat pair timing at FF
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

Every other own check passed as in run signoff-a977423.
The hand-off manifest::

  run          signoff-e80378a
  database     e0c0a8cfabb4a801400cd770fc4e807155c7bce642a0b9b6a863200be6e03cd1  6_final.odb
    66671940  3e8c1863d655ac055920c5a3677eac2c5fcb3a36d021b2585d5a09c8b2097395  modinv.gds

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-a977423
     - signoff-e80378a
   * - Macro verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - Pair verdict
     - SIGNOFF OPEN (parasitics, slack)
     - SIGNOFF OPEN (parasitics, slack)
   * - DRC, default draw, macro and pair
     - 0 and 0 judged markers
     - 0 and 0
   * - DRC, ``--seed 2``, pair
     - 16 M4.S.2 and 24 M4.W.3
     - 0
   * - DRC, ``--seed 2`` and ``--seed 3``, macro
     - 0 and 0
     - 0 and 0
   * - DRC, ``--seed 3``, pair
     - not run
     - 0
   * - Memory stacks with fewer than four columns
     - 88
     - 0
   * - Static drop, VDD and VSS
     - 2.01% and 1.76%
     - 2.01% and 1.76%
   * - Setup at SS, hold at SS and FF
     - +17.9, +25.1 and +12.5 ps
     - +17.9, +25.1 and +12.5 ps
   * - Flat pair timing, FF: ports, links, inside an instance (hold)
     - +19.4, +69.6 and +5.6 ps
     - +19.4, +69.6 and +5.6 ps

Other draws of the DRC windows on this run's databases (``signoff run
CONFIG --only drc --seed N``, each with its own ``--out``)::

  modinv --seed 2:       PASS  drc  3 of 3 items passed, 776 s   (36 of 180 windows)
  modinv --seed 3:       PASS  drc  3 of 3 items passed, 705 s   (36 of 180 windows)
  modinv_pair --seed 2:  PASS  drc  3 of 3 items passed, 1514 s  (80 of 400 windows)
  modinv_pair --seed 3:  PASS  drc  3 of 3 items passed, 1284 s  (80 of 400 windows)

The pair's two ``tool:`` rows were tried again in this run under signoff
1.6d and still fail as before: hold at its inputs -219.4 ps at SS, scan
output setup -110.5 ps at SS, and no parasitics on the abutted ring
links. A later retry on the same databases, still under signoff 1.6d
(``signoff run signoff/modinv_pair.toml --only slack,parasitics``, its
own ``--out``), gave the same::

  figures: period_ns=1.25 setup_slack_ns=-0.11049 hold_slack_ns=-0.21941
  SIGNOFF PARTIAL modinv_pair (not signed off): 0 passed; open: parasitics, slack

Not run or not checked: electromigration (ASAP7's technology LEF gives no
current limits), and DRC beyond the three draws of windows at each level.
The layout pictures in runs/ come from this run.
