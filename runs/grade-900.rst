900 MHz speed grade
===================

The 900 MHz grade (modinv_900) is release 1.4's design, the released RTL
with the counter clear patch, built again from synthesis with
``flow/config_900.mk`` at core_clk 1,111 ps and fabric_clk 2,222 ps, on
release 1.4's floorplan, pins, keep-out and power grid.
``make GRADE=900`` runs every flow stage and check of the grade into
results/asap7/modinv_900.
The runs below were made in the working build on 2026-12-29.

Synthesis
---------

The grade is synthesized with release 1.4's settings, with SLVT loaded
and barred.
A trial with ABC's target at 1,111 ps instead of 1,250 ps (variant
abc1111) gave the same netlist, with the same SHA-256 (05b92db1...) and
the same synthesized area (7,476.4 um^2 with the memories, 6,008.7 um^2
of standard cells), so it gives no speed and was
not placed.
The grade's netlist differs from release 1.4's counter ECO synthesis only
in net names, with the same area.

Placement
---------

The placed database is judged at SS with scan, clock gates, 5% OCV and
38 ps of uncertainty in, with ideal clocks and the flow's parasitic
estimate (``report_checks`` on 3_place.odb and its SDC).

======================================  ==========  ==========  ==========
Worst setup at SS, placed               800 MHz     900 MHz,    900 MHz,
                                        release     no repair   repaired
                                        1.4                     (attempt 2)
======================================  ==========  ==========  ==========
Period                                  1,250 ps    1,111 ps    1,111 ps
Worst slack                             +83.9 ps    +3.5 ps     +27.3 ps
Arrival of the worst path               1,099.8 ps  1,046.4 ps  1,022.6 ps
Batch unit, worst endpoint              +83.9 ps    +3.5 ps     +27.3 ps
Multiply-add unit, worst endpoint       n/a         +37.7 ps    +48.5 ps
Memory read paths, worst endpoint       n/a         +804.6 ps   +804.6 ps
======================================  ==========  ==========  ==========

Every worst endpoint is in the batch unit's divstep loop (matrix_r_high,
matrix_q and low_product_e, from delta through the decision fan-out to a
chain of MAJx2 and AO cells).
The 139 ps of period are recovered in three parts:

- Timing-driven placement at the grade's period shortens the divstep loop
  by 53.4 ps against release 1.4's placement of the same netlist (1,099.8
  to 1,046.4 ps), mostly in the decision fan-out, which it buffers and
  places closer to its loads.
- Release 1.4's placement had 83.9 ps to spare, and the grade keeps
  +3.5 ps before any repair.
- Timing repair after placement with a 50 ps setup margin swaps 40 cells
  on the failing paths (39 to SLVT, one RVT to LVT), sizes one up and
  swaps one pin pair, and the leakage recovery then returns all 39 SLVT
  cells to LVT with the margin kept.
  The loop arrives at 1,022.6 ps, +27.3 ps at SS.

The memory read paths keep 805 ps and the multiply-add unit's worst
endpoint (lane product[60]) +48.5 ps, so neither limits the grade.

Attempt 1: the flow as at 800 MHz
---------------------------------

The first run took release 1.4's flow unchanged but for the grade's
constraints: no setup margin at placement, and release 1.4's repair after
the clock tree, which frees the HB delay cells and then repairs setup and
hold in one call.

==================================  ============
Stage                               Worst setup
                                    at SS
==================================  ============
Placed, no repair                   +3.5 ps
After the tree and its repair       -99.0 ps
After global route and its repair   -115.4 ps
==================================  ============

The repair after the clock tree oscillated between -46.7 and -104.1 ps on
matrix_r_high[30] and ended at -99.0 ps.
Its worst path shows why::

    18   18.0   45.4   33.5  568.8 ^ place4771/Y (BUFx6f_ASAP7_75t_L)
    11   10.2  167.1  125.9  694.7 ^ place4770/Y (HB3xp67_ASAP7_75t_SL)
    14   11.6  188.1  142.6  837.3 ^ place4769/Y (HB3xp67_ASAP7_75t_SL)

Once the delay cells are free, sizing takes them for buffers, and two
placement buffers of the decision fan-out became HB3xp67 delay cells that
take 268 ps between them.
They are SLVT because the HB cells were freed in every threshold voltage,
so the tree stage also added 20 SLVT cells, against the plan's rule that
only timing repair after placement adds SLVT.
Global route's repair could not take them back, since the delay cells
are barred again there, and ended at -115.4 ps.
The run was stopped after global route.

Attempt 2: setup first, and a margin at placement
-------------------------------------------------

Two causes, two fixes, both in the grade's settings only:

- ``MODINV_SETUP_FIRST`` makes the tree stage repair setup before it frees
  the delay cells, and free only their LVT and RVT versions for the hold
  repair after it (``flow/post_cts.tcl``).
- ``PLACE_SETUP_MARGIN`` of 50 ps makes timing repair after placement hold
  back about what release 1.4 lost from placement to routing (+81.2 to
  +28.9 ps), and the clock tree stage starts from that repaired placement
  (the flow's own clock tree stage reads the placement from before the
  repair).

==================================  ============  ============
Stage                               Attempt 1     Attempt 2
==================================  ============  ============
Placed                              +3.5 ps       +27.3 ps
After the tree and its repair       -99.0 ps      +2.7 ps
After global route and its repair   -115.4 ps     +0.9 ps
SLVT cells after the tree           20            0
Hold buffers of the tree stage      4,547         3,646
==================================  ============  ============

Attempt 2's placement ran at 4 threads and its tree at 6, in a variant
folder that became the grade's base folder; its global route ran again at
8 threads after the move.
