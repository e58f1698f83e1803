Closure run
===========

Run signoff-90135e1 is ``make signoff`` in a fresh clone of commit
90135e1, on 8 threads: the flow of the macro to GDS from synthesis
(synthesis 13:18, detailed route 13:50 to 15:10, 79 minutes to 0
violations after the 6th stubborn-tiles iteration), the views one corner
a session, the pair to GDS, both whole sign-off runs with ``--record``,
and every own check.
It is the first whole run of the flow with four-column via stacks
(commit fb23a7e), which run r3 had judged with sign-off's slack, drc,
ir, routing, lvs, grid and clocks alone.

Run signoff-a977423 is ``make signoff`` again in the same clone, brought
to commit a977423, which changes only ``signoff/pending`` (the two rows
that the macro's misses held open are removed) and ``runs/signoff.csv``.
No file that the flow reads changed; the make found every stage up to
date, merged the macro's GDS again from the same DEF, wrote the views
and ran every sign-off step again.

What the tools said
-------------------

The summary of signoff-90135e1 (build/signoff/summary.txt)::

  pass signoff-modinv: SIGNOFF PASS modinv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  FAIL signoff-pair: make[2]: *** [Makefile:413: signoff-pair] Error 1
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
  pass check-liberty-fault: fault liberty early: caught, SS output_min   job_out_valid ... FAIL 1: job_out_valid off by +18.8 ps
  pass pair-timing: PASS flat pair timing at FF
  pass pair-timing-fault: fault reference: caught, FAIL ports with budgets from the clock ports: setup 283.6 hold -223.2
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

The macro's whole run, as judged::

  PASS  slack        36 of 36 items passed, 202 s
  PASS  drc          3 of 3 items passed, 985 s
          note: the deck ran on 36 of the die's 180 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 895 s
  PASS  rtl          7 of 7 items passed, 1118 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS modinv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The pair's whole run::

  OPEN  parasitics   0 of 3 items passed, 44 s
          fail SS: 148 of 1262 loaded nets have no or partial parasitics (unrouted or open?): job_link_credit, ... [open: tool: ...]
  OPEN  slack        17 of 24 items passed, 45 s
          fail output_setup/func/SS: -0.11049 ns (at least 0), u_east/scan_out[7] to scan_out[15]; 11 of 242 endpoints miss [open: tool: ...]
          fail hold/func/SS: -0.21941 ns (at least 0), scan_in[15] to u_east/scan_in[7]; 298 of 446 endpoints miss [open: tool: ...]
          fail hold/func/FF: -0.14679 ns (at least 0), east_axi_awaddr[4] to u_east/axi_awaddr[4]; 298 of 446 endpoints miss [open: tool: ...]
  PASS  drc          3 of 3 items passed, 1469 s
          note: the deck ran on 80 of the die's 400 windows; --seed draws others
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/modinv: nothing fails under the pending row modinv_pair:levels:modinv: remove the row
  SIGNOFF FAIL modinv_pair (not signed off): 24 passed; failed: levels; open: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

The pair failed only because its pending row for the macro's level had
nothing left to cover; commit a977423 removes it, and the row of the own
check ``pair-timing``, which now passes.

The summary of signoff-a977423 (build/signoff/summary.txt)::

  pass signoff-modinv: SIGNOFF PASS modinv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  pass signoff-pair: SIGNOFF OPEN modinv_pair (not signed off): 25 passed; open: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record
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
  pass check-liberty-fault: fault liberty early: caught, SS output_min   job_out_valid ... FAIL 1: job_out_valid off by +18.8 ps
  pass pair-timing: PASS flat pair timing at FF
  pass pair-timing-fault: fault reference: caught, FAIL ports with budgets from the clock ports: setup 283.6 hold -223.2
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

``make signoff`` exits with success: the makefile counts SIGNOFF OPEN,
whose only open items have a ``tool:`` reason in ``signoff/pending``, as
a finished step. The pair is not signed off.
The macro's figures are those of signoff-90135e1 to the last digit
(setup_slack_ns=0.017867, hold_slack_ns=0.012546, power_mw=47.527), and
the pair's run::

  PASS  drc          3 of 3 items passed, 1368 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  parasitics   0 of 3 items passed  [open: tool: the 148 ring links join by abutment ...]
  OPEN  slack        17 of 24 items passed  [open: tool: ...]
          fail output_setup/func/SS: -0.11049 ns (at least 0), u_east/scan_out[7] to scan_out[15]
          fail hold/func/SS: -0.21941 ns (at least 0), scan_in[15] to u_east/scan_in[7]
  SIGNOFF OPEN modinv_pair (not signed off): 25 passed; open: parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

Hand-off
--------

``make handoff`` in signoff-a977423 wrote build/handoff with this
manifest (sizes in bytes, SHA-256). The database is the one that
signoff-90135e1 routed. The make merged the macro's GDS again from the
same DEF, and its bytes differ from that run's copy (63af33d6...de338, of
the same size); what differs was not looked at, since the earlier copy
was overwritten. Sign-off's drc and lvs in this run judged the new one::

  run          signoff-a977423
  commit       a977423f3480390cee8e738af5d8c7bcaf96f79a
  tree         clean
  database     d05bb7169dd3dd1fdc8a40d23a90951b787cec7977619dff9f37be5095e9c1fa  6_final.odb
  views        written from d05bb7169dd3dd1fdc8a40d23a90951b787cec7977619dff9f37be5095e9c1fa  6_final.odb
  liberty      read_liberty -max modinv_CORNER.lib and read_liberty -min modinv_CORNER_early.lib
  constraints  each mode's SDC sources modinv_common.sdc beside it and /opt/signoff/sdc.tcl

       bytes  sha256                                                            file
       71879  512b493074bcfbdca349ae55e58d4cd90c5e44fab63d1e01b5c7132a423d4242  modinv.lef
      359133  2d525fa1206b6443bd0fa854c60fe8d4559ca94f876677168dccc09f1665746f  modinv_ss.lib
      359140  f59ba57c9f6cc6d0c898204c0023c55f7232b37fafa3652c6dffc3ff48ffe8d5  modinv_ss_early.lib
      358547  285e0523be39c524f628065587b393424ba938249f8eeec6a6a28f43385f483f  modinv_tt.lib
      358554  11a8fd235beab280f36d19766a61a370f6f8e993708f55e2bcfe6621bcce8e93  modinv_tt_early.lib
      357885  028e84f6912b365aeda29e877a93e8b84e5bbebd7247fb9362351d29bf0a3eeb  modinv_ff.lib
      357892  e93149fd60c68b687f62f67ed8d339c682907ba613d8428a696e22a1a3300161  modinv_ff_early.lib
    66715274  d482df99e13045a6927b9fcb36f2d0407d6f29995731dd2279967ed3be546575  modinv.gds
     5662669  aac1e214f36e938047e35dce69969af846d5e3680af25213ee2e9100a92cb265  modinv.v
    72959664  6aa1aded598f1fe79ff1ba48650317f10d84fe86941b9d563cdb061bdf50ac8b  modinv.spef
         344  1298e42ec27ff1320cdb07e7bc2200529c9b1868276c065a5f37467243a3787d  constraints/modinv_func.sdc
         337  cea4db7662078b66e24377d8c46539b8aca7eed8ca2118dab2eeb071476b56ae  constraints/modinv_shift.sdc
        4082  8cacea8597a8c07bdbda66a331477046d3c04dabe74a38d2fe9297daffd7eaff  constraints/modinv_common.sdc

Flat pair timing (``make pair-timing``, signoff-90135e1)::

  pass ports with budgets from the registers' mean arrival: setup 146.8 hold 42.0
  pass u_west late by 40.0 ps: links setup 626.9 hold 199.5, between registers setup 17.9 hold 35.3
  PASS flat pair timing at SS
  pass ports with budgets from the registers' mean arrival: setup 372.2 hold 19.4
  pass u_west late by 40.0 ps: links setup 918.3 hold 69.6, between registers setup 582.9 hold 5.6
  PASS flat pair timing at FF

Hold inside an instance is +5.6 ps at FF in flat timing of the pair,
against +12.5 ps in the macro alone: flat timing of the pair takes
6.9 ps from the worst hold path inside an instance, so a macro-level
hold figure under about 7 ps at FF would not hold in the array.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4067796 (release)
     - r3 (subset of checks)
     - signoff-90135e1
   * - Macro verdict
     - SIGNOFF FAIL (drc, slack)
     - not a whole run
     - SIGNOFF PASS
   * - Setup at SS
     - +23.1 ps
     - +17.9 ps
     - +17.9 ps
   * - Hold at SS and FF
     - +13.7 and -5.1 ps
     - +25.1 and +12.5 ps
     - +25.1 and +12.5 ps
   * - DRC markers judged, macro (36 of 180 windows)
     - 48 (M7.W.2)
     - 0
     - 0
   * - DRC markers judged, pair (80 of 400 windows)
     - 139 (117 M7.W.2, 22 M4.S.2)
     - not run
     - 0
   * - DRC markers judged, pair, another draw (``--seed 2``)
     - not run
     - not run
     - 40 (16 M4.S.2, 24 M4.W.3), inside u_east at u_job_mem
   * - IR drop, VDD and VSS
     - 1.51% and 2.24%
     - 2.01% and 1.76%
     - 2.01% and 1.76%
   * - Utilization routed (floorplan check)
     - 52.4%
     - 52.4%
     - 52.4%
   * - Power at SS, workload
     - 47.5 mW
     - not run
     - 47.5 mW
   * - Clock insertion and skew, core_clk (clock check)
     - 286.8 and 77.4 ps
     - not run
     - 281.3 and 54.6 ps
   * - Flat pair timing at FF, ports hold
     - -0.0x ps (miss, unrounded)
     - not run
     - +19.4 ps
   * - Flat pair timing at FF, inside an instance hold
     - +8.9 ps
     - not run
     - +5.6 ps
   * - Pair slack from the clock ports (``tool:``)
     - hold -234.9 ps, setup -135.0 ps at SS
     - not run
     - hold -219.4 ps, setup -110.5 ps at SS
   * - Pair verdict
     - SIGNOFF FAIL (drc, levels; open parasitics, slack)
     - not run
     - SIGNOFF FAIL (levels, a stale pending row; open parasitics, slack);
       signoff-a977423: SIGNOFF OPEN (parasitics, slack, both ``tool:``)

The macro's figures equal r3's to the tenth of a picosecond: the flow
repeats exactly at 8 threads.

The release bars
----------------

``signoff run signoff/modinv.toml -j 4 --release`` on the same clone and
databases, after the run::

  PASS  drc          3 of 3 items passed, 1736 s
  PASS  mutants      2 of 2 items passed, 1804 s
  PASS  rtl          7 of 7 items passed, 1857 s
  SIGNOFF PASS modinv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its drc ran on the default draw of windows, so the markers of the next
section are not in it. The pair was not run under the release bars: its
``tool:`` rows count as failures there.

Other draws of the DRC windows
------------------------------

Sign-off's deck runs on a sample of windows, so each level's DRC was run
again with other draws on the databases of signoff-a977423 (``signoff run
CONFIG --only drc --seed N -j 4``, each with its own ``--out``)::

  modinv --seed 2:       PASS  drc  3 of 3 items passed, 692 s   (36 of 180 windows)
  modinv --seed 3:       PASS  drc  3 of 3 items passed, 807 s   (36 of 180 windows)
  modinv_pair --seed 2:  FAIL  drc  3 of 5 items passed, 2056 s  (80 of 400 windows)
    fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (144.04, 123.32) in modinv_pair, ...
    fail rule/M4.W.3: 24 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (143.68, 128.74) in modinv_pair, ...

They lie at x 143.7 to 144.1 um and y 123.3 to 131.8 um of the pair.
u_east stands at x 123.2 um, so in the macro they lie at x 20.5 to
20.9 um, the east edge of u_job_queue.u_job_mem (fakeregfile_128x64,
placed FN at 12.528, 110.16 um).
The DRC deck that sign-off wrote for the macro's run, run by KLayout on a
clip of the macro's own GDS (x 12 to 30, y 112 to 134 um), gives 36
M4.S.2 and 58 M4.W.3 markers on the edges x = 20.48, 20.84 and 20.876 um
between y 123.6 and 133 um, away from the clip's border (it also gives markers of other rules where
the clip cuts shapes, which were not read).
The shapes there: the M4 landing pad of each power via stack (V4 cuts at
x 20.534, 20.648 and 20.762 um) spans x 20.48 to 20.84 um and is 96 nm
tall, four times M4's 24 nm minimum width, which M4.W.3 forbids; and it
ends 36 nm from the memory's M4 pin shapes, which start at x 20.876 um,
under M4.S.2's 40 nm. The memory is mirrored, so its pins face the
stacks; the release run's M4.S.2 markers at u_result_mem (placed N) were
cleared by the four-column stacks, but this memory's were only outside
the windows drawn by default.

So the macro's SIGNOFF PASS does not mean that its layout is DRC clean.
The fix, pads of an odd multiple of the width kept 40 nm clear of a
mirrored memory's pin edge, needs a new route and a whole run.
The fix that followed drops the cut-short stacks on the routed database
instead, in run signoff-e80378a (record "Memory supply stacks").

What stays open
---------------

The pair's parasitics and slack rows are faults of the command (``tool:``
rows in ``signoff/pending``): extraction gives the abutted ring links no
parasitics, and the SDC procedure ``at_mean_arrival`` of signoff 1.6d
still measures register arrival without block masters (``latencies
[macros]`` in its ``measure``), so the pair's port budgets count from the
clock ports. Both were tried again in this run and fail as before; flat
pair timing stands in for both and passes at SS and FF.

The macro's and the pair's DRC at u_job_mem (section "Other draws of the
DRC windows") stays open, with no row in ``signoff/pending``: the
default draw passes, and a row would fail as covering nothing.

Not run or not judged: lock (no lock folder beside the clone), and DRC
outside the windows that the three draws of the macro and the two draws
of the pair took; how far the draws overlap was not counted.
