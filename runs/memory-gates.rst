Memory clock gates
==================

Cause
-----

Release 1.2 was signed off at 47.6 mW in the sustained workload at SS
(run signoff-ef4adba), and the six register-file memories gave 38.6 mW of
it.
Their Liberty charges rclk and wclk 1.345 pJ on every rising and every
falling edge, whatever ren_in and wen_in are, and both pins were wired to
the core clock, so each memory took 4.3 mW of clock energy (25.8 mW in
all) while its enables were high in 36 to 38% of the cycles (the operand
memories) or 0.55% (the queues).
The power check's figures by instance, read with runs/probes/power_figures.py::

  macro_power_mw             38.606
  memory u_engine.u_mem_d.u_macro                 internal  4.305 mW  leakage  0.129 mW  total  4.435 mW
  memory u_job_queue.u_job_mem.u_macro            internal  4.304 mW  leakage  0.129 mW  total  4.433 mW
  activity u_engine.u_mem_d.u_macro.rclk                 toggles 1.0000 of core_clk's, high 0.5000
  activity u_engine.u_mem_d.u_macro.ren_in               toggles 0.0290 of core_clk's, high 0.3765
  activity u_job_queue.u_job_mem.u_macro.wen_in          toggles 0.0001 of core_clk's, high 0.0055

No other register group justified a gate: all 5,279 flip-flops took
2.96 mW, the read data registers beside the memories 0.23 mW and the
ring stops' input flit registers 0.12 mW (specification, Power).

Fix
---

Each memory wrapper now clocks rclk through u_read_gate and wclk through
u_write_gate, two modinv_clock_gate instances enabled by the port's own
enable and opened in reset and test like every other gate, with ren_in
and wen_in still connected (specification, Memory clock gates).
The specification derives 28.2 mW for the workload from each port's share
of cycles in the schedule, and both macro configurations hold power_mw to
29.6 mW, that figure plus 5%.

The flow places each gate beside the clock pin that it drives, in the
pin's row outside the memory's halo, and holds it there through global
placement (``flow/memory_gates.tcl``).
It takes the gates off core_clk before the tree is built and hangs each
one on the net ahead of the leaf buffer of the nearest register afterwards
(``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``), so that a gate takes
the place of a leaf buffer, as the memory clock buffers of release 1.2 did.

Attempts
--------

The first build made every memory gate the ICGx1_ASAP7_75t_L that
synthesis gives each modinv_clock_gate.
Placement was clean (setup +70.7 ps at 3_detailed_place), but after the
tree the register arrival at SS read 245.6 to 397.0 ps against 241.2 to
294.7 ps in run signoff-ef4adba, and the latest pins were the memories'.
An ICGx1 driving a memory clock pin (25 fF) takes 131 ps at SS by its
Liberty table, four times a leaf buffer's delay, so every memory saw the
clock about 100 ps after the registers that launch its address and data.
Hold repair after the tree had inserted 2,239 buffers by iteration 2,070,
with the worst endpoints on the memories' write data, when the run was
stopped.
Insertion delay (397 ps) was over its 350 ps limit.

The second build, from the same placement inputs, makes the twelve memory
gates ICGx8DC_ASAP7_75t_L before global placement, which take 33 ps into
the same load by the table and 42 to 46 ps at SS with the placed wires.

Placement and clock tree
------------------------

The gates stood 1.7 to 3.4 um from their memory pins after placement, by
the clock tree step's own query, and each hung on a leaf buffer's feed net
0.4 to 15.8 um away after the tree::

  Memory clock gate u_engine.u_mem_f.u_read_gate.u_icg taken off core_clk, 1.74 um from u_engine.u_mem_f.u_macro/rclk
  Memory clock gate u_engine.u_mem_f.u_read_gate.u_icg for u_engine.u_mem_f.u_macro/rclk beside clkbuf_leaf_18_core_clk_regs on clknet_3_5_0_core_clk_regs, 13.014 um away
  Register arrival at SS: 246.9 to 301.2 ps
  Mean arrival at SS: core_clk 255.7 ps, fabric_clk 145.1 ps

The probe runs/probes/memory_gates.tcl reads each gate and its memory at
one corner a session.
After the tree, with placement parasitics, the memory pins saw the clock
at 277.1 to 300.2 ps at SS against a mean of 276.0 ps at the registers,
each gate took 41.6 to 45.6 ps, the gate enables kept at least 573.6 ps of
setup at SS and 63.8 ps of hold at FF, and the memories' inputs at least
18.9 ps of hold at FF after the tree's hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-ef4adba
     - Memory clock gates
   * - Setup at placement (3_detailed_place)
     - +18.1 ps
     - +83.9 ps
   * - Register arrival at SS after the tree (the step's own figure)
     - 241.2 to 294.7 ps
     - 246.9 to 301.2 ps
   * - Mean arrival at SS, core_clk and fabric_clk
     - 248.3 and 155.9 ps
     - 255.7 and 145.1 ps
   * - Setup at global route, before and after repair
     - -44.2 and +0.59 ps
     - -0.68 and +11.26 ps
   * - Hold at global route
     - +20.0 ps
     - +20.0 ps
   * - Global route overflow
     - 0
     - 0
   * - Global route wire length (the stage's metrics)
     - 338,237 um
     - 336,062 um

Routed macro and hold ECO
-------------------------

Run signoff-c0374ca is ``make signoff`` at commit c0374ca in the working
build folder, on 8 threads, from the global route above, which ran earlier
in the same folder at the same commit's flow files on 8 threads.
It is not a clean run, and release 1.3 is not cut from it; the release
run signoff-48ec0ff, from a clean clone of the next commit, repeated it
(record "Release 1.3").
Detailed routing ended at 0 violations in 1 h 38 min, and ``make
signoff`` ended with exit status 0 after 3 h 24 min, every step of its
summary passed (build/signoff/summary.txt, shortened)::

  pass signoff-modinv: SIGNOFF PASS modinv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pass signoff-eco-run: SIGNOFF PASS modinv_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  pass signoff-pair: SIGNOFF OPEN modinv_pair (not signed off): 26 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record
  pass check-clocks: Clock check: all passed
  pass reset-sim: PASS reset simulation
  pass pair-timing: PASS flat pair timing at FF
  pass eco-fault: fault swap: caught, ECO: swap fault, u_engine.u_mau.first_slot$_DFF_P_: SDFHx1_ASAP7_75t_R has not the footprint of A2O1A1Ixp33_ASAP7_75t_L
  pass handoff: PASS: 13 files and manifest.txt in build/handoff

The whole runs were made with ``--record``, which rewrote runs/signoff.csv
from this run.

The hold ECO on the routed macro::

  ECO: before, slow hold 23.61 setup 28.88, fast hold 12.22 setup 375.95 ps
  ECO: 112 registers swapped for their twins of higher threshold voltage
  ECO: 6 cells added, 0 resized, 0 moved, 12 nets to route again
  ECO: round 2, 0 violations around the routed nets
  ECO: layout checked in 4 boxes, 0 violations at the rerouted nets or new cells, 0 elsewhere
  ECO: after, slow hold 35.86 setup 28.88, fast hold 20.01 setup 375.95 ps
  ECO: PASS

Sign-off::

  SIGNOFF PASS modinv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS modinv_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs hold the new goal::

  goals power_mw pass 27.956 (at most 29.6)
  goals power_mw pass 27.948 (at most 29.6)

The worst setup path at SS, g[0] to low_product_e[29] inside the batch
unit, has +28.9 ps.
The memory clock gates' own figures on the ECO's result, from the probe
with the flow's routed SPEF: the memory pins see the clock at 263.6 to
284.9 ps at SS against a register mean of 259.2 ps, each gate takes 41.2
to 45.0 ps at SS and 21.6 to 24.1 ps at FF, the gate enables keep at least
618.6 ps of setup at SS and 63.9 ps of hold at FF, and the memories'
inputs keep at least 20.5 ps of hold at FF and 392.2 ps of setup at SS.
The latest core_clk pin of the clock check is now a memory's
(u_result_mem/rclk at 284.8 ps).

The power check's memories and gates after the ECO, by
runs/probes/power_figures.py::

  memory u_engine.u_mem_d.u_macro                 internal  1.601 mW  leakage  0.129 mW  total  1.731 mW
  memory u_engine.u_mem_e.u_macro                 internal  1.557 mW  leakage  0.129 mW  total  1.687 mW
  memory u_job_queue.u_job_mem.u_macro            internal  0.025 mW  leakage  0.129 mW  total  0.154 mW
  memories by instance        7.100
  memory clock gates         0.0430 (12 gates)

Each gated pin toggles at its enable's share of the clock's rate, as the
specification expects, and the memories' clock energy fell from 25.8 to
6.32 mW against the derived 6.41 mW.
The twelve gates take 0.043 mW, four times the review's estimate of
0.01 mW, and the whole macro 27.96 mW against the derived 28.2 mW.

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - Toggle rate, share of core_clk's, signoff-ef4adba
     - signoff-c0374ca
     - Enable high, signoff-c0374ca
   * - u_mem_f, u_mem_g, u_mem_e rclk
     - 1.0000
     - 0.3564
     - 0.3562
   * - u_mem_d rclk
     - 1.0000
     - 0.3768
     - 0.3765
   * - u_mem_f, u_mem_g, u_mem_e, u_mem_d wclk
     - 1.0000
     - 0.3666
     - 0.3663
   * - u_job_mem, u_result_mem rclk and wclk
     - 1.0000
     - 0.0058
     - 0.0055

Before and after
----------------

Figures of the macro are sign-off's unless a row names the probe or an own
check.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-ef4adba (release 1.2)
     - signoff-c0374ca (memory clock gates)
   * - Power in the workload at SS, routed and after the ECO
     - 47.58 and 47.57 mW
     - 27.96 and 27.95 mW
   * - Internal, switching and leakage power (routed)
     - 31.61, 2.95 and 1.02 mW
     - 12.07, 2.87 and 1.02 mW
   * - Clock, sequential and combinational power (routed)
     - 3.23, 2.96 and 2.78 mW
     - 3.13, 2.98 and 2.74 mW
   * - Memory power, with 2 mW each for IR
     - 38.61 mW
     - 19.10 mW
   * - Memory clock gates (probe, by instance)
     - none
     - 0.043 mW
   * - Memory clock pin toggle rate, share of core_clk's
     - 1.0 at every pin
     - 0.356 to 0.377 (operand memories), 0.006 (queues)
   * - Static IR drop, VDD and VSS
     - 1.55% and 1.84%
     - 0.90% and 1.06%
   * - Setup at SS, routed and after the ECO
     - +17.3 ps
     - +28.9 ps
   * - Memory gate enables, setup at SS and hold at FF (probe, after the ECO)
     - no gate
     - at least +618.6 and +63.9 ps
   * - Hold at SS and FF as routed
     - +19.3 and +7.1 ps
     - +23.8 and +12.2 ps
   * - Hold at SS, TT and FF after the ECO
     - +30.9, +25.2 and +20.0 ps
     - +36.1, +27.9 and +20.0 ps
   * - Hold ECO
     - 114 swaps, 7 cells, 16 nets
     - 112 swaps, 6 cells, 12 nets
   * - Insertion delay and skew at SS, core_clk (clock check)
     - 280.0 and 58.5 ps
     - 284.8 and 54.9 ps
   * - Insertion delay and skew at SS, fabric_clk (clock check)
     - 263.0 and 22.3 ps
     - 280.0 and 16.4 ps
   * - Cells synthesized, placed as routed and after the ECO
     - 42,530; 48,003 and 48,010
     - 43,071; 48,291 and 48,297
   * - Utilization, placed and routed (floorplan check)
     - 48.1% and 52.5%
     - 48.3% and 52.6%
   * - Wire length after the ECO
     - 259,785 um
     - 257,403 um
   * - DRC of the macro after the ECO, default draw and ``--seed 2`` and ``--seed 3``
     - 0 judged markers in each
     - 0 judged markers in each

The pair and the hand-off views
-------------------------------

The pair was built from the ECO's views and judged in the same run::

  SIGNOFF OPEN modinv_pair (not signed off): 26 passed; open: parasitics, slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

Its two open rows are the ``tool:`` rows of signoff/pending, tried again:
hold at its inputs reads -212.0 ps at SS (scan_in[13] into u_east) and the
scan outputs' setup -134.1 ps at SS, both from budgets that count from the
clock ports.
Flat pair timing (``make pair-timing``), which stands in for them, passed:

.. list-table::
   :header-rows: 1

   * - Flat pair timing, worst hold
     - signoff-ef4adba, SS and FF
     - signoff-c0374ca, SS and FF
   * - Inside an instance
     - +46.7 and +11.6 ps
     - +41.5 and +17.5 ps
   * - Ring links, 40 ps offsets
     - +197.5 and +57.3 ps
     - +221.4 and +71.6 ps
   * - The pair's ports from the registers' arrival
     - +50.7 and +25.6 ps
     - +54.3 and +30.2 ps

The Liberty check passed at SS, TT and FF with all 1,720 arcs of each
corner within tolerance (worst -4.2 ps, output_max axi_rdata[3] at SS),
against -4.4 ps in run signoff-ef4adba.
Every own check and planted fault passed, among them the reset
simulation with its new gate-enable check on the RTL and the final
netlist (50 gates, 100 pins watched on the netlist) and its planted
faults::

  pass reset-sim: PASS reset simulation
  pass reset-sim-fault: fault gate --netlist build/scan-sim/faults/gate_netlist.v: caught, ERROR clock gate enable unknown: dut.u_engine.u_mem_f.u_read_gate.u_icg.ENA at edge 1 after both resets

The DRC draws ``--seed 2`` and ``--seed 3`` ran as ``signoff run CONFIG
--only drc --seed N`` (3 threads, each with its own ``--out``) on the ECO's
result and on the pair, beside the sign-off steps, and passed with 0 judged
markers at both levels.

Function
--------

The locked testbench passed on the RTL and on the netlists in every run
(bench, gatesim), and equivalence, the rtl and structure checks and
crossings passed.
The mutants check keeps 29 of 30 (limit 26) and 17 of 20 in control
(limit 14), one fewer in control than before.
Mutant 98, a new survivor, takes the reset term off the g memory's read
gate; it is argued unobservable in the testbench's notes (Open items),
and the three earlier survivors keep their arguments under new numbers.

What was not done or not checked
--------------------------------

- Release 1.3 is not cut. Run signoff-c0374ca ran in a working build
  folder whose stages up to global route ran before it, so it is not the
  clean-clone ``make release`` that a release needs, and the release bars
  (``signoff run --release``) were not run on it. Release 1.3 was cut
  afterwards by run signoff-48ec0ff (record "Release 1.3"), which closes
  this item.
- The gates' enable slacks come from the probe with the flow's routed SPEF
  at one corner a session, not from sign-off's extraction; sign-off's slack
  check passed on every endpoint, the gates' included.
- The twelve gates take 0.043 mW, which the Power section's derivation
  estimated at 0.01 mW.
- The capture cycle keeps every gate open (design review row E8), so no
  scan test observes a memory gate's enable.
