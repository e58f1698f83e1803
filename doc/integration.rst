Tifton-MODINV integration notes
===============================

Tifton-MODINV is a hard macro for constant-time 384-bit modular inversion
in ASAP7.
The chip places sixteen identical instances in two rows of eight, abutted
east to west, and a job ring and a result ring run through each row.
An instance works as Tifton-MODINV interface describes only when the top
meets the requirements below.
The macro's budgets are derived in Tifton-MODINV specification, Budgets.

Placement and abutment
----------------------

Abut the instances of a row east to west with no channel between them.
Every east ring pin lies at the same offset and on the same layer as its
west partner, on M6 between y = 25 and 125 um, so the rings connect by
abutment and need no routing or buffers between instances.

=====  =================================================================
Edge   Pins
=====  =================================================================
West   job ring and result ring inputs, and the credits returned west, on
       M6
East   job ring and result ring outputs, and the credits received from
       the east, on M6
South  AXI4-Lite, clocks, resets and scan on M5, from x = 2 um to 3 um
       short of the keep-out, with the clocks near the middle
North  none
=====  =================================================================

Connect the end stations to the outer ring pins of each row.
Their flits and credits must meet the ring port budgets at the instance
pins, as must the AXI4-Lite interconnect at the south pins
(Tifton-MODINV specification, Budgets).

Keep-out
~~~~~~~~

Each instance has a 15 x 15 um keep-out in its south-east corner for the
chip's process monitor, one for each array slot.
The keep-out holds no cells and no routing of the macro on M1 to M4, and
the LEF abstract leaves those layers free of obstruction there.
Place the monitor in it and connect it on M1 to M4.
The east side of the keep-out abuts the next instance, so the monitor's
connections leave through the south edge.

Clocks
------

Derive core_clk (1,250 ps) and fabric_clk (2,500 ps) from one source, so
that they are synchronous 2:1 with rising edges aligned.
The macro times paths between them as synchronous paths and has no
synchronizer.
The clock pins are near the middle of each instance's south edge, and
every instance has the same insertion delay.

The top must hold these offsets at the clock pins:

- core_clk at neighbouring instances within 40 ps of each other, and at
  an end station within 40 ps of the instance it connects to,
- fabric_clk within 40 ps of core_clk at each instance.

The macro's SDC and its ring port budgets assume these offsets,
and flat timing of two abutted instances checks them.
In scan shift both clock pins run at 10 ns with rising edges aligned.

Resets
------

core_rst_n and fabric_rst_n are active low and synchronous to their own
clocks.
The macro does not synchronize them, so the chip must.
Hold each for at least the minimum length in Tifton-MODINV interface,
Resets.

Give every instance of a row and both end stations of that row one shared
core reset, so that both ends of every ring link leave reset at the same
edge R.
A flit that arrives at a ring stop during its core reset is lost.

An end station must follow the credit rule of the instances.
It leaves reset with no credits and sends nothing until the instance has
granted them.
It grants its own four credits no earlier than the cycles that follow
edges R + 8 to R + 11 (Tifton-MODINV interface, Credits after reset).

Reset the AXI master that serves an instance together with that
instance's fabric_rst_n.
A fabric reset leaves the transfers that the slave had accepted without a
response.

Power
-----

The supply pins are the M9 straps of the macro's mesh.
Connect the top's grid to them from above.
The M8 straps (0.4 um wide, 11.34 um apart) run to the east and west
edges and join by abutment, so the mesh of a row is continuous.
The macro has no supply pins on lower layers.

The static IR drop budget is 3% of the supply on each rail.
The macro uses 2.5% of it from its M9 pins down to the cells, and leaves
0.5% to the top, from the chip's supply to the M9 pins.
The macro's figure counts each of its six memories at 2 mW on top of its
Liberty figure, and is an estimate for that reason.

Configuration
-------------

After a core reset every register holds its reset value.
CONTROL.enable is clear, and every instance has INSTANCE_ID 0.
Ejection does not wait for the enable, so an instance with ID 0 takes the
job packets addressed to instance 0 as soon as its reset has ended.
Send no jobs on a ring until every instance on it has its own ID.

Configure each instance in this order.

1. Write CONTROL with the slot's INSTANCE_ID (0 to 15) and enable clear.
2. Write MODULUS0 to MODULUS11, NINV = -p^-1 mod 2^32 and BATCHES as given
   in Tifton-MODINV interface, Jobs and results.
   Use wstrb = 1111 for every write.
3. Check that each write was answered with OKAY.
4. Write CONTROL with the same INSTANCE_ID and enable set.

An access presented in the first fabric cycle after a core reset waits
until the register file is ready, so software needs no delay of its own.

To change the modulus, clear CONTROL.enable, wait for STATUS.idle and then
repeat steps 2 to 4.
STATUS.idle does not look at the job queue, and a job still queued there
runs with the new configuration.
If such jobs belong to the old modulus, let the queue drain, with
STATUS[12:8] at zero, before you clear the enable.

Scan
----

Each instance has eight scan chains, from scan_in[7:0] to scan_out[7:0].
Hold scan_en and test_mode low in functional operation.
For shift, set both high and run both clocks at 10 ns (100 MHz).
Every clock gate opens while scan_en or test_mode is high, so every
register shifts.

The chains are built from ASAP7 SDFH cells, which have only an inverted
output.
A chain of odd length therefore returns its data inverted.
If you join the chains of several instances, the inversions of all the
joined chains add up.
Chains that pass between the two clock domains do so through lock-up
latches inside the macro, and the chain lengths come with the netlist.
Each scan_out is gated with test_mode and stays low in functional
operation.

Hand-off views
--------------

All views come from one routed run of the macro, and `make views` writes
them into build/views.

============  ==============================================================
View          Contents
============  ==============================================================
LEF           outline, pins and obstructions, with the keep-out free of
              obstruction on M1 to M4
Liberty       SS, TT and FF, each written in a session with only that
              corner loaded, from the functional SDC without a driving cell
GDS           the routed macro
Netlist       the final netlist with its scan chains
SPEF          parasitics of the routed macro, from one set of RC rules
SDC           the macro's functional constraints as the views read them
============  ==============================================================

The Liberty models carry the SDC's 5% derates in their setup and hold
checks, because write_timing_model leaves the derates out and a level above
derates only delays.
Outputs that a tie cell drives (axi_bresp[0] and axi_rresp[0]) have a
function of 0 in place of an arc.
The Liberty check compares every setup, hold and clock-to-output arc with
flat timing of the same netlist and SPEF, and holds each to 10 ps or 3%.

Keep the following in mind when you time the macro by its views:

- Each arc has one clock-to-output table, so the early clock-to-output is
  8 to 29 ps later than flat timing gives, and hold at the macro's outputs
  reads that much too well.
  Flat timing of the pair shows the real figure.
- The views are written in functional mode with test_mode held low, so
  scan_in, scan_en, test_mode and scan_out have no arcs.
- The arcs include the macro's own clock tree, about 280 ps at SS, so port
  budgets at the level above must count from the macro's internal mean
  arrival, not from its clock pins.

Open items
----------

- The layers above M4 over the keep-out belong to the macro.
  If the process monitor needs its supply from the M8 and M9 mesh through a
  via stack, the macro must keep that spot free on M5 to M7, which it does
  not yet do.
- The pair's SDC does not yet carry budgets that count from the macros'
  internal arrival, so the pair's hold at its inputs misses by up to 239 ps
  at SS in sign-off.
- The south pins of an instance at an odd position do not fall on the
  platform's M5 track grid, because 112 um is not a multiple of the 48 nm
  pitch.
  The pair's flow adds a second M5 track grid for them (flow/pair/tracks.tcl),
  and a top must do the same.
