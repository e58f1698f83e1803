Hold ECO trial
==============

The hold ECO (``flow/eco.tcl`` with ``eco_route.tcl``, ``eco_wires.tcl``;
``make eco``) was tried on a copy of the routed database of run
signoff-4e72a17 at 4 threads, with that run's 10 ps margin.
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
