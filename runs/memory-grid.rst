Memories on the strap grid
==========================

Cause
-----

The memories take their supply from the M9 straps through four-column via
stacks onto their M4 supply bars.
Where a strap ended over the end of a bar, pdngen fitted a stack of fewer
columns into the overlap, and the flow's final stage deleted those stacks
on the routed database (88 stacks and 704 shapes in runs signoff-e80378a
and signoff-86bd712, record "Memory supply stacks").
The router had worked against metal that was not shipped, each VDD bar of
the job and result memories was left with one stack, and the check of the
result ran only in ``make signoff`` (design review rows C2, C3 and C5).

In run signoff-86bd712 the job memory stood at x = 12.528 um, so its bars
ran from 12.576 to 20.84 um and the VDD strap at 20.48 to 22.08 um covered
their east ends by 0.36 um.
The result memory's bars ended under the VDD strap at 104.48 to 106.08 um
in the same way.

Fix
---

The memory placement (``flow/macros.tcl``) builds the power grid once
around the planned memories, reads where pdngen draws the M9 straps, and
rips the grid up again.
It reads each memory's VDD and VSS bars from the master's pins and moves
the memory to the nearest x on the 0.432 um grid at which both ends of
every bar lie between straps, at least M4's spacing (0.024 um) from a
strap's edge, and each VDD bar crosses two VDD straps.
It stops with a message when no such x lies within 3 um of the planned
column.
A bar between two gaps crosses exactly three straps, so VSS keeps one.
The placement log::

  Memory placement: 42 M9 straps from 0.88 um
  Memory placement: u_engine.u_mem_f.u_macro at x 25.488 um, +0.000 um from its planned column 25.488 um
  Memory placement: u_engine.u_mem_g.u_macro at x 25.488 um, +0.000 um from its planned column 25.488 um
  Memory placement: u_engine.u_mem_d.u_macro at x 81.648 um, -2.160 um from its planned column 83.808 um
  Memory placement: u_engine.u_mem_e.u_macro at x 81.648 um, -2.160 um from its planned column 83.808 um
  Memory placement: u_job_queue.u_job_mem.u_macro at x 13.824 um, +1.296 um from its planned column 12.528 um
  Memory placement: u_result_queue.u_result_mem.u_macro at x 98.064 um, +1.728 um from its planned column 96.336 um

``flow/memory_stacks.tcl`` no longer removes metal.
It runs after pdngen (POST_PDN_TCL), so CI's flow through placement runs
it too, and again before 6_final is written, and it stops the flow on a
stack with fewer than four columns, a supply shape over a memory that
stands off a stack, or a bar without a stack of its net.
On the power grid of run signoff-86bd712 it fails::

  Memory stacks: u_job_queue.u_job_mem.u_macro, 44 VDD bars with 2 to 2 stacks, 44 VSS bars with 2 to 2 stacks, 44 stacks under 4 columns
  Memory stacks: FAIL, 88 stacks under 4 columns, 0 stubs, 0 bars without a stack

On the new power grid it passes::

  Memory stacks: u_engine.u_mem_d.u_macro, 18 VDD bars with 2 to 2 stacks, 19 VSS bars with 1 to 1 stacks
  Memory stacks: u_job_queue.u_job_mem.u_macro, 44 VDD bars with 2 to 2 stacks, 44 VSS bars with 1 to 1 stacks
  Memory stacks: u_result_queue.u_result_mem.u_macro, 44 VDD bars with 2 to 2 stacks, 44 VSS bars with 1 to 1 stacks
  Memory stacks: PASS, 484 stacks of 4 columns on 6 memories, no stub, every bar fed

``make check-stacks-fault`` plants a two-column stack, a bar without
stacks and a stack without its M4 via, as before, and also a copy with no
memories, one whose masters have no supply bars, and a missing database.
Each was caught on the routed database of run signoff-86bd712 and on the
new power grid.

Worst setup path
----------------

The worst setup path at SS in run signoff-86bd712 (+17.9 ps), matrix_v[4]
to matrix_r_high[32] in the batch unit, launched through u_icg and was
captured through u_icg_part3, two of the four copies of the batch unit's
clock gate.
The tree builder clusters gate clock pins by location alone.
It put u_icg and u_icg_part1 on a leaf below the balancing buffer
delaybuf_9_core_clk, which the trim keeps for the small register-file
gates beside them, and part2 and part3 on the other half of the tree with
no pad.
The launch registers arrived 15.3 ps late against the capture registers,
and the two clock paths shared nothing below the root, so the 5% derate
on about 210 ps of unshared tree added 37.6 ps, of which clock
reconvergence gave back 7.3 ps.

``flow/post_cts.tcl`` now moves a copy of the batch gate that sits below
more balancing buffers than its siblings onto the nearest leaf net of its
least padded siblings, before the tree's timing repair.
On the placement of run signoff-86bd712 it moved u_icg and u_icg_part1
onto part3's leaf (37.3 and 21.0 um away), which took the late skew
between them from 15.4 to 7.1 ps and the setup before repair at the tree
from -56.2 to -31.6 ps (9 endpoints, from 14).
On the new placement no copy sits below a pad, and the move does
nothing.
There the copies still lie on both halves of the tree, 24 ps apart at
their clock pins, but the worst setup path at global route runs inside
one copy (delta[7] to low_product_e[31], both below u_icg_part3), so the
skew between copies does not set it.
Moving u_icg across the halves would have needed 58.5 um of leaf wire
and left it 22 ps late, and it was not done.

Placement and global route
--------------------------

Both runs use the same RTL, constraints and flow settings apart from the
changes above.
The figures of the new layout come from a build of this branch with four
threads up to global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-86bd712
     - Memories on the strap grid
   * - Setup at placement (3_detailed_place)
     - -7.2 ps
     - +18.1 ps
   * - Hold at placement, before repair
     - -38.0 ps
     - -38.0 ps
   * - Cells at placement
     - 42,040
     - 42,026
   * - Setup at the tree, before repair
     - -56.2 ps, 14 endpoints
     - -14.7 ps, 1 endpoint
   * - Setup at global route, before and after repair
     - -34.4 and +0.05 ps
     - -44.2 and +0.59 ps
   * - Hold at global route
     - +20.0 ps
     - +20.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length
     - 337,667 um
     - 337,940 um
   * - Cells at global route
     - 47,995
     - 48,003

Routed macro and hold ECO
-------------------------

Run signoff-15e9504 is ``make signoff`` in this branch's build folder at
commit 15e9504, on 8 threads from the global route above.
It is not a clean build, since placement, the tree and global route ran
earlier on 4 threads at commit 651f5ef, whose flow files up to global
route are those of commit 15e9504.
Detailed route ended at 0 violations in 1 h 15 min.
The stack check passed after the power grid, on the routed database and
on the ECO's result, with the same lines as above and no metal removed.

The hold ECO's first two attempts on the routed macro failed their own
layout check with one M2 corner spacing (3 x 18 nm).
Clearing a violation between an ECO net and a held net of 35 pins
(net4686) had moved the held net into a spot where both it and net6959
have a pin, and the ECO then found no net that it was allowed to move.
Commit 2afe89a, which routes the shortest wire first whether held or not,
chose net4686 again at the first spot and failed in the same way.
Commit 15e9504 routes the shortest net again without a keep-out when
every net at a spot has a pin there, and the third round then left no
violation::

  ECO: routing net4686 again clear of (64535 5220) on M2
  ECO: routing net6959 again to its pin at (64535 5526) on M2
  ECO: round 3, 0 violations around the routed nets
  ECO: 0 router violations, 16 rerouted nets, 7 new cells, 114 swapped registers
  ECO: layout checked in 1 boxes, 0 violations at the rerouted nets or new cells, 6 elsewhere
  ECO: after, slow hold 33.19 setup 17.35, fast hold 20.02 setup 374.21 ps
  ECO: PASS

Sign-off of the routed macro::

  SIGNOFF PASS modinv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS modinv_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is now delta[7] to low_product_e[31], both
below u_icg_part3, at +17.3 ps.
Hold at FF as routed is 5.4 ps lower than before (+7.1 ps, scan_in[5] into
a batch unit register's SI), so the ECO needed 114 swaps and 7 delay
cells (HB4xp67, all on scan_in and scan_en paths) against 110 and 2.

Static drop at each memory from sign-off's ir after the ECO (estimates,
since each memory is an abstract with 2 mW added to its Liberty figure),
by ``make memory-ir``:

.. list-table::
   :header-rows: 1

   * - Memory
     - VDD, signoff-86bd712
     - VDD, signoff-15e9504
     - VSS, signoff-86bd712
     - VSS, signoff-15e9504
   * - u_mem_d, u_mem_e
     - 12.64 mV (2.01%)
     - 9.76 mV (1.55%)
     - 9.23 mV (1.46%)
     - 11.56 mV (1.84%)
   * - u_mem_f, u_mem_g
     - 9.77 mV (1.55%)
     - 9.77 mV (1.55%)
     - 11.10 mV (1.76%)
     - 11.10 mV (1.76%)
   * - u_job_mem
     - 6.01 mV (0.95%)
     - 3.98 mV (0.63%)
     - 3.84 mV (0.61%)
     - 5.15 mV (0.82%)
   * - u_result_mem
     - 5.79 mV (0.92%)
     - 3.99 mV (0.63%)
     - 3.89 mV (0.62%)
     - 4.85 mV (0.77%)

The worst setup into and out of each memory at SS, from the probe
runs/probes/memory_paths.tcl (OpenSTA with the platform's SS Liberty, the
routed SPEF and the functional SDC), is 282.8 ps before and 285.0 ps
after, into the write data of u_mem_d in both, and every memory's read
path keeps at least 907 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-86bd712
     - signoff-15e9504
   * - Memory stacks after routing
     - 486 of 4 columns, after 88 short ones were deleted
     - 484 of 4 columns, none deleted
   * - Stacks on each VDD and VSS bar, job and result memories
     - 1 and 2
     - 2 and 1
   * - Static drop, VDD and VSS
     - 2.01% and 1.76%
     - 1.55% and 1.84%
   * - Setup at SS
     - +17.9 ps
     - +17.3 ps
   * - Hold at SS and FF as routed
     - +25.1 and +12.5 ps
     - +19.3 and +7.1 ps
   * - Hold at SS, TT and FF after the ECO
     - +40.8, +30.1 and +20.0 ps
     - +30.9, +25.2 and +20.0 ps
   * - ECO
     - 110 swaps, 2 cells, 4 nets
     - 114 swaps, 7 cells, 16 nets
   * - Placed cells after the ECO
     - 47,997
     - 48,010
   * - Wire length after the ECO
     - 259,034 um
     - 259,785 um
   * - DRC, default draw, and draws ``--seed 2`` and ``--seed 3`` (macro)
     - 0 judged markers in each
     - 0 judged markers in each
   * - Flat pair timing at FF, hold inside an instance, links and ports
     - +14.2, +83.1 and +26.6 ps
     - +11.6, +57.3 and +25.6 ps
   * - Flat pair timing at SS, hold inside an instance, links and ports
     - +44.6, +219.9 and +58.5 ps
     - +46.7, +197.5 and +50.7 ps

The pair built from the ECO's views gets the same verdict as before::

  SIGNOFF OPEN modinv_pair (not signed off): 26 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

Its ``tool:`` rows read hold -209.2 ps at the inputs and scan output setup
-95.2 ps at SS, both counted from the clock ports, and its DRC passed in
the default draw.

Flat timing of the pair (``make pair-timing``) passes at SS and FF on the
new layout::

  pass u_east late by 40.0 ps: links setup 940.6 hold 57.3, between registers setup 561.6 hold 11.6
  pass ports with budgets from the registers' mean arrival: setup 348.5 hold 25.6
  PASS flat pair timing at FF

Checks of the run
-----------------

Every own check and planted fault of ``make signoff`` passed in run
signoff-15e9504 except the hand-off step, which failed::

  FAIL: /var/cache/wt17-build/flow/results/asap7/modinv/eco/6_final.odb lies outside the checkout /work/wt17

The views record their database by its resolved path, and this build
folder is a link out of the checkout, which the manifest's new naming by
checkout path did not follow.
``scripts/handoff.py`` now names such a path through the link, and on
this run's views and results it then wrote the manifest with
``build/flow/results/asap7/modinv/eco/6_final.odb`` (SHA-256 d1ed5a84...).
The step was not run again inside ``make signoff``.
The DRC draws ``--seed 2`` and ``--seed 3`` (``signoff run CONFIG --only
drc --seed N``, each with its own ``--out``) passed on the ECO's result
and on the pair (3 of 3 items each).
``make test`` passed in a clean clone of commit 3b50ea9, which holds this
flow.

Not done: release 1.2, a clean run of this layout, and the memory
placement check in the floorplan check (design review row D9).
