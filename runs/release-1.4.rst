Release 1.4
===========

Release 1.4 is release 1.3's macro with the counter clear ECO, handed off
from run signoff-b9b0ca4.
That run is ``make release`` in a fresh clone of commit b9b0ca4 with an
empty build folder, on 8 threads.
It built both levels from RTL to GDS, made the hold ECO, applied the
counter clear patch to a copy, synthesized the copy, made the counter
clear ECO on the hold ECO's result, wrote the views from the counter
ECO's result, took the pair to GDS, ran the four whole sign-off runs with
``--record`` beside every own check and its planted faults, wrote the
hand-off folder, and then ran ``signoff run --release`` on the macro as
routed, after its hold ECO, after its counter clear ECO, and on the pair.
The clone has no lock folder beside it, so lock is not applicable in these
runs, and CI compares the lock.

Commit b9b0ca4 holds the RTL, constraints, flow, patch and ECO scripts of
run signoff-409bec1 (record "Counter clear ECO").
What differs is documents and records.
The release run repeated that run and release 1.3: 50 of the 51
databases of both levels, from synthesis to the counter ECO's result
(6_final.odb b028f936...) and the pair's final database, have the same
SHA-256 as in the working build of run signoff-409bec1, whose routed and
hold ECO databases are release 1.3's (c3af3253... and 5aa62f31...).
The one that differs is the macro's global-route database (5_1_grt.odb),
as in release 1.3; the routed database after it is the same.
The Liberty views, LEF and netlist are byte for byte the same.
The GDS files of the macro and of the pair differ from that run's only in
their header dates: runs/probes/gds_compare.py (KLayout's LayoutDiff)
finds the same layout in each pair of files (198 cells at the macro, 202
at the pair).
The SPEF differs in its date line alone.

What the tools said
-------------------

The last lines of the whole runs::

  SIGNOFF PASS modinv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS modinv_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS modinv_counter_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN modinv_pair (not signed off): 25 passed; open: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

The release bars (``signoff run --release``)::

  release modinv: SIGNOFF PASS modinv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  release modinv_eco: SIGNOFF PASS modinv_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  release modinv_counter_eco: SIGNOFF PASS modinv_counter_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  release modinv_pair: SIGNOFF FAIL modinv_pair (not signed off): 26 passed; failed: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults

Under the release bars the record check runs too, and it passed at every
level: each main figure lies within 2% of runs/signoff.csv as this run's
``--record`` wrote it (16 of 16 items at each macro configuration, 15 of
15 at the pair).
The goals passed 7 of 7 after the counter clear ECO (cells_moved 0,
cells_added 22 of at most 22, hold_slack_ns 0.020009 of at least 0.020,
power_mw 27.948 of at most 29.6 among them), 5 of 5 after the hold ECO
and 4 of 4 at the routed macro.
``make release`` ended with exit status 2 on the pair's verdict, 5 h 19
min after it started.

The pair's failed rows under the release bars are the ``tool:`` rows of
signoff/pending, tried again in this run::

  FAIL  parasitics   0 of 3 items passed, 70 s
          fail SS: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, job_link_flit[0], job_link_flit[10], job_link_flit[11], job_link_flit[12] and 143 more [ope ...
          fail TT: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, job_link_flit[0], job_link_flit[10], job_link_flit[11], job_link_flit[12] and 143 more [ope ...
          fail FF: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, job_link_flit[0], job_link_flit[10], job_link_flit[11], job_link_flit[12] and 143 more [ope ...
  FAIL  slack        17 of 24 items passed, 70 s
          fail output_setup/func/SS: -0.13428 ns (at least 0), u_east/scan_out[7] to scan_out[15]; 12 of 242 endpoints miss, by 0.6541 ns in all [open: tool: the same reference as for hold: the pair's o ...
          fail hold/func/SS: -0.21191 ns (at least 0), scan_in[13] to u_east/scan_in[5]; 298 of 446 endpoints miss, by 36.75 ns in all [open: tool: the pair has no register of its own and the SDC proced ...
          fail hold/func/TT: -0.16773 ns (at least 0), east_axi_rready to u_east/axi_rready; 298 of 446 endpoints miss, by 34.57 ns in all [open: tool: the pair has no register of its own and the SDC pr ...
          fail hold/func/FF: -0.14157 ns (at least 0), east_axi_rready to u_east/axi_rready; 298 of 446 endpoints miss, by 33.12 ns in all [open: tool: the pair has no register of its own and the SDC pr ...
          fail hold/shift/SS: -0.21191 ns (at least 0), scan_in[13] to u_east/scan_in[5]; 298 of 446 endpoints miss, by 36.75 ns in all [open: tool: the pair has no register of its own and the SDC proce ...
          fail hold/shift/TT: -0.16773 ns (at least 0), east_axi_rready to u_east/axi_rready; 298 of 446 endpoints miss, by 34.57 ns in all [open: tool: the pair has no register of its own and the SDC p ...
          fail hold/shift/FF: -0.14157 ns (at least 0), east_axi_rready to u_east/axi_rready; 298 of 446 endpoints miss, by 33.12 ns in all [open: tool: the pair has no register of its own and the SDC p ...

The summary of own checks (build/signoff/summary.txt), shortened::

  pass signoff-modinv: SIGNOFF PASS modinv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  pass signoff-eco-run: SIGNOFF PASS modinv_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  pass signoff-counter-run: SIGNOFF PASS modinv_counter_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  pass signoff-pair: SIGNOFF OPEN modinv_pair (not signed off): 25 passed; open: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
  pass check-floorplan: Floorplan check: all passed
  pass check-floorplan-routed: Floorplan check: all passed
  pass check-pins-faults: fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, job_out_flit[5] does not touch the neighbour's job_in_flit[5]
  pass check-clocks: Clock check: all passed
  pass check-clocks-fault: fault slvt: caught, FAIL: SLVT share by count 50.0%, budget 35%
  pass check-stacks-fault: fault missing: caught, FAIL: set STACKS_DB to a database with the power grid
  pass scan-shift: PASS scan shift
  pass scan-shift-fault: fault latch: caught, chain 0: lock-up latch scan_lockup_0 is a DHLx1
  pass reset-sim: PASS reset simulation
  pass reset-sim-fault: fault gate --netlist build/scan-sim/faults/gate_netlist.v: caught, ERROR clock gate enable unknown: dut.u_engine.u_mem_f.u_read_gate.u_icg.ENA at edge 1 after both resets
  pass check-liberty: FF: scan arcs in Liberty: setup scan_in[*] 16, hold scan_in[*] 16, setup scan_en 4, hold scan_en 4, setup test_mode 4, hold test_mode 4, output_max scan_out[*] 16, output_min scan_, ...
  pass check-liberty-fault: fault liberty early: caught, SS output_min   job_out_valid          core_clk   rise    1 arcs  flat    354.3 to    354.3 ps  worst  +18.8 ps at job_out_valid  FAIL 1: job_out, ...
  pass pair-timing: PASS flat pair timing at FF
  pass pair-timing-fault: fault reference: caught, FAIL ports with budgets from the clock ports: setup 253.9 hold -216.1
  pass eco-fault: fault swap: caught, ECO: swap fault, u_engine.u_mau.first_slot$_DFF_P_: SDFHx1_ASAP7_75t_R has not the footprint of A2O1A1Ixp33_ASAP7_75t_L
  pass handoff: PASS: 13 files and manifest.txt in build/handoff
  release modinv: SIGNOFF PASS modinv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  release modinv_eco: SIGNOFF PASS modinv_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  release modinv_counter_eco: SIGNOFF PASS modinv_counter_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  release modinv_pair: SIGNOFF FAIL modinv_pair (not signed off): 26 passed; failed: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults

The main figures of the whole runs, from each run's report::

  modinv             setup_slack_ns=0.028884 hold_slack_ns=0.012201 power_mw=27.9557 wire_length_um=257392 cell_area_um2=7097.4
  modinv_eco         setup_slack_ns=0.028884 hold_slack_ns=0.020009 power_mw=27.9479 wire_length_um=257403 cell_area_um2=7098.01
  modinv_counter_eco setup_slack_ns=0.028884 hold_slack_ns=0.020009 power_mw=27.9481 wire_length_um=257761 cell_area_um2=7100.5
  modinv_pair        setup_slack_ns=-0.134275 hold_slack_ns=-0.21191 power_mw=55.9504 wire_length_um=3323.03 die_area_um2=37255.7

``--record`` wrote them to the clone's runs/signoff.csv, and the file
came out the same as commit b9b0ca4's (from run signoff-409bec1 and
release 1.3), so the clone's tree stayed clean.

The counter clear ECO
---------------------

The change step's and check step's lines (``make counter-eco``)::

  ECO: 17 logic cells added, 39 nets changed
  ECO: before repair, slow hold 37.63, slow setup 28.88, fast hold 2.61, fast setup 374.46 ps
  ECO: after repair, slow hold 37.63, slow setup 28.88, fast hold 20.01, fast setup 374.46 ps
  ECO: 22 cells added, 0 moved
  ECO: 0 router violations, 55 rerouted nets, 22 new cells, 0 swapped registers
  ECO: 0 swaps checked, 0 with a fault
  ECO: layout checked in 24 boxes, 0 violations at the rerouted nets or new cells, 64 elsewhere
  ECO: after, slow hold 35.91 setup 28.88, fast hold 20.01 setup 375.79 ps
  ECO: PASS

The hold ECO's check step::

  ECO: 0 router violations, 12 rerouted nets, 6 new cells, 112 swapped registers
  ECO: 112 swaps checked, 0 with a fault
  ECO: layout checked in 4 boxes, 0 violations at the rerouted nets or new cells, 0 elsewhere
  ECO: after, slow hold 35.86 setup 28.88, fast hold 20.01 setup 375.95 ps
  ECO: PASS

The clock check::

  pass: core_clk insertion delay 284.8 ps, budget 350 ps
  pass: core_clk skew 54.9 ps, budget 80 ps
  pass: fabric_clk insertion delay 281.0 ps, budget 350 ps
  pass: fabric_clk skew 16.9 ps, budget 80 ps
  pass: SLVT share by count 0.0%, budget 35%
  pass: SLVT share by area 0.0%, budget 35%

The floorplan check passes at placement (utilization 48.3%, target 48.5
+/- 2) and as routed (52.6%, target 52.0 +/- 2), on an outline of 117.6 x
146.88 um.

Hand-off
--------

The hand-off folder (build/handoff/manifest.txt)::

  run          signoff-b9b0ca4
  commit       b9b0ca49dafabc74547a01e49803cf51dbe03fe8
  tree         clean
  database     b028f936113847c029bc3218202c847cac1d43b5ee2679a5091a62f97507e338  build/flow/results/asap7/modinv/counter_eco/6_final.odb
  views        written from b028f936113847c029bc3218202c847cac1d43b5ee2679a5091a62f97507e338  build/flow/results/asap7/modinv/counter_eco/6_final.odb
  liberty      read_liberty -max modinv_CORNER.lib and read_liberty -min modinv_CORNER_early.lib
  constraints  each mode's SDC sources modinv_common.sdc beside it and /opt/signoff/sdc.tcl

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - modinv.lef
     - 71,879
     - 512b493074bcfbdca349ae55e58d4cd90c5e44fab63d1e01b5c7132a423d4242
   * - modinv_ss.lib
     - 359,056
     - 9b7ccd72b685080dfee1d7162d9b198a1ed8546024b3d94b00d468dea0a5a121
   * - modinv_ss_early.lib
     - 359,063
     - 48d61ca1e9db6bf97f96761d791a2d0718da5deca722e4bab07a53fbaeddeab4
   * - modinv_tt.lib
     - 358,492
     - 3f4ec822376b1f41bf10784ba700e53438937a0d8e807dd3504a609a9ac0ab8e
   * - modinv_tt_early.lib
     - 358,499
     - e1cf7df8d67f03e56253d8853c72ca16eeb4555dc9ffd454dff503070947c19e
   * - modinv_ff.lib
     - 357,868
     - de0fbdffacd75d40c9751ca123d12eaba958d819c3e36c40ba4ffc8bfaf1e1ef
   * - modinv_ff_early.lib
     - 357,875
     - c507e15456340ad87bbd7dcdcc12c2d26d932d8a0ee98e7041f88410ddfae751
   * - modinv.gds
     - 66,731,980
     - 01de577ee4a6c70da227e4ad734390b4d0472c41234de1930e64b308b3450cfc
   * - modinv.v
     - 5,695,280
     - 8e39433b6912a270e5690b26f1a019ea41767b5cbccb8d2e97ac8f7402e60ef5
   * - modinv.spef
     - 72,678,508
     - 0fd8d9f9d214c5524b9f5d28f5ff5aaa54dab9872898ede0ffac697c2ce2ab0a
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

``make check-pins-faults`` on the counter ECO's database and on the LEF
view, with two instances abutted::

  database: 148 ring pairs checked, 0 failed
  LEF: 148 ring pairs checked, 0 failed
  fault offset: caught, FAIL: database: job_in_flit[3] / job_out_flit[3]: offsets 78.528 and 78.544 um
  fault width: caught, FAIL: database: res_in_flit[40] / res_out_flit[40]: widths 0.032 and 0.064 um
  fault inset: caught, FAIL: database: job_in_valid / job_out_valid: job_out_valid is 0.100 um inside the east edge, job_out_valid does not touch the neighbour's job_in_valid
  fault layer: caught, FAIL: database: res_in_credit / res_out_credit: layers M4 and M6, res_out_credit does not touch the neighbour's res_in_credit
  fault short: caught, FAIL: database: scan_out[0] touches the neighbour's job_in_flit[10]
  fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, job_out_flit[5] does not touch the neighbour's job_in_flit[5]

Liberty against flat timing
---------------------------

``make check-liberty`` compares every arc of the views with flat timing of
the same netlist, SPEF and SDC, within 10 ps or 3%::

  SS: checks  908 arcs, 0 beyond the tolerance, worst -0.0 ps (setup res_in_flit[3] rise)
  SS: late    406 arcs, 0 beyond the tolerance, worst -4.2 ps (output_max axi_rdata[3] rise)
  SS: early   406 arcs, 0 beyond the tolerance, worst -3.8 ps (output_min axi_rdata[3] rise)
  TT: checks  908 arcs, 0 beyond the tolerance, worst +0.0 ps (setup res_in_flit[5] fall)
  TT: late    406 arcs, 0 beyond the tolerance, worst -3.5 ps (output_max axi_rdata[3] rise)
  TT: early   406 arcs, 0 beyond the tolerance, worst -3.2 ps (output_min axi_rdata[3] rise)
  FF: checks  908 arcs, 0 beyond the tolerance, worst +0.0 ps (setup job_in_flit[25] fall)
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
  pass ports with budgets from the registers' mean arrival: setup 363.7 hold 30.3
  pass none late by 40.0 ps: links setup 940.3 hold 111.6, between registers setup 572.9 hold 17.3
  pass u_west late by 40.0 ps: links setup 911.8 hold 100.9, between registers setup 572.9 hold 17.3
  pass u_east late by 40.0 ps: links setup 900.3 hold 71.6, between registers setup 572.9 hold 17.3
  PASS flat pair timing at FF

DRC beyond the default draw
---------------------------

The draws ``--seed 2`` to ``--seed 11`` of the macro after its counter
clear ECO, and ``--seed 2`` and ``--seed 3`` of the pair, ran as ``signoff
run CONFIG --only drc --seed N`` (each with its own ``--out``, 3 threads)
on the databases of run signoff-409bec1, which are this release's (same
SHA-256, same layout by runs/probes/gds_compare.py).
Seeds 2 and 3 of the macro ran beside that run, and the others beside
this one.
Each passed, 3 of 3 items, with 0 judged markers::

  seed 2: PASS  drc          3 of 3 items passed, 886 s
  seed 3: PASS  drc          3 of 3 items passed, 890 s
  seed 4: PASS  drc          3 of 3 items passed, 933 s
  seed 5: PASS  drc          3 of 3 items passed, 821 s
  seed 6: PASS  drc          3 of 3 items passed, 958 s
  seed 7: PASS  drc          3 of 3 items passed, 880 s
  seed 8: PASS  drc          3 of 3 items passed, 919 s
  seed 9: PASS  drc          3 of 3 items passed, 1044 s
  seed 10: PASS  drc          3 of 3 items passed, 893 s
  seed 11: PASS  drc          3 of 3 items passed, 888 s
  pair seed 2: PASS  drc          3 of 3 items passed, 2157 s
  pair seed 3: PASS  drc          3 of 3 items passed, 2132 s

runs/probes/drc_windows.py places each drawn window on a grid of equal
windows over the die (12 x 15 for the macro, 25 x 16 for the pair).
The draws fall in the same windows as release 1.3's, because the die is
the same::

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
  pair: default draw, then seeds 2 and 3
  after draw 1: 80 of 400 windows (20%)
  after draw 2: 119 of 400 windows (30%)
  after draw 3: 148 of 400 windows (37%)
  in no draw: 252 windows, first at column 0, row 2 from the south-west

So 46 of the macro's 180 windows lie in no draw of this layout.
The pair's draws ``--seed 4`` to ``--seed 11`` ran only on release 1.3's
layout (record "Release 1.3"), so 252 of the pair's 400 windows lie in no
draw of this layout.
The pair's database is release 1.3's (same SHA-256, 5a9c7c0f...), because
the macro's LEF is unchanged, so outside the two macros the pair's layout
is the one that release 1.3's draws judged, and the macro's own draws
above judge the inside.
The counter ECO's check step also looked at the layout around every
rerouted net and new cell (24 boxes) and found no violation there.

What stays open
---------------

The pair is not signed off.
Its whole run is SIGNOFF OPEN on the two ``tool:`` rows of
signoff/pending (slack and parasitics), because the sign-off command
times the pair's ports from its clock ports and finds no wire on the
abutted ring links.
Flat timing of the pair stands in for both and passes at SS and FF.
Under the release bars, which allow no open item, the pair's run is
SIGNOFF FAIL on the same two rows.
