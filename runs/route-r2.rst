Route r2: the 117.6 x 146.88 um outline
=======================================

Run r2 is the first route of the new outline, with the RTL that states r's
odd bit and the hold margin raised from 10 to 20 ps (flow files of commit
16708b6).
It was built in the working tree and judged by a whole ``signoff run``
without ``--record`` (build/signoff/r2-modinv), by the project's own
checks, and at the pair level after views and a pair flow on it.

Placement reached 48.1% utilization and global route had no overflow.
Hold repair at the tree added 4,636 buffers and at global route 74 more::

  [INFO RSZ-0046] Found 5196 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4636 hold buffers.
  Total          2365492        447973           18.94%             0 /  0 /  0

Detailed route ended with no violation after six iterations.
Sign-off passed every check of the macro but ir and record (record
compares with the figures of signoff-4e72a17 on the old outline)::

  PASS  rtl          7 of 7 items passed, 605 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  ir           1 of 2 items passed, 487 s
          fail drop/VDD: 2.8417 % (at most 2.5), 17.9 mV at u_engine.u_mem_d.u_macro (87.988, 87.36)

The memories moved with the outline, and u_mem_d and u_mem_e are now
crossed by one VDD strap and two VSS straps (u_mem_f and u_mem_g by two
VDD and one VSS).
Their supply reaches the M4 bars through two-column stacks, so the one
strap carries a memory's whole current through a few cuts.
VSS read 2.48% at u_mem_g for the same reason.
Redrawing the grid of the same database with stacks across the whole
strap width (run ir-a, ``pdngen -ripup`` then the changed grid, sign-off's
ir alone) gave::

  {'name': 'drop/VDD', 'status': 'pass', 'text': '1.5065 % (at most 2.5), 9.49 mV at u_engine.u_mem_d.u_macro (87.988, 87.36)'}
  {'name': 'drop/VSS', 'status': 'pass', 'text': '2.2352 % (at most 2.5), 14.1 mV at u_engine.u_mem_d.u_macro (87.988, 87.36)'}

pdngen left out the stacks of the VSS strap at 91.28 um, at the east edge
of u_mem_d, so that memory keeps one VSS strap; its 2.24% is the closest
figure to the limit.
The change is in the flow (commit 6d485f8) and is routed first in the
release run; routing over the memories was not tried before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4e72a17 (112.0 x 142.56 um)
     - r2 (117.6 x 146.88 um)
   * - Utilization, placed and routed (floorplan check)
     - 52.6%, 55.9%
     - 48.1%, 52.5%
   * - Height to width
     - 1.2729
     - 1.2490
   * - Setup at SS
     - +41.5 ps
     - +24.9 ps
   * - Hold at SS and FF
     - +11.4 and +3.6 ps
     - +27.9 and +14.2 ps
   * - Cells synthesized and placed (sign-off)
     - 43,307 and 46,569
     - 42,530 and 48,091
   * - Registers unmatched (rtl)
     - 106
     - 0
   * - IR drop VDD and VSS
     - 1.99% and 1.82%
     - 2.84% and 2.48% (1.51% and 2.24% with the new stacks)
   * - Power at SS
     - 47.6 mW
     - 47.5 mW
   * - Flat pair timing inside an instance, hold at FF
     - -2.3 ps
     - +6.3 ps
   * - Flat pair timing at the pair's ports (registers' arrival)
     - not timed
     - setup +150.6 and hold +46.8 ps at SS, +374.0 and +20.1 ps at FF

The Liberty check first failed on this macro at one arc, scan_en's setup
at SS, by exactly one period::

  SS setup        scan_en                core_clk   rise    1 arcs  flat   -100.1 to   -100.1 ps  worst +1250.0 ps at scan_en  FAIL

scan_en reaches the 5,279 flops through 1,291 ps of buffer tree, and the
check took the flat data delay modulo the period.
The model's 1,149.9 ps was right; the check now counts a check's data
delay from the input's own arrival (commit 8eb589a), and all 1,720 arcs
pass at SS, TT and FF (worst -1.8 ps late and -1.6 ps early).

At the pair, crossings and constrained now pass with the scan arcs in the
views.
The pair's hold at its inputs (-237.6 ps at SS) and the setup of its scan
outputs (-110.7 ps at SS) both come from budgets that count from the
clock ports, which the pending list holds as tool rows (record "Pair port
budgets against the registers' arrival").
The hold ECO was not run on r2.
