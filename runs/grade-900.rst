900 MHz speed grade
===================

The 900 MHz grade (modinv_900) is built again from synthesis with
``flow/config_900.mk`` at core_clk 1,111 ps and fabric_clk 2,222 ps, on
release 1.4's floorplan, pins, keep-out and power grid.
``make GRADE=900`` runs every flow stage and check of the grade into
results/asap7/modinv_900.

The sections from Synthesis to What is not on record are the runs of
2026-12-29, made in the working build on the copy with the counter clear
patch alone (release 1.4's RTL), whose AXI slave still performed an
access cut at its accept edge. Their database is replaced by the run of
the section Run from the AXI accept copy (2026-12-30), which is the
grade's present result.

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

Routing
-------

Attempt 2 was routed in detail on 8 threads in 90 min, with 0 router
violations, and signed off as routed (``signoff run
signoff/modinv_900.toml``, working build).

==================================  ============  ===========================
Figure, as routed                   800 MHz,      900 MHz
                                    release 1.4
==================================  ============  ===========================
Setup at SS                         +28.9 ps      +4.3 ps (TT +241.1, FF +320.2)
Hold at FF, before the hold ECO     +12.2 ps      +14.3 ps (TT +20.7, SS +31.5)
Power at SS in the workload         27.96 mW      29.83 mW (goal 31.7 mW)
Leakage                             1.01 mW       1.02 mW
IR drop, worst net                  1.06%         1.12%
Placed cells                        48,291        48,415
Wire length                         257,403 um    260,232 um
Utilization                         52.6%         52.1%
SLVT cells                          0             0
==================================  ============  ===========================

The four worst setup paths at SS in sign-off's report::

    u_axi_slave.request_address[2] to u_regs.u_failed_gate.u_icg      +4.3 ps
    u_engine.u_batch_unit.delta[3] to matrix_r_high[30]                +16.1 ps
    u_engine.u_mau.column_first to u_lane_a.column_high[2]             +18.4 ps
    u_engine.u_mau.base_e_negative to u_lane_b.multiple_base[31]       +18.7 ps

The worst is the write decode of a counter clear, from the AXI4-Lite
request register on fabric_clk to the enable of JOBS_FAILED's clock gate
on core_clk, which has one core cycle less 78 ps.
The divstep loop follows at +16.1 ps.

The run's verdict was SIGNOFF FAIL on one check, clocks::

    fail slew/func/TT: 79.752 ps (at most 60), u_engine.u_sequencer.job_read_enable$_SDFF_PP0_/CLK; 1 of 5280 pins over

Clock tree synthesis left that register on a branch net that also feeds
14 leaf buffers, 40 um from the branch buffer, the one register of 5,279
so placed (release 1.4 has none).
The fix at the cause, a step after the tree that moves such registers to
a leaf net, needs a new tree and route, which this session did not make,
so the item stays open in signoff/pending for the routed database.
The hold ECO moves the register instead.

Hold ECO
--------

The ECO is release 1.4's stage with two changes for the grade: it frees
only the LVT and RVT delay cells, and it runs in two passes.

The first pass (variant eco_clock) swapped 117 launch registers to RVT
(two swaps taken back for setup), moved job_read_enable to the net of
leaf buffer clknet_leaf_28, 13.9 um away, added 6 HB4xp67 delay cells and
routed 16 nets with 0 violations around them.
Its check passed but noted fast hold at +18.8 ps, under the 20 ps
margin, at u_job_stop.buffer_count[1], a register on that leaf net::

    ECO: after, slow hold 41.79 setup 4.59, fast hold 18.82 setup 279.54 ps
    ECO: note, fast hold 18.82 ps is below the margin of 20 ps

The repair times every changed net without wire, which is safe for data
nets but early for a clock net at the capture pin, so the extra sink and
13.9 um of wire on the leaf net were not seen.
The second pass (variant eco, the grade's final database) repairs hold
again from the first pass's routed and extracted result.

It swapped one more register and added no cell, and its check ended in
``ECO: PASS`` with fast hold at +20.02 ps, slow hold at +41.79 ps and slow
setup at +4.59 ps.

What is not on record
---------------------

Sign-off of the ECO's result (modinv_900_eco) and of the pair
(modinv_900_pair) ran in the same working build and wrote their figures
to runs/signoff.csv (``--record``): hold +20.0 ps, setup +4.6 ps and
29.82 mW after the ECO, and for the pair hold -224.5 ps and setup -165.3
ps counted from the clock ports, the reference of its ``tool:`` rows.
Their reports and verdicts, the project's own checks on the grade, the
views and the hand-off folder were lost with that build before they were
read, so none of them is claimed here.
Release 1.5 was not built.


Run from the AXI accept copy
----------------------------

On 2026-12-30 the grade was built again from synthesis, in the working
build on 8 threads (commit 089d498; the hold ECO's second pass at commit
36d0779), from the copy with both patches
(``make axi-copy``), so that the grade's slave drops an access whose
valids fall at its accept edge, as the 800 MHz macro's does.
The settings are attempt 2's.

Bench: ``make bench-900`` passes all 16 runs at 1,111 ps, the fabric
reset run with its 9 cuts at the accept edge among them.
``make bench-900-before``, the same run on the slave of the counter clear
copy at the grade's periods, fails with 15 errors, the first::

    ERROR cycle 8134 fabric_reset: CONTROL reads 0x00000000 with response 0
    after a write of CONTROL 0x000000d1 cut at its accept edge with CONTROL
    0x00000000 on the bus, expected 0x000000d1

==========================================  ==============  ===============
Stage, worst setup at SS                    Attempt 2       This run
                                            (counter clear  (AXI accept
                                            copy)           copy)
==========================================  ==============  ===============
Synthesized area with the memories          7,476.4 um^2    7,493.8 um^2
Repair after placement, SLVT swaps          39, all back    19, 18 back
                                            to LVT          to LVT, 1 kept
After the tree's setup repair               +2.7 ps         +1.8 ps
Hold buffers of the tree stage              3,646           1,920
After global route and its repair           +0.9 ps         -2.2 ps (TNS
                                                            -2.7 ps), no
                                                            overflow
Detailed route                              90 min          85 min, 0
                                                            violations
==========================================  ==============  ===============

Global route was 2.2 ps short on base_e_negative to
u_lane_b.multiple_base[33] in the multiply-add unit, and detailed routing
was started on it, since the previous run gained 3.4 ps from global route
to sign-off.
It gained 6.2 ps.

Sign-off as routed (``make GRADE=900 signoff-900-run``, run
signoff-36d0779, made on commit ae05375, which differs only in the second
ECO pass's margin): SIGNOFF PASS, 29 passed.
Its first run, before the clock slew row was taken out of signoff/pending,
failed only on that row ("nothing fails under the pending row
modinv_900:clocks:slew/*: remove the row"): the new tree leaves no
register on a branch net, every clock pin keeps its slew limit, and the
hold ECO's first pass moved no register.

==================================  ===============  ======================
Figure, as routed                   Attempt 2        This run
==================================  ===============  ======================
Setup at SS                         +4.3 ps          +4.0 ps (TT +233.0, FF
                                                     +313.9)
Hold at FF, TT, SS                  +14.3, +20.7,    +10.1, +12.3, +15.6 ps
                                    +31.5 ps
Power at SS in the workload         29.83 mW         29.98 mW (goal 31.7)
IR drop, worst net                  1.12%            1.12% (VSS)
Placed cells                        48,415           48,765
Wire length                         260,232 um       269,799 um
Utilization                         52.1%            52.4%
Clock check                         one pin's slew   pass
                                    over the limit
DRC, default draw                   0                0 judged markers
Coverage, mutants                   --               99.2% of lines;
                                                     29 of 30, 17 of 20
==================================  ===============  ======================

The worst setup paths at SS::

    u_engine.u_mau.base_e_negative to u_lane_b.multiple_base[33]       +4.0 ps
    u_engine.u_mau.base_e_negative to u_lane_b.multiple_base[32]       +6.5 ps
    u_engine.u_sequencer.load_matrix to u_mau.u_lane_gate.u_icg        +8.1 ps
    u_engine.u_batch_unit.delta[11] to matrix_q[31]                    +10.5 ps

The counter clear decode from request_address, attempt 2's worst path,
is no longer among them.

Hold ECO
~~~~~~~~

The first pass swapped 102 launch registers to RVT (one swap taken back
for setup), added 4 HB4xp67 delay cells, routed 8 nets with 0 violations
and moved no register; its check ended in ``ECO: PASS`` with fast hold at
+20.00 ps.
The second pass, at the same 20 ps margin, found nothing to repair.
Sign-off of that result (modinv_900_eco) then failed one goal alone::

    fail hold_slack_ns: 0.019646 (at least 0.02)

on u_lane_b.middle_rows[206] to u_lane_b.partial_sum[3] at FF, 0.35 ps
under the ECO's own timing, with many paths at +20.0 ps.
The second pass now repairs to 21 ps (``ECO_HOLD_MARGIN=21`` in the
Makefile for the grade).
It swapped 226 more registers to RVT, added 2 HB4xp67 cells, routed 4
nets with 0 violations, and its check ended in ``ECO: PASS``::

    ECO: after, slow hold 46.79 setup 3.97, fast hold 21.01 setup 289.11 ps

Sign-off after the hold ECO (``make GRADE=900 signoff-900-eco-run``, run
signoff-36d0779): SIGNOFF PASS, 29 passed, every goal met.

==================================  ==========================================
Figure, after the hold ECO          This run
==================================  ==========================================
Setup at SS, TT, FF                 +4.0, +233.1, +313.9 ps
Hold at FF, TT, SS                  +21.0, +31.8, +46.8 ps (goal 20 ps)
Power at SS in the workload         29.96 mW (goal 31.7 mW)
IR drop, VDD and VSS                0.95%, 1.12%
Placed cells                        48,771
Cell area                           7,157.8 um^2
Wire length                         269,802 um
SLVT cells                          1 of 48,771 (check-vt)
DRC, default draw; LVS              0 judged markers (36 of 180 windows); clean
Frozen against release 1.4          ports, pins, pin order, outline kept
Coverage                            99.2% of lines, 97.7% of branches
Mutants                             29 of 30, 17 of 20 in control
==================================  ==========================================

Own checks on the ECO's result (``make GRADE=900`` steps, same build),
each with its planted faults caught: floorplan placed and routed, pins,
clocks (core_clk insertion 304.7 ps and skew 68.0 ps, fabric_clk 253.2 ps
and 3.9 ps, against 350 and 80 ps), supply stacks, scan shift, reset
simulation on the copy's RTL and the final netlist, the threshold voltage
share, and the Liberty views against flat timing (1,720 arcs a corner, 0
beyond the tolerance, worst -1.5 ps).
The hand-off folder (``make GRADE=900 handoff``) was written to
build/handoff-900 with 13 files and its manifest; the ECO check's planted
faults (hold, short, swap) were each caught.

Pair
~~~~

The grade's pair was built again from the new views (``make GRADE=900
pair-finish``) and signed off (``make GRADE=900 signoff-900-pair``, run
signoff-36d0779): SIGNOFF FAIL, 26 passed, failed parasitics and slack.
Both are the causes of the ``tool:`` rows of modinv_pair: the 148 links
join by abutment with no wire, and the port budgets count from the clock
ports (hold -197.9 ps at SS on east_axi_wdata[8] into u_east, scan_out
setup -234.3 ps at SS and -28.7 ps at TT).
Rows of the same reasons were added to signoff/pending for
modinv_900_pair after the run.

Flat timing of the grade's pair (``make GRADE=900 pair-timing``) at SS,
with each instance's clocks 40 ps late in turn::

    FAIL ports with budgets from the registers' mean arrival: setup -0.7 hold 79.9
    pass none late by 40.0 ps: links setup 557.8 hold 245.5, between registers setup 6.9 hold 46.8
    pass u_west late by 40.0 ps: links setup 517.8 hold 212.3, between registers setup 6.9 hold 46.8
    pass u_east late by 40.0 ps: links setup 556.2 hold 205.5, between registers setup 6.9 hold 46.8

The port miss is setup from the pair's input scan_in[14] into
u_east/u_engine.u_mau.u_lane_b.middle_rows[413].
The check stops at the first corner that fails, so FF was not run, and
the fault runs of the check did not run either.
The grade's pair is not signed off; the cause of the miss was not looked
into.

What is not on record
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 was not built. Only sign-off's default DRC draw judged the new
layout. The cause of the 0.35 ps between the ECO's hold timing and
sign-off's was not looked into.
