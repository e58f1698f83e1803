AXI accept ECO
==============

Fault
-----

A fabric reset could make the register file perform a write that the AXI
master never made.
At edge F0 the slave sampled awvalid and wvalid high and raised awready
and wready.
In the next fabric cycle fabric_rst_n went low, and a master reset with
it dropped its valids and drove the reset values of its registers
(awaddr 0x000, wdata 0, wstrb 1111).
At F1 the readies were high and the valids low, so no transfer took
place, but WRITE_ACCEPT raised the request whenever the register file was
ready, and u_request_gate loaded the bus at that edge.
The slave's own reset arrives two fabric edges after fabric_rst_n is
first sampled low (entry register and one fan-out stage), so at F1 it
still ran normally.
CONTROL 0x000000d1 then read 0x00000000, which clears the enable and
makes the instance eject packets for instance 0.
READ_ACCEPT had the same cause for araddr.

Fix
---

Either accept state now returns to IDLE, with no request and no
response, when its valids are low at its edge, and the request registers
load only at the handshake (eco/axi_valid.patch, applied after
eco/counter_clear.patch in the copy build/eco/axi_valid).
The released RTL and testbench stay as they are.
The specification (AXI accept ECO) derives the 17 cells that
eco/axi_valid.tcl adds through flow/logic_eco.tcl, the counter clear
ECO's script with its change moved to eco/counter_clear.tcl.

Testbench
---------

The fabric_reset run now ends with cuts at the accept edge
(fabric_reset_accept in tb/README.rst of the copy): it waits at the pins
for the readies, asserts fabric_rst_n in that fabric cycle, and the
master drops every valid and shows another full write until it samples
the reset.
It checks that the readies were high and the valids low at the next
fabric edge, that no ready, bvalid or rvalid rises until three fabric
cycles after the reset, and that every register reads back as the model
holds it.
Seven write cuts and two read cuts run with the enable set and clear,
and jobs then run on the configuration kept.
The run has no slot of its own, because sign-off allows a bench at most
12 runs, so ``+test=fabric_reset_accept`` selects it alone.

``make bench-axi-before`` runs fabric_reset on the copy with release
1.4's slave, and must fail naming a register that changed::

  slave before the fix: caught, ERROR cycle 8134 fabric_reset: CONTROL reads 0x00000000 with response 0 after a write of CONTROL 0x000000d1 cut at its accept edge with CONTROL 0x00000000 on the bus, expected 0x000000d1

Every cut fails there (15 errors), among them MODULUS5 reading
0x5a5ac3c3, BATCHES 0x0000002a, JOBS_DONE 0 and CONTROL 0x000000f1, and
both read cuts answer with rvalid.
The first version of the target's pattern expected the label
fabric_reset_accept and failed ("the bench failed without naming a
changed register"), so the check's own failure branch has been seen.
With the fix, ``make bench-axi`` passes all 12 runs (16 of 16 items), and
the pair's bench, whose instances run the copy, passes too.

Weaknesses: a read cut is seen only through rvalid, since a read changes
no register; every cut asserts the reset in the fabric cycle right after
the readies rise, so a reset already sampled at F0 is not covered; the
seed changes operands and idle bus values, not the timing of the cuts.

ECO
---

``make axi-eco`` on the counter clear ECO's result::

  ECO: found 3 state registers, the fabric reset, 5 response and request registers, the request gate and 3 valids
  ECO: before repair, slow hold 35.91, slow setup 28.88, fast hold 20.01, fast setup 375.79 ps
  ECO: after repair, slow hold 35.91, slow setup 28.88, fast hold 20.01, fast setup 375.79 ps
  ECO: 17 cells added, 0 moved
  ECO: 46 nets routed, 11 of them neighbours, in 20.7 minutes
  ECO: round 6, 2 nets routed, 0 router violations
  ECO: 0 router violations, 47 rerouted nets, 17 new cells, 0 swapped registers
  ECO: layout checked in 7 boxes, 0 violations at the rerouted nets or new cells, 58 elsewhere
  ECO: after, slow hold 35.90 setup 28.88, fast hold 20.01 setup 375.79 ps
  ECO: PASS

No endpoint fell under the 20 ps hold margin, so the repair added no
delay cell.
The mend step ran rounds 4 to 6, each routing the nets of one spot again
together, and the check step found no violation around the rerouted
nets.
The 58 markers elsewhere lie in the checked boxes on nets that the ECO
left alone, and sign-off's DRC judges the layout as a whole.

Sign-off
--------

The first whole run of ``modinv_axi_eco`` failed two checks, on three
registers alone::

  FAIL  equiv        5 of 6 items passed, 336 s
        fail registers: 3 of 5292 registers' next states differ from the synthesised netlist: u_axi_slave.axi_bvalid, u_axi_slave.axi_rvalid, u_axi_slave.request
  FAIL  rtl          5 of 6 items passed, 893 s
        fail registers: 3 of 5890 registers' next states differ from the RTL: u_axi_slave.axi_bvalid, u_axi_slave.axi_rvalid, u_axi_slave.request

The patch held those three registers on a drop, while the ECO's AND gates
load zero.
The two differ only in an accept state with a request or a response high,
which the slave never reaches, but equivalence compares next states from
every state.
The patch now clears all three on a drop, as the specification's
derivation states, so the netlist and the layout stayed as they were and
only the copy was synthesized again.
The run at commit 41b59a5::

  PASS  equiv        6 of 6 items passed, 261 s
  PASS  rtl          7 of 7 items passed, 862 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS modinv_axi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read cells_moved 0, cells_added 17 (at most 17), hold_slack_ns
0.020009 (at least 0.020) and power_mw 27.948 (at most 29.6).
The same four mutants survive as in the counter clear copy, numbered 26,
92, 99 and 103 here.

==================================  ======================  ======================
Figure                              Release 1.4             AXI accept ECO
==================================  ======================  ======================
Cells placed                        48,319                  48,336 (17 added, 0
                                                            moved, 0 removed)
Synthesized cells, patched copy     42,801                  42,932
Setup at SS, TT, FF                 +28.9, +315.2, +379.7   +28.9, +314.3, +379.0
                                    ps                      ps
Hold at SS, TT, FF                  +36.1, +27.9, +20.0 ps  +36.1, +27.8, +20.0 ps
Power at SS in the workload         27.95 mW                27.95 mW
IR drop, worst rail                 1.06%                   1.06%
Wire length                         257,761 um              257,841 um
Router violations, DRC markers      0, 0                    0, 0 (default draw)
Clock check at SS, core_clk         284.8, 54.9 ps          284.9, 54.9 ps
(insertion, skew)
Clock check at SS, fabric_clk       281.0, 16.9 ps          281.6, 17.4 ps
Liberty against flat timing, worst  -4.2 ps                 -4.2 ps
==================================  ======================  ======================

Both columns come from run signoff-41b59a5, except the clock check of
release 1.4, which is its release run signoff-b9b0ca4 (not run on the
counter clear ECO's result here).
The views' LEF is byte for byte release 1.4's (SHA-256 512b4930...).

Own checks and hand-off
-----------------------

Every own check ran on the new result and passed, each with its planted
faults caught: floorplan (placed and routed), pins with the LEF fault,
clocks with the SLVT fault, stacks, scan shift, reset simulation on the
patched copy's RTL and on the final netlist, Liberty against flat timing
(1,720 arcs of each corner within tolerance, worst -4.2 ps), the hold
ECO's faults and flat pair timing, whose reference fault was caught too::

  pass ports with budgets from the registers' mean arrival: setup 129.2 hold 53.4
  pass u_east late by 40.0 ps: links setup 603.7 hold 221.4, between registers setup 28.9 hold 41.5
  PASS flat pair timing at SS
  pass ports with budgets from the registers' mean arrival: setup 363.0 hold 30.3
  pass u_east late by 40.0 ps: links setup 900.3 hold 71.6, between registers setup 572.9 hold 20.0
  PASS flat pair timing at FF

``make handoff RUN=signoff-41b59a5`` wrote the folder from the ECO's
result::

  run          signoff-41b59a5
  commit       9c6d57b9734a215330c1d6688c2ce5868fb28836
  tree         clean
  database     b6ed5e6661e8ba8492517a28eeda222eea0eb6173da4374ac6f17a08e3841e19  build/flow/results/asap7/modinv/axi_eco/6_final.odb
       71879  512b493074bcfbdca349ae55e58d4cd90c5e44fab63d1e01b5c7132a423d4242  modinv.lef
      359055  98dff47e488b4a46b2b4cac8042062ecddd65b9c26e391c03fd81bea7b5c4f36  modinv_ss.lib
    66765742  eb952c80e76677e86bb8b87d20a1e5435c342883cd6fd0bb736b79239eccb375  modinv.gds
     5697588  6c20c6ef184cfe839b6beda663868452def4976c013ba3ec2f09b86b28a6e7ab  modinv.v

What was not run
----------------

``make release`` has not run on this result in a clean clone, so it is
not a release.
Only sign-off's default DRC draw judged the new layout (36 of 180
windows); the ``--seed`` draws of release 1.4 were not repeated.
The routed, hold ECO and counter ECO databases of this build differ in
SHA-256 from release 1.4's (9ad0de19..., 1db66fae... and 556eb67d...
against c3af3253..., 5aa62f31... and b028f936...), though every figure
of their sign-off is release 1.4's; the cause was not looked into.
The 900 MHz grade still carried release 1.4's slave at this run; from
commit 089d498 it is built from the same copy (record "900 MHz speed
grade").
