Hold ECO trial
==============

The hold ECO (``flow/eco.tcl`` with ``eco_route.tcl``, ``eco_wires.tcl``;
``make eco``) was tried on a copy of the routed database of run
signoff-4e72a17 at 4 threads, with that run's 10 ps margin, and a second
time, with another way of routing, on that of run signoff-90135e1
(section "Second trial: routing with every net open").
Three more trials ran on the routed database of run signoff-e80378a at 8
threads with the flow's 20 ps margin (sections "Third trial" to "Fifth
trial"). It is not a step of ``make signoff``, and it fails its own check.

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
repairs hold to the margin, legalises only new cells, routes the touched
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

Where the five trials leave the stage
-------------------------------------

- The repair itself works: 59 to 126 delay cells bring FF hold to within
  0.2 ps of the margin at both margins tried, with setup unchanged.
- The held way takes about 1.5 hours for its route step at 8 threads, but
  leaves corner spacings and end-of-line violations against held wires,
  which rounds of rerouting do not clear.
- The plain way redoes the whole detailed route (about 20 minutes an
  iteration at 8 threads) and is stopped by DRT-1231 on a flop pin that
  the ECO does not touch; its second attempt starts from 1,250
  violations.
- Not tried: the plain way with that pin's net released before the first
  attempt, and the plain way run to the end, which would take a session
  of its own.
