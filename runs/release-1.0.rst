Release 1.0
===========

Run signoff-4067796 is the release run.
``make finish`` ran in a fresh clone of commit 6d485f8 on 8 threads (60
minutes, detailed route 0 violations after six iterations), and ``make
release`` then ran in the same clone brought to commit 4067796, which
changes no file that the flow reads.
``make release`` found the macro's stages up to date, wrote the views,
took the pair to GDS, ran both whole sign-off runs with ``--record`` beside
every own check, wrote the hand-off folder, and then ran ``signoff run
--release`` at both levels.
The clone has no lock folder beside it, so lock is not applicable in these
runs; CI compares the lock.

What the tools said
-------------------

The summary of ``make signoff`` (build/signoff/summary.txt)::

  FAIL signoff-modinv: make[3]: *** [Makefile:363: signoff-modinv] Error 1
  FAIL signoff-pair: make[3]: *** [Makefile:366: signoff-pair] Error 1
  pass check-floorplan: Floorplan check: all passed
  pass check-floorplan-routed: Floorplan check: all passed
  pass check-pins-faults: fault lef: caught, FAIL: LEF: job_in_flit[5] / job_out_flit[5]: offsets 79.808 and 79.872 um, ...
  pass check-clocks: Clock check: all passed
  pass check-clocks-fault: fault slvt: caught, FAIL: SLVT share by count 50.0%, budget 35%
  pass scan-shift: PASS scan shift
  pass scan-shift-fault: fault latch: caught, chain 0: lock-up latch scan_lockup_0 is a DHLx1
  pass reset-sim: PASS reset simulation
  pass reset-sim-fault: fault --netlist build/scan-sim/faults/reset_netlist.v: caught, ERROR cycle 9: axi_bvalid is x after reset
  pass check-liberty: FF: scan arcs in Liberty: setup scan_in[*] 16, hold scan_in[*] 16, ...
  pass check-liberty-fault: fault liberty early: caught, SS output_min   job_out_valid ...
  pass pair-timing: PASS flat pair timing at FF
  pass pair-timing-fault: fault reference: caught, FAIL ports with budgets from the clock ports: setup 281.2 hold -238.8
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

The macro's release run::

  FAIL  slack        34 of 36 items passed, 724 s
          fail hold/func/FF: -0.005122 ns (at least 0), scan_in[6] to u_result_queue.u_result_mem.read_data[60]$_DFF_P_/SI; 1 of 11087 endpoints miss
  FAIL  drc          3 of 4 items passed, 1043 s
          fail rule/M7.W.2: 48 of 'Max. horizontal width of M7 : 640nm' at (97.03, 110.21) in modinv, ... ; stock blocks have none
  SIGNOFF FAIL modinv (not signed off): 26 passed; failed: drc, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The pair's whole run::

  OPEN  parasitics   0 of 3 items passed  [tool: the 148 ring links join by abutment ...]
  OPEN  slack        17 of 24 items passed  [tool: ...]
  FAIL  drc          3 of 5 items passed, 740 s
          fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (219.58, 136.76) in modinv_pair, ...
          fail rule/M7.W.2: 117 of 'Max. horizontal width of M7 : 640nm' at (208.88, 103.97) in modinv_pair, ...
  FAIL  levels       0 of 1 items passed
          fail modinv: build/signoff/modinv/report.json says FAIL
  SIGNOFF FAIL modinv_pair (not signed off): 23 passed; failed: drc, levels; open: parasitics, slack

The release bars (``signoff run --release``), last lines::

  release modinv: SIGNOFF FAIL modinv (not signed off): 26 passed; failed: drc, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  release modinv_pair: SIGNOFF FAIL modinv_pair (not signed off): 24 passed; failed: drc, parasitics, slack, levels; not applicable: lock, frozen, antenna, rebuilt, goals, faults

Under the release bars the pair's ``tool:`` rows count as failures, since
nothing may be open.

Diagnosis
---------

Both failures of the macro come from the last flow change before the
release, commit 6d485f8.
Route r2 had read 2.84% of IR drop on VDD at u_mem_d, and the change drew
the via stacks from M9 to the memories' M4 bars across the whole width of
each strap.
That brought the drop to 2.24%, but it left M7 pads of about 1.5 um in the
stacks, over the 640 nm that M7.W.2 allows, at every memory (48 markers
in the macro, 117 in the pair's two instances).
The 22 M4.S.2 markers in the pair lie beside u_east's result memory, where
the wider stacks land on its M4 bars.
The new stacks also moved the routing, and one path from scan_in[6] to a
flop beside u_result_mem lost its hold margin at FF (-5.1 ps).
Route r2, with two-column stacks, had kept +14.2 ps at FF.

Fix
---

Commit fb23a7e draws four-column stacks, whose pads stay under 640 nm.
With the grid of the release database redrawn so (``pdngen -ripup`` and
the new grid on a copy, sign-off's ir alone, run ir-c4), the drop reads
2.01% on VDD and 1.76% on VSS.
The hold miss needs either a new route with the narrower stacks or a
hold ECO on the routed database, which fails its own check (record
"Hold ECO trial").
Run r3 is the flow of commit fb23a7e to GDS in the working tree, judged by
sign-off's slack, drc, ir, routing, lvs, grid and clocks alone
(build/signoff/r3-modinv)::

  PASS  grid         7 of 7 items passed, 51 s
  PASS  lvs          7 of 7 items passed, 115 s
  PASS  clocks       16 of 16 items passed, 283 s
  PASS  routing      6 of 6 items passed, 429 s
  PASS  ir           2 of 2 items passed, 542 s
  FAIL  slack        36 of 37 items passed, 97 s
          fail pending/hold/*: nothing fails under the pending row modinv:slack:hold/*: remove the row
  FAIL  drc          3 of 4 items passed, 468 s
          fail pending/rule/M7.W.2: nothing fails under the pending row modinv:drc:rule/M7.W.2: remove the row

Its figures: setup +17.9 ps at SS, hold +25.1 ps at SS and +12.5 ps at
FF, 0 judged DRC markers, IR drop 2.01% on VDD and 1.76% on VSS, routed
utilization 52.4%.
No whole run, and no pair level, has judged that flow yet.

The own check of flat pair timing printed PASS at FF in this run with the
pair's ports at hold "-0.0" ps, because it judged slacks after rounding
them to 0.1 ps.
Judged unrounded (commit bda9db2) on the same databases, it fails at FF
through the macro's -5.1 ps endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (two-column stacks)
     - signoff-4067796 (stacks across the strap)
   * - IR drop, VDD and VSS
     - 2.84% and 2.48%
     - 1.51% and 2.24%
   * - DRC markers judged, macro
     - 0
     - 48
   * - Hold at FF
     - +14.2 ps
     - -5.1 ps
   * - Setup at SS
     - +24.9 ps
     - +23.1 ps
   * - Utilization, routed
     - 52.5%
     - 52.4%
   * - Clock latency and skew (sign-off's figures)
     - 281.3 and 63.9 ps
     - 258.7 and 70.6 ps

Hand-off
--------

``make handoff`` wrote build/handoff with this manifest (sizes in bytes,
SHA-256)::

  run          signoff-4067796
  commit       4067796ff1687da22dc5f7c6b36731a6f52ee9c6
  tree         1 modified: runs/signoff.csv
  database     9d3773a6a217e5868263a7685c38e7edc016e84c83bc725f944a663d4ba38158  6_final.odb
  views        written from 9d3773a6a217e5868263a7685c38e7edc016e84c83bc725f944a663d4ba38158  6_final.odb

       71879  512b493074bcfbdca349ae55e58d4cd90c5e44fab63d1e01b5c7132a423d4242  modinv.lef
      359098  73ac216411d450c452d7a7243e9896f7c91f5bd3d650433cc5f86895b4361c2f  modinv_ss.lib
      359105  bfc0f6c247ace1b9f5112ffbbb61af2e8d56ef148e59ef703a43d40e76243e2d  modinv_ss_early.lib
      358500  7963531506cf52b247023c81f84755b56d3bf74e1d13b642def2818870db4b3c  modinv_tt.lib
      358507  0f02c52a93b70a23abc66f00ca5a01ddce007ea7a28fae06d31cb400093b4c82  modinv_tt_early.lib
      357887  290e828c85c436ca60c4feb930aa705511a277ccb0e615b52c1e484ddf82a319  modinv_ff.lib
      357894  2fdf2ecaebb7990607c61d2be99062f9ca09e189ea580b68dea871cf53ab557f  modinv_ff_early.lib
    66619808  95aca0dffd293242b486c1fbd70c7a7cb806b9502fb85b23816cdd9353b45f1a  modinv.gds
     5659274  647474c0864641010a129e25f9e817c44637b8eecd8c809a92069d7f9dc3bb7c  modinv.v
    72879309  76757a30b569f49ea262af99da7d7c9273556a5e83cb88cf276eaacfe040efe1  modinv.spef
         344  1298e42ec27ff1320cdb07e7bc2200529c9b1868276c065a5f37467243a3787d  constraints/modinv_func.sdc
         337  cea4db7662078b66e24377d8c46539b8aca7eed8ca2118dab2eeb071476b56ae  constraints/modinv_shift.sdc
        4082  8cacea8597a8c07bdbda66a331477046d3c04dabe74a38d2fe9297daffd7eaff  constraints/modinv_common.sdc

The modified file is runs/signoff.csv, which ``--record`` rewrote in the
run; its new figures are committed with this record.

Pin match of two abutted instances (check-pins on the database and the
LEF)::

  database: outline 0.000 0.000 117.600 146.880 um
  pass: database: job_in_credit / job_out_credit: M6 at 75.328 um, width 0.032 um, contact 0.032 um
  database: 148 ring pairs checked, 0 failed
  LEF: 148 ring pairs checked, 0 failed

Liberty agreement (check-liberty)::

  SS: late    406 arcs, 0 beyond the tolerance, worst -1.6 ps (output_max axi_bvalid rise)
  SS: early   406 arcs, 0 beyond the tolerance, worst -1.5 ps (output_min axi_bvalid rise)
  TT: late    406 arcs, 0 beyond the tolerance, worst -1.6 ps (output_max axi_bvalid rise)
  TT: early   406 arcs, 0 beyond the tolerance, worst -1.4 ps (output_min axi_bvalid rise)
  FF: late    406 arcs, 0 beyond the tolerance, worst -1.5 ps (output_max axi_bvalid rise)
  FF: early   406 arcs, 0 beyond the tolerance, worst -1.4 ps (output_min axi_bvalid rise)
  SS, TT, FF: checks 908 arcs each, 0 beyond the tolerance

Not run or not judged: lock (no lock folder beside the clone), and DRC
outside the 36 of 180 windows that sign-off's deck ran on.
