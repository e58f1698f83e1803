Release 1.1
===========

Release 1.1 is the macro after its hold ECO, handed off from run
signoff-6e5d8e4.
That run is ``make release`` in a fresh clone of commit 6e5d8e4 with an
empty build folder, on 8 threads.
It built both levels from RTL to GDS, made the hold ECO, wrote the views
from the ECO's result, took the pair to GDS, ran the three whole sign-off
runs with ``--record`` beside every own check and its planted faults,
wrote the hand-off folder, and then ran ``signoff run --release`` on the
macro as routed, after its ECO, and on the pair.
The clone has no lock folder beside it, so lock is not applicable in these
runs, and CI compares the lock.

Commit 6e5d8e4 differs from run signoff-86bd712 only in the hand-off
manifest's paths, a goal of 20 ps on the ECO's hold figure and documents.
The run repeated signoff-86bd712: the ECO's database has the same SHA-256
(12449267...), the views and netlist are byte for byte the same, and
``--record`` wrote the same 41 figures to runs/signoff.csv, which git shows
unchanged.
The GDS and SPEF differ from that run's only in their headers' dates,
which the sizes and the sign-off figures bear out but which was not
compared byte by byte.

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
level: each main figure lies within 2% of runs/signoff.csv (16 of 16 items
at the macro, with and without the ECO).
The ECO's goals passed 4 of 4, its hold figure among them (0.020 ns, at
least 0.020).
The pair's release verdict is held by the two rows that stand open in the
whole run, which the release bars count as failures::

  FAIL  parasitics   0 of 3 items passed
          fail SS: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, ... [open: tool: ...]
  FAIL  slack        17 of 24 items passed
          fail output_setup/func/SS: -0.11055 ns (at least 0), u_east/scan_out[7] to scan_out[15]; 11 of 242 endpoints miss, ... [open: tool: ...]
          fail hold/func/SS: -0.2166 ns (at least 0), east_axi_wdata[25] to u_east/axi_wdata[25]; 298 of 446 endpoints miss, ... [open: tool: ...]

The summary of own checks (build/signoff/summary.txt), shortened::

  pass check-floorplan: Floorplan check: all passed
  pass check-floorplan-routed: Floorplan check: all passed
  pass check-pins-faults: fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, ...
  pass check-clocks: Clock check: all passed
  pass check-clocks-fault: fault slvt: caught, FAIL: SLVT share by count 50.0%, budget 35%
  pass check-stacks-fault: fault stub: caught, Memory stacks: FAIL, 2 faults, first VSS M8 shape at (18.282, 110.188) ...
  pass scan-shift: PASS scan shift
  pass scan-shift-fault: fault latch: caught, chain 0: lock-up latch scan_lockup_0 is a DHLx1
  pass reset-sim: PASS reset simulation
  pass reset-sim-fault: fault --netlist build/scan-sim/faults/reset_netlist.v: caught, ERROR cycle 9: axi_bvalid is x after reset
  pass check-liberty: FF: scan arcs in Liberty: setup scan_in[*] 16, hold scan_in[*] 16, ...
  pass check-liberty-fault: fault liberty early: caught, SS output_min job_out_valid ... FAIL 1: job_out_valid off by +18.8 ps
  pass pair-timing: PASS flat pair timing at FF
  pass pair-timing-fault: fault reference: caught, FAIL ports with budgets from the clock ports: setup 252.8 hold -220.1
  pass eco-fault: fault swap: caught, ECO: swap fault, ... SDFHx1_ASAP7_75t_R has not the footprint of A2O1A1Ixp33_ASAP7_75t_L
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

The main figures of the whole runs, as the sign-off command printed
them::

  modinv      setup_slack_ns=0.017867 hold_slack_ns=0.012546 power_mw=47.527 wire_length_um=2.5903e+05 die_area_um2=17273
  modinv_eco  setup_slack_ns=0.017867 hold_slack_ns=0.02     power_mw=47.519 wire_length_um=2.5903e+05 cell_area_um2=7071.2
  modinv_pair setup_slack_ns=-0.11055 hold_slack_ns=-0.2166  power_mw=95.082 wire_length_um=3323     die_area_um2=37256

Hand-off
--------

The hand-off folder (build/handoff/manifest.txt)::

  run          signoff-6e5d8e4
  commit       6e5d8e4dbcc397f267a220f8a48d3c5f82909cce
  tree         clean
  database     12449267f06001955d20f2915a710bcf9d6d563f68333abd89c10679eb31a0e3  build/flow/results/asap7/modinv/eco/6_final.odb
  views        written from 12449267f06001955d20f2915a710bcf9d6d563f68333abd89c10679eb31a0e3  build/flow/results/asap7/modinv/eco/6_final.odb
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
     - 359,136
     - bf122da52afcf7cdc89920da8ce5c3297fa7fe8309cdd67da907594cfd99695b
   * - modinv_ss_early.lib
     - 359,143
     - 5f7facc650fe9c4a9c1b75909db00bd41d84ada0ee6cfa555d8da045d069b975
   * - modinv_tt.lib
     - 358,541
     - 02301bc55ca96384278264aba4653a12a7c96d9098547143abad48ed351b38f5
   * - modinv_tt_early.lib
     - 358,548
     - e7dcc247d1e5846a333088415b47bddb19898369b4b60b6f1eea64171498f9fc
   * - modinv_ff.lib
     - 357,881
     - b07323b5c5e9bf828737803ab29fb00d971f417102fd117c59fdf925009c7fb8
   * - modinv_ff_early.lib
     - 357,888
     - b46f930e6673dc53e6632a4dd97c2b12b3d63b06d04cc9e7da0c91f6862a37a4
   * - modinv.gds
     - 66,692,574
     - 75da40114b715523fa57c602ff656f78fef4f1e447b57954fa717b200d7f4558
   * - modinv.v
     - 5,662,831
     - 43a8baa91c735d7bd16bee12eb1474a565a676e50f0e81920458c967cc6530b0
   * - modinv.spef
     - 72,960,543
     - 0f849494293beebf716264a7b1fdfad6125e9248409b5848c352daef30335a9b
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
  fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, ...

Liberty against flat timing
---------------------------

``make check-liberty`` compares every arc of the views with flat timing of
the same netlist, SPEF and SDC, within 10 ps or 3%::

  SS: checks  908 arcs, 0 beyond the tolerance, worst -0.0 ps (setup res_in_flit[64] rise)
  SS: late    406 arcs, 0 beyond the tolerance, worst -1.8 ps (output_max axi_rdata[24] rise)
  SS: early   406 arcs, 0 beyond the tolerance, worst -1.6 ps (output_min axi_rdata[24] rise)
  TT: late    406 arcs, 0 beyond the tolerance, worst -1.7 ps (output_max axi_rdata[24] rise)
  TT: early   406 arcs, 0 beyond the tolerance, worst -1.6 ps (output_min axi_rdata[24] rise)
  FF: late    406 arcs, 0 beyond the tolerance, worst -1.7 ps (output_max axi_rdata[24] rise)
  FF: early   406 arcs, 0 beyond the tolerance, worst -1.5 ps (output_min axi_rdata[24] rise)

Flat timing of the pair
-----------------------

``make pair-timing`` times both instances' netlists and SPEF flat, with
each instance's clock 40 ps late in turn and the pair's ports at their
budgets from the registers' mean arrival::

  pass ports with budgets from the registers' mean arrival: setup 139.4 hold 58.5
  pass u_west late by 40.0 ps: links setup 609.4 hold 219.9, between registers setup 17.9 hold 44.6
  pass u_east late by 40.0 ps: links setup 620.2 hold 223.4, between registers setup 17.9 hold 44.6
  PASS flat pair timing at SS
  pass ports with budgets from the registers' mean arrival: setup 369.1 hold 26.6
  pass u_west late by 40.0 ps: links setup 917.0 hold 84.2, between registers setup 582.9 hold 14.2
  pass u_east late by 40.0 ps: links setup 912.6 hold 83.1, between registers setup 582.9 hold 14.2
  PASS flat pair timing at FF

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

Not run in this release: the DRC draws ``--seed 2`` and ``--seed 3``.
They passed in run signoff-eco-7 on an ECO database with the same SHA-256, and on the
routed macro and the pair of run signoff-e80378a.
