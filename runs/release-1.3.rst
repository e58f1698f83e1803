Release 1.3
===========

Release 1.3 is the macro with its memory clocks gated by the port enables,
after its hold ECO, handed off from run signoff-48ec0ff.
That run is ``make release`` in a fresh clone of commit 48ec0ff with an
empty build folder, on 8 threads.
It built both levels from RTL to GDS, made the hold ECO, wrote the views
from the ECO's result, took the pair to GDS, ran the three whole sign-off
runs with ``--record`` beside every own check and its planted faults,
wrote the hand-off folder, and then ran ``signoff run --release`` on the
macro as routed, after its ECO, and on the pair.
The clone has no lock folder beside it, so lock is not applicable in these
runs, and CI compares the lock.

Commit 48ec0ff holds the RTL, constraints and flow of run signoff-c0374ca
(record "Memory clock gates"); what differs is documents, records and
the reasons in signoff/pending.
That run was not a clean run.
The release run repeated it: every database of both levels, from
synthesis to the ECO's result (6_final.odb 5aa62f31...) and the pair's
final database, has the same SHA-256 in both runs, except the macro's
global-route database (5_1_grt.odb); the routed database after it is the
same.
The Liberty views, LEF and netlist are byte for byte the same.
The GDS files of the macro and of the pair differ from that run's only in
their header dates: runs/probes/gds_compare.py (KLayout's LayoutDiff)
finds the same layout in each pair of files (197 cells at the macro, 201
at the pair).
The SPEF differs in its date line alone.

What the tools said
-------------------

The last lines of the whole runs::

  SIGNOFF PASS modinv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS modinv_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN modinv_pair (not signed off): 25 passed; open: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

The release bars (``signoff run --release``)::

  release modinv: SIGNOFF PASS modinv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  release modinv_eco: SIGNOFF PASS modinv_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  release modinv_pair: SIGNOFF FAIL modinv_pair (not signed off): 26 passed; failed: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults

Under the release bars the record check runs too, and it passed at every
level: each main figure lies within 2% of runs/signoff.csv as this run's
``--record`` wrote it (16 of 16 items at the macro, with and without the
ECO, and 15 of 15 at the pair).
The goals passed 5 of 5 at the macro after its ECO, its hold figure
(0.020009 ns, at least 0.020) and power (27.948 mW, at most 29.6) among
them, and 4 of 4 at the routed macro.
``make release`` ended with exit status 2 on the pair's verdict, 4 h 16
min after it started.

The pair's two failed rows under the release bars are the ``tool:`` rows
of signoff/pending, tried again in this run (its whole run reads them as
OPEN with the same figures)::

  FAIL  parasitics   0 of 3 items passed, 55 s
          fail SS: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, job_link_flit[0], job_link_flit[10], job_link_flit[11], job_link_flit[12] and 143 more [o ...
          fail TT: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, job_link_flit[0], job_link_flit[10], job_link_flit[11], job_link_flit[12] and 143 more [o ...
          fail FF: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, job_link_flit[0], job_link_flit[10], job_link_flit[11], job_link_flit[12] and 143 more [o ...
  FAIL  slack        17 of 24 items passed, 57 s
          fail output_setup/func/SS: -0.13407 ns (at least 0), u_east/scan_out[7] to scan_out[15]; 12 of 242 endpoints miss, by 0.6518 ns in all [open: tool: ...]
          fail hold/func/SS: -0.21197 ns (at least 0), scan_in[13] to u_east/scan_in[5]; 298 of 446 endpoints miss, by 36.64 ns in all [open: tool: ...]
          fail hold/func/TT: -0.16741 ns (at least 0), east_axi_rready to u_east/axi_rready; 298 of 446 endpoints miss, by 34.49 ns in all [open: tool: ...]
          fail hold/func/FF: -0.14135 ns (at least 0), east_axi_rready to u_east/axi_rready; 298 of 446 endpoints miss, by 33.06 ns in all [open: tool: ...]
          fail hold/shift/SS: -0.21197 ns (at least 0), scan_in[13] to u_east/scan_in[5]; 298 of 446 endpoints miss, by 36.64 ns in all [open: tool: ...]
          fail hold/shift/TT: -0.16741 ns (at least 0), east_axi_rready to u_east/axi_rready; 298 of 446 endpoints miss, by 34.49 ns in all [open: tool: ...]
          fail hold/shift/FF: -0.14135 ns (at least 0), east_axi_rready to u_east/axi_rready; 298 of 446 endpoints miss, by 33.06 ns in all [open: tool: ...]
          note: timed by the project's Liberty views as given, not flat: modinv
          note: the worst paths are in build/signoff/release-modinv_pair/timing/MODE/CORNER/setup.rpt and hold.rpt

The summary of own checks (build/signoff/summary.txt), shortened::

  pass check-floorplan: Floorplan check: all passed
  pass check-floorplan-routed: Floorplan check: all passed
  pass check-pins-faults: fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, job_out_flit[5] does n, ...
  pass check-clocks: Clock check: all passed
  pass check-clocks-fault: fault slvt: caught, FAIL: SLVT share by count 50.0%, budget 35%
  pass check-stacks-fault: fault missing: caught, FAIL: set STACKS_DB to a database with the power grid
  pass scan-shift: PASS scan shift
  pass scan-shift-fault: fault latch: caught, chain 0: lock-up latch scan_lockup_0 is a DHLx1
  pass reset-sim: PASS reset simulation
  pass reset-sim-fault: fault gate --netlist build/scan-sim/faults/gate_netlist.v: caught, ERROR clock gate enable unknown: dut.u_engine.u_mem, ...
  pass check-liberty: FF: scan arcs in Liberty: setup scan_in[*] 16, hold scan_in[*] 16, setup scan_en 4, hold scan_en 4, setup test_mode 4, h, ...
  pass check-liberty-fault: fault liberty early: caught, SS output_min   job_out_valid          core_clk   rise    1 arcs  flat    354.3 to   , ...
  pass pair-timing: PASS flat pair timing at FF
  pass pair-timing-fault: fault reference: caught, FAIL ports with budgets from the clock ports: setup 253.9 hold -216.1
  pass eco-fault: fault swap: caught, ECO: swap fault, u_engine.u_mau.first_slot$_DFF_P_: SDFHx1_ASAP7_75t_R has not the footprint of A2O1A1Ix, ...
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

The main figures of the whole runs, from each run's report::

  modinv      setup_slack_ns=0.028884 hold_slack_ns=0.012201 power_mw=27.9557 wire_length_um=257392 cell_area_um2=7097.4
  modinv_eco  setup_slack_ns=0.028884 hold_slack_ns=0.020009 power_mw=27.9479 wire_length_um=257403 cell_area_um2=7098.01
  modinv_pair setup_slack_ns=-0.134075 hold_slack_ns=-0.21197 power_mw=55.9499 wire_length_um=3323.03 die_area_um2=37255.7

``--record`` wrote them to the clone's runs/signoff.csv, which is
committed with this record.
The release bars then compared each main figure with that file.

The macro
---------

Power in the sustained workload at SS, by group, from the power check of
the run after the ECO (runs/probes/power_figures.py)::

  power_mw                   27.948
  internal_power_mw          12.064
  switching_power_mw          2.869
  leakage_power_mw            1.014
  clock_power_mw              3.133
  sequential_power_mw         2.971
  combinational_power_mw      2.744
  macro_power_mw             19.100
  memory clock gates         0.0430 (12 gates)
  activity u_engine.u_mem_d.u_macro.rclk                 toggles 0.3768 of core_clk's, high 0.1884
  activity u_engine.u_mem_d.u_macro.wclk                 toggles 0.3666 of core_clk's, high 0.1833
  activity u_job_queue.u_job_mem.u_macro.rclk            toggles 0.0058 of core_clk's, high 0.0029
  activity u_job_queue.u_job_mem.u_macro.wclk            toggles 0.0058 of core_clk's, high 0.0029

The stack check on the ECO's result (``make check-stacks-fault``, clean
case)::

  Memory stacks: u_engine.u_mem_d.u_macro, 18 VDD bars with 2 to 2 stacks, 19 VSS bars with 1 to 1 stacks
  Memory stacks: u_job_queue.u_job_mem.u_macro, 44 VDD bars with 2 to 2 stacks, 44 VSS bars with 1 to 1 stacks
  Memory stacks: u_result_queue.u_result_mem.u_macro, 44 VDD bars with 2 to 2 stacks, 44 VSS bars with 1 to 1 stacks
  Memory stacks: PASS, 484 stacks of 4 columns on 6 memories, no stub, a stack under every strap that crosses a bar

No metal is removed after routing.
The hold ECO (its log)::

  ECO: 0 router violations, 12 rerouted nets, 6 new cells, 112 swapped registers
  ECO: 112 swaps checked, 0 with a fault
  ECO: layout checked in 4 boxes, 0 violations at the rerouted nets or new cells, 0 elsewhere
  ECO: after, slow hold 35.86 setup 28.88, fast hold 20.01 setup 375.95 ps
  ECO: PASS

The clock check::

  pass: core_clk insertion delay 284.8 ps, budget 350 ps
  pass: core_clk skew 54.9 ps, budget 80 ps
  pass: fabric_clk insertion delay 280.0 ps, budget 350 ps
  pass: fabric_clk skew 16.4 ps, budget 80 ps
  pass: SLVT share by count 0.0%, budget 35%

The floorplan check passes at placement (utilization 48.3%, target 48.5
+/- 2) and as routed (52.6%, target 52.0 +/- 2), on an outline of 117.6 x
146.88 um, with every memory on the strap grid.

Hand-off
--------

The hand-off folder (build/handoff/manifest.txt)::

  run          signoff-48ec0ff
  commit       48ec0ff1b96dcb7ffb5312f18f6f54bd9cbbeafc
  tree         clean
  database     5aa62f31ecfe6378b71b89eb23c5725de688219902b47ede432e1c7dde12f1d7  build/flow/results/asap7/modinv/eco/6_final.odb
  views        written from 5aa62f31ecfe6378b71b89eb23c5725de688219902b47ede432e1c7dde12f1d7  build/flow/results/asap7/modinv/eco/6_final.odb
  liberty      read_liberty -max modinv_CORNER.lib and read_liberty -min modinv_CORNER_early.lib
  constraints  each mode's SDC sources modinv_common.sdc beside it and /opt/signoff/sdc.tcl

The tree was clean: ``--record`` wrote to runs/signoff.csv the same
figures that the commit holds, from run signoff-c0374ca, so no file of
the clone differed from the commit.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - modinv.lef
     - 71,879
     - 512b493074bcfbdca349ae55e58d4cd90c5e44fab63d1e01b5c7132a423d4242
   * - modinv_ss.lib
     - 359,052
     - 28b52125c03603b1ef932cf2b83e5f4f6bf16b94fc3efda2b3f675384355259a
   * - modinv_ss_early.lib
     - 359,059
     - af99a2f1a23414694b7e44f765846a2172b2e7c823d86e88e6f240bfbc9c56c9
   * - modinv_tt.lib
     - 358,489
     - 32914dd05b047e47d59e7515c90d677d7b7a428ccf1cad2f60758f53be89b5f9
   * - modinv_tt_early.lib
     - 358,496
     - 842022f2cb8f756b09e13b86f53f84e5460f616d546606bfa2af10bbdfc8be2d
   * - modinv_ff.lib
     - 357,868
     - cf115b7229531f38814d402be3add9bb37ba94b78b74e79f63a5f33041ce142e
   * - modinv_ff_early.lib
     - 357,875
     - 4e6da2fd365768ba4ba1bb1680ea0d7c6bc4d840c66693f21784ac61ba65a429
   * - modinv.gds
     - 66,646,640
     - 62627940fcd332f0f3a259c6cc986ab37491d24928f79a639c25ed89e8fc3c67
   * - modinv.v
     - 5,690,653
     - cc18081189def2dd5d7604b14eddf40c8e1a751c0ff3ff241bd7685684fb935d
   * - modinv.spef
     - 72,573,884
     - f8df5fabfbfd1a9df88e2ab2c081c6a423dfdea7fcd8ddad5b259c90a9b0ae92
   * - constraints/modinv_func.sdc
     - 344
     - 1298e42ec27ff1320cdb07e7bc2200529c9b1868276c065a5f37467243a3787d
   * - constraints/modinv_shift.sdc
     - 337
     - cea4db7662078b66e24377d8c46539b8aca7eed8ca2118dab2eeb071476b56ae
   * - constraints/modinv_common.sdc
     - 4,082
     - 8cacea8597a8c07bdbda66a331477046d3c04dabe74a38d2fe9297daffd7eaff

Each mode's SDC sources the sign-off command's own sdc.tcl from its
installed path, so the level above needs that file or the procedures it
defines.

Pin match
---------

``make check-pins-faults`` on the ECO's database and on the LEF view, with
two instances abutted::

  database: 148 ring pairs checked, 0 failed
  LEF: 148 ring pairs checked, 0 failed
  fault offset: caught, FAIL: database: job_in_flit[3] / job_out_flit[3]: offsets 78.528 and 78.544 um
  fault width: caught, FAIL: database: res_in_flit[40] / res_out_flit[40]: widths 0.032 and 0.064 um
  fault inset: caught, FAIL: database: job_in_valid / job_out_valid: job_out_valid is 0.100 um inside the east edge, job_out_valid does not touch the ne, ...
  fault layer: caught, FAIL: database: res_in_credit / res_out_credit: layers M4 and M6, res_out_credit does not touch the neighbour's res_in_credit
  fault short: caught, FAIL: database: scan_out[0] touches the neighbour's job_in_flit[10]
  fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, job_out_flit[5] does not touch the neighbour's job_in_fl, ...

Liberty against flat timing
---------------------------

``make check-liberty`` compares every arc of the views with flat timing of
the same netlist, SPEF and SDC, within 10 ps or 3%::

  SS: checks  908 arcs, 0 beyond the tolerance, worst -0.0 ps (setup res_in_flit[53] rise)
  SS: late    406 arcs, 0 beyond the tolerance, worst -4.2 ps (output_max axi_rdata[3] rise)
  SS: early   406 arcs, 0 beyond the tolerance, worst -3.8 ps (output_min axi_rdata[3] rise)
  TT: checks  908 arcs, 0 beyond the tolerance, worst -0.0 ps (setup scan_en rise)
  TT: late    406 arcs, 0 beyond the tolerance, worst -3.5 ps (output_max axi_rdata[3] rise)
  TT: early   406 arcs, 0 beyond the tolerance, worst -3.2 ps (output_min axi_rdata[3] rise)
  FF: checks  908 arcs, 0 beyond the tolerance, worst -0.0 ps (setup res_in_flit[59] fall)
  FF: late    406 arcs, 0 beyond the tolerance, worst -3.9 ps (output_max axi_rdata[3] fall)
  FF: early   406 arcs, 0 beyond the tolerance, worst -3.5 ps (output_min axi_rdata[3] fall)

Flat timing of the pair
-----------------------

``make pair-timing`` times both instances' netlists and SPEF flat, with
each instance's clock 40 ps late in turn and the pair's ports at their
budgets from the registers' mean arrival::

  pass ports with budgets from the registers' mean arrival: setup 130.1 hold 54.3
  pass none late by 40.0 ps: links setup 643.7 hold 261.4, between registers setup 28.9 hold 41.5
  pass u_west late by 40.0 ps: links setup 623.1 hold 271.9, between registers setup 28.9 hold 41.5
  pass u_east late by 40.0 ps: links setup 603.7 hold 221.4, between registers setup 28.9 hold 41.5
  PASS flat pair timing at SS
  pass ports with budgets from the registers' mean arrival: setup 363.7 hold 30.2
  pass none late by 40.0 ps: links setup 940.3 hold 111.6, between registers setup 572.9 hold 17.5
  pass u_west late by 40.0 ps: links setup 911.8 hold 100.9, between registers setup 572.9 hold 17.5
  pass u_east late by 40.0 ps: links setup 900.3 hold 71.6, between registers setup 572.9 hold 17.5
  PASS flat pair timing at FF

Inside an instance, hold at FF is +17.5 ps, 2.5 ps less than the macro
alone (+20.0 ps).

DRC beyond the default draw
---------------------------

The draws ``--seed 2`` to ``--seed 11`` of the macro after its ECO and of
the pair ran as ``signoff run CONFIG --only drc --seed N`` (each with its
own ``--out``, 3 threads) on the databases of run signoff-c0374ca, which
are this release's (same SHA-256, same layout by
runs/probes/gds_compare.py); seeds 2 and 3 ran beside that run, and seeds
4 to 11 beside this one.
Each passed, 3 of 3 items, with 0 judged markers.
runs/probes/drc_windows.py places each drawn window on a grid of equal
windows over the die (12 x 15 for the macro, 25 x 16 for the pair, about
10 um each, which gives the totals of sign-off's note).
The default draw is that of run signoff-c0374ca, which the probe finds
window for window in this run's default draw at both levels::

  macro: default draw, then seeds 2 to 11
  after draw 1: 36 of 180 windows (20%)
  after draw 2: 61 of 180 windows (34%)
  after draw 3: 80 of 180 windows (44%)
  after draw 4: 93 of 180 windows (52%)
  after draw 5: 107 of 180 windows (59%)
  after draw 6: 115 of 180 windows (64%)
  after draw 7: 119 of 180 windows (66%)
  after draw 8: 123 of 180 windows (68%)
  after draw 9: 127 of 180 windows (71%)
  after draw 10: 131 of 180 windows (73%)
  after draw 11: 134 of 180 windows (74%)
  in no draw: 46 windows, first at column 0, row 2 from the south-west
  pair: default draw, then seeds 2 to 11
  after draw 1: 80 of 400 windows (20%)
  after draw 2: 119 of 400 windows (30%)
  after draw 3: 148 of 400 windows (37%)
  after draw 4: 174 of 400 windows (44%)
  after draw 5: 201 of 400 windows (50%)
  after draw 6: 221 of 400 windows (55%)
  after draw 7: 247 of 400 windows (62%)
  after draw 8: 265 of 400 windows (66%)
  after draw 9: 276 of 400 windows (69%)
  after draw 10: 290 of 400 windows (72%)
  after draw 11: 304 of 400 windows (76%)
  in no draw: 96 windows, first at column 0, row 14 from the south-west

So 46 of the macro's 180 windows and 96 of the pair's 400 lie in no draw,
and sign-off's DRC has not judged them.
Later draws add fewer new windows each (three or four at the macro, 11 to
14 at the pair).

What stays open
---------------

The pair is not signed off.
Its whole run is SIGNOFF OPEN on the two ``tool:`` rows of
signoff/pending (slack and parasitics), because the sign-off command
times the pair's ports from its clock ports and finds no wire on the
abutted ring links.
Flat timing of the pair stands in for both and passes at SS and FF.
Under the release bars, which allow no open item, the pair's run is
SIGNOFF FAIL on the same two rows and on nothing else.
