Clock tree and global route with the stock tree settings
========================================================

Run ``cts-grt-baseline``: the placed database of ``place-w32`` through
the flow's stock clock tree (``clock_tree_synthesis
-sink_clustering_enable -repair_clock_nets``, BUFx24 root and sinks),
the project's post-tree timing repair with the SDC read again
(``flow/post_cts.tcl``), and global route with its repair, on 8 threads.
The run was made to learn what the tree needs, so the tree settings are
the flow's own.

What the tools said
-------------------

After the tree (``4_1_cts.log`` and ``4_cts_final.rpt``)::

   [INFO CTS-0010]  Clock net "u_engine.u_mau.lane_clk" has 1802 sinks.
   [INFO CTS-0037] Total number of delay buffers: 49
   [INFO RSZ-0046] Found 3499 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5796 hold buffers.
   worst slack max -154.07
   tns max -681.28

After global route (``5_1_grt.log`` and ``5_global_route.rpt``)::

   Total          2172029        443179           20.40%             0 /  0 /  0
   worst slack max 22.52
    435.37 source latency u_core_reset.stage[3]$_DFF_P_/CLK ^
   -167.32 target latency u_engine.u_mau.u_lane_gate.u_icg/CLK ^
    306.05 setup skew

Diagnosis
---------

The stock tree misses both clock budgets.
Insertion delay reaches 435 ps against 350, and the spread between the
clock gates' inputs (167 ps) and the registers behind them (435 ps) is
306 ps against a skew budget of 80.
The multiply-add unit's 1,802 lane registers hang on one clock gate, so
their subtree is deep, while the memories' clock pins and the other gates
sit high in the tree.
The resulting skew between neighbouring scan flops on different branches
needed 5,796 hold buffers, which is 13% more cells and most of the growth
from 42,756 placed cells to 50,254 after global route.
Global route itself is easy: no overflow, 20% of the resources used,
M2 and M3 at 36% and 41%.

Detailed route
--------------

The same database was then routed in detail (run ``route-baseline``, 42
minutes and 18 GB on 8 threads) to learn how the router treats the
memories' pins, the keep-out and the grid's via stacks::

   [INFO DRT-0199]   Number of violations = 11088.
   [INFO DRT-0199]   Number of violations = 1405.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 490064.
   [INFO ANT-0002] Found 0 net violations.

The router closed with no violation and no antenna fault, so routing
congestion is not the risk at this outline.
Timing after detailed route was not read, because this tree is to be
replaced.

Next
----

The clock tree is to be designed from the data flow before routing:
clock wires estimated on M5 (the closing notes' 19 ohm/um against the
platform's 51), a BUFx12 tree, the memories' clock pins hung on the
register tree, the multiply-add unit's lane clock split over several
gates placed with their registers, and chain order kept within one
branch where it can be.
Then the tree is judged at global route against 350 ps and 80 ps at SS
before detailed routing.

Not checked here: timing at the fast corner one corner at a time, the
port budgets against the built tree, and anything after global route.
