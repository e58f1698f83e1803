Tifton-MODINV interface
=======================

Tifton-MODINV computes x^-1 mod p for an odd modulus p of up to 384 bits.
Jobs arrive as packets on the job ring, results leave as packets on the
result ring, and software sets the modulus and the batch count over
AXI4-Lite.
This page gives what you can see at the ports and registers of one
instance, ``modinv``, and is the reference for verification.

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock.
Cycle numbers below count rising edges of ``core_clk`` unless a fabric cycle
is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     - south
     - Engine and ring clock, 1,250 ps
   * - fabric_clk
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, 2,500 ps, rising edges aligned with core_clk
   * - core_rst_n
     - in
     - 1
     - core_clk
     - south
     - Core reset, active low, synchronous
   * - fabric_rst_n
     - in
     - 1
     - fabric_clk
     - south
     - Fabric reset, active low, synchronous
   * - job_in_valid, job_in_flit
     - in
     - 1, 72
     - core_clk
     - west
     - Job ring input
   * - job_in_credit
     - out
     - 1
     - core_clk
     - west
     - Credit returned to the west neighbour
   * - job_out_valid, job_out_flit
     - out
     - 1, 72
     - core_clk
     - east
     - Job ring output
   * - job_out_credit
     - in
     - 1
     - core_clk
     - east
     - Credit from the east neighbour
   * - res_in_valid, res_in_flit, res_in_credit, res_out_valid,
       res_out_flit, res_out_credit
     - as job\_
     - as job\_
     - core_clk
     - as job\_
     - Result ring, same rules as the job ring
   * - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*
     - AXI4-Lite slave
     - 12-bit address, 32-bit data
     - fabric_clk
     - south
     - Register access
   * - scan_en, test_mode, scan_in[7:0]
     - in
     - 1, 1, 8
     -
     - south
     - Scan test; hold scan_en and test_mode low in functional operation
   * - scan_out[7:0]
     - out
     - 8
     -
     - south
     - Scan chain outputs, low while test_mode is low

Every ring input goes straight to a register, and every ring output and
AXI4-Lite output comes straight from a register.
Each east pin lies at the same offset and on the same layer as its west
partner, so abutted instances connect without routing.

Ring links
----------

A ring link carries 72-bit flits with a valid bit in the forward direction
and a one-cycle credit pulse in the backward direction.

.. list-table:: Flit
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [71]
     - head
     - first flit of a packet
   * - [70]
     - tail
     - last flit of a packet
   * - [69:68]
     - kind
     - 01 job, 10 result; 00 and 11 are passed on untouched
   * - [67:64]
     - instance
     - destination of a job, source of a result
   * - [63:0]
     - data
     - payload

A sender may drive valid high in a cycle only while it holds a credit, and
each flit sent uses one.
A receiver returns one credit pulse for each flit that leaves its input
buffer.
The input buffer of every ring stop holds four flits, so a sender holds at
most four credits, and a stream of flits passes at one flit a cycle when
the next instance is free.

Credits after reset
~~~~~~~~~~~~~~~~~~~

Every sender leaves reset holding no credits.
Let cycle R be the first rising edge of core_clk at which core_rst_n is
sampled high.
Each receiver then grants its four credits as pulses in the four cycles
that follow edges R + 8 to R + 11, and the sender counts them from then on.
An end station that closes a ring must follow the same rule: it starts
with no credits, and it grants its own four credits no earlier than the
cycles that follow edges R + 8 to R + 11.
Both ends of a link must therefore share one core reset.

Packets
-------

Every packet has seven flits: a header and six data flits.
The data flits hold a 384-bit value, least significant 64-bit word first.
The header has head set, the last data flit has tail set, and all seven
flits carry the same kind and instance.

.. list-table:: Header data
   :header-rows: 1

   * - Packet
     - Bits
     - Field
   * - job
     - [15:0]
     - job identifier
   * - job
     - [63:16]
     - ignored
   * - result
     - [15:0]
     - job identifier, copied from the job
   * - result
     - [17:16]
     - status
   * - result
     - [63:18]
     - zero

.. list-table:: Result status
   :header-rows: 1

   * - Code
     - Name
     - Result data
   * - 0
     - OK
     - x^-1 mod p, in [0, p)
   * - 1
     - NO_INVERSE
     - zero; the final f is neither +1 nor -1 (gcd(x, p) is not 1, or x is 0)
   * - 2
     - OUT_OF_RANGE
     - zero; x >= p

The divstep bound holds only for 0 <= x < p, so an operand x >= p is
refused with OUT_OF_RANGE after exactly the time of an ordinary job.

Job ring stop
~~~~~~~~~~~~~

A job packet whose header names this instance (kind 01 and instance equal
to CONTROL.INSTANCE_ID) is ejected into the job queue.
Every other packet is passed to the east output.
The stop decides at the header, and the whole packet follows that
decision.
Ejection waits until the job queue has room for the whole packet.
While it waits, the packet stays in the input buffer and blocks the
traffic behind it, so the ring backs up through its credits.
The job queue holds 18 jobs.
Ejection does not depend on CONTROL.enable.

Result ring stop
~~~~~~~~~~~~~~~~

Every packet that arrives on res_in passes to res_out.
The stop injects its own results whole, between passing packets.
When a passing packet and a local result are both waiting at a packet
boundary, the one that did not go last goes first, so neither side
starves.
The result queue holds 18 results.

Crossing an idle instance
~~~~~~~~~~~~~~~~~~~~~~~~~

A flit that enters at the west port in cycle c leaves at the east port in
cycle c + 2 when the stop's buffer is empty, no local packet is being sent
and the stop holds a credit.
The requirement's bound is three cycles.

Jobs and results
----------------

A job starts when CONTROL.enable is set, the job queue holds a job, one of
the two slots is free and the result queue has an entry that is not
reserved.
The engine works in half frames of 34 core_clk cycles, which the two
slots own in turn, and a job starts only in the first cycle of its slot's
half frame.
A job that meets an idle engine starts at once, and one that arrives while
the other slot is busy waits up to 67 cycles for its slot's frame.
Jobs start in the order in which they were ejected, and results are
injected in the order in which their jobs started.

The run time of a job never depends on the data.
From the cycle in which its tail flit enters at the west port to the
cycle in which its result header leaves at the east port, a job that
meets an empty instance and free rings takes a number of cycles that
depends only on BATCHES.
With two jobs in flight the engine sustains one 384-bit inversion
(BATCHES = 35) per 2,000 cycles or fewer.

Choose BATCHES for an n-bit modulus (n >= 46) as
ceil(ceil((49 n + 57) / 17) / 32): 35 for 384 bits, 24 for 256 bits.
Write NINV as -p^-1 mod 2^32.
The modulus must be odd, and its width must be at least 46 bits.
For a modulus that breaks these rules the result is undefined, but the run
time is the same.

AXI4-Lite
---------

The slave has a 12-bit address and 32-bit data, and accepts one write and
one read at a time.
awprot and arprot are ignored.

The slave raises awready and wready together, for one cycle, and only in a
cycle in which both awvalid and wvalid are high, so a write is never half
accepted.
The write response follows with bresp OKAY (00) or SLVERR (10).
arready rises for one cycle when arvalid is high, and rvalid follows with
rdata and rresp.
bresp and rresp keep their last value while bvalid and rvalid are low, and
a fabric reset sets both to OKAY.
A read and a write that are both waiting are served one after the other,
and which goes first is free.

Registers
---------

Addresses are byte addresses.
Every register is 32 bits wide and is reset by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONTROL
     - read and write
     - 0
     - [0] enable, [7:4] INSTANCE_ID, other bits read as zero
   * - 0x004
     - STATUS
     - read only
     - 0x1
     - [0] idle, [1] slot 0 busy, [2] slot 1 busy, [3] result stage busy,
       [12:8] jobs in the job queue, [20:16] results in the result queue
   * - 0x008
     - BATCHES
     - read and write while idle
     - 0
     - [5:0] batches of 32 divsteps
   * - 0x00C
     - NINV
     - read and write while idle
     - 0
     - -p^-1 mod 2^32
   * - 0x010 to 0x03C
     - MODULUS0 to MODULUS11
     - read and write while idle
     - 0
     - p, 32 bits a register, MODULUS0 least significant
   * - 0x040
     - JOBS_DONE
     - read only
     - 0
     - results committed to the result queue, wrapping
   * - 0x044
     - JOBS_FAILED
     - read only
     - 0
     - results committed with a status other than OK, wrapping

STATUS.idle is set when CONTROL.enable is clear, both slots are empty and
the result stage is empty.
Bits that the table does not name read as zero in every register.
It does not look at the queues.

Clearing CONTROL.enable stops new jobs from starting.
Jobs in flight finish, and their results are injected.
A write to CONTROL with all four strobes set is accepted at any time.

A write gets SLVERR and changes nothing when any of these holds:

- the address is not in the table above,
- the register is read only,
- wstrb is not 1111,
- the register is BATCHES, NINV or a MODULUS register and STATUS.idle is
  clear.

A read of an address that is not in the table returns zero with SLVERR.
Every other access gets OKAY.
Because configuration writes need STATUS.idle, a job always runs with the
configuration that was in force when it started.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An AXI write and the engine update one register in the same cycle
     - Cannot happen: the engine updates only STATUS, JOBS_DONE and
       JOBS_FAILED, which software cannot write
   * - A read of STATUS or a counter while the engine updates it
     - The read returns the value before or after the update; which one is
       free
   * - A job packet for this instance while the job queue is full
     - The packet waits in the input buffer until a job leaves the queue;
       traffic behind it waits too
   * - A passing packet and a local result at one packet boundary
     - Round robin, as in Result ring stop
   * - A write to CONTROL that clears enable in the cycle in which a job
       would start
     - Whether that job starts is free; if it starts it finishes
   * - A change of INSTANCE_ID while job packets are on the ring
     - Which of those packets are ejected is free; results take the
       INSTANCE_ID in force when their header leaves the stop
   * - A read and a write of one operand or queue memory word
     - Never in the same cycle; the sequencer and the queues keep them apart

Resets
------

Both resets are active low and synchronous to their own clocks; the chip
synchronizes them.
No register has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - core_rst_n
     - 8 core_clk cycles
     - ring stops, job and result queues, engine, register file (the
       configuration returns to its reset values)
     - the AXI slave's state
   * - fabric_rst_n
     - 4 fabric_clk cycles
     - the AXI slave
     - everything else, including jobs in flight and the configuration

During a core reset jobs in flight and queued results are lost.
From the fifth cycle after core_rst_n is first sampled low until the
initial credits, job_in_credit, res_in_credit, job_out_valid and
res_out_valid stay low.
A flit that arrives during a core reset is lost, which is why both ends of
a link must share the reset.

The register file is reached from the AXI slave through a request and
acknowledge handshake, and it reports with a ready level whether it can
take requests.
That ready level falls in the cycle after core_rst_n is first sampled low,
four cycles before the register file itself enters reset, and it rises
only after the register file has left reset.
While it is low, the slave holds awready, wready and arready low, so no
access is accepted while the logic behind the port is in reset, and an
access that the slave had already accepted gets SLVERR on B or R.
An access presented in the first fabric cycle after a core reset ends
waits until the register file is ready and then completes normally.

A fabric reset clears the slave alone.
A request that the register file has not yet acknowledged is withdrawn,
and the register file ignores a request that was already high when its own
reset ended until that request has fallen.
The engine keeps running with its configuration, and transfers that the
slave had accepted get no response, so the AXI master must be reset with
the fabric reset.

After either reset, hold the port's valid inputs low until the reset has
ended.
