Tifton-MODINV integration notes
===============================

Tifton-MODINV is a hard macro for constant-time 384-bit modular inversion
in ASAP7, 117.6 x 146.88 um.
The chip places sixteen identical instances in two rows of eight, abutted
east to west, and a job ring and a result ring run through each row.
An instance works as Tifton-MODINV interface describes only when the top
meets the requirements below.
The macro's budgets are derived in Tifton-MODINV specification, Budgets.

Placement and abutment
----------------------

Abut the instances of a row east to west with no channel between them, so
that they repeat every 117.6 um.
Every east ring pin lies at the same offset and on the same layer as its
west partner, so the rings connect by abutment and need no routing or
buffers between instances.
Positions below are measured from the macro's origin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position
   * - west
     - M6
     - job and result ring inputs, credits returned to the west
     - y = 27.984 to 122.064 um, 0.64 um apart
   * - east
     - M6
     - job and result ring outputs, credits from the east
     - the y of the west partner
   * - south
     - M5
     - AXI4-Lite, 112 pins
     - x = 2.028 to 44.652 um, 0.384 um apart
   * - south
     - M5
     - fabric_rst_n, fabric_clk, core_clk, core_rst_n, scan_en, test_mode,
       then scan_in and scan_out of each chain
     - x = 57.66 to 73.788 um, 0.768 um apart
   * - north
     -
     - none
     -

The ring pins lie on the platform's M6 tracks (0.064 um from 0.016 um)
when the instance's origin is a multiple of 0.064 um in y.
The south pins lie on its M5 tracks (0.048 um from 0.012 um) when the
origin is a multiple of 0.048 um in x.
The width is 2,450 M5 pitches, so if the first instance of a row is on
the M5 grid, every instance of the row is.
If you place a row off these grids, add track grids at the pins' offsets,
as the pair level does for its south margin of 4.32 um and its west
margin of 5.6 um.

Connect the end stations to the outer ring pins of each row.
Their flits and credits must meet the ring port budgets at the instance
pins, as must the AXI4-Lite interconnect at the south pins.
The budgets count from the mean clock arrival at the instance's
registers, which is given under Clocks.

Keep-out
~~~~~~~~

Each instance has a 15 x 15 um keep-out in its south-east corner for the
chip's process monitor.
The keep-out holds no cells and no routing of the macro on M1 to M4, and
the LEF abstract leaves those layers free of obstruction there.
Place the monitor in it and connect it on M1 to M4.
The east side of the keep-out abuts the next instance, so the monitor's
connections leave through the south edge.
The LEF obstructs M5 to M9 over the whole macro, the keep-out included.

Clocks
------

Derive core_clk (1,250 ps) and fabric_clk (2,500 ps) from one source, so
that they are synchronous 2:1 with rising edges aligned.
The macro times paths between them as synchronous paths and has no
synchronizer.
In scan shift both clock pins run at 10 ns with rising edges aligned.

The top must hold these offsets at the clock pins:

- core_clk at neighbouring instances within 40 ps of each other, and at
  an end station within 40 ps of the instance it connects to,
- fabric_clk within 40 ps of core_clk at each instance.

The macro's SDC and its ring port budgets assume these offsets, and flat
timing of two abutted instances checks them.

Every instance has the same clock trees, so you can balance the sixteen
core_clk pins, and the sixteen fabric_clk pins, as equal sinks.
The delay inside then cancels on paths between neighbours.
The table gives the trees of the released macro (run signoff-b9b0ca4)
with its SPEF and the 5% derate.
Latest is the largest late arrival at a clock pin, which is the insertion
delay, and skew is the spread of late arrivals over all clock pins, the
memories' included, both from the run's clock check at SS.
Mean is sign-off's mean of early and late arrival at the registers, from
which the port budgets count.

======  ==========  ========  =======  ========
Corner  Clock       Latest    Skew     Mean
======  ==========  ========  =======  ========
SS      core_clk    284.8 ps  54.9 ps  239.6 ps
SS      fabric_clk  281.0 ps  16.9 ps  256.7 ps
TT      core_clk                       178.9 ps
TT      fabric_clk                     189.1 ps
FF      core_clk                       144.8 ps
FF      fabric_clk                     149.7 ps
======  ==========  ========  =======  ========

The budget is 350 ps of insertion delay and 80 ps of skew for each clock
at SS.
The clock check reads SS only, so the table gives no latest arrival or
skew at TT and FF.
The Liberty views also carry each tree as a minimum and maximum clock
tree path at the clock pin.

Resets
------

core_rst_n and fabric_rst_n are active low and synchronous to their own
clocks.
The macro does not synchronize them, so the chip must.

============  ===================  ==========================================
Reset         Minimum length       Shared with
============  ===================  ==========================================
core_rst_n    8 core_clk cycles    every instance of the row and both end
                                   stations of the row
fabric_rst_n  4 fabric_clk cycles  the AXI4-Lite master of the instance
============  ===================  ==========================================

The instances of a row and its end stations share one core reset, so that
both ends of every ring link leave reset at the same edge R, the first at
which core_rst_n is sampled high.
A flit that arrives at a ring stop during its core reset is lost.
An end station must follow the credit rule of the instances.
It leaves reset with no credits and sends nothing until the instance has
granted them, and it grants its own four credits no earlier than the
cycles that follow edges R + 8 to R + 11 (Tifton-MODINV interface,
Credits after reset).

A fabric reset leaves the transfers that the slave had accepted without a
response, so reset the AXI4-Lite master together with the instance's
fabric_rst_n.

Power
-----

The supply pins are vertical M9 straps, 1.6 um wide, running the full
height of the macro at a pitch of 5.6 um.
VSS straps are centred at x = 1.68 + 5.6k um and VDD straps at
x = 4.48 + 5.6k um, for k = 0 to 20.
The pitch divides the width, so the straps of a row stand on one pitch
across all its instances.
The macro has no supply pins on other layers.
Connect the top's grid to every M9 strap, with straps of its own over
them as the pair level does, or with vias from above.

The macro has no M8 straps, so abutment joins no supply metal.
Connect every instance to the top's grid.

The static IR drop budget is 3% of the supply on each rail.
The macro takes 2.5% of it from its M9 pins down to the cells, and leaves
0.5% to the top, from the chip's supply to the M9 pins.
Run signoff-b9b0ca4 gave 0.90% on VDD and 1.06% on VSS in the macro.
These figures count each of the six memories at 2 mW on top of its
Liberty figure, and are estimates for that reason.

In the sustained workload of Tifton-MODINV specification, Power, with two
jobs in flight, one instance takes 27.95 mW at SS after its counter clear
ECO (run signoff-b9b0ca4), 19.1 mW of it in the six memories with the same 2 mW
each.
Sixteen instances in that workload take about 447 mW.

Configuration
-------------

After a core reset every register holds its reset value.
CONTROL.enable is clear, and every instance has INSTANCE_ID 0.
Ejection does not wait for the enable, so an instance with ID 0 takes the
job packets addressed to instance 0 as soon as its reset has ended.
Send no jobs on a ring until every instance on it has its own ID.

Configure each instance in this order.

1. Write CONTROL with the slot's INSTANCE_ID (0 to 15) and enable clear.
2. Write MODULUS0 to MODULUS11, NINV = -p^-1 mod 2^32 and BATCHES as given
   in Tifton-MODINV interface, Jobs and results.
   Use wstrb = 1111 for every write.
3. Check that each write was answered with OKAY.
4. Write CONTROL with the same INSTANCE_ID and enable set.

An access presented in the first fabric cycle after a core reset waits
until the register file is ready, so software needs no delay of its own.

To change the modulus, clear CONTROL.enable, wait for STATUS.idle and then
repeat steps 2 to 4.
STATUS.idle does not look at the job queue, and a job still queued there
runs with the new configuration.
If such jobs belong to the old modulus, let the queue drain, with
STATUS[12:8] at zero, before you clear the enable.

Scan
----

Each instance has eight scan chains.
Chain i runs from scan_in[i] to scan_out[i].
Hold scan_en and test_mode low in functional operation.
For shift, set both high and run both clocks at 10 ns (100 MHz).
Every clock gate opens while scan_en or test_mode is high, so every
register shifts.
Each scan_out is gated with test_mode and stays low in functional
operation.

The chains are built from ASAP7 SDFH cells, which have only an inverted
output, so a chain of odd length returns its data inverted.
If you join the chains of several instances, the inversions of all the
joined chains add up.
Chain 0 starts with the fabric_clk registers and passes to core_clk
through a lock-up latch inside the macro.
The chain lengths come with the netlist of each run.

=======  ========================================  ========
Chain    Flops in run signoff-b9b0ca4              Output
=======  ========================================  ========
0        660 (91 on fabric_clk), 1 lock-up latch   true
1 to 6   660 each                                  true
7        659                                       inverted
=======  ========================================  ========

Hand-off views
--------------

All views come from the database that sign-off judged, the macro after its
hold ECO.
``make views`` writes them into build/views, and ``make handoff RUN=NAME``
collects them with the layout and constraints in build/handoff.

====================================  ============================================
File                                  Contents
====================================  ============================================
modinv.lef                            outline, pins and obstructions, with the
                                      keep-out free of obstruction on M1 to M4
modinv_ss.lib, modinv_ss_early.lib    SS (0.63 V, 100 C) late and early models,
                                      each written in a session with only that
                                      corner loaded, from the functional SDC with
                                      the test pins free and without a driving
                                      cell
modinv_tt.lib, modinv_tt_early.lib    TT (0.70 V, 25 C), as for SS
modinv_ff.lib, modinv_ff_early.lib    FF (0.77 V, 0 C), as for SS
modinv.gds                            the routed macro
modinv.v                              the final netlist with its scan chains
modinv.spef                           parasitics of the routed macro, from one set
                                      of RC rules
constraints/modinv_func.sdc           the functional mode, which sources
                                      modinv_common.sdc beside it
constraints/modinv_shift.sdc          scan shift, which sources modinv_common.sdc
                                      beside it
constraints/modinv_common.sdc         clocks, port budgets and derates of both
                                      modes
manifest.txt                          the run, the commit and the state of the
                                      tree, the SHA-256 of the database that the
                                      views were written from, and each file's
                                      size and SHA-256
====================================  ============================================

The manifest names the database by its path in the checkout, so it is
the same on every machine.
That is the AXI accept ECO's result
(build/flow/results/asap7/modinv/axi_eco/6_final.odb), which differs from
release 1.4's, the counter clear ECO's result
(build/flow/results/asap7/modinv/counter_eco/6_final.odb), only in the AXI
slave's next state and request gate, and has the same pins, outline and
tree.
Check each file against its SHA-256 before you read it.
The SDC files also source the sign-off command's sdc.tcl from its
installed path, so your timing run needs that file or the procedures that
it defines.
Release 1.4 is the folder of run signoff-b9b0ca4; the record "Release
1.4" in the repository's runs folder gives each file's size and SHA-256.
The folder with the AXI accept ECO is that of run signoff-41b59a5, whose
record "AXI accept ECO" gives its manifest; it is not a release.
The LEF is byte for byte release 1.3's, so a top built on release 1.3
keeps its floorplan and pins.

You must read both models of a corner, the late one for late paths and
the early one for early paths::

    read_liberty -max modinv_ss.lib
    read_liberty -min modinv_ss_early.lib

The two differ only in their delays to outputs.
write_timing_model builds each delay table from the latest arrival, and
early paths inside the macro are faster than the early derate alone gives,
because the kit's pin capacitances and slews are lower for them.
The early model moves each table by the difference of the earliest and
latest arrival without derates, 1.5 to 30.0 ps at SS (run signoff-b9b0ca4).
One file cannot carry both tables, because OpenSTA times a second arc
between the same pins with the first arc's tables.

Both models carry the SDC's 5% derates in their setup and hold checks,
because write_timing_model leaves the derates out and a level above
derates only delays.
The views are written with scan_en and test_mode free, so they carry
setup and hold at scan_in, scan_en and test_mode, the clock to scan_out
and the path from test_mode to scan_out.
The Liberty check compares every arc, late and early, with flat timing of
the same netlist, SPEF and SDC, and holds each to 10 ps or 3%.
In the views of run signoff-b9b0ca4, all 1,720 arcs passed at each corner,
and no arc differed by more than 4.2 ps.

The Liberty models have these known limits:

- Sign-off of the pair reads one Liberty file for each corner and names
  the late model, so hold at the macro's outputs reads too well there, by
  up to the early model's largest move of a delay table: 30.0 ps at SS,
  22.3 ps at TT and 18.1 ps at FF (run signoff-b9b0ca4).
  Flat timing of the pair shows the real figure.
- Outputs that a tie cell drives (axi_bresp[0] and axi_rresp[0]) have a
  function of 0 in place of an arc.
- The arcs include the macro's own clock tree, so port budgets at the
  level above must count from the macro's internal mean arrival, not from
  its clock pins.

900 MHz speed grade
-------------------

The 900 MHz grade (modinv_900) is the same macro, with the same function,
registers and ports, built for core_clk at 1,111 ps.
Its budgets are derived in Tifton-MODINV specification, 900 MHz speed
grade.
Every instance of an array must be of the same grade.

Run fabric_clk at exactly half of core_clk, 450 MHz (2,222 ps) beside a
900 MHz core, derived from the same source with rising edges aligned.
A 400 MHz fabric beside a 900 MHz core is not supported.
The macro times the paths between the two clocks as synchronous, and the
fabric edge at 2,500 ps would fall 278 ps after the core edge at 2,222 ps
that those paths are timed to.
The 40 ps offsets under Clocks, the reset lengths in cycles and scan shift
at 10 ns are the same as for release 1.4.

============================  ======================  ======================
Budget at the instance pins   800 MHz                 900 MHz
============================  ======================  ======================
Ring ports on core_clk        440 ps in and out       560 ps in and out
AXI4-Lite on fabric_clk       1,250 ps in and out     1,250 ps in and out
============================  ======================  ======================

The ring budgets of the grade add up to more than one period less the
uncertainty and the 40 ps offset, so two instances that meet them close
the link between them.
Your end stations must meet 560 ps at the instance pins, and your
AXI4-Lite interconnect keeps its 1,250 ps.

An array of either grade fits the same slot.
The outline, pins, keep-out, supply pins and M9 straps are release 1.4's,
so the floorplan, the ring abutment, the AXI4-Lite routing and the power
grid of the top stay as they are when you change the whole array from one
grade to the other.
Only the views change.
Both grades' views name the cell modinv, so a library holds one grade at
a time, and a seam between instances of different grades is not timed by
either pair level.

Open items
----------

- The layers above M4 over the keep-out belong to the macro.
  If the process monitor needs its supply from the mesh through a via
  stack, the macro must keep that spot free on M5 to M8, which it does not
  yet do.
- Inside an instance, flat timing of two abutted macros keeps +17.3 ps of
  hold at FF (run signoff-b9b0ca4), 2.7 ps less than the macro alone.
  A top with more load on the macros' clock pins than the pair should
  time the array flat at FF.
- The sign-off command times the pair's ports from its clock ports, so at
  your level count the port budgets of each instance from its internal
  mean register arrival (the clock table above), not from its clock pins.
  Flat timing of the pair does so and passes at SS.
- Drop along the M9 straps is not in the macro's figures: plan the feed of
  every strap in the top's 0.5%.
