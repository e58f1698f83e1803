Tifton-MODINV interface
=======================

Tifton-MODINV computes x^-1 mod p for an odd modulus p of 46 to 384 bits.
Jobs arrive as packets on the job ring, results leave as packets on the
result ring, and software sets the modulus and the batch count over
AXI4-Lite.
Everything below is what you can see at the ports and registers of one
instance, ``modinv``.

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock.
Cycles count rising edges of core_clk unless fabric cycles are named.

Ports
-----

============== === ===== ========== ==== ==========================================================
Port           Dir Width Clock      Edge Function
============== === ===== ========== ==== ==========================================================
core_clk       in  1                S    engine and ring clock, 1,250 ps
fabric_clk     in  1                S    AXI4-Lite clock, 2,500 ps, rising edges aligned with core_clk
core_rst_n     in  1     core_clk   S    core reset, active low
fabric_rst_n   in  1     fabric_clk S    fabric reset, active low
job_in_valid   in  1     core_clk   W    job flit valid from the west neighbour
job_in_flit    in  72    core_clk   W    job flit from the west neighbour
job_in_credit  out 1     core_clk   W    credit to the west neighbour
job_out_valid  out 1     core_clk   E    job flit valid to the east neighbour
job_out_flit   out 72    core_clk   E    job flit to the east neighbour
job_out_credit in  1     core_clk   E    credit from the east neighbour
res_in_valid   in  1     core_clk   W    result flit valid from the west neighbour
res_in_flit    in  72    core_clk   W    result flit from the west neighbour
res_in_credit  out 1     core_clk   W    credit to the west neighbour
res_out_valid  out 1     core_clk   E    result flit valid to the east neighbour
res_out_flit   out 72    core_clk   E    result flit to the east neighbour
res_out_credit in  1     core_clk   E    credit from the east neighbour
axi_awaddr     in  12    fabric_clk S    write address
axi_awprot     in  3     fabric_clk S    ignored
axi_awvalid    in  1     fabric_clk S
axi_awready    out 1     fabric_clk S
axi_wdata      in  32    fabric_clk S
axi_wstrb      in  4     fabric_clk S    must be 1111
axi_wvalid     in  1     fabric_clk S
axi_wready     out 1     fabric_clk S
axi_bresp      out 2     fabric_clk S    00 OKAY or 10 SLVERR, bit 0 is tied low
axi_bvalid     out 1     fabric_clk S
axi_bready     in  1     fabric_clk S
axi_araddr     in  12    fabric_clk S    read address
axi_arprot     in  3     fabric_clk S    ignored
axi_arvalid    in  1     fabric_clk S
axi_arready    out 1     fabric_clk S
axi_rdata      out 32    fabric_clk S
axi_rresp      out 2     fabric_clk S    00 OKAY or 10 SLVERR, bit 0 is tied low
axi_rvalid     out 1     fabric_clk S
axi_rready     in  1     fabric_clk S
scan_en        in  1                S    scan shift enable, low in functional operation
test_mode      in  1                S    test mode, low in functional operation
scan_in        in  8                S    scan chain inputs, chain i from scan_in[i]
scan_out       out 8                S    scan chain outputs, low while test_mode is low
============== === ===== ========== ==== ==========================================================

Every ring input goes straight to a register, and every ring output and
AXI4-Lite output comes straight from a register.
Each east pin lies at the same offset and on the same layer as its west
partner, so abutted instances connect without routing.

Ring links
----------

A ring link carries 72-bit flits with a valid bit in the forward direction
and credits in the backward direction.

=======  ========  ==================================================
Bits     Field     Meaning
=======  ========  ==================================================
[71]     head      first flit of a packet
[70]     tail      last flit of a packet
[69:68]  kind      01 job, 10 result, 00 and 11 passed on untouched
[67:64]  instance  destination of a job, source of a result
[63:0]   data      payload
=======  ========  ==================================================

A credit is a cycle in which the credit output is high, and the output can
be high in consecutive cycles.
A sender may drive valid high only while it holds a credit, and each flit
sent uses one.
A credit that reaches an instance's credit input can be spent on the flit
that leaves in the cycle after the next.
A credit that reaches an end station can be spent on the flit that leaves
in the next cycle.
A receiver returns one credit for each flit that leaves its input stage,
whether the flit passes on or is ejected.
The input buffer of every ring stop holds four flits, so a sender holds at
most four credits, and a stream passes at one flit a cycle when the next
instance is free.

Packets are never interleaved on a link.
The flits of one packet can be separated by idle cycles when a sender has
no credit.

Credits after reset
~~~~~~~~~~~~~~~~~~~

Every sender leaves reset holding no credits.
Let R be the first rising edge of core_clk at which core_rst_n is sampled
high.
Each receiver then grants its four credits in the four cycles that follow
edges R + 8 to R + 11, and the sender counts them from then on.
If a flit leaves the input stage in a cycle in which a credit is granted,
its own credit follows in the first later cycle with no other credit to
return.
An end station that closes a ring must follow the same rule.
It starts with no credits, and it grants its own four credits no earlier
than the cycles that follow edges R + 8 to R + 11.
Both ends of a link must therefore share one core reset.

Packets
-------

Every packet has exactly seven flits, a header and six data flits.
The data flits hold a 384-bit value, least significant 64-bit word first.
The header has head set, the last data flit has tail set, and the other
flits have neither.
The job ring stop reads kind and instance only in the header.
The result ring stop writes kind 10 and its INSTANCE_ID into every flit of
its own results.

=======  =======  ====================================
Packet   Bits     Header data
=======  =======  ====================================
job      [15:0]   job identifier
job      [63:16]  ignored
result   [15:0]   job identifier, copied from the job
result   [17:16]  status
result   [63:18]  zero
=======  =======  ====================================

====  ============  ==========================================================
Code  Status        Result data
====  ============  ==========================================================
0     OK            x^-1 mod p, in [0, p)
1     NO_INVERSE    zero, because the final f is neither +1 nor -1 (gcd(x, p)
                    is not 1, or x is 0)
2     OUT_OF_RANGE  zero, because x >= p
====  ============  ==========================================================

OUT_OF_RANGE takes precedence over the other two.
The divstep bound holds only for 0 <= x < p, so an operand x >= p is
refused after exactly the time of an ordinary job.

Job ring stop
~~~~~~~~~~~~~

A job packet whose header names this instance (kind 01 and instance equal
to CONTROL.INSTANCE_ID in force in the cycle in which the header leaves
the front of the stop) is ejected into the job queue.
Every other packet is passed to the east output.
The stop decides at the header, and the whole packet follows that
decision.
Ejection waits until the job queue has room for a whole packet, which it
has while it holds fewer than 18 jobs.
While it waits, the packet stays in the input buffer and blocks the
traffic behind it, so the ring backs up through its credits.
Ejection does not depend on CONTROL.enable.

Result ring stop
~~~~~~~~~~~~~~~~

Every packet that arrives on res_in passes to res_out, whatever its kind.
The stop injects its own results whole, between passing packets, and only
after they are committed to the result queue.
When a passing packet and a local result are both waiting at a packet
boundary, the one that did not go last goes first, so neither side
starves.
After a core reset the local result goes first.
The result queue holds 18 results.

Crossing an idle instance
~~~~~~~~~~~~~~~~~~~~~~~~~

A flit that is at the west port in cycle c is at the east port in cycle
c + 2 when the stop's buffer is empty, no local packet is being sent and
the stop holds a credit.
The requirement's bound is three cycles.

Jobs and results
----------------

A job starts when CONTROL.enable is set, the job queue holds a whole job,
one of the two slots is free and the result queue can reserve an entry
for it.
The engine works in half frames of 34 core_clk cycles, which the two
slots own in turn, and a job starts only in the first cycle of its slot's
half frame.
A job that meets an idle engine starts at once.
Which slot it takes is free.
A job that arrives while the other slot is busy waits up to 67 cycles for
its slot's half frame.
Jobs start in the order in which they were ejected, and results are
injected in the order in which their jobs started.

The run time of a job never depends on the data.
From the cycle in which its tail flit enters at the west port to the
cycle in which its result header leaves at the east port, a job that
meets an empty instance and free rings takes a number of cycles that
depends only on BATCHES.
At BATCHES = 35 this is 2,488 cycles, and jobs sent back to back take
1,258 cycles per inversion (macro testbench, runs latency and workload).
The requirement is at most 2,000 cycles per 384-bit inversion with two
jobs in flight.

Choose BATCHES for an n-bit modulus (n >= 46) as
ceil(ceil((49 n + 57) / 17) / 32), which gives 35 for 384 bits and 24 for
256 bits.
A larger BATCHES, up to 63, gives the same result in more cycles.
Write NINV as -p^-1 mod 2^32.
The modulus must be odd, and its width must be at least 46 bits.
For a modulus, NINV or BATCHES that breaks these rules the result is
undefined, but the run time still depends only on BATCHES.

AXI4-Lite
---------

The slave has a 12-bit address and 32-bit data, and serves one access at
a time, a read or a write.
awprot and arprot are ignored.

The slave takes a write only when awvalid and wvalid are both high.
It then raises awready and wready together for one fabric cycle, so a
write is never half accepted.
It takes a read when arvalid is high, and raises arready for one fabric
cycle.
A transfer takes place only at an edge at which its valids and readies
are high together.
An access whose valids fall while its readies are high, as they do when
the master is reset with a fabric reset, is dropped with no effect and no
response.
The response follows once the register file has completed the access,
with bvalid and bresp for a write, and with rvalid, rdata and rresp for a
read.
At least one fabric cycle separates a response handshake from the next
ready.
bresp and rresp keep their last value while bvalid and rvalid are low,
and a fabric reset sets both to OKAY.
rdata is defined only while rvalid is high.

Registers
---------

Addresses are byte addresses.
Every register is 32 bits wide and is reset by the core reset.
Bits that the table does not name are read as zero and ignored on write.

==================  =============  ==========================  =====  ============================================
Address             Name           Access                      Reset  Contents
==================  =============  ==========================  =====  ============================================
0x000               CONTROL        read and write              0x0    [0] enable, [7:4] INSTANCE_ID
0x004               STATUS         read only                   0x1    fields below
0x008               BATCHES        read, write while idle      0x0    [5:0] batches of 32 divsteps
0x00C               NINV           read, write while idle      0x0    -p^-1 mod 2^32
0x010 + 4i          MODULUSi       read, write while idle      0x0    bits [32i + 31 : 32i] of p, for i = 0 to 11
0x040               JOBS_DONE      read, cleared by a write    0x0    results committed, modulo 2^32
0x044               JOBS_FAILED    read, cleared by a write    0x0    results committed with a status other than
                                                                      OK, modulo 2^32
==================  =============  ==========================  =====  ============================================

=======  ==============  ==========================================================
Bits     STATUS field    Meaning
=======  ==============  ==========================================================
[0]      idle            CONTROL.enable is clear, both slots are free and the result
                         stage is empty
[1]      slot 0 busy     slot 0 holds a job, from its start to the commit of its
                         result
[2]      slot 1 busy     slot 1 holds a job, likewise
[3]      result busy     the result stage is forming a result
[12:8]   jobs queued     whole job packets in the job queue, 0 to 18, where a job
                         leaves the count during its first half frame
[20:16]  results queued  committed results whose last flit has not yet been sent,
                         0 to 19 (18 in the queue and one whose last flits wait
                         in the ring stop)
=======  ==============  ==========================================================

STATUS.idle does not look at the queues.
Clearing CONTROL.enable stops new jobs from starting.
Jobs in flight finish, and their results are injected.

A write with wstrb = 1111 to JOBS_DONE or JOBS_FAILED sets that counter to
zero, whatever the data, and gets OKAY.
It needs no STATUS.idle, so software can restart the counts between
batches of jobs without a core reset.
The clear takes effect in one core cycle after the write is accepted
(awready and wready high) and before bvalid rises.
Results committed in that cycle and later are counted after the clear,
and a read that follows the write's response returns them.

A write gets SLVERR and changes nothing when any of these holds:

- the address is not in the table, or its bits [1:0] are not zero,
- the register is STATUS, which is read only,
- wstrb is not 1111,
- the register is BATCHES, NINV or a MODULUS register and STATUS.idle is
  clear.

A write to CONTROL with wstrb = 1111 is accepted at any time.
A read of an address that is not in the table, or whose bits [1:0] are
not zero, returns zero with SLVERR.
Every other access gets OKAY.
A write takes effect before its response, so a read that follows it
returns the new value.
Because configuration writes need STATUS.idle, a job always runs with the
configuration that was in force when it started.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write (awvalid and wvalid high) and a read (arvalid high) both
       wait at the slave
     - The slave takes the kind that it did not take last, and the write
       after a fabric reset.
       The other waits until the first has had its response.
   * - awvalid high without wvalid while arvalid is high
     - The read is taken.
       The write is taken once wvalid is also high.
   * - A configuration write while STATUS.idle is clear
     - SLVERR, and the register keeps its value.
   * - A write to CONTROL that clears enable in the cycle in which a job
       would start
     - Whether that job starts is free.
       If it starts, it finishes.
   * - A change of INSTANCE_ID while job packets are on the ring
     - Each header is compared with the INSTANCE_ID in force in the cycle
       in which the header leaves the front of the stop, so which of those
       packets are ejected is free.
       A result packet carries the INSTANCE_ID in force when its header
       left the stop.
   * - A job packet for this instance while the job queue holds 18 jobs
     - The packet waits at the front of the stop until a job leaves the
       queue, and the traffic behind it waits too.
   * - Job packets for this instance while CONTROL.enable is clear
     - They are ejected into the job queue until it is full, and then wait
       as above.
   * - A waiting job while the result queue has no free entry
     - The result queue frees an entry when it reads the last word of a
       result out to the ring stop.
       The job starts in the first half frame of its slot after that.
   * - A passing packet and a local result at one packet boundary
     - The one that did not go last goes first, as in Result ring stop.
   * - A result is committed between the acceptance of a write that
       clears JOBS_DONE or JOBS_FAILED and its bvalid
     - Whether the result is counted after the clear is free, because
       the cycle in which the clear takes effect is not given at the
       ports.
       A result committed in that very cycle is counted after it, so
       JOBS_DONE then reads 1, and JOBS_FAILED reads 1 if the result's
       status is not OK and 0 if it is.
       No commit is lost at a clear.
   * - A read of STATUS, JOBS_DONE or JOBS_FAILED while the engine updates
       it
     - The read returns the value before or after the update, and which
       one is free.
   * - A core or fabric reset during ring or AXI4-Lite traffic
     - As given under Resets.

Resets
------

Both resets are active low and synchronous to their own clocks, and the
chip synchronizes them.
No register has an asynchronous reset.

==============  ===================  ============================================  =================================
Reset           Minimum length       Clears                                        Keeps
==============  ===================  ============================================  =================================
core_rst_n      8 core_clk cycles    ring stops, job and result queues, engine,    the AXI slave's state
                                     register file (the configuration returns
                                     to its reset values)
fabric_rst_n    4 fabric_clk cycles  the AXI slave                                 everything else, including jobs in
                                                                                   flight and the configuration
==============  ===================  ============================================  =================================

During a core reset jobs in flight and queued results are lost.
Let E be the first rising edge of core_clk at which core_rst_n is sampled
low.
job_in_credit, res_in_credit, job_out_valid and res_out_valid are sampled
low at every rising edge from E + 5 until the initial credits.
A flit that arrives during a core reset is lost, which is why both ends of
a link must share the reset.

The register file is reached from the AXI slave through a request and
acknowledge handshake, and it reports with a ready level whether it can
take requests.
That level falls in the cycle after edge E, four cycles before the
register file itself enters reset, and it rises only after the register
file has left reset.
The slave samples the level at its fabric edges, so an access can still be
accepted up to edge E + 2, and it gets SLVERR.
No access is accepted into the logic behind the port while that logic is
in reset.
An access that the slave had already accepted gets SLVERR on B or R, and
a read answered in this way returns zero.
An access presented in the first fabric cycle after a core reset ends
waits until the register file is ready and then completes normally.

A fabric reset clears the slave alone.
A request that the register file has not yet acknowledged is withdrawn,
and the register file ignores a request that was already high when its own
reset ended until that request has fallen.
A write that the register file had already performed keeps its effect, so
whether a write in progress at a fabric reset took effect is free.
Transfers that the slave had accepted get no response, so the AXI master
must be reset with the fabric reset.
The engine keeps running with its configuration.
After its fabric reset, the slave takes no access until the register
file's acknowledge is low.

When both resets are asserted together, each clears its own domain, and
the order in which they end is free.
Hold the valid inputs of a port low until the reset of its domain has
ended.

Test mode
---------

scan_en and test_mode serve scan test alone, so hold both low in functional
operation.
While test_mode is high every clock gate in the macro is open, so every
register is clocked in every cycle, including those whose only enable is
their clock gate.
scan_en opens the gates too and also switches every flop to its scan input,
so nothing in the table below holds while scan_en is high.

===================================  ==========================================================
Part                                 With test_mode high and scan_en low
===================================  ==========================================================
CONTROL, BATCHES and STATUS          read and written as in functional operation, with the same
                                     SLVERR rules
NINV, MODULUS0 to MODULUS11          lose their contents
JOBS_DONE, JOBS_FAILED               advance by one in every core_clk cycle, and a write with
                                     wstrb = 1111 restarts them from zero, counting a commit
                                     in its cycle as in functional operation
AXI4-Lite handshakes                 as in functional operation, except that rdata holds the
                                     read data only in the first cycle of rvalid, so hold
                                     rready high
Jobs, results, flits held in a ring  not defined
stop, queued results
scan_out                             the last flop of each chain
===================================  ==========================================================

Hold scan_en and test_mode for at least eight core_clk cycles after each
change.
Sign-off times the macro with test_mode high only in shift, with both clocks
at 10 ns.
Before functional use after test mode, assert core_rst_n and fabric_rst_n
for at least their minimum lengths, which restores the reset values and
normal operation.
