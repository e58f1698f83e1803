Sign-off of both levels from a clean checkout
=============================================

Run ``signoff-dd2e2e5`` is ``make signoff`` in a fresh clone, on 8
threads.
Its flow stages ran first as ``make finish`` from commit a20ec86 (60
minutes), and ``make signoff`` then ran in the same clone after it was
brought to commit dd2e2e5, which adds the pair's flow and the sign-off
target and changes no file that the macro's stages read.
The make found the macro's stages up to date, wrote the views (8
minutes), took the pair to GDS (10 minutes) and ran both whole sign-off
runs and every own check.

What the tools said
-------------------

The macro's flow::

   5_2_route   2336 s  [INFO DRT-0199]   Number of violations = 0.
   finish report_worst_slack
   worst slack max 91.46
   Design area 8458 um^2 55% utilization.

The macro's sign-off (``SIGNOFF FAIL``, 25 checks passed)::

   FAIL  electrical   port_buffers: 8 ports meet logic with no buffer or pad
                      between: scan_out[0], scan_out[1], ...
   FAIL  rtl          registers: 172 of 5872 registers' next states differ
                      from the RTL
                      note: 4 registers of the RTL have no partner:
                      u_engine.matrix_r[0], u_engine.u_mau.u_lane_b.second_digits[1],
                      u_engine.u_mau.u_lane_b.second_digits[0],
                      u_engine.u_result_stage.multiple[0]
                      note: 4 registers of the final netlist have no partner:
                      scan_lockup_0, u_axi_slave.u_read_gate.u_icg,
                      u_engine.u_result_stage.multiple[2], u_engine.u_result_stage.multiple[3]
   ERROR record       runs/signoff.csv has no row for modinv
   PASS  drc, lvs, routing, grid, ir, slack, clocks, crossings, structure,
         equiv, gatesim, coverage, mutants and the rest

The pair's sign-off (``SIGNOFF FAIL``, 21 checks passed)::

   FAIL  parasitics   SS: 148 of 1266 loaded nets have no or partial
                      parasitics (unrouted or open?): job_link_credit, ...
   FAIL  crossings    20 crossings with no [[crossing]] entry:
                      u_east.axi_bresp[0] (asynchronous) to east_axi_bresp[0], ...
   FAIL  slack        hold/func/SS: -0.23885 ns, east_axi_araddr[6] to
                      u_east/axi_araddr[6]; 298 of 446 endpoints miss
   FAIL  constrained  20 endpoints are unconstrained: east_axi_bresp[0], ...
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  levels       build/signoff/modinv/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for modinv_pair
   PASS  drc, lvs, routing, grid, ir, power, electrical, macros and the rest

The own checks (``build/signoff/summary.txt``)::

   pass check-floorplan: Floorplan check: all passed
   pass check-pins-faults: fault lef: caught, ...
   pass check-clocks: Clock check: all passed
   pass check-clocks-fault: fault slvt: caught, ...
   pass scan-shift: PASS scan shift
   pass scan-shift-fault: fault latch: caught, chain 0: lock-up latch
        scan_lockup_0 is a DHLx1
   pass reset-sim: PASS reset simulation
   pass reset-sim-fault: ... caught, ERROR cycle 9: axi_bvalid is x after reset
   pass check-liberty: FF: ... 0 beyond the tolerance
   pass check-liberty-fault: ... FAIL 1: job_out_valid off by +52.3 ps
   pass pair-timing: PASS flat pair timing at FF
   pass pair-timing-fault: fault offset: caught, FAIL u_west late by 400 ps:
        links setup 579.4 hold -279.7

The make took 65 minutes after the flow stages and ended with exit status
1, because both whole sign-off runs fail.

The scan shift on the final netlist, with both clocks at 100 MHz::

   chain 0: 661 flops (567 on core_clk, 94 on fabric_clk), 1 lock-up latch, 661 inversions, output inverted
   chain 1: 661 flops (661 on core_clk), 0 lock-up latches, 661 inversions, output inverted
   chain 3: 660 flops (660 on core_clk), 0 lock-up latches, 660 inversions, output true
   chain 0: PASS, 725 bits after 661 cycles, inverted
   chain 7: PASS, 725 bits after 660 cycles, true

The Liberty check, each corner::

   SS: PASS, 1266 arcs (setup 446, hold 446, output_max 374, through_max 0),
       0 outside 10 ps or 3%, worst -2.2 ps (output_max axi_bvalid rise)
   SS: early delays not judged, 374 arcs, 369 beyond the tolerance,
       worst +17.5 ps (res_out_flit[4] rise)

Flat timing of the pair, each instance's clocks 40 ps late in turn::

   pass u_west late by 40.0 ps: links setup 662.4 hold 217.4, between registers setup 91.5 hold 25.1
   pass u_east late by 40.0 ps: links setup 705.1 hold 166.9, between registers setup 91.5 hold 25.1
   PASS flat pair timing at SS
   pass u_east late by 40.0 ps: links setup 944.1 hold 52.6, between registers setup 593.5 hold 4.0
   PASS flat pair timing at FF

Diagnosis
---------

The test_mode gate that drives each scan output since the first routed run
stood between the last flop and the port with no buffer, which the port
rule of electrical does not allow.

The rtl check pairs registers by name and function.
Synthesis recoded the result stage's two-bit multiple as a state machine
of four registers, so neither side's multiple[0] found a partner, and
every register that reads it was left unmatched.
The other three RTL registers without a partner were folded by synthesis.
Gate simulation of every bench run on both netlists passed, and equiv
proved the final netlist against the synthesized one.

At the pair, hold at the inputs misses because the shared SDC counts the
port budgets from the mean clock arrival at the pair's registers.
With the macros as Liberty models, those are the macros' clock pins
(about 58 ps after the port), while each macro's arcs include its own tree
of about 280 ps.
The budgets that the macro meets count from its internal mean arrival, so
the pair's minimum input delay is about 280 ps short of what the macro was
built to.
The ring links between the instances join by abutment and carry no wire,
so extraction gives them nothing.
The macro's views were written in functional mode with test_mode held
low, so the scan outputs have no arc, and the two tied responses had
none; the pair sees those 20 outputs as asynchronous and unconstrained.
The pair's bench misses five mutants, among them a write response of
u_east and three datapath faults of one instance.

Fixes that followed
-------------------

- Each scan output has a BUFx2 after its gate (commit 737d89b).
- Synthesis runs with -nofsm, so state machines keep the RTL's encoding
  (commit 737d89b).
- The views give tied outputs a function of 0 (commit 3b018c4).
- ``make signoff`` records the figures of its whole runs (commit 4e72a17).

The pair's port budgets, the scan arcs of the views and the abutted links'
parasitics stay open.

Results
-------

=====================================  ==================
Item                                   signoff-dd2e2e5
=====================================  ==================
Setup slack, func, SS / TT / FF        +91.5 / +326.2 / +390.2 ps
Hold slack, func, SS / FF              +7.6 / +1.3 ps
Setup slack, shift, SS                 +4,526 ps
core_clk insertion and spread, SS      282.4 and 57.7 ps
fabric_clk insertion and spread, SS    286.1 and 12.6 ps
Synthesized and placed cells           42,806 and 46,036
Utilization, routed                    54.8%
Router violations, judged DRC          0 and 0
Static IR drop                         1.99%
Power at SS (workload)                 47.6 mW
Pair hold at its inputs, SS            -238.9 ps
=====================================  ==================

Second run
----------

Run ``signoff-4e72a17`` repeats ``make signoff`` in another fresh clone,
started at commit 737d89b (scan output buffers, -nofsm) and brought to
commit 4e72a17 before its sign-off steps began; that commit changes only
the Makefile's sign-off steps, which now record their figures in
``runs/signoff.csv``.
The macro's stages took 63 minutes with other runs beside them.

The macro's sign-off (``SIGNOFF FAIL``, 26 checks passed)::

   PASS  electrical   13 of 13 items passed
   FAIL  rtl          registers: 106 of 5875 registers' next states differ
                      from the RTL: u_engine.u_batch_unit.matrix_v[1],
                      u_engine.u_mau.u_lane_b.middle_rows[413], ...
                      note: 3 registers of the RTL have no partner:
                      u_engine.matrix_r[0], u_engine.u_mau.u_lane_b.second_digits[1],
                      u_engine.u_mau.u_lane_b.second_digits[0]
   N/A   record       14 figures were written to runs/signoff.csv, not compared

The port buffers cleared electrical, and the RTL's state encoding paired
the result stage's multiple, which took the unmatched registers from 172
to 106.
The three registers left are constants or copies that synthesis folds,
and they and the registers that read them remain the open rtl item.
The binary state encoding cost 501 synthesized cells and 50 ps of setup
slack at SS, which still leaves +41.5 ps.

The pair's sign-off fails the same six checks as in the first run.
The tied responses no longer count as unconstrained, but still as
asynchronous, and the 16 scan outputs stay both; the pair bench of this
commit still catches 25 of 30 mutants (the extended bench, committed after
this clone was made, caught 26 in its own run of lock, design, bench,
coverage and mutants)::

   FAIL  slack        hold/func/SS: -0.23225 ns (at least 0), scan_in[13] to
                      u_east/scan_in[5]; 298 of 446 endpoints miss
   FAIL  constrained  16 endpoints are unconstrained: scan_out[0], ...

The own checks of the second run all pass but one::

   pass check-floorplan, check-pins-faults, check-clocks, check-clocks-fault,
        scan-shift, scan-shift-fault, reset-sim, reset-sim-fault
   pass check-liberty: SS: PASS, 1266 arcs, 0 outside 10 ps or 3%, worst -1.3 ps
   FAIL pair-timing:
        FAIL u_east late by 40.0 ps: links setup 953.8 hold 58.4,
             between registers setup 577.6 hold -2.3
        FAIL flat pair timing at FF: 3 of 3 cases missed

The miss is between registers inside one instance, not on the links, and
it is there with no offset too.
The macro alone keeps +3.6 ps of hold at FF, and flat timing of the pair
loses about 6 ps of it, which the flow's hold margin of 10 ps no longer
covers after the resynthesis.
pair-timing-fault printed "caught" in this run, but its first failing
line is the case with no instance late, which fails on the same 2.3 ps,
so this run does not show the fault on its own; the first run did.
The make took 141 minutes in all and ended with exit status 1.

=====================================  ==================  ==================
Item                                   signoff-dd2e2e5     signoff-4e72a17
=====================================  ==================  ==================
Setup slack, func, SS / TT / FF        +91.5 / +326.2 /    +41.5 / +311.7 /
                                       +390.2 ps           +377.0 ps
Hold slack, func, SS / FF              +7.6 / +1.3 ps      +11.4 / +3.6 ps
Synthesized and placed cells           42,806 and 46,036   43,307 and 46,569
Utilization, routed                    54.8%               55.2%
Router violations, judged DRC          0 and 0             0 and 0
Static IR drop                         1.99%               1.99%
Unmatched registers (rtl)              172                 106
Ports without a buffer                 8                   0
Pair hold at its inputs, SS            -238.9 ps           -232.2 ps
=====================================  ==================  ==================

Not checked
-------------

Sign-off ran its DRC deck on 36 of the macro's 180 windows.
The lock check was not applicable in the clone, which has no reference
lock beside it; CI compares the lock on every landing.
