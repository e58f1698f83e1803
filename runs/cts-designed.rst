Designed clock tree, judged at global route
===========================================

Runs ``cts-designed-1`` to ``cts-designed-6`` take the placed database of
the current design through the clock tree, the post-tree repair and global
route, with 8 threads, in a copy of the flow's work folder.
Run ``cts-stock`` repeats the flow's stock tree (BUFx24 root and sinks, the
platform's clock wire estimate, no hook ahead of the tree, and the
original post-tree repair) on the same
placement, so that both columns of the table below start from one
database.
Every figure is at SS unless the table says otherwise.
Latencies are late arrivals at the registers' clock pins, read in a
session of their own from the run's database with the clock wires on M5
and the global route's parasitics.

Runs
----

Each run adds changes to the one before, and each was judged
from the latency report and the tree's levels before the next was chosen.

=================  ===========================================================
Run                Change
=================  ===========================================================
cts-designed-1     BUFx12 tree, clock wires estimated on M5, the memories'
                   clock pins taken off before the tree and hung on the leaf
                   net of the nearest free register after it
cts-designed-2     lane clock gate copied into eight gates, one for each
                   eighth of the 1,806 lane registers by location, and
                   fabric_clk delayed at its root onto the mean arrival of
                   core_clk
cts-designed-3     a BUFx12 of its own for each memory, fed from the net
                   ahead of the leaf buffer, and ``-balance_levels``
cts-designed-4     balancing buffers trimmed after the tree
cts-designed-5     trim bound lowered to 270 ps, one buffer for each memory
                   clock pin, and the HB delay cells freed for hold repair
cts-designed-6     trim bound back at the earliest register, with the rest
                   of run 5
=================  ===========================================================

What the tools said
-------------------

The stock tree on this placement (``cts-stock``), after the tree and at
global route::

   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
   [INFO CTS-0037] Total number of delay buffers: 48
   [INFO RSZ-0046] Found 3598 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6863 hold buffers.
    429.24 source latency u_engine.u_mau.operand_valid$_SDFF_PP0_/CLK ^
   -168.05 target latency u_engine.u_mau.u_lane_gate.u_icg/CLK ^
    299.19 setup skew

The last run (``cts-designed-6``), after the tree::

   [INFO CTS-0037] Total number of delay buffers: 23
   Register arrival at SS: 309.0 to 387.4 ps
   Register arrival at SS after 10 removals: 309.0 to 375.6 ps
   Mean arrival at SS: core_clk 315.7 ps, fabric_clk 160.0 ps
   Delay buffer 7: fabric_clk mean arrival 313.0 ps
   [INFO RSZ-0046] Found 2407 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2526 hold buffers.

and after global route::

   Total          2172210        448903           20.67%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 113 hold buffers.
   worst slack max 46.59
    352.05 source latency u_engine.u_sequencer.result_start$_SDFF_PP0_/CLK ^
   -156.59 target latency u_engine.u_result_stage.u_stage_gate.u_icg/CLK ^
    233.45 setup skew

Diagnosis
---------

The tree is built in two parts under each clock.
The 45 clock gates are clustered in fours on a tree of their own
(``Clock net "core_clk" for macros has 36 sinks`` before the lane gate was
copied), and the free registers form a second tree under the same port.
The builder then pads both parts with chains of BUFx12 delay buffers
against its own estimate of the gated branches' delay.
That estimate runs high, so in run 2 four delay buffers (105 ps) sat above
every free register, which arrived at 344 to 390 ps while the sequencer's
gated registers arrived at 309 to 328 ps.
The leaves that took the memories' clock pins (25 fF each) were slower
still, and the memories arrived at up to 402 ps at global route.

The largest single cause of hold buffers in run 1 was the second clock.
The AXI registers' tree under fabric_clk is small (94 sinks) and arrived at
164 to 176 ps, against 328 to 389 ps for core_clk, so each path from an
AXI register into the modulus registers needed about 250 ps of delay with
the 48 ps of hold uncertainty between the clocks.
Those 321 endpoints dropped out of the repair once fabric_clk was delayed
onto core_clk by seven or eight BUFx4 at its root (24 ps each).

Most of the remaining hold repair is on scan paths.
In run 4, 1,466 of the 3,022 pins fed by hold buffers were scan inputs.
With ideal clocks a scan hop keeps 47 ps of hold slack at SS but only
19 ps at FF, so with the 10 ps margin any pair of neighbours in a chain
whose capture clock arrives more than about 9 ps (FF) late needs repair.
Neighbours in a chain sit on different leaf buffers wherever the chain and
the tree's clusters part, so this count follows the chain order more than
the tree's skew.

The worst pair in ``report_clock_skew`` is always a register launching into
a clock gate's enable, for example
``u_engine.u_mau.u_lane_gate.u_icg/CLK`` at 145 ps in run 1.
A gate's clock pin must arrive one gated subtree (100 to 200 ps) ahead of
its registers, so that figure cannot reach 80 ps while the gates drive
subtrees, and it is not a register-to-register skew.
The table gives both.

Insertion delay is set by the deepest gated branch, not by padding, once
the trim has run.
For the batch unit's 274 registers the path in run 4 reads about 44 ps at
the port (its BUFx2 driving cell into 12.5 fF, 100 ps of slew), 42 to 45 ps
in the root buffer, two balancing buffers that it shares with early
branches, two levels of the gate tree, the gate, and three levels under it.
Trimming buffers off sibling branches also moves their wire load onto the
shared drivers.
In a trial of the trim on the tree of run 3, the result stage's registers
went from 336 to 354 ps to 371 to 377 ps for that reason.

Fix
---

After run 6, the flow files held the following, in the order that the
hooks run:

- ``flow/pre_cts.tcl`` sets the clock wire estimate to M5, takes the six
  memories' clock pins off core_clk, and copies the lane clock gate into
  eight gates placed among their registers.
- ``CTS_ARGS`` builds a BUFx12 tree with the flow's clustering.
  ``-balance_levels`` was dropped again, because run 3 gave the same
  latency at every gated branch as run 2.
- ``flow/post_cts.tcl`` hangs each memory clock pin on a BUFx12 of its own
  beside the nearest free register's leaf, removes balancing buffers from
  the latest branches while every register below still arrives after the
  earliest one, delays fabric_clk onto core_clk, frees the HB delay cells,
  and then reads the SDC again and repairs as before.

Results at global route
-----------------------

Insertion delay is the latest arrival at a register or memory clock pin,
and the register spread is the latest less the earliest, which bounds the
skew between any two registers of the clock.
The skew column is the tool's own figure, which includes the 38 ps of
setup uncertainty and a clock gate's pin as target.
Hold buffers are those of the post-tree repair plus those of global route.
Hold slack is the flow's, over both corners.

==============  =========  ========  =========  ======  ============  ======  =====  ======  ========
Run             core_clk   register  fabric     tool's  hold          setup   hold   cells   overflow
                insertion  spread    insertion  skew    buffers       slack   slack
==============  =========  ========  =========  ======  ============  ======  =====  ======  ========
baseline [#]_   435        n/a       n/a        306     5,796         +22.5   n/a    50,254  0
cts-stock       448        87        208        299     6,863 + 121   +26.9   +10.0  50,121  0
cts-designed-1  402        68        183        285     5,468 + 142   +42.2   +9.6   49,002  0
cts-designed-2  403        85        374        274     5,278 + 94    +27.1   +10.0  48,784  0
cts-designed-3  399        82        374        256     5,130 + 83    +22.2   +10.0  48,631  0
cts-designed-4  384        66        347        232     4,953 + 154   +48.3   +10.0  48,515  0
cts-designed-5  384        94        322        207     2,325 + 71    +32.0   +10.0  45,801  0
cts-designed-6  385        66        348        233     2,526 + 113   +46.6   +10.0  46,052  0
==============  =========  ========  =========  ======  ============  ======  =====  ======  ========

.. [#] From the record "Clock tree and global route with the stock tree
   settings", on an earlier placement of the design.

Times are in ps at SS.
Against the stock tree on the same placement, the last run cuts the
insertion delay of core_clk by 63 ps, the register spread from 87 to 66 ps
and the hold buffers from 6,984 to 2,639, and it leaves 4,069 fewer cells
and 20 ps more setup slack.
The tree's own changes (runs 1 to 4) account for 1,877 of the hold buffers
saved, and the HB delay cells for most of the rest, because each of them
replaces two or three BUFx2.
The register spread meets the skew budget of 80 ps, and fabric_clk meets
the insertion budget at 348 ps, but core_clk misses it by 35 ps.

Open points after run 6
-----------------------

- Insertion delay of core_clk is 385 ps against 350.
  The latest branches are now the batch unit's and two of the lane gates'
  (377 to 385 ps), whose balancing buffers are shared with early branches,
  so the trim keeps them.
  The clock port's driving cell and the root buffer take about 87 ps before
  the first level of the tree, and the gates' own tree has three levels.
  Placing the root buffers at the clock pin on the south edge (the gate
  tree's root now sits 57 um away), or building the gate tree as one level
  of larger clusters, are the next things to try.
  No RTL change is needed for either.
- Copying the lane gate was made in the same run as the delay of fabric_clk,
  so its effect was not separated.
  The lane registers' scan-input repairs fell from 238 to 174 endpoints
  between runs 1 and 2.
- About half of the remaining hold repair is on scan inputs, where chain
  neighbours sit on different leaves.
  Ordering each chain within the tree's leaf clusters after the tree would
  address that, but it changes the scan order that the tests rely on, so
  it was not done.
- The tool's skew figure stays at 233 ps, because its worst pair is a
  register launching into a clock gate's enable.
  The clock gating checks meet setup.
- Timing at FF was read only through the flow's hold slack over both
  corners.
  Nothing after global route was run, and sign-off was not run on any of
  these databases.
- The figures in the table come from a separate session that routes the
  database again, and they agree with the flow's report to 1 ps (setup
  46.59 against 45.73 in that session for run 6, and skew 284.68 against
  285.19 for run 1).


Runs 7 and 8: split gates and roots at the pin
----------------------------------------------

Runs ``cts-designed-7`` and ``cts-designed-8`` start from the same placed
database as runs 1 to 6, with 4 threads, and are measured in the same way.
Run 8 leaves out one of the two changes of run 7, so that each can be
credited.

==============  ==============================================================
Run             Change from run 6
==============  ==============================================================
cts-designed-7  every core_clk gate above 120 registers copied into a power
                of two of gates ahead of the tree (sequencer 2, result stage
                4, batch unit 4, lane 16 in place of 8), and the roots of
                both core_clk trees moved to the clock pin after it
cts-designed-8  the copied gates of run 7, with the roots left where the
                builder put them
==============  ==============================================================

Diagnosis
~~~~~~~~~

In run 6 the latest register, in the batch unit, was reached through this
path at global route::

    49.4  clkbuf_0_core_clk/A            (54.5, 57.5)
    97.5  clkbuf_0_core_clk/Y
   127.6  delaybuf_16_core_clk/Y
   157.6  clkbuf_1_0__f_core_clk/Y
   195.4  delaybuf_15_core_clk/Y
   238.9  clkbuf_leaf_9_core_clk/Y
   266.5  u_engine.u_batch_unit.u_unit_gate.u_icg/GCLK
   384.5  u_engine.u_batch_unit.low_product_e[23]$_DFFE_PP_/CLK

Two causes add up here.
The port's BUFx2 drives 57 um of wire to the root (12.6 fF), so the root
sees a slow edge and both together take 97 ps before the first level.
Below the gate, the groups of 200 to 279 registers take three levels
(130 to 183 ps) where the groups of 32 to 72 take two (86 to 104 ps).
The builder then pads every other branch to match those groups, and the
trim cannot take the pads out where small and large groups share them
(``delaybuf_15_core_clk`` above 20 small gates and three large ones).

Each idea was first tried in a session that loads the built tree, runs the
tree part of the post-tree hook and reports every branch, with placement
parasitics.
Those figures are only compared with each other, and the rows without
the hook leave out the memories.

==========================================================  ===============
Trial on the built tree                                      core_clk (ps)
==========================================================  ===============
tree of run 6, no hook                                       313.8 to 391.1
tree of run 6, hook of run 6                                 313.8 to 373.7
roots at the pin, then the hook of run 6                     298.4 to 354.1
roots at the pin, every balancing buffer removed             243.9 to 367.5
gate tree in clusters of 12 (100 um), no hook                334.6 to 401.8
gates above 120 registers copied, no hook                    285.8 to 349.7
gates copied, roots at the pin, then the hook of run 6       255.0 to 316.3
==========================================================  ===============

With every balancing buffer removed, the result stage still reached
367.5 ps and the sequencer 346.8 ps.
Those three-level branches set a bound that no trim can pass, and the
pads also act as repeaters, so removing them made some branches later.
Larger clusters in the gate tree left a level out but drove longer wires
to the gates, and every branch came later.
Copying the large gates gave every gated branch two levels, and the
builder's own balancing then placed the latest register 41 ps earlier.

A third idea was dropped.
Each late gate was given a buffer of its own, fed one level higher.
Run ahead of the trim on the flow, it moved 16 small gates onto one net,
whose load made the latest register later (352.8 to 363.3 ps), and the
run was stopped before global route.
Run after the trim in the trials, it moved nothing, because the latest
register was on no gate or the move would have taken a gate's registers
below the earliest one.

What the tools said
~~~~~~~~~~~~~~~~~~~

Run 7, after the tree::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 58 sinks.
   [INFO CTS-0037] Total number of delay buffers: 11
   Root buffer delaybuf_7_core_clk moved to the clock pin
   Root buffer clkbuf_0_core_clk moved to the clock pin
   Register arrival at SS: 241.7 to 299.8 ps
   Register arrival at SS after 3 removals: 241.7 to 299.8 ps
   Mean arrival at SS: core_clk 251.9 ps, fabric_clk 160.0 ps
   Delay buffer 4: fabric_clk mean arrival 240.4 ps
   [INFO RSZ-0046] Found 2284 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2377 hold buffers.

and at global route::

   Total          2172189        450919           20.76%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 119 hold buffers.
   worst slack max 50.99
    286.77 source latency u_engine.u_sequencer.load_matrix$_SDFF_PP0_/CLK ^
   -124.40 target latency u_engine.u_mau.u_lane_gate.u_icg_part5/CLK ^
    200.37 setup skew

The latest register of run 7 is now in a lane share (``u_icg_part7``)::

    12.3  clkbuf_0_core_clk/A            (57.4, 1.1)
    46.6  clkbuf_0_core_clk/Y
   100.6  clkbuf_1_0__f_core_clk/Y
   148.1  delaybuf_6_core_clk/Y
   192.5  clkbuf_leaf_12_core_clk/Y
   221.8  u_engine.u_mau.u_lane_gate.u_icg_part7/GCLK
   264.6  clkbuf_0_u_engine.u_mau.lane_clk_part7/Y
   309.2  u_engine.u_mau.u_lane_b.column_low[19]$_DFF_P_/CLK

The gate tree keeps its three levels and the gated trees now have two.
The first 97.5 ps up to the root's output became 46.6 ps.

Fix
~~~

- ``flow/pre_cts.tcl`` copies every gate on core_clk that drives more than
  120 registers into the smallest power of two of gates that brings each
  share to 120 or fewer, with the lane gate among them.
- ``flow/post_cts.tcl`` moves every buffer on the core_clk port's net to
  the clock pin before the tree is timed, and the trim leaves those
  buffers in place.

Results at global route
~~~~~~~~~~~~~~~~~~~~~~~

The columns are those of the table above.
Cells exclude taps and the six memories.

==============  =========  ========  =========  ======  ============  ======  =====  ======  ========
Run             core_clk   register  fabric     tool's  hold          setup   hold   cells   overflow
                insertion  spread    insertion  skew    buffers       slack   slack
==============  =========  ========  =========  ======  ============  ======  =====  ======  ========
cts-designed-6  385        66        348        233     2,526 + 113   +46.6   +10.0  46,052  0
cts-designed-8  350        61        321        207     2,420 + 122   +40.0   +10.0  46,096  0
cts-designed-7  309        61        270        200     2,377 + 119   +51.0   +10.0  46,049  0
==============  =========  ========  =========  ======  ============  ======  =====  ======  ========

Times are in ps at SS.
Copying the gates takes 34 ps off the insertion delay of core_clk, and the
roots at the pin a further 41 ps, so run 7 meets the budget of 350 ps with
41 ps to spare.
The register spread falls from 66 to 61 ps, and fabric_clk follows the
earlier core tree down to 270 ps with four delay buffers in place of
seven.
Hold buffers fall by 143 and setup slack rises by 4.4 ps.
The 15 new gates are offset by the balancing buffers that the builder no
longer needs (11 in place of 23).

Open points after run 7
~~~~~~~~~~~~~~~~~~~~~~~

- The tool's skew is 200 ps, because its worst pair is still a register
  launching into a clock gate's enable.
  The register spread is 61 ps.
- The gate tree itself still has three levels, and one balancing buffer
  (``delaybuf_6_core_clk``) sits above the two latest lane shares, two
  batch unit shares and 16 small gates.
  The trim keeps it, because the small gates' registers would then arrive
  before the earliest one (241.7 ps after the tree).
- Nothing after global route was run, and sign-off was not run on these
  databases, so the copied gates were not checked by it.
  Timing at FF was read only through the flow's hold slack over both
  corners.
- The block's clock arrives about 75 ps earlier than in run 6, so timing
  views written from an earlier database no longer match it.
  None were written from run 7.
