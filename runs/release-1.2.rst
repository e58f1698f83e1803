Release 1.2
===========

Release 1.2 is the macro with its memories on the strap grid, after its
hold ECO, handed off from run signoff-ef4adba.
That run is ``make release`` in a fresh clone of commit ef4adba with an
empty build folder, on 8 threads.
It built both levels from RTL to GDS, made the hold ECO, wrote the views
from the ECO's result, took the pair to GDS, ran the three whole sign-off
runs with ``--record`` beside every own check and its planted faults,
wrote the hand-off folder, and then ran ``signoff run --release`` on the
macro as routed, after its ECO, and on the pair.
The clone has no lock folder beside it, so lock is not applicable in these
runs, and CI compares the lock.

Commit ef4adba holds the flow of run signoff-15e9504 (record "Memories on
the strap grid"); what differs is the hand-off script, which now names a
database reached through a build/ link, and documents.
The run repeated signoff-15e9504, which was not a clean run: the
floorplan, placement, tree, global route, routed and final databases, and
the ECO's result, have the same SHA-256 in both runs (the ECO's 6_final.odb
d1ed5a84...).
The Liberty views, LEF and netlist are byte for byte the same.
The GDS files of the macro and of the pair differ from that run's only in
their header dates: runs/probes/gds_compare.py (KLayout's LayoutDiff)
finds the same layout in each pair of files, and it tells release 1.1's
macro from this one.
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
The ECO's goals passed 4 of 4, its hold figure among them (0.020019 ns,
at least 0.020).
``make release`` ended with exit status 2 on the pair's verdict, 4 h 38
min after it started.

The pair's two open rows are the ``tool:`` rows of signoff/pending, tried
again in this run::

  OPEN  parasitics   0 of 3 items passed
          fail SS: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, ... [open: tool: ...]
  OPEN  slack        17 of 24 items passed
          fail output_setup/func/SS: -0.095196 ns (at least 0), u_east/scan_out[4] to scan_out[12]; 10 of 242 endpoints miss, ... [open: tool: ...]
          fail hold/func/SS: -0.20923 ns (at least 0), scan_in[14] to u_east/scan_in[6]; 298 of 446 endpoints miss, ... [open: tool: ...]

The summary of own checks (build/signoff/summary.txt), shortened::

  pass check-floorplan: Floorplan check: all passed
  pass check-floorplan-routed: Floorplan check: all passed
  pass check-pins-faults: fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, ...
  pass check-clocks: Clock check: all passed
  pass check-clocks-fault: fault slvt: caught, FAIL: SLVT share by count 50.0%, budget 35%
  pass check-stacks-fault: fault missing: caught, FAIL: set STACKS_DB to a database with the power grid
  pass scan-shift: PASS scan shift
  pass scan-shift-fault: fault latch: caught, chain 0: lock-up latch scan_lockup_0 is a DHLx1
  pass reset-sim: PASS reset simulation
  pass reset-sim-fault: fault --netlist build/scan-sim/faults/reset_netlist.v: caught, ERROR cycle 9: axi_bvalid is x after reset
  pass check-liberty: FF: scan arcs in Liberty: setup scan_in[*] 16, hold scan_in[*] 16, ...
  pass check-liberty-fault: fault liberty early: caught, SS output_min job_out_valid ... FAIL 1: job_out_valid off by +18.8 ps
  pass pair-timing: PASS flat pair timing at FF
  pass pair-timing-fault: fault reference: caught, FAIL ports with budgets from the clock ports: setup 291.4 hold -213.3
  pass eco-fault: fault swap: caught, ECO: swap fault, ... SDFHx1_ASAP7_75t_R has not the footprint of A2O1A1Ixp33_ASAP7_75t_L
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

The main figures of the whole runs, as the sign-off command printed
them::

  modinv      setup_slack_ns=0.017347 hold_slack_ns=0.007064 power_mw=47.578 wire_length_um=2.5977e+05 cell_area_um2=7076.2
  modinv_eco  setup_slack_ns=0.017347 hold_slack_ns=0.020019 power_mw=47.571 wire_length_um=2.5979e+05 cell_area_um2=7076.9
  modinv_pair setup_slack_ns=-0.095196 hold_slack_ns=-0.20923 power_mw=95.186 wire_length_um=3323     die_area_um2=37256

``--record`` wrote them to the clone's runs/signoff.csv, which replaced
release 1.1's figures (13 of 41 rows changed) and is committed with this
record.
The release bars then compared each main figure with that file.

The macro
---------

The stack check on the ECO's result (``make check-stacks-fault``, clean
case)::

  Memory stacks: u_engine.u_mem_d.u_macro, 18 VDD bars with 2 to 2 stacks, 19 VSS bars with 1 to 1 stacks
  Memory stacks: u_job_queue.u_job_mem.u_macro, 44 VDD bars with 2 to 2 stacks, 44 VSS bars with 1 to 1 stacks
  Memory stacks: u_result_queue.u_result_mem.u_macro, 44 VDD bars with 2 to 2 stacks, 44 VSS bars with 1 to 1 stacks
  Memory stacks: PASS, 484 stacks of 4 columns on 6 memories, no stub, a stack under every strap that crosses a bar

(u_mem_e, u_mem_f and u_mem_g as u_mem_d.)
No metal is removed after routing.
The hold ECO (its log)::

  ECO: 0 router violations, 16 rerouted nets, 7 new cells, 114 swapped registers
  ECO: layout checked in 1 boxes, 0 violations at the rerouted nets or new cells, 6 elsewhere
  ECO: after, slow hold 33.19 setup 17.35, fast hold 20.02 setup 374.21 ps
  ECO: PASS

Static drop at each memory after the ECO, from sign-off's ir (estimates:
each memory at 2 mW), by ``make memory-ir IR_RUN=build/signoff/modinv_eco``::

  u_engine.u_mem_d.u_macro                9.76    1.55    11.56    1.84
  u_engine.u_mem_f.u_macro                9.77    1.55    11.10    1.76
  u_job_queue.u_job_mem.u_macro           3.98    0.63     5.15    0.82
  u_result_queue.u_result_mem.u_macro     3.99    0.63     4.85    0.77

(columns: VDD mV and %, VSS mV and %; u_mem_e as u_mem_d, u_mem_g as u_mem_f.)

The clock check::

  pass: core_clk insertion delay 280.0 ps, budget 350 ps
  pass: core_clk skew 58.5 ps, budget 80 ps
  pass: fabric_clk insertion delay 263.0 ps, budget 350 ps
  pass: fabric_clk skew 22.3 ps, budget 80 ps
  pass: SLVT share by count 0.0%, budget 35%

The floorplan check passes at placement (utilization 48.1%) and as routed
(52.5%), on an outline of 117.6 x 146.88 um.
The check of each memory's x against the strap rule came after this
commit (design review row D9) and is not in this run.
Run afterwards from commit 08511f4 on this run's placed database and on
the ECO's result, it passes::

  pass: 6 memories on the strap grid: bar ends between straps, two VDD straps and one VSS strap across every bar

Hand-off
--------

The hand-off folder (build/handoff/manifest.txt)::

  run          signoff-ef4adba
  commit       ef4adba087e55c383bb001790a877faf2a06f3ae
  tree         1 modified: runs/signoff.csv
  database     d1ed5a84bf9beb575efae3b9a898e69ebac1bf51a0affd18ee4a636a4b1ee4ab  build/flow/results/asap7/modinv/eco/6_final.odb
  views        written from d1ed5a84bf9beb575efae3b9a898e69ebac1bf51a0affd18ee4a636a4b1ee4ab  build/flow/results/asap7/modinv/eco/6_final.odb
  liberty      read_liberty -max modinv_CORNER.lib and read_liberty -min modinv_CORNER_early.lib
  constraints  each mode's SDC sources modinv_common.sdc beside it and /opt/signoff/sdc.tcl

The one modified file is runs/signoff.csv, which the run's own whole runs
rewrote with ``--record`` before the hand-off step read the tree; no
design, flow or constraint file differed from the commit.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - modinv.lef
     - 71,879
     - 512b493074bcfbdca349ae55e58d4cd90c5e44fab63d1e01b5c7132a423d4242
   * - modinv_ss.lib
     - 359,114
     - 03c02eab925e00a0052767f1a6401e87d04175a71777c7e2cb9da3b63d79085d
   * - modinv_ss_early.lib
     - 359,121
     - c59d2b8cc0aedc9d1d5170bbe109a4b87f5bfaf332a5319f591705afa0f99cde
   * - modinv_tt.lib
     - 358,481
     - 82d8d96950fec4485356469918f729921879eeb533b892c3b90f171bf75f1793
   * - modinv_tt_early.lib
     - 358,488
     - f244d39de607fede80062611772be6ce5a5c26a403497487c1ae79f69563fc5d
   * - modinv_ff.lib
     - 357,825
     - 73a9b0fced430fe968ce7b65f30c01ad068ded0c431e5430f637e11b75ac5e0f
   * - modinv_ff_early.lib
     - 357,832
     - 5b229108f2a504d1988e59b575a8fa683ea73d9984c865658b2d9dde549917b4
   * - modinv.gds
     - 66,543,336
     - 0198cc6d966a5f37275db60d3ffe20a3ddd3529e1c78f325cbec80e585636add
   * - modinv.v
     - 5,663,340
     - 7850e5098ee15d6fe838543840cce7b568497519f42ff7ff89a16c8d22313812
   * - modinv.spef
     - 72,795,691
     - 50e80eb0bc5899ac31b5c7c6151fe16ec04119e0a28d275fed0a8c975e0e580d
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
  fault inset: caught, FAIL: database: job_in_valid / job_out_valid: job_out_valid is 0.100 um inside the east edge, ...
  fault layer: caught, FAIL: database: res_in_credit / res_out_credit: layers M4 and M6, ...
  fault short: caught, FAIL: database: scan_out[0] touches the neighbour's job_in_flit[10]
  fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, ...

Liberty against flat timing
---------------------------

``make check-liberty`` compares every arc of the views with flat timing of
the same netlist, SPEF and SDC, within 10 ps or 3%::

  SS: checks  908 arcs, 0 beyond the tolerance, worst -0.0 ps (setup res_in_flit[4] rise)
  SS: late    406 arcs, 0 beyond the tolerance, worst -4.4 ps (output_max axi_rdata[4] rise)
  SS: early   406 arcs, 0 beyond the tolerance, worst -3.9 ps (output_min axi_rdata[4] rise)
  TT: checks  908 arcs, 0 beyond the tolerance, worst +0.0 ps (setup res_in_flit[70] fall)
  TT: late    406 arcs, 0 beyond the tolerance, worst -3.7 ps (output_max axi_rdata[4] rise)
  TT: early   406 arcs, 0 beyond the tolerance, worst -3.4 ps (output_min axi_rdata[4] rise)
  FF: checks  908 arcs, 0 beyond the tolerance, worst -0.0 ps (setup axi_wdata[19] rise)
  FF: late    406 arcs, 0 beyond the tolerance, worst -4.2 ps (output_max axi_rdata[4] fall)
  FF: early   406 arcs, 0 beyond the tolerance, worst -3.8 ps (output_min axi_rdata[4] fall)

Flat timing of the pair
-----------------------

``make pair-timing`` times both instances' netlists and SPEF flat, with
each instance's clock 40 ps late in turn and the pair's ports at their
budgets from the registers' mean arrival::

  pass ports with budgets from the registers' mean arrival: setup 95.0 hold 50.7
  pass none late by 40.0 ps: links setup 675.3 hold 237.5, between registers setup 17.3 hold 46.7
  pass u_west late by 40.0 ps: links setup 635.3 hold 210.2, between registers setup 17.3 hold 46.7
  pass u_east late by 40.0 ps: links setup 703.7 hold 197.5, between registers setup 17.3 hold 46.7
  PASS flat pair timing at SS
  pass ports with budgets from the registers' mean arrival: setup 348.5 hold 25.6
  pass none late by 40.0 ps: links setup 964.8 hold 97.3, between registers setup 561.6 hold 11.6
  pass u_west late by 40.0 ps: links setup 924.8 hold 72.3, between registers setup 561.6 hold 11.6
  pass u_east late by 40.0 ps: links setup 940.6 hold 57.3, between registers setup 561.6 hold 11.6
  PASS flat pair timing at FF

Inside an instance, hold at FF is +11.6 ps, 8.4 ps less than the macro
alone (+20.0 ps).

DRC beyond the default draw
---------------------------

The draws ``--seed 2`` to ``--seed 9`` of the macro after its ECO, and
``--seed 2`` to ``--seed 6`` of the pair, ran as ``signoff run CONFIG
--only drc --seed N`` (each with its own ``--out``, 3 threads) on the
databases of run signoff-15e9504, which are this release's (same SHA-256,
same layout by runs/probes/gds_compare.py).
Each passed, 3 of 3 items, with 0 judged markers.
runs/probes/drc_windows.py places each drawn window on a grid of equal
windows over the die (12 x 15 for the macro, 25 x 16 for the pair, about
10 um each, which gives the totals of sign-off's note).
The default draw is that of run signoff-15e9504, which the probe finds
window for window in this run's default draw at both levels::

  macro: default draw, then seeds 2 to 9
  after draw 1: 36 of 180 windows (20%)
  after draw 2: 60 of 180 windows (33%)
  after draw 3: 79 of 180 windows (44%)
  after draw 4: 93 of 180 windows (52%)
  after draw 5: 106 of 180 windows (59%)
  after draw 6: 113 of 180 windows (63%)
  after draw 7: 118 of 180 windows (66%)
  after draw 8: 123 of 180 windows (68%)
  after draw 9: 127 of 180 windows (71%)
  in no draw: 53 windows, first at column 0, row 1 from the south-west
  pair: default draw, then seeds 2 to 6
  after draw 1: 80 of 400 windows (20%)
  after draw 2: 119 of 400 windows (30%)
  after draw 3: 148 of 400 windows (37%)
  after draw 4: 174 of 400 windows (44%)
  after draw 5: 201 of 400 windows (50%)
  after draw 6: 221 of 400 windows (55%)
  in no draw: 179 windows, first at column 0, row 2 from the south-west

So 53 of the macro's 180 windows and 179 of the pair's 400 lie in no
draw, and sign-off's DRC has not judged them.
Later draws add fewer new windows each (four or five at the macro).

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
