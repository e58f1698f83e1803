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
