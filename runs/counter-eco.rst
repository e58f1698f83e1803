Counter clear ECO
=================

Change
------

Release 1.3 answered a write to JOBS_DONE (0x040) or JOBS_FAILED (0x044)
with SLVERR, so software could restart the counts only with a core reset,
which drops the jobs in flight and the ring's credits.
A write with wstrb = 1111 now sets the counter to zero and gets OKAY, with
no need for STATUS.idle, and a result committed in the cycle of the clear
is counted after it (Tifton-MODINV interface, Registers and Requests that
meet).
The change was made as an ECO on release 1.3's hold ECO result
(build/flow/results/asap7/modinv/eco/6_final.odb, SHA-256 5aa62f31...
as in release 1.3's manifest, checked again before the ECO), with no new
synthesis, placement or tree for the macro.

The RTL and testbench change is eco/counter_clear.patch.
In the register file it drops the two counters' read-only term, decodes
a clear of each counter from the write, adds the clear to each counter's
clock gate enable and loads the commit on a clear.
In the testbench the registers and test-mode checks become clear checks,
and a run counter_clear places a clear on a commit cycle by cycle, clears
in mid-traffic, with partial strobes, with the enable clear and in the
first cycle after each reset.

Derivation and script
---------------------

The specification (Counter clear ECO) derives the 22 cells: 17 logic
cells from the functions and 5 delay cells from the change step's hold
repair.
``flow/counter_eco.tcl`` finds the request registers, the core reset's
last stage, the three clock gates, the response error and the 64 counter
bits by name and stops where the netlist differs from the derivation.
It adds and wires the cells, times every changed net without wire,
repairs hold to the 20 ps margin, places the new cells on free sites with
every start cell locked, and routes the changed nets globally.
The hold ECO's route step and a mend step route them in detail, and the
hold ECO's check step times the result with extracted parasitics and
checks the layout around every rerouted net and new cell.
This is not a metal-only ECO, because release 1.3 holds no spare cells.

The tool's lines (``make counter-eco``)::

  ECO: found 14 request registers, the core reset, 3 clock gates, the response error and 64 counter bits
  ECO: 17 logic cells added, 39 nets changed
  ECO: before repair, slow hold 37.63, slow setup 28.88, fast hold 2.61, fast setup 374.46 ps
  ECO: hold fast 2.61 ps at u_regs.response_error$_DFF_P_/D from fabric_clk
  ECO: hold fast 19.70 ps at u_regs.jobs_done[0]$_SDFF_PP0_/D from fabric_clk
  ECO: hold fast 16.47 ps at u_axi_slave.request_address[4]$_DFF_P_/SI from fabric_clk
  ECO: hold fast 17.59 ps at u_axi_slave.request_address[6]$_DFF_P_/SI from fabric_clk
  ECO: after repair, slow hold 37.63, slow setup 28.88, fast hold 20.01, fast setup 374.46 ps
  ECO: 22 cells added, 0 moved
  ECO: 52 nets routed, 8 of them neighbours, in 13.7 minutes
  ECO: round 6, 0 violations around the rerouted nets
  ECO: 0 router violations, 55 rerouted nets, 22 new cells, 0 swapped registers
  ECO: layout checked in 24 boxes, 0 violations at the rerouted nets or new cells, 64 elsewhere
  ECO: after, slow hold 35.91 setup 28.88, fast hold 20.01 setup 375.79 ps
  ECO: PASS

The 64 markers elsewhere lie in the checked boxes on nets that the ECO
left alone, and sign-off's DRC judges the layout as a whole.

Attempts
--------

The first change step sourced the SDC before it read the parasitics, so
the port budgets counted from the unannotated tree and five existing port
and scan paths read 1 to 2 ps under the margin at FF.
Repair added 10 delay cells, 5 of them on input ports that the change
does not touch.
The step now reads the parasitics before and after the SDC, as the hold
ECO does, and repair adds the 5 cells above.

The hold ECO's route step stops after three rounds, and it left one
corner spacing on M2 between _00028_ (request_address[5]'s QN, which the
change reroutes to a new AND5) and the held net5460, at pins A and B of
the OR3 _78196_.
Both nets have a pin at the spot, so each round routed the shorter one to
its pin again against the held wire and met the same spacing.
A mend step now runs up to three more rounds and routes every net of a
spot together once a round has tried it.
Round 4 routed both nets afresh, which cleared the spot but left two
corner spacings between the rerouted net5460 and two neighbours at their
pins, round 5 routed those two neighbours again, and round 6 found no
violation.

``make counter-eco`` then ran whole in a clean clone with the hold ECO's
results copied in (38 min at 8 threads), and its database (SHA-256
b028f936...) is the one that the views and the pair come from.
The trial database in the working build, which went through one more
round before the mend step took its present form, signed off too (SIGNOFF
PASS, 29 passed) and is not used further.

Locked testbench on the change
------------------------------

The locked testbench, unchanged, fails on the patched RTL and on the
ECO's netlist, at the registers run alone and only at checks that the
change explains: two writes to the counters that expect SLVERR, the
test-mode write to JOBS_DONE that expects SLVERR, and the JOBS_DONE read
after that write, which no longer holds the count from before it.
The patched RTL (``signoff run signoff/modinv_counter_eco.toml --only
lock,design,bench`` before the testbench hunks were added)::

  FAIL  bench        14 of 15 items passed, 20 s
  ERROR cycle 1960 registers: write of 0x00000007 to JOBS_DONE: response 0, expected 2
  ERROR cycle 1970 registers: write of 0x00000007 to JOBS_FAILED: response 0, expected 2
  ERROR cycle 13312 registers: write of 0x00000000 to JOBS_DONE: response 0, expected 2
  ERROR cycle 13652 registers: read of JOBS_DONE: 0x00000144 response 0, expected 0x000001a5 response 0

The ECO's netlist (``signoff run signoff/modinv_eco.toml --only gatesim -D
stage=../counter_eco/6_final``), where the release synthesis passes every
run and the ECO's netlist fails the registers run from each start with
the same four lines::

  FAIL  gatesim      21 of 22 items passed, 342 s
  fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 1960 registers: write of 0x00000007 to JOBS_DONE: response 0, expected 2

The locked testbench passes on release 1.3 in modinv and modinv_eco
(release run signoff-48ec0ff), whose databases are unchanged.

The pair's locked testbench also writes both counters of each instance
and expects SLVERR, so its first whole run on the changed macro failed
the registers run on the RTL and on both netlists, from every start::

  FAIL  bench        12 of 13 items passed, 49 s
  fail run/test=registers: BENCH FAIL, after: ERROR cycle 3920 registers: west write of 0x00000007 to JOBS_DONE: response 0, expected 2

The patch now also changes the pair's testbench in the copy: both writes
expect OKAY and the register model's zero, and a partial strobe to
JOBS_DONE joins the strobe checks with SLVERR.
The pair's design file takes the copy's RTL of the macro and the copy's
testbench, because sign-off's levels check pairs the pair's RTL with the
macro run that judged the same GDS.
An earlier pair run failed that check on a partial ``--only drc`` run of
the ECO's result left in build/signoff, whose report said PARTIAL; the
draws now keep their folders outside it.

Before and after
----------------

Release 1.3 is its release run signoff-48ec0ff after the hold ECO, and
the counter clear ECO is run signoff-409bec1.

=====================================  ======================  ======================
Figure                                 Release 1.3             Counter clear ECO
=====================================  ======================  ======================
Cells placed                           48,297                  48,319 (22 added, 0
                                                               moved, 0 removed)
Synthesized cells                      43,071                  42,801 (the patched
                                                               copy, for equivalence)
Setup at SS, TT, FF                    +28.9, +314.5, +379.7   +28.9, +315.2, +379.7
                                       ps                      ps
Hold at SS, TT, FF                     +36.1, +27.9, +20.0 ps  +36.1, +27.9, +20.0 ps
Power at SS in the workload            27.95 mW                27.95 mW
IR drop, VDD and VSS                   0.90%, 1.06%            0.90%, 1.06%
Wire length                            257,403 um              257,761 um
Router violations, DRC markers         0, 0                    0, 0 (default draw,
                                                               ``--seed 2``,
                                                               ``--seed 3``)
LVS                                    clean                   clean
core_clk insertion and skew at SS      284.8, 54.9 ps          284.8, 54.9 ps
fabric_clk insertion and skew at SS    280.0, 16.4 ps          281.0, 16.9 ps
Liberty against flat timing, worst     -4.2 ps                 -4.2 ps
Flat pair timing, hold inside an       +17.5 ps                +17.3 ps
instance at FF
=====================================  ======================  ======================

Sign-off of modinv_counter_eco in run signoff-409bec1::

  PASS  frozen       6 of 6 items passed, 244 s
  PASS  equiv        6 of 6 items passed, 401 s
  PASS  gatesim      24 of 24 items passed, 960 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... power_mw=27.948 period_ns=1.25 setup_slack_ns=0.028884 hold_slack_ns=0.020009 ...
  SIGNOFF PASS modinv_counter_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read cells_moved 0, cells_added 22 (at most 22), hold_slack_ns
0.020009 (at least 0.020) and power_mw 27.948 (at most 29.6), and the
figures cells_removed and cells_resized are 0 and nets_rerouted 55.
The rtl check rests 32 of its 17,899 compare points, in the result stage,
on random cycles, as for the released macro.

The pair, rebuilt from the ECO's views (``make views pair-finish``) and
judged as before, with its ``tool:`` rows tried again::

  PASS  levels       1 of 1 items passed, 0 s
  OPEN  parasitics   0 of 3 items passed, 44 s
  OPEN  slack        17 of 24 items passed, 46 s
  SIGNOFF OPEN modinv_pair (not signed off): 26 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

Its two rows stay open as before: hold -211.9 ps at SS from scan_in[13]
and output setup -134.3 ps at scan_out, both counted from the clock
ports, while flat pair timing passes with +41.5 ps (SS) and +17.3 ps (FF)
of hold inside an instance, +221.4 and +71.6 ps on the links, and +54.3
and +30.3 ps at the ports.

Every own check passed in ``make signoff-steps`` (summary of run
signoff-409bec1), with each planted fault caught: floorplan as placed and
routed, pins with their faults (148 of 148 ring pairs in the database and
the LEF), clocks with their faults (core_clk 284.8 ps and 54.9 ps,
fabric_clk 281.0 ps and 16.9 ps at SS), memory stacks with their faults,
scan shift on the ECO's netlist with its faults, the reset simulation on
the patched RTL and the ECO's netlist with its faults, the Liberty
agreement with its faults (1,720 arcs at each corner, worst -4.2 ps),
flat pair timing with its faults, the hold ECO's check faults, and the
hand-off folder (13 files and a manifest naming database b028f936...).
The pair's whole run in that summary is its first attempt, which failed
the levels check as described above; the row above is its run again.

Clear timing in the testbench
-----------------------------

The counter_clear run found the cycle of a clear only by moving a lone job
one core cycle at a time against it, and took the lowest offset that still
read 1 as the clear in the commit cycle.
A register file that drops the commit meeting a clear in both counters moves
that offset from 5 to 6 cycles before the result header for JOBS_DONE and
JOBS_FAILED alike, so the bench saw a later clear and passed.
The bench from the committed patch passes on such a copy, with each sweep
meeting the commit 6 cycles before the header.

The run now predicts the edge of each clear from its handshake.
The slave accepts the write at a fabric edge, which is also a core edge
because the clocks run 2:1 with their rising edges aligned, and the clear
takes effect one core cycle later (Tifton-MODINV interface, Registers).
The commit is not visible at the ports, so reads of JOBS_DONE placed in the
same way find it at the edge 4 cycles before the header.
The bench takes a read to return the count from just before the edge at
which a clear accepted with it would take effect, and a read leaves the
counters alone, so a lost commit cannot move what the reads find.
Each swept clear must then count a commit at its edge or later, clear an
earlier one and lose none.
The clears in mid-traffic use the predicted offset, and the registers run
expects JOBS_DONE after test mode to hold exactly the cycles after the
predicted edge.

Only the testbench hunks of eco/counter_clear.patch changed.
The 22 files of build/eco/counter_clear/rtl have the same SHA-256 before and
after ``make counter-copy`` with the new patch, so the copy's netlists do not
change.
The fault tests/faults/counter_commit_lost.patch, applied to a copy of the
patched copy, loads zero in place of the commit when either counter is
cleared.
The target bench-counter-fault makes that copy, runs its bench with
``signoff run ... --only design,bench -j 4`` and fails unless the bench fails
and names the lost commit.
It was run from a copy of the Makefile that holds the target.

=========================  ==============================  ==============================
Testbench                  Patched copy                    Copy with the fault
=========================  ==============================  ==============================
Clear found by the sweep   PASS, 16 of 16 items, 27 s      PASS, 16 of 16 items, 26 s, the
                                                           clear meets the commit 6
                                                           cycles before the header
Clear predicted            PASS, 16 of 16 items, 21 s      FAIL, 15 of 16 items, 21 s,
                                                           counter_clear alone fails
=========================  ==============================  ==============================

``make bench-counter``::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 21 s
  SIGNOFF PARTIAL modinv_counter_eco (not signed off): 2 passed; not applicable: lock; ...

``make bench-counter-fault``::

  FAIL  bench        15 of 16 items passed, 21 s
          fail run/test=counter_clear: BENCH FAIL, after: ERROR cycle 25180 counter_clear: JOBS_DONE lost the commit at edge 25138, the edge of its clear, and reads 0
  fault commit lost: caught, ERROR cycle 25180 counter_clear: JOBS_DONE lost the commit at edge 25138, the edge of its clear, and reads 0

The faulted run also reports the lost commit for a failed result in each
counter and the three sweeps that meet the commit at 6 cycles against the
predicted 5, six errors in all.

Not run
-------

The whole runs of modinv and modinv_eco were not repeated here, because
their databases keep release 1.3's SHA-256 (c3af3253... and 5aa62f31...).
``make release`` from a clean clone ran afterwards as run signoff-b9b0ca4
and repeated this ECO's database (record "Release 1.4").

The new testbench ran on the patched RTL alone.
Its gate simulation on the ECO's netlist, coverage and mutants were not run,
and neither was the pair's bench, whose files the patch leaves unchanged.
