Hold ECO trial
==============

The hold ECO (``flow/eco.tcl`` with ``eco_route.tcl``, ``eco_wires.tcl``;
``make eco``) was tried on a copy of the routed database of run
signoff-4e72a17 at 4 threads, with that run's 10 ps margin, and a second
time, with another way of routing, on that of run signoff-90135e1
(section "Second trial: routing with every net open").
It is not a step of ``make signoff``, and it fails its own check.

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
