First routed run and its sign-off
=================================

Run ``route-r1`` took the placed database of run ``place-w32b`` through the
designed clock tree of run ``cts-designed-6``, global and detailed route,
fill and GDS, with the flow files of commit 85b87cc and 8 threads.
``signoff run signoff/modinv.toml`` then ran whole on the result
(13 minutes on 8 jobs).
It was the first time that the macro reached GDS and that sign-off read a
routed layout.

What the tools said
-------------------

The flow::

   5_1_grt    243 s   Total  2172210  448903  20.67%  0 / 0 / 0
   5_2_route  2240 s  [INFO DRT-0199]   Number of violations = 0.
   finish report_worst_slack
   worst slack max 59.08
   scan_out_buffer_3/A                   320.00  322.87   -2.87 (VIOLATED)

Sign-off (verdict ``SIGNOFF FAIL``, 21 checks passed)::

   FAIL  structure    constant_output: axi_bresp[0], axi_rresp[0]
                      unread_input: axi_arprot[0], axi_arprot[1], ...
   FAIL  crossings    1284 crossings with no [[crossing]] entry:
                      u_axi_slave.request (fabric_clk) to u_regs... (core_clk)
   FAIL  electrical   slew/func/SS: 1 pins over; worst scan_out_buffer_3/A
                      0.3229 ns (at most 0.32)
   FAIL  lvs          shorts: 1 shorts: VDD to VSS
   FAIL  routing      shorts: 1 shorts: VDD to VSS on M8 at 1.680 8.100 um
   FAIL  drc          rule/M8.L.1: 38, rule/M8.S.1: 42, rule/V8.S.1-2: 524,
                      rule/V8.W.1: 780
   FAIL  rtl          registers: 172 of 5872 registers' next states differ
                      from the RTL: u_engine.u_result_stage.multiple[1], ...
   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed

The project's reset simulation on the routed netlist::

   ERROR cycle 9: scan_out is xxxxxx11 after reset

Diagnosis
---------

The power grid shorted VDD to VSS on M8.
The M8 straps (1.6 um wide) stood in a grid of their own, so pdngen never
compared them with the via stacks of the core grid, which drop from every
M9 strap to every rail that it crosses.
Each stack of the other net that passed under an M8 strap left an M8 pad
inside the strap.
A dump of the special wires near the reported point showed VSS pads at
y = 7.54, 8.08, 8.62 and 9.16 um inside the VDD strap from 7.88 to 9.48 um,
395 such overlaps over the die.
The same stacks placed their V8 cuts beside those of the straps' own M8 to
M9 connections, which broke the V8 width and spacing rules, and the pads
that stood next to strap edges broke the M8 spacing and length rules.
The M8 and V8 rules of the kit's deck, run alone on the full GDS, found all
four of the failing rules.

scan_out was unknown after reset because the scan stitch had replaced the
RTL's tie cell with a buffer from the last flop of each chain, and six of
the eight chains end on data registers without reset.
The slew miss on the same net was 0.9% over the limit after detailed
route, where global route had met it.

The structure and crossings failures were settings.
The AXI response bit 0 is constant because the slave answers only OKAY or
SLVERR, awprot and arprot are ignored by the interface, and the two clocks
come from one source with rising edges aligned.

The rtl check found 70 undecided and 172 unmatched registers.
Four registers of the RTL have no partner in the netlist
(``u_engine.matrix_r[0]``, ``u_lane_b.second_digits[1:0]``,
``u_result_stage.multiple[0]``), and the unmatched ones are those that read
them.
Gate simulation of every bench run on the synthesized and the final netlist
passed, and equiv proved the final netlist against the synthesized one, so
the miss lies between the RTL and synthesis.
It was not diagnosed further in this run.

Fix
---

- The M8 straps are 0.4 um wide, 42 rows (11.34 um) apart, and each is
  centred on a followpin rail of its own net.
  The other net's stacks then pass 0.05 um clear of the strap, and the
  strap joins M9 through the stacks of the rail under it, so the grid needs
  no M8 to M9 vias of its own.
  On the floorplan's database with the grid alone, the overlap count fell
  from 395 to 0, and the kit's M8 and V8 rules found nothing but M8.W.2,
  which stock blocks break too.
- scan_out is the last flop gated with test_mode (an AND2 in place of the
  buffer), so it is low in functional operation, as the RTL's tie was.
  The scan shift and reset simulations pass on copies of the routed netlist
  with that gate.
- Slews are repaired with a 10% margin.
- The sign-off configuration allows the two constant outputs and the six
  unread inputs, and relates the clocks.

Results
-------

==================================  ===============  ===============
Item                                route-r1         signoff-dd2e2e5
==================================  ===============  ===============
Setup slack, SS (func)              +59.1 ps         +91.5 ps
Hold slack, FF (func)               +3.9 ps          +1.3 ps
Router violations                   0                0
DRC markers judged                  1,384            0
Supply shorts                       VDD to VSS       none
Slew misses                         1                0
Static IR drop                      1.99%            1.99%
Placed cells                        46,052           46,036
Utilization                         54.7%            54.8%
core_clk insertion, routed          340.8 ps         282.4 ps
==================================  ===============  ===============

Run signoff-dd2e2e5 also carries the clock tree of run cts-designed-7.
Its record is "Sign-off of both levels from a clean checkout".

Not checked
-----------

Sign-off ran its DRC deck on 36 of the die's 180 windows, which it draws
at random.
The rtl check's miss was not resolved.
