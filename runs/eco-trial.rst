Hold ECO trial
==============

The hold ECO (``flow/eco.tcl`` with ``eco_route.tcl``, ``eco_wires.tcl``;
``make eco``) was tried on a copy of the routed database of run
signoff-4e72a17 at 4 threads, with that run's 10 ps margin, and a second
time, with another way of routing, on that of run signoff-90135e1
(section "Second trial: routing with every net open").
Five more trials ran on the routed database of run signoff-e80378a at 6
or 8 threads with the flow's 20 ps margin (sections "Third trial" to
"Seventh trial"). None of the first six passed the stage's own check
(two were stopped unfinished, and one did not reach its check step). The seventh,
which swaps launch registers for their RVT twins before it adds delay
cells, passed it, and sign-off's layout and timing checks were run on its
result (section "Seventh trial"). The signed-off macro of run
signoff-e80378a does not carry the ECO. ``make signoff`` makes it since
commit 86bd712, and run signoff-86bd712 did so in a clean clone (section
"The full run").

Where the margin goes
---------------------

Worst hold in ps on that database:

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - FF hold
     - SS hold
   * - 4_cts, placement estimate, after the tree's repair to 10
     - 7.09
     - 23.13
   * - 5_1_grt, global-route estimate, after repair
     - 9.95
     - 25.56
   * - 6_final, OpenRCX, one corner a session, the project's SDC (sign-off's way)
     - 3.56
     - 11.43

From the global-route estimate to extracted parasitics, the hold slack of
each endpoint moves by -0.4 ps on average, with a spread of -15.8 to
+12.1 ps, and the 262 endpoints that repair left within 2 ps of the
margin at FF take the tail.
The worst, scan_in[4] into the SI pin of a flop beside u_mem_f, lost
12 ps: its port buffer drives a long wire that the estimate overstated.

What the ECO does
-----------------

It reads 6_final with OpenRCX parasitics for each corner (extraction in a
session of its own, because extract_parasitics rewrites every wire),
sources the SDC again so that the port budgets follow the routed tree,
repairs hold to the margin (since the seventh trial, first by swapping
launch registers for RVT twins of the same footprint, then with delay
cells), legalises only new cells, routes the touched
nets with every other net held as special wiring, checks the layout
around each rerouted net, and on a pass writes 6_1_fill of a variant
``eco`` for the flow's report and GDS steps.

Result
------

::

  ECO: before, slow hold 12.84 setup 41.50, fast hold 4.06 setup 377.12 ps
  ECO:   59 HB4xp67_ASAP7_75t_R
  ECO: round 1, 117 nets routed, 0 router violations
  ECO: round 1, 4 violations around the routed nets

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the ECO
   * - Hold, func, FF and SS (sign-off's way)
     - +3.56 and +11.43 ps
     - +10.01 and +23.44 ps
   * - Setup at SS
     - +41.50 ps
     - +42.11 ps
   * - Cells added
     - -
     - 62 HB4xp67
   * - Router violations
     - -
     - 0
   * - Corner-spacing violations at rerouted nets
     - -
     - 5 after three rounds (4, 7, 5)

Hold reached the margin at both corners, but the router does not check
corner spacing against the held wires, and three rounds of rerouting did
not clear it: two of the spots lie where both nets have a pin.
The check therefore failed and wrote no 6_1_fill.
Its planted faults (52 ps more hold uncertainty; a rerouted net shorted
to VSS) were each caught.
Not run: the 20 ps margin of the current flow, a whole ``make eco``, and
sign-off on any ECO result.

Second trial: routing with every net open
-----------------------------------------

The route step gained a second way, ``ECO_ROUTE_MODE = plain`` (the held
way above is ``held``): ``eco_route_plain.tcl`` runs ``detailed_route``
on the repaired database with every net open to the router, so that the
router may move other nets to clear a rule and its own count covers the
whole layout. When the router stops with DRT-1231 (a pin without an
access point), the nets named in the messages lose their wires too and
the route runs again, up to three attempts.

It was tried on a copy of the routed database of run signoff-90135e1
(the database of run signoff-a977423), at 4 threads beside that run, with
the flow's 20 ps margin.
The repair step::

  ECO: before, slow hold 25.27 setup 17.87, fast hold 12.55 setup 388.59 ps
  ECO: hold margin 20 ps
  ECO: 126 cells added, 0 resized, 0 moved, 237 nets to route again
  ECO:   126 HB4xp67_ASAP7_75t_R
  ECO: repaired in 11.6 minutes

The route step, first attempt (build log ``6_eco_route_plain.log``)::

  [INFO DRT-0267] pin access: elapsed time = 00:07:45
  [INFO DRT-0199]   Number of violations = 761.      (0th iteration, 38:38)
  [INFO DRT-0199]   Number of violations = 489.      (1st iteration, 40:26)
  [ERROR DRT-1231] Pin u_engine.u_mau.u_lane_a.middle_rows\[483\]$_DFF_P_/SI does not have access point
  ECO: DRT-1231 in 1 messages, 1 nets lose their wires

The router took the repaired database as a whole new route: its 0th
iteration went over every tile, as in the flow's own detailed route, and
each iteration took about 40 minutes at 4 threads. It stopped in the
2nd iteration on a pin that the ECO did not touch, as the router can on a
routed block.
The second attempt, with that net's wire destroyed too, started the
route again from its pin access::

  [INFO DRT-0199]   Number of violations = 1250.      (0th iteration, 37:48)
  [INFO DRT-0195] Start 1st optimization iteration.

It was stopped in its 1st iteration, 2 hours 44 minutes after the route
step began, because at about 40 minutes an iteration it could not end
within the session. No routed ECO database came of it, the check step
did not run, and nothing of it was judged by sign-off.

The plain way is kept as an option (``ECO_ROUTE_MODE = plain``) and the
held way stays the default. What was learnt: on this block the router
does not route a handful of nets incrementally when every wire is open
to it, so the plain way costs a whole detailed route (at 4 threads, about
90 minutes before DRT-1231 stopped it), and a net far from the ECO
can stop it. Not tried: 8 threads, and the held way on this database.
The macro of run signoff-a977423 passes hold without the ECO (+12.5 ps
at FF).

Third trial: the held way at 8 threads
--------------------------------------

The held way, unchanged, on a copy of the routed database of run
signoff-e80378a, at 8 threads, with the flow's 20 ps margin. Lines of
the run::

  ECO: before, slow hold 25.27 setup 17.87, fast hold 12.55 setup 388.59 ps
  ECO: 126 cells added, 0 resized, 0 moved, 237 nets to route again
  ECO: repaired in 6.0 minutes
  ECO: round 1, 237 nets routed, 1 router violations
  ECO: round 1, 12 violations around the routed nets
  ECO: round 2, 9 nets routed, 0 router violations
  ECO: round 2, 2 violations around the routed nets
  ECO: round 3, 1 nets routed, 0 router violations
  ECO: round 3, 2 violations around the routed nets
  ECO: layout checked in 70 boxes, 6 violations at the rerouted nets or new cells, 206 elsewhere
  ECO: after, slow hold 38.45 setup 17.72, fast hold 19.82 setup 387.77 ps
  ECO: FAIL, 1 router violations; 6 violations around the rerouted nets

Hold reached +19.8 ps at FF and +38.5 ps at SS, and setup kept +17.7 ps.
The six violations left (all corner spacing, on M2 and M3):

- three where the rounds found no net to route again, because both nets
  have a pin at the spot: two where a new delay cell abutted a cell whose
  pin stood 36 nm from its own (hold10975 beside a clock buffer,
  hold10968 beside a port buffer), and one at two pins of one cell, whose
  input B2 the ECO had given a new net;
- three that rerouting a neighbour in rounds 2 and 3 made anew, since the
  router does not see a corner spacing to a held wire.

The router's one violation was a short on M2 at hold10968's input, which
the rounds' own check also found. The route step summed the router's
counts over the rounds, so a violation that a later round clears still
failed the check.

Fourth trial: padding, pinned spots and the last round's count
--------------------------------------------------------------

Four changes from what the third trial showed:

- a new cell keeps one site clear on each side when it is legalised
  (``set_placement_padding -instances``), so that no new pin stands 36 nm
  from a neighbour's across the cell edge;
- where every net of a violation has a pin at the spot, each of them but
  a clock net is routed again in the next round, so that the router weighs
  them against each other;
- the record keeps the router's count of the last round, since each
  round's check covers the nets it routed and the check step covers every
  rerouted net;
- the check around the routed nets runs in four sessions side by side.

The repair placed the same 126 cells (total displacement 67.7 um, at
most 2.1 um). Lines of the run::

  ECO: round 1, 237 nets routed, 1 router violations
  ECO: round 1, 13 violations around the routed nets
  ECO: routing net6098, net10970 again, each with a pin at (60904 52506) on M2
  ECO: routing net6088 again clear of (88843 115398) on M2
  ECO: round 2, 15 nets routed, 0 router violations
  ECO: round 2, 13 violations around the routed nets
  ECO: round 3, 15 nets routed, 1 router violations
  ECO: round 3, 23 violations around the routed nets
  ECO: layout checked in 80 boxes, 22 violations at the rerouted nets or new cells, 272 elsewhere
  ECO: after, slow hold 38.32 setup 17.78, fast hold 19.83 setup 387.75 ps
  ECO: FAIL, 1 router violations; 22 violations around the rerouted nets

The padding cleared the two spots at abutted cells, but the rounds
diverged: net6098, a held net of six pins that the rule for pinned spots
sent to the router, met six new neighbours in round 2, and round 3 made
23 violations where round 2 had left 13. The short at hold10968 came
back: a held net's M2 wire (net6088) crosses the new cell's input, which
the padding does not change. The 22 violations in the check: 13 corner
spacings on M2 and M3, 6 end-of-line keep-outs on M2 and M5, one
end-of-line spacing and one metal spacing on M5, one short on M2.

What was learnt: on this block, any held net that is routed again meets
new neighbours whose corner spacing the router does not weigh, so
clearing spots one round at a time does not converge, and it gets worse
the longer the net. The padding and the count of the last round stay in
the stage. The rule for pinned spots was taken out again after this
trial, since it sent net6098 to the router; without it such a spot stays
unrouted, as in the third trial.

The check around the routed nets took 12 minutes for a round of about 65
boxes in four sessions, where the third trial's first round took 36
minutes in one session. Its check step took 17 minutes for 80 boxes
beside the fifth trial's route, where the third trial's, in the session
of 8 threads, had taken less than 14 for 70. The checker's setup is
faster with threads (three boxes: 266 s in a session of one thread, 80 s
in one of four, a measurement outside the trials), so the sessions now
share the stage's threads. That version's check step, run again on the
fourth trial's routed database alone at 8 threads (two threads in each
of four sessions), found the same 22 violations and the same slacks in
10.8 minutes, the boxes in 8.6 of them::

  ECO: layout checked in 80 boxes, 22 violations at the rerouted nets or new cells, 272 elsewhere
  ECO: after, slow hold 38.32 setup 17.78, fast hold 19.83 setup 387.75 ps
  ECO: took 10.8 minutes
  ECO: FAIL, 1 router violations; 22 violations around the rerouted nets

Fifth trial: the plain way at 8 threads
---------------------------------------

The plain way (``ECO_ROUTE_MODE=plain``) on a copy of the routed database
of run signoff-e80378a, at 8 threads, with the code of the fourth trial
(new cells padded) and the 20 ps margin. The repair was the same as in
the fourth trial (126 HB4xp67, 8.4 minutes). The route step, from the
build log ``6_eco_route_plain.log``::

  [INFO DRT-0267] pin access: elapsed time = 00:05:17
  [INFO DRT-0199]   Number of violations = 759.      (0th iteration, 21:31)
  [INFO DRT-0199]   Number of violations = 491.      (1st iteration, 20:44)
  [ERROR DRT-1231] Pin u_engine.u_mau.u_lane_a.middle_rows\[483\]$_DFF_P_/SI does not have access point
  ECO: DRT-1231 in 1 messages, 1 nets lose their wires
  [INFO DRT-0199]   Number of violations = 1250.     (0th iteration, 20:05)

It went as the second trial did at 4 threads, at about twice the speed:
nearly the same counts (759 and 491, against 761 and 489; then 1,250
in both), and DRT-1231 on the same flop pin in the 2nd iteration, whose
net (net9709) the ECO does not touch, so the padding of the new cells
does not bear on it. The run was stopped
9 minutes into the 1st iteration of its second attempt, 1 hour 38
minutes after the route step began, because at about 20 minutes an
iteration from 1,250 violations it could not end within the session.
No routed ECO database came of it, and the check step did not run.

Sixth trial: the held way with padded cells
-------------------------------------------

The held way with the code as it stood after the fourth trial (new cells
padded, no rule for pinned spots), on a copy of the routed database of
run signoff-e80378a, at 8 threads, from a snapshot of commit e8c465a.
Lines of the run (repair and route steps)::

  ECO: 126 cells added, 0 resized, 0 moved, 237 nets to route again
  ECO: round 1, 237 nets routed, 1 router violations
  ECO: round 1, 13 violations around the routed nets
  ECO: round 2, 11 nets routed, 0 router violations
  ECO: round 2, 7 violations around the routed nets
  ECO: round 3, 3 nets routed, 0 router violations
  ECO: round 3, 7 violations around the routed nets
  ECO: 249 nets routed, 12 of them neighbours, in 42.2 minutes

The rounds did not converge (13, 7, 7), so the check step was not run:
it could only fail. The delay cells alone leave some 250 nets to route
among held wires, and each round makes new spacing violations near the
nets that it routes again.

Seventh trial: register swaps first
-----------------------------------

A probe on the same database (``runs/probes/launch_swaps.tcl``, in a
session of its own) listed the cells on the 115 short paths below 20 ps
at FF. Most start at scan flops of the LVT library (SDFHx1_ASAP7_75t_L).
Their RVT twins have the same LEF as the LVT cells, size, pins and
obstructions, except for the implant layers (LVTN and LVTP against RVTN
and RVTP). They also have a slower clock-to-output. A swap therefore
moves no cell and no wire. The probe swapped 217 such flops, the launch
and capture flops of those paths. FF hold went from +12.55 to +17.68 ps
and the count of endpoints below 20 ps from 115 to 2, with SS setup
unchanged at +17.87 ps.

The repair step now does this first. For each path below the margin at
either corner, it swaps the registers that launch the path (not the
endpoint's own register) for their RVT twins. A twin is taken only where
its footprint, every pin and obstruction shape on every layer but the
implants, equals the LVT cell's (``footprint`` in ``eco_wires.tcl``).
After each pass, a swap on a corner's worst setup path is taken back if
that corner's worst setup has fallen below its value before the ECO.
Delay cells then take what is left. The record lists each swap. The
check step verifies each swapped cell: its master is the twin, and the
twin has the footprint of the master it replaced. ``ECO_SWAP=0`` leaves
the swaps out.

Run on a copy of the routed database of run signoff-e80378a, at 6
threads, from a snapshot of the working tree that became commit e4fc14e
(only a comment in ``flow/eco.tcl`` and the make target ``signoff-eco``
differ). Lines of the run::

  ECO: before, slow hold 25.27 setup 17.87, fast hold 12.55 setup 388.59 ps
  ECO: swap pass 1, 108 registers swapped, slow hold 25.27 setup 17.87, fast hold 13.84 setup 388.57 ps
  ECO: swap pass 2, 2 registers swapped, slow hold 25.27 setup 17.87, fast hold 13.84 setup 388.57 ps
  ECO: 110 registers swapped for their twins of higher threshold voltage
  [INFO RSZ-0046] Found 2 endpoints with hold violations.
  ECO: 2 cells added, 0 resized, 0 moved, 4 nets to route again
  ECO:   2 HB4xp67_ASAP7_75t_R
  ECO: round 1, 4 nets routed, 0 router violations
  ECO: round 1, 0 violations around the routed nets
  ECO: 4 nets routed, 0 of them neighbours, in 1.9 minutes
  ECO: 0 router violations, 4 rerouted nets, 2 new cells, 110 swapped registers
  ECO: 110 swaps checked, 0 with a fault
  ECO: layout checked in 2 boxes, 0 violations at the rerouted nets or new cells, 0 elsewhere
  ECO: after, slow hold 40.92 setup 17.87, fast hold 20.00 setup 388.57 ps
  ECO: PASS

The two endpoints that the swaps could not reach are port paths with no
launch register: scan_in[7] into a lane A flop, and job_out_credit into
u_job_stop's credit register. Each took one HB4xp67.

.. list-table::
   :header-rows: 1

   * - Figure (the stage's own timing, OpenRCX)
     - Before
     - After the seventh trial
   * - Hold at FF
     - +12.55 ps
     - +20.00 ps
   * - Hold at SS
     - +25.27 ps
     - +40.92 ps
   * - Setup at SS
     - +17.87 ps
     - +17.87 ps
   * - Cells swapped, SDFHx1 LVT to RVT
     - -
     - 110
   * - Cells added
     - -
     - 2 HB4xp67
   * - Nets routed again, router violations, violations around them
     - -
     - 4, 0, 0
   * - Route step
     - -
     - 1.9 minutes (the held way, sixth trial: 42.2)

The planted faults of ``make eco-fault`` (now three, with a swap recorded
from a master of another footprint) were run on this result, and each was
caught::

  fault hold: caught, ECO: FAIL, slow hold slack -11.08 ps; fast hold slack -32.00 ps
  fault short: caught, 7 violations against 0 in the clean check
  fault swap: caught, ECO: swap fault, u_engine.u_sequencer.result_start$_SDFF_PP0_: SDFHx1_ASAP7_75t_R has not the footprint of A2O1A1Ixp33_ASAP7_75t_L

Sign-off of the result
~~~~~~~~~~~~~~~~~~~~~~

The flow's report and GDS steps then finished the ECO variant, and the
ECO's own sign-off configuration (``signoff/modinv_eco.toml``, ``make
signoff-eco``) judged it. That configuration has the macro's settings and
limits and reads the eco variant's files. It also has a [frozen] table
that holds ports, logic, clock tree, placement, pins and outline to the
routed macro of run signoff-e80378a. The run (signoff-eco-7) went from the
snapshot's folder at ``-j 8``. There was no lock beside that folder, so
the lock item was not compared (N/A). The limits file is the project's
own, unchanged. A first run without ``--record`` failed only its record
item, because ``runs/signoff.csv`` had no row for ``modinv_eco``. The run
with ``--record`` wrote the rows that are now committed::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  slack        36 of 36 items passed, 199 s
  PASS  frozen       7 of 7 items passed, 268 s
  PASS  lvs          7 of 7 items passed, 363 s
  PASS  routing      6 of 6 items passed, 720 s
  PASS  drc          3 of 3 items passed, 964 s
  figures: ... cell_area_um2=7071.2 ... power_mw=47.519 period_ns=1.25 setup_slack_ns=0.017867 hold_slack_ns=0.02 ...
  SIGNOFF PASS modinv_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock item alone, run in the
repository (``signoff run signoff/modinv_eco.toml --only lock``), passed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - signoff-e80378a (no ECO)
     - signoff-eco-7
   * - Hold at FF
     - +12.5 ps (result_start into a batch-unit SI)
     - +20.0 ps (a lane B flop into another's SI)
   * - Hold at TT
     - +17.8 ps
     - +30.1 ps
   * - Hold at SS
     - +25.1 ps (scan_in[7])
     - +40.8 ps (scan_in[6])
   * - Setup at SS
     - +17.9 ps
     - +17.9 ps
   * - Frozen: cells added, resized, moved, nets rerouted
     - -
     - 2, 110, 0, 4
   * - Router violations, judged DRC markers (36 of 180 windows)
     - 0, 0
     - 0, 0
   * - Power in the workload, IR drop
     - 47.53 mW, 2.01%
     - 47.52 mW, 2.01%

Two more draws of DRC windows passed on the same result
(``signoff run signoff/modinv_eco.toml --only drc --seed N``, each with
its own ``--out``)::

  --seed 2:  PASS  drc  3 of 3 items passed, 858 s   (36 of 180 windows)
  --seed 3:  PASS  drc  3 of 3 items passed, 918 s   (36 of 180 windows)

Flat timing of the pair (``scripts/pair_flat_timing.tcl``) was run with
the ECO's netlist and SPEF in place of the macro's views. The pair's own
netlist and SPEF came from run signoff-e80378a, whose macro has the same
pins. At FF with 40 ps offsets:

.. list-table::
   :header-rows: 1

   * - Worst hold at FF
     - signoff-e80378a
     - With the ECO's macro
   * - Between registers inside an instance
     - +5.6 ps
     - +14.2 ps
   * - Links between the instances
     - +69.6 ps
     - +83.1 ps
   * - The pair's ports, from the registers' mean arrival
     - +19.4 ps
     - +26.6 ps

At SS the same three are +44.6, +219.9 and +58.5 ps, and setup is
unchanged. The same command with the macro's views gave the run's own
figures (+5.6, +69.6 and +19.4 ps).

Not run on the ECO's result: ``make signoff``, the views and a pair flow built from them, and the project's own checks other than the ECO's and flat
pair timing (scan shift, reset simulation, Liberty accuracy, clock and
pin checks).

The full run
~~~~~~~~~~~~

Run signoff-86bd712 is ``make signoff`` in a clean clone of commit
86bd712, at 8 threads. It routed the macro as run signoff-e80378a did
(the same violation counts in every router iteration) and made the ECO
with the same figures::

  ECO: swap pass 1, 108 registers swapped, slow hold 25.27 setup 17.87, fast hold 13.84 setup 388.57 ps
  ECO: 2 cells added, 0 resized, 0 moved, 4 nets to route again
  ECO: 4 nets routed, 0 of them neighbours, in 1.4 minutes
  ECO: layout checked in 2 boxes, 0 violations at the rerouted nets or new cells, 0 elsewhere
  ECO: after, slow hold 40.92 setup 17.87, fast hold 20.00 setup 388.57 ps
  ECO: PASS
  pass signoff-modinv: SIGNOFF PASS modinv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  pass signoff-eco-run: SIGNOFF PASS modinv_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  pass signoff-pair: SIGNOFF OPEN modinv_pair (not signed off): 25 passed; open: parasitics, slack; ...
  pass eco-fault: fault swap: caught, ECO: swap fault, u_engine.u_sequencer.result_start$_SDFF_PP0_: ...
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

Every own check and its planted faults passed (``build/signoff/summary.txt``
lists 19 steps, each ``pass``). The pair's two open checks are its
``tool:`` rows (hold -216.6 ps and scan output setup -110.6 ps at SS,
counted from its clock ports).

The sign-off figures of ``modinv_eco`` equal those of run signoff-eco-7
above. The views and the pair came from the ECO's result. Flat timing of
the pair gave the figures of the table above: +14.2 ps inside an
instance, +83.1 ps on the links and +26.6 ps at the ports at FF.

The router's checker outside the ECO's nets
-------------------------------------------

The check counts only markers that name a rerouted net or a new cell,
and every trial also printed a few hundred markers elsewhere (206 in the
third, 272 in the fourth). A probe (``runs/probes/checker_markers.sh``)
ran the same checker, ``drt::check_drc`` in boxes, over the whole
signed-off macro of run signoff-e80378a (6_final, 48 boxes of 19.6 x
18.4 um in four sessions). It sorted the markers with
``runs/probes/classify_markers.tcl``, which reads each net's wires,
patches and via pads from the database::

  PROBE: 403 markers
  PROBE: 201 Lef58EolKeepOut | M2 | one net, box covered by its own metal
  PROBE: 51 Metal Spacing | M2 | one net, box covered by its own metal
  PROBE: 47 Lef58EolKeepOut | M3 | one net, box covered by its own metal
  PROBE: 27 Lef58EolKeepOut | M4 | one net, box covered by its own metal
  PROBE: 15 Metal Spacing | M3 | one net, box covered by its own metal
  PROBE: 11 Corner Spacing | M3 | two nets
  PROBE: 10 Lef58SpacingEndOfLine | M2 | one net, box covered by its own metal
  PROBE: 9 Min Width | M3 | one net, box covered by its own metal
  PROBE: 8 Lef58EolKeepOut | M3 | two nets
  PROBE: 7 Lef58SpacingEndOfLine | M4 | one net, box covered by its own metal
  PROBE: 6 Corner Spacing | M2 | two nets
  PROBE: 4 Metal Spacing | M4 | one net, box covered by its own metal
  PROBE: 4 Lef58SpacingEndOfLine | M3 | one net, box covered by its own metal
  PROBE: 2 Corner Spacing | M4 | two nets
  PROBE: 1 Lef58EolKeepOut | M2 | one net, box not covered

Sign-off's routing check passed on the same database with 0 markers. It
runs the same checker and leaves out the false markers that a bare
``drt::check_drc`` reports at the edges of its tiles (``signoff help
layout``). A further probe (``runs/probes/tile_edges.py``) found that all
19 two-net corner spacings of the macro touch a multiple of 3.99 um (7
gcells) in x or y. Of the 376 one-net markers, 375 lie where the net's
own metal covers the marker's box in the database, for example a metal
spacing between two via pads of net5662 that its own M2 wire joins.
These are not gaps in the layout. The 8 two-net end-of-line keep-outs
on M3 touch no tile edge. Sign-off's routing check did not report them
either, and the probes did not find why. So most of the "elsewhere"
counts of the trials are false markers, and so are 5 of the fourth
trial's 22 markers at
rerouted nets (one-net markers on M5 whose box the net's own metal
covers). The other 17 of the fourth trial, and all 6 of the third
trial's, name two nets and touch no tile edge. An example from the third
trial: new net net10970 ends on M2 3 nm short, in x, of a via pad of the
held net net6098 on the next track, 18 nm away in y. That is a corner
spacing of 18.2 nm, under the technology LEF's 20 nm.

The stage's check still counts every marker at its own nets and makes no
allowance for false ones. The seventh trial had none.

Where the trials leave the stage
--------------------------------

- Delay cells alone (trials 1 to 6) reach the margin in timing, within
  0.2 ps, but 59 to 126 new cells leave about 120 to 250 nets to route.
  The held way leaves spacing violations against held wires that rounds
  of rerouting do not clear. The plain way redoes the whole detailed
  route and was stopped twice by DRT-1231 on an untouched flop pin.
- Swapping the launch registers of the short paths for RVT twins of the
  same footprint (trial 7) moves no wire. Only two port paths are left
  for delay cells, so 4 nets are routed in 1.9 minutes. The stage then
  passes its own check: FF hold +20.00 ps, SS hold +40.92 ps, setup
  +17.87 ps unchanged.
- ``make signoff`` makes the ECO since commit 86bd712. Run
  signoff-86bd712 signed off its result in a clean clone, and the views,
  the pair and the hand-off folder came from it.
- Not tried: the plain way with the DRT-1231 pin's net released before
  the first attempt, and the plain way run to the end.
