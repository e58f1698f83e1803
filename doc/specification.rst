Tifton-MODINV specification
===========================

Tifton-MODINV computes x^-1 mod p for an odd modulus p of 46 to 384 bits
by Bernstein-Yang divsteps, in a number of cycles that never depends on x.
One instance is an ASAP7 hard macro clocked at 800 MHz, built from a
standard-cell core and six register-file macros.
The accelerator abuts sixteen identical instances east to west in two rows
of eight.
A job ring and a result ring run through every instance of a row from the
west edge to the east edge, and software configures each instance over
AXI4-Lite on the south edge.
The behaviour at the ports and registers is specified in Tifton-MODINV
interface and is not repeated here.

Algorithm
---------

An inversion starts from f = p, g = x, d = 0, e = 1 and delta = 1, and runs
BATCHES batches of 32 divsteps.
Each batch has two parts.

1. The batch unit runs 32 divsteps, one a cycle, on delta and the low
   32 bits of f and g, and builds the transition matrix with rows (u, v)
   and (q, r).
2. The multiply-add unit (MAU) applies the matrix to the full values.
   The FG pass forms f' = (u f + v g) / 2^32 and g' = (q f + r g) / 2^32.
   The DE pass forms d' = (u d + v e + md p) / 2^32 and
   e' = (q d + r e + me p) / 2^32.
   Every division is exact.

After the last batch f is +1 or -1 when gcd(x, p) = 1, and the result is
sign(f) d reduced into [0, p).
Any other final f gives NO_INVERSE with a zero result.
An operand x = 0 keeps g at zero and f at p, so it also ends as NO_INVERSE
with a zero result.

Batch count and operand range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Theorem 11.2 of "Fast constant-time gcd computation and modular inversion"
bounds the divsteps that an n-bit modulus needs for an operand
0 <= x < p.
For n >= 46 it gives BATCHES = ceil(ceil((49 n + 57) / 17) / 32).
For 384 bits this is ceil(1,111 / 32) = 35 batches (1,120 divsteps), and for
256 bits it is ceil(742 / 32) = 24.

The bound does not hold for x >= p.
The load pass therefore compares x with p limb by limb, and an operand with
x >= p gets OUT_OF_RANGE and a zero result after exactly the cycles of an
ordinary job.
The batch count, the limb count and the length of each pass are fixed by
the configuration, so the cycle count of a job is independent of x.

delta is a 12-bit signed register.
Its magnitude grows by at most one a divstep, and BATCHES is at most 63
(2,016 divsteps), so it stays below 2,048.

Matrix entries
~~~~~~~~~~~~~~

After 32 divsteps each row of the matrix has ``|u| + |v| <= 2^32`` and
``|q| + |r| <= 2^32``, so every entry lies in [-2^32, 2^32].
The entries are held as 34-bit two's complement, which is also the operand
width of the MAU's Booth encoders.

Only the first row reaches +2^32, and it does so in two ways.
(u, v) = (2^32, 0) comes from a batch in which no divstep swaps, which is
common once g has reached zero (about 10 of the 35 batches of a 384-bit
inversion).
(u, v) = (0, 2^32) comes from a batch whose only swap is its first
divstep, which the model found in about 5% of random P-384 operands, near
batch 25.
Both are held exactly.
f and d are therefore never negated, and every batch continues the divstep
sequence that the bound of Theorem 11.2 covers.

The requirements ask for 33-bit signed entries.
No 33-bit code holds both -2^32 and +2^32, and the plan's wrap of +2^32 to
-2^32 left the divstep bound unproved for the negated sequence (Tifton-MODINV
design review, row A1), so the entries carry one bit more.

r is odd in every batch.
It starts at 1 and changes only to r + v or r - v, while v starts at 0
and changes only to 2v or 2r, so v stays even.
Bit 0 of r is therefore a constant 1 and is not held in a register.
An assertion in the batch unit checks that v is even in every divstep.
For the same reason the lowest radix-4 Booth digit of r is 1 - 2 r[1],
which is +1 or -1.
Lane B holds only its sign bit in a register, and its one and two bits
are constants, with an assertion that every loaded r gives them.

The model holds the entries in the same way, so its per-batch trace
compares directly with the RTL.
It refuses any entry outside [-2^32, 2^32] and a +2^32 outside the first
row.

Modulus multiples
~~~~~~~~~~~~~~~~~

md and me are signed, as in the safegcd method, so that d and e stay within
(-2p, p).
md is formed in three steps.

1. Start from u if d < 0, plus v if e < 0.
2. Form t = u d0 + v e0 modulo 2^32, where d0 and e0 are the low 32 bits
   of d and e.
3. Subtract (md - NINV t) mod 2^32, where NINV = -p^-1 mod 2^32.

The result is congruent to NINV t modulo 2^32, so u d + v e + md p is
divisible by 2^32.
The start value lies in [-2^32, 2^32] and the subtracted residue in
[0, 2^32), so md lies in (-2^33, 2^32] and needs 34 signed bits.
me is formed in the same way from q and r.

The batch unit forms t for both rows alongside the matrix.
It starts each batch from d0 and e0, which it takes from the MAU's writes
in the previous DE pass, and applies to them every update that it applies
to the rows of the matrix.
After 32 divsteps it therefore holds u d0 + v e0 and q d0 + r e0 modulo
2^32.
The first batch of a job starts from d0 = 0 and e0 = 1.

Each lane forms its start value when it loads the matrix.
The signs of d and e are taken from the top limbs that the previous DE pass
wrote.
The lane's third multiplier then forms NINV t in the NINV step.
It takes one step for each W-bit limb of NINV, which is one step at
W >= 32 and two at W = 24.
md keeps the low 32 bits of NINV t as its low bits.
Its top two bits are those of the start value, less one if the low 32 bits
of the start value are below NINV t mod 2^32, which carries out step 3.

Limbs
-----

The MAU works on limbs of LIMB_BITS = W bits, set in modinv_pkg.
W is 32.
Every unit also works at 24, 40 and 48, which the trial synthesis of the
four widths compared (runs synth-w24 to synth-w48).
f, g, d and e are two's-complement values of 386 bits, because d and e
lie within (-2p, p) with p < 2^384.
They are held in L = ceil(386 / W) limbs.

====  ====  ==========
W     L     Write lag
====  ====  ==========
24    17    2 limbs
32    13    1 limb
40    10    1 limb
48    9     1 limb
====  ====  ==========

Lower limbs are unsigned W-bit digits, and only the top limb carries the
sign.
A multiplicand is therefore W + 1 bits wide, with lower limbs zero-extended
and the top limb sign-extended.
Limb 0 of P-384 (0xFFFFFFFF at W = 32) counts as 2^32 - 1, and the top limb
of a negative g counts as negative.

Output limb j of a pass is bits [32 + jW, 32 + (j + 1)W) of the running
sum, which drops the 32 bits removed by the exact division.
Writes therefore lag reads by the limbs given in the table above, and a
pass can update its memory in place.

Units
-----

===================  ===================  ======  ================================================  ======
Unit                 Module               Clock   Contents                                          Cells
===================  ===================  ======  ================================================  ======
Job ring stop        modinv_ring_stop     core    4-flit input buffer, ejection to the job          1,140
                                                  queue, pass-through, credit return
Result ring stop     modinv_ring_stop     core    4-flit input buffer, injection from the           1,355
                                                  result queue between packets
Job queue            modinv_job_queue     core    u_job_mem, admission of whole packets             331
Result queue         modinv_result_queue  core    u_result_mem                                      1,021
Sequencer            modinv_sequencer     core    half-frame counter, two slots, load pass and      1,848
                                                  range check, limbs of p, ports of the operand
                                                  memories
Batch unit           modinv_batch_unit    core    delta of each slot, low words of f, g, d and e,   3,632
                                                  divsteps, matrix, low products for md and me
Multiply-add unit    modinv_mau           core    six multipliers in two lanes, carry resolution,   27,459
                                                  realignment, flags of f and of the signs of d
                                                  and e
Result stage         modinv_result_stage  core    reduction into [0, p), header, limbs to 64-bit    1,364
                                                  words
Register file        modinv_regs          core    CONTROL, STATUS, BATCHES, NINV, MODULUS0 to       1,723
                                                  MODULUS11, counters
AXI4-Lite slave      modinv_axi_slave     fabric  channels, responses, handshake to the             298
                                                  register file
===================  ===================  ======  ================================================  ======

The cell counts are at W = 32 and come from quick synthesis runs outside
the flow, which show how the logic divides between the units.
The sequencer, batch unit, MAU and result stage were each synthesized
alone.
The other units were counted in a quick synthesis of the whole design with
its hierarchy kept, each without the wrappers that it instantiates.
The flow's flat synthesis of the whole design gives 39,900 logic cells
plus 3,209 buffers and ties (run synth-w32), and placement with timing
repair gives 42,756 cells (run place-w32).
The plan estimated about 43,000 cells after synthesis and about 50,000
placed.
The MAU holds about two thirds of the logic.
The memories, clock gates and the two reset entry registers sit behind the
wrappers modinv_sram_64x64, modinv_sram_128x64, modinv_clock_gate and
modinv_reset_entry.

The divstep loop is the batch unit's critical path.
In each divstep the unit forms g + f, g - f, both updates of the matrix and
both updates of the low products in parallel.
The swap decision depends only on delta and the low bit of g, and it
selects among them late.

The result stage makes two passes over the limbs of d, which it reads in
its slot's result half frame.
sign(f) d lies within (-2p, 2p).
The first pass adds p to it if it is negative and subtracts p otherwise,
and keeps only the sign of that sum.
The second pass forms the result.
If sign(f) d is negative, it adds 2p when the first sum is also negative
and p otherwise.
If sign(f) d is not negative, it subtracts p when the first sum is not
negative and adds nothing otherwise.
The choices come from two signs, so no comparator is needed.
Whether f is +1 or -1 comes from the MAU's flags.
The stage writes the header, then packs the limbs into the six 64-bit data
words, and commits the entry after the last one.

Ring stops
~~~~~~~~~~

A ring stop registers each flit at its west input and again at its east
output, so a flit crosses an idle instance in two cycles.
Between the two registers sits the four-flit input buffer.
A credit makes a round trip of four cycles from the sender's output
register through the receiver's buffer and credit register back to the
sender's credit count.
Four credits therefore let a sender stream one flit a cycle into a free
neighbour.

Multiply-add unit
-----------------

The MAU has two lanes.
Lane A forms f' or d', and lane B forms g' or e'.
Each lane contains these parts:

- two multipliers of a signed 34-bit matrix entry by a signed (W + 1)-bit
  limb, for its row of the matrix,
- one multiplier of the signed 34-bit md or me by an unsigned W-bit limb of
  p, which in the NINV step multiplies t by a limb of NINV,
- one carry-save tree for the partial products of all three,
- the carry resolution and the realignment of the sums to output limbs.

The multipliers are radix-4 Booth multipliers.
Each one encodes a 34-bit operand, which is the matrix entry, md or me,
or t in the NINV step, into 17 digits, and gives 17 digit rows and one row
of negation bits.
The tree takes these 54 rows and one constant row, which collects the sign
corrections of the rows, and compresses them to two rows in nine levels of
3:2 adders.

The matrix entries are constant over a batch, so each lane registers its
own copy, already Booth-encoded, in cycle 3 of the slot's half frame.
This keeps the fan-out of the entries inside a lane.
In the same cycle the lane's multiple register takes t for the NINV step,
and it takes md or me once the product of the NINV step is known.
The DE pass takes the limbs of p from the MODULUS registers, which cannot
change while a slot is busy.

A limb takes nine cycles from read address to write, the cycles t to
t + 8 below.

=======  =================================================================
Cycle    Step
=======  =================================================================
t        read address to the two operand memories
t + 1    macro read, data into the wrapper's read register
t + 2    operand select into the lane's operand register
t + 3    Booth selection and five levels of 3:2 adders
t + 4    four levels of 3:2 adders to a sum row and a carry row
t + 5    carry-propagate add of the two rows, W + 36 bits wide
t + 6    low W bits of the product plus the high part of the previous one
t + 7    residue added, next residue chosen, realignment
t + 8    write of the output limb
=======  =================================================================

The carry from one limb to the next is the only loop in the MAU.
To keep a (W + 36)-bit add out of that loop, the product is resolved on
its own in cycle t + 5, and the high part of the previous product is added
to its low W bits in cycle t + 6.
Only a residue of a few bits then closes the loop.
In cycle t + 7 it is added to the W-bit column, and the carry out of that
add chooses its next value from three that are formed in advance.
The first step of every pass, the NINV step included, takes zero for the
previous high part and for the residue, so the passes of a half frame can
follow each other without draining the pipeline.

The MAU also keeps four flags for each slot from its own writes.
f = +1 and f = -1 are built limb by limb as the FG pass writes f, and the
signs of d and e are taken from the top limbs that the DE pass writes.
The result stage uses the flags of f and the sign of d, and the lanes use
the signs of d and e to start md and me.
A load pass clears the flags of its slot.

Schedule
--------

The engine runs on a fixed half frame of H cycles, 34 at W = 32.
The two slots own alternate half frames.
In a half frame that it owns, a slot has the ports of the operand memories
and the MAU to itself, and uses them for its load pass, for the FG pass,
NINV step and DE pass of one batch, or for its result pass.
The batch unit works for a slot in the half frame before the one that the
slot owns, while the MAU serves the other slot.

A batch half frame at W = 32 runs as follows.
The cycles count from the start of the half frame and give the cycle in
which the sequencer starts each step.
A step presents its read address one cycle after its start and writes nine
cycles after it.
L is the limb count and lag the write lag, both as given under Limbs.

=================  ===========  ===========  ==========================================
Step               Started in   Writes in    Steps
=================  ===========  ===========  ==========================================
FG pass            0 to 13      10 to 22     L + lag, 13 limb reads and 1 flush step
NINV step          14                        lag, one for each limb of NINV
Wait for md, me    15 to 19                  5
DE pass            20 to 33     30 to 42     L + lag, 13 limb reads and 1 flush step
=================  ===========  ===========  ==========================================

The DE pass starts six steps after the last NINV step, which is when md and
me reach the lanes.
Its last writes fall in cycles 0 to 8 of the next half frame, which belongs
to the other slot and uses other addresses.

The batch unit takes a slot's low words in cycle 3 of the half frame before
the slot's own and then runs 32 divsteps, one a cycle.
The matrix is ready in cycle 2 of the slot's half frame, and the lanes load
it in cycle 3, in which the batch unit starts on the other slot.
H is therefore at least 34 cycles, 32 for the divsteps and 2 for the
hand-over.
The batch unit takes the low 32 bits of f', g', d' and e' from the MAU's
write data as the passes write them, and needs no memory read port.

In a load half frame the sequencer reads the six operand words and then
the header from the job queue, and releases the job once the header is
read.
It writes f = p, g = x, d = 0 and e = 1 limb by limb from cycle 9, after
the last DE write of the other slot, and compares x with p limb by limb,
least significant first.
It also gives the batch unit the low words of p and x and sets the slot's
delta to 1.
In a result half frame the result stage reads d twice, limbs 0 to L - 1
from cycle 0 and again from cycle L + 1, and commits the entry before the
half frame ends.

A job starts only in cycle 0 of a half frame whose slot is free, while the
engine is enabled, a job is waiting and the result queue can reserve an
entry for it.
The frame counter is held at zero while both slots are free, so a job that
meets an idle engine starts at once.
From its start a job takes 2 BATCHES + 3 half frames.
These are its load half frame, two for each batch, the first in the batch
unit and the second in the MAU, and its result half frame, which follows
one half frame of the other slot.
Every job takes the same number of cycles from start to commit, and the
configuration cannot change while a slot is busy, so results commit in the
order in which the jobs started.

Throughput and limb width
~~~~~~~~~~~~~~~~~~~~~~~~~

H is the larger of the MAU's 2 (L + lag) + lag + 5 cycles and the batch
unit's 34.
When you change LIMB_BITS in modinv_pkg, the package derives L, the lag and
H from it, and the schedule follows.

A lone job takes (2 BATCHES + 2) H cycles plus its result pass.
This time T counts from the reservation of the job's result entry, a cycle
after its start, to the commit, and it is the same for every job.
With jobs waiting, the slots take them in pairs.
The second job of a pair starts a half frame after the first and commits a
half frame after it.
Both slots are then free, the frame counter returns to zero, and the next
pair reserves its first entry three cycles after that commit.
A pair therefore takes H + T + 3 cycles, and an inversion half of that.

The table gives the figures at BATCHES = 35 from the engine's unit
testbench with 48 P-384 jobs, one at a time for T and back to back for the
cycles per inversion.
The back-to-back figures average the 48 jobs, so they lie a fraction of a
cycle under (H + T + 3) / 2.
The requirement is 2,000 cycles per inversion.

====  ====  ===  ==========  ==  ==========  =====  =============
W     L     Lag  MAU cycles  H   H set by    T      Per inversion
====  ====  ===  ==========  ==  ==========  =====  =============
24    17    2    45          45  MAU         3,279  1,663
32    13    1    34          34  both        2,479  1,258
40    10    1    28          34  batch unit  2,474  1,255
48    9     1    26          34  batch unit  2,471  1,254
====  ====  ===  ==========  ==  ==========  =====  =============

The testbench of the macro measures 1,258 cycles per inversion in its
workload run.
It measures 2,488 cycles for a lone job from the tail flit in to the result
header out, which includes the ring stops and the queues.

Throughput grows with W up to 32 bits.
Above that the batch unit holds H at 34, and a wider W adds multiplier area
but gains only the few cycles of a shorter result pass.
At W = 24 the four extra limbs and the two-limb lag lengthen both passes
and raise H to 45.

Changes from the plan
~~~~~~~~~~~~~~~~~~~~~

The passes run in fixed half frames that the slots own in turn, where the
plan let the load, MAU and result passes take turns on the memory ports as
they became ready.
A fixed frame makes the timing of every job independent of the data and
the phase of the other slot.

A limb takes nine cycles from read address to write, where the plan had
five.
The deeper pipeline meets 1,250 ps with margin at SS on the Booth tree and
on the carry chain from limb to limb.

The batch unit forms u d0 + v e0 and q d0 + r e0 modulo 2^32 alongside the
matrix, and the MAU forms md and me from them with a single NINV step at
W >= 32.
These cross products take the multiply that forms t off the MAU, which
then has only the product NINV t to form.

One inversion takes 1,258 cycles at W = 32 with two in flight, against the
plan's estimate of 1,408.
The passes of a half frame follow each other without draining the
pipeline, so a batch holds the MAU for 34 cycles instead of 39, which more
than pays for the whole half frames that the load and result passes now
take.

Throughput no longer grows with the limb width above 32 bits, although the
requirements expect it to.
The batch unit's one divstep a cycle holds the half frame at 34 cycles or
more, so W = 40 and W = 48 gain 3 and 4 cycles per inversion.
Faster scaling would need more than one divstep a cycle, which the
requirements rule out.

Memories
--------

============================  ==================  ==========================  ====================  ===========================
Instances                     Macro               Contents                    Written by            Read by
============================  ==================  ==========================  ====================  ===========================
u_mem_f, u_mem_g              fakeregfile_64x64   f and g of both slots       load pass, FG pass    FG pass
u_mem_d                       fakeregfile_64x64   d of both slots             load pass, DE pass    DE pass, result stage
u_mem_e                       fakeregfile_64x64   e of both slots             load pass, DE pass    DE pass
u_job_mem                     fakeregfile_128x64  job queue, 18 jobs          job ring stop         load pass
u_result_mem                  fakeregfile_128x64  result queue, 18 results    result stage          result ring stop
============================  ==================  ==========================  ====================  ===========================

An operand memory holds limb i of slot s at address 32 s + i.
Lower limbs are stored zero-extended and the top limb sign-extended to
64 bits.
A queue entry is seven consecutive words, the header followed by six
64-bit data words, least significant first, so 18 entries use 126 of the
128 words.

The sequencer owns the ports of the four operand memories.
A slot presents its reads only in the half frames that it owns.
A step writes eight cycles after its read address, so the last DE writes
of a half frame run on into cycle 8 of the next.
The write ports are shared between the MAU's write stage and the load
pass.
The two never meet, because the load pass writes from cycle 9.
The result stage reads only d, because the MAU's flags tell it whether f
is +1 or -1.
The two queues own the ports of their memories.

Write masks are tied high because every write is a whole word.
The wrappers register the read data next to the macro pins, so data for an
address presented in cycle t is on read_data in cycle t + 2.
No word may be read in the cycle in which it is written.
A pass writes limb j at least nine cycles after it presents the read
address of limb j, and a queue hands an entry on only after its last word
is written.
The kit's Verilog models of these macros have the wrong ports, so
simulation uses models written from the LEF pins.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each wrapper clocks its macro through two modinv_clock_gate instances:
u_read_gate passes the clock to rclk in the cycles in which read_enable is
high, and u_write_gate passes it to wclk in the cycles in which
write_enable is high.
The macro's ren_in and wen_in stay connected to the same enables, so the
macro never depends on the gate alone to hold off an access.
Like every other clock gate, both open while the wrapper's reset input is
high and while its test_enable is high.
An open gate with its enable low clocks the macro, which then neither reads
nor writes.
Once a core reset reaches the leaf registers (Core reset length), every
memory enable is low, because the sequencer masks the operand memories'
enables with its reset and the queues' enables wait for their ready level.
In the cycles before that, a pass in flight goes on reading and writing.
This is harmless, because a core reset loses every job and the next load
pass writes every limb of its slot before any is read.
The register that holds the read data beside the macro stays on the free
clock (Power, Registers without an enable).
The reason for the gates is the memories' clock energy (Power).

Clocks
------

==========  ==============  ===============  ===================================
Clock       Period in func  Period in shift  Serves
==========  ==============  ===============  ===================================
core_clk    1,250 ps        10 ns            everything but the AXI4-Lite slave
fabric_clk  2,500 ps        10 ns            the AXI4-Lite slave
==========  ==============  ===============  ===================================

The chip derives both clocks from one source with rising edges aligned, so
every other core_clk edge is a fabric_clk edge.
Paths between the clocks are timed as synchronous paths and have no
synchronizer.

The top must hold two offsets, which Tifton-MODINV integration notes state
as requirements:

- core_clk at neighbouring instances within 40 ps of each other,
- fabric_clk within 40 ps of core_clk at each instance.

The SDC covers both.
Paths between core_clk and fabric_clk, in both directions and in every
mode, carry 40 ps more uncertainty than the clocks' own, which gives 78 ps
for setup and 48 ps for hold.
The ring inputs have a minimum input delay of -40 ps, because a neighbour
whose clock arrives 40 ps early launches its flits 40 ps earlier.

Clock gates
~~~~~~~~~~~

Every clock gate is an ICG cell behind modinv_clock_gate, an
ICGx1_ASAP7_75t_L from synthesis.
Its latch passes the enable while the clock is low, so the enable must
settle before the rising edge at the gate's own clock pin, and sign-off
times that as a clock-gating check.
A gate's enable is the logical OR of its enable input and its reset input,
and the cell's SE pin takes the test enable.
The twelve memory clock gates sit beside the macros' clock pins and drive
nothing else.
The flow makes each of them an ICGx8DC_ASAP7_75t_L before placement,
because into a memory clock pin (25 fF) an ICGx1 takes 131 ps at SS and
an ICGx8DC 33 ps, about a leaf buffer's delay.
Each one hangs on the core_clk tree as a branch at the level of the leaf
buffers, on the net that feeds the leaf buffer of the nearest register.
The gate thus takes the place of a leaf buffer, and the macro clock pin
sees the clock about when the registers around it do.
The gate itself sees the clock about one leaf-buffer delay earlier, and
the enable, which is also the macro's ren_in or wen_in, is timed to that
earlier edge.

Register handshake
~~~~~~~~~~~~~~~~~~

A register access crosses from the AXI slave to the register file as a
four-phase handshake of levels.

1. The slave presents the address, the write data and the direction, and
   raises its request.
2. The register file performs the access and raises its acknowledge, with
   the read data and the response.
3. The slave completes the AXI transfer and lowers its request.
4. The register file lowers its acknowledge.

Address and data are held from request to acknowledge, and the slave raises
a new request only after it has seen the acknowledge low.
Each side samples the other's level on its own clock, so neither depends on
which core edge is also a fabric edge.
The slave accepts a write only with its address and data together
(Tifton-MODINV interface, AXI4-Lite).

The register file also drives a level, hs_ready, to the slave.
hs_ready falls with the core reset entry register and rises only after the
register file has left reset.
The slave samples hs_ready at its fabric edges, so an access can still be
accepted up to edge E + 2, and it gets SLVERR (E is the first rising edge
of core_clk at which core_rst_n is sampled low).
While hs_ready is low, the slave drops its request and answers a transfer
that it has already accepted with SLVERR.

Resets
------

core_rst_n and fabric_rst_n are active low and synchronous to their own
clocks, and the chip synchronizes them.
Each is registered once in modinv_reset_entry and then passes through a
pipeline of fan-out registers.
No register has an asynchronous reset, because ASAP7's scan flip-flops have
none.
Registers without a reset are allowed only in the datapath, where valid
bits qualify them.
modinv_clock_gate opens while its domain's reset is asserted, so that
registers behind a clock gate see the reset.

============  ==================================================  ======================================
Reset alone   Clears                                              Keeps
============  ==================================================  ======================================
core_rst_n    ring stops, job and result queues, sequencer, the   the AXI slave
              valid bits of the batch unit, MAU and result
              stage, register file
fabric_rst_n  the AXI slave                                       the engine, jobs in flight and the
                                                                  configuration
============  ==================================================  ======================================

A core reset loses the jobs in flight and the queued results.
A fabric reset withdraws a request that the register file has not yet
acknowledged.
After a core reset, the register file ignores a request that was already
high when its own reset ended, until that request has fallen.
What you see at the ports during and after each reset is given in
Tifton-MODINV interface, Resets and Credits after reset.

Core reset length
~~~~~~~~~~~~~~~~~

core_rst_n must stay low until its assertion has reached every core
register, those behind clock gates included, and the AXI slave has seen
hs_ready low.

=========================================================  ===========
Step                                                       Core cycles
=========================================================  ===========
Entry register, which also lowers hs_ready                 1
Four fan-out stages to the leaf registers                  4
Clock-gate latch, so that gated registers take the reset   1
One fabric edge at which the slave samples hs_ready low    2
Minimum length                                             8
=========================================================  ===========

The register file enters reset four cycles after hs_ready falls.
By then the slave has sampled hs_ready low at a fabric edge and lowered its
ready outputs, so no access is accepted into logic in reset.
The ring port registers take the reset from the third fan-out stage, one
stage early, so that the ring valids and credits are sampled low at every
rising edge from E + 5 (Tifton-MODINV interface, Resets).
The release follows the same pipeline.
The ring stops grant their initial credits after edges R + 8 to R + 11,
where R is the first edge at which core_rst_n is sampled high.

Fabric reset length
~~~~~~~~~~~~~~~~~~~

fabric_rst_n must stay low until the slave's request has fallen and the
register file's acknowledge has fallen in turn, so that the slave leaves
reset with the handshake idle.

===========================================  =============
Step                                         Fabric cycles
===========================================  =============
Entry register                               1
One fan-out stage to the slave's registers   1
Request low, sampled by the register file    1
Acknowledge low, sampled by the slave        1
Minimum length                               4
===========================================  =============

The register file samples the request on core_clk, so it sees the request
fall and lowers its acknowledge within one fabric cycle.
When both resets are asserted together, each clears its own domain as
above, and the order in which they end is free.

Test
----

=====  =======  =========  =======================================
Mode   scan_en  test_mode  Clocks
=====  =======  =========  =======================================
func   0        0          core_clk 1,250 ps, fabric_clk 2,500 ps
shift  1        1          both 10 ns, rising edges aligned
=====  =======  =========  =======================================

Every flip-flop is a scan flip-flop, in eight chains balanced to within one
flop and stitched in placement order.
ASAP7's SDFH cells have only a QN output, so each flop inverts the data
that it shifts, and a chain of odd length returns its input inverted.
The scan shift simulation allows for this.
Where a chain passes between a fabric_clk register and a core_clk register,
in either direction, it does so through a lock-up latch.
Clock gates are ICG cells behind modinv_clock_gate, with the test enable
driven by scan_en or test_mode, so every register shifts.
Each scan_out is the last flop of its chain gated with test_mode, because
most chains end on a data register without reset, and the RTL holds
scan_out low.

Power
-----

The power figure is sign-off's at SS, 0.63 V and 100 C, with the activity
of the macro testbench's sustained workload, in which jobs run back to back
at 1,258 cycles per inversion.
It includes the 2 mW for each memory that the IR analysis adds (Budgets).

With ungated memory clocks the macro took 47.6 mW, 25.8 mW of it the six
memories' clock energy (release 1.2, record "Memory clock gates").
The memories' Liberty charges rclk and wclk 1.345 pJ on every rising and
every falling edge, with no condition on ren_in or wen_in, so an ungated
clock pin takes 2 x 1.345 pJ x 800 MHz = 2.152 mW, and each memory 4.3 mW,
whether it is used or not.
Clock gating is a requirement, and a gated pin takes 2.152 mW times the
share of cycles in which its enable is high.

The shares follow from the schedule.
With jobs back to back a pair of jobs takes H + T + 3 = 34 + 2,479 + 3 =
2,516 cycles (Throughput and limb width).
In that time each of the two jobs makes 35 batches, each with 13 limb reads
and 13 limb writes of the memories of its pass, a load pass that writes 13
limbs of f, g, d and e, and a result pass that reads the 13 limbs of d
twice.
A queue entry is seven words, written once and read once for each job,
and a job takes 1,258 cycles.

=============  ===========================  ===========================  =============
Memory         Read share                   Write share                  Clock power
=============  ===========================  ===========================  =============
u_mem_f, g, e  2 x 35 x 13 / 2,516 = 0.362  2 x 36 x 13 / 2,516 = 0.372  1.579 mW each
u_mem_d        2 x 37 x 13 / 2,516 = 0.382  0.372                        1.623 mW
u_job_mem      7 / 1,258 = 0.006            0.006                        0.024 mW
u_result_mem   0.006                        0.006                        0.024 mW
All six                                                                  6.41 mW
=============  ===========================  ===========================  =============

The clock energy falls from 25.8 to 6.4 mW, so the design is expected at
47.6 - 25.8 + 6.4 = 28.2 mW in the same workload.
The twelve gates add about 0.01 mW of their own, and the changed clock
tree and hold repair move the figure by amounts that are not derived here.
The power check takes the activity of the gated clock nets from the
workload's simulation of the netlist, so each macro clock pin toggles at
twice the clock rate times its enable's share.
The workload of run signoff-ef4adba held the operand memories' read
enables high in 35.6% of its cycles (37.7% for d) and their write enables
in 36.6%, a little under the schedule's shares because the run starts and
ends with the engine idle, and the queues' enables in 0.55%.
The sign-off goal on power_mw is 29.6 mW, the expected 28.2 mW plus 5%.
Run signoff-c0374ca measured 27.96 mW as routed and 27.95 mW after the
hold ECO, with the memories' clock energy at 6.32 mW and the twelve gates
at 0.04 mW.

Registers without an enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No other gate is justified by run signoff-ef4adba's figures by instance.
All 5,279 flip-flops take 2.96 mW together, clock pins included.
The read data registers beside the six macros, which load every cycle,
take 0.23 mW together (0.03 to 0.05 mW for each group of 33 or 64), and
the two ring stops' input flit registers, which also load every cycle,
0.12 mW.
A gate would save at most those figures, each group under 1% of the
expected total and all of them together 1.2%, and each gate would add a
clock-gating check on a late enable.
The largest registers, the MAU's partial-product rows (0.33 mW for each
lane), are already behind the lane gate.

Floorplan
---------

The die is 117.6 x 146.88 um, and the core runs from 1.08 to 116.532 um in
x and from 1.08 to 145.8 um in y.
The outline is sized so that the routed standard cells, taps and memories
fill 52% of the core less the keep-out, with a height 1.25 times the width.
The areas are those of the routed macro of run signoff-4e72a17, which was
built on the earlier outline of 112 x 142.56 um and filled 55.9% of it
(clock check of that run).

=====================================================  ============
Item                                                   Area
=====================================================  ============
Standard cells and taps, routed, without fill          7,007 um^2
Four fakeregfile_64x64 (8.36 x 28.0 um each)           936 um^2
Two fakeregfile_128x64 (8.36 x 33.6 um each)           562 um^2
Cells, taps and memories                               8,505 um^2
Core less the keep-out at 52%                          16,356 um^2
Keep-out inside the core, 13.932 x 13.92 um            194 um^2
Core needed                                            16,550 um^2
=====================================================  ============

The width is a whole number of M9 strap pitches (5.6 um), so that the
straps continue across abutted instances.
The height is a whole number of 2.16 um steps, which are eight rows of
0.27 um and keep the memories on the row and M4 grids.
The core is inset by 1.08 um (four rows) on the west, south and north
sides.
Its east edge is the first whole site (0.054 um) past the centre of the
last VDD strap at 116.48 um, which leaves 1.068 um on that side, because
pdngen leaves out a strap whose centre lies outside the core.
Only one width meets both targets.

=========  ========  ==========================  ==========================
Pitches    Width     Height at 52%               Utilization at 1.25
=========  ========  ==========================  ==========================
20         112.0 um  153.36 um, 1.37 the width   56.7% (140.4 um)
21         117.6 um  146.88 um, 1.249 the width  51.5% (146.88 um)
22         123.2 um  140.4 um, 1.14 the width    47.0% (153.36 um)
=========  ========  ==========================  ==========================

The height at 52% is the core needed divided by the core width, plus the
two insets, rounded up to a whole step.
With 21 pitches and 68 steps, the cells, taps and memories of run
signoff-4e72a17 fill 51.5% of the 16,514 um^2 of core less the keep-out.
The die area is 17,273 um^2, inside the 16,500 to 17,800 um^2 that the
sign-off limits allow.

Placement follows the data flow from west to east.

=======  ===================================================================
Region   Contents
=======  ===================================================================
West     input stages of both ring stops, u_job_mem in the north-west with
         its pins facing east
Centre   MAU, with u_mem_f and u_mem_g on its west side (pins facing east)
         and u_mem_d and u_mem_e on its east side (pins facing west), and
         the batch unit beside the f and g column
East     result stage, u_result_mem in the north-east with its pins facing
         west, output stages of both ring stops
South    register file and AXI slave in the south-west, sequencer in the
         south centre, keep-out in the south-east corner
=======  ===================================================================

The queues are planned at 10.8% of the width from the west and east
edges, and the operand memories at 21.6%, with x on a 0.432 um grid and y
on the 2.16 um grid.
Each memory then moves to the nearest x on that grid at which both ends
of every supply bar lie in a gap between M9 straps and every VDD bar
crosses two VDD straps (Power grid, below).
Each end must stay 0.024 um (M4's minimum spacing, read from the
technology) clear of a strap's edge, so that every strap covers a bar
either fully or not at all.
Of two positions at the same distance, the western one is taken.
With the 2.8 um period of the straps of both nets and this grid, no memory
moves by more than 2.592 um.
The flow stops when no position lies within 3 um of the planned column,
which can only follow a change of the strap pitch or of a memory's size,
and the floorplan must then be derived again.

==============  ===========  =========  =========  ==============  ======================
Memory          Orientation  Planned x  Placed x   y               Supply bars in x
==============  ===========  =========  =========  ==============  ======================
u_job_mem       MY           12.528 um  13.824 um  110.16 um       13.872 to 22.136 um
u_mem_f         MY           25.488 um  25.488 um  73.44 um        25.584 to 33.752 um
u_mem_g         MY           25.488 um  25.488 um  43.2 um         25.584 to 33.752 um
u_mem_d         R0           83.808 um  81.648 um  73.44 um        81.744 to 89.912 um
u_mem_e         R0           83.808 um  81.648 um  43.2 um         81.744 to 89.912 um
u_result_mem    R0           96.336 um  98.064 um  110.16 um       98.112 to 106.376 um
==============  ===========  =========  =========  ==============  ======================

The memories have their signal pins on M4 along the west edge in the R0
orientation.
A memory with its pins facing east is therefore placed mirrored (MY), and
one facing west is placed in R0.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - job_in_valid, job_in_flit, job_in_credit, res_in_valid,
       res_in_flit, res_in_credit
     - west
     - M6
     - y = 27.984 to 122.064 um, 0.64 um apart
   * - job_out_valid, job_out_flit, job_out_credit, res_out_valid,
       res_out_flit, res_out_credit
     - east
     - M6
     - the y of the west partner
   * - AXI4-Lite, 112 pins
     - south
     - M5
     - x = 2.028 to 44.652 um, 0.384 um apart
   * - fabric_rst_n, fabric_clk, core_clk, core_rst_n, scan_en,
       test_mode, then scan_in and scan_out of each chain
     - south
     - M5
     - x = 57.66 to 73.788 um, 0.768 um apart
   * - none
     - north
     -
     -

Each east pin has the same offset and layer as its west partner.
job_out_flit[i] pairs with job_in_flit[i], job_out_valid with job_in_valid
and job_out_credit with job_in_credit, and the result ring pairs alike.
Each of the west and east edges holds 148 ring pins, ten M6 tracks
(0.64 um) apart on the M6 grid of 0.064 um from 0.016 um, centred on
y = 75 um.
The south edge holds 134 pins on the M5 grid of 0.048 um from 0.012 um.
AXI4-Lite takes every eighth track from x = 2 um, under the AXI slave and
the register file.
The four clock and reset pins take every sixteenth track, centred on the
middle of the edge, and the test pins follow them to the east.
The last south pin stands 28.8 um short of the keep-out, where at least
3 um is required.

The long east-west ring nets route on M6 and M7, away from the M4 and M5
tracks of the datapath and the memories' M4 pins.
No ring pin lies below y = 25 um, so the M4 and M5 tracks around the
keep-out stay free for the datapath.

The keep-out is a 15 x 15 um hard placement blockage in the south-east
corner for the chip's process monitor.
It has no rows and carries routing blockages on M1 to M4, and the LEF
abstract leaves it free of obstruction on those layers.

Power grid
~~~~~~~~~~

The supply pins are vertical M9 straps, 1.6 um wide and 1.2 um apart,
from the south edge to the north edge.
VSS straps are centred at x = 1.68 + 5.6k um and VDD straps at
x = 4.48 + 5.6k um, for k = 0 to 20.
The pitch of 5.6 um divides the width, so the straps of abutted instances
stand on one pitch.
pdngen builds no strap whose centre lies outside the core, so the core
ends on the first whole site past the last VDD strap at 116.48 um.
Two straps of one net leave a gap of 4.0 um, less than the width of a
memory (8.36 um), so a VDD and a VSS strap cross every memory wherever it
stands.
The M9 straps reach the M1 and M2 followpin rails through two-cut via
stacks (0.114 um cut pitch) at every rail that they cross, and no straps
stand on M3 to M7.
The memories take their supply from M9 through via stacks to their M4
supply pins.
Each stack has four columns at the 0.114 um cut pitch, on an M4 pad
1.104 um wide.
The supply bars are 8.264 um long in the 128-word memories and 8.168 um
in the 64-word ones, and they run across the whole memory, 0.048 um and
0.096 um in from its edges, in either orientation.
Where a strap ends over the end of a bar, pdngen fits a stack of fewer
columns into the overlap.
Such partial stacks break M4.W.3 and M4.S.2 next to the memory's pins
(record "Memory supply stacks"), so the memories are placed so that both
ends of every bar lie in a 1.2 um gap between straps.
Straps of either net stand 2.8 um apart, so a bar between two gaps
crosses exactly three whole straps.
The placement gives VDD two of them and VSS one on every memory, because
VDD carries the larger drop at the memories.
The floorplan check holds each memory's x to this rule on the placed and
the routed database.
The flow checks the stacks right after the power grid is built and again
on the final database, and it stops on a stack with fewer than four
columns, a supply shape above a memory that stands off a stack, or a bar
with fewer stacks than straps of its net that cross it whole.
No supply metal is removed after routing.

M8 carries only the landing pads of the via stacks.
An earlier grid with horizontal M8 straps to join abutted instances drew
nothing, because pdngen removed every strap of it as unconnected (run
signoff-4e72a17 has no long M8 shape), and it was taken out of the flow.
Abutted instances are joined through the top's connections to their M9
straps.
If stacked vias break the ASAP7 rules or the drop budget, the remedy stays
on M8 and M9, with a closer M9 pitch, wider straps or two-cut via stacks.

Clock tree
~~~~~~~~~~

The clock roots are the core_clk and fabric_clk pins near the middle of the
south edge.
The memory clock gates are placed beside the macros' clock pins.
The tree is built without them, and each gate's clock pin is then hung on
the net that feeds the leaf buffer of the nearest register, as a branch of
the core_clk tree (Clock gates).

Budgets
-------

================================  =====================================================================
Item                              Budget
================================  =====================================================================
Periods                           core_clk 1,250 ps, fabric_clk 2,500 ps, at SS, 0.63 V, 100 C with 5%
                                  OCV (10% on the register files), hold also at FF
Uncertainty                       38 ps setup, 8 ps hold, in every mode
Between core_clk and fabric_clk   78 ps setup, 48 ps hold
Ring ports in func                440 ps input and output delay on core_clk, minimum -40 ps at inputs
                                  and 0 ps at outputs, BUFx2_ASAP7_75t_R driver, 4 fF load
Ring port registers               within 10 um of their pins
AXI4-Lite ports in func           1,250 ps input and output delay on fabric_clk, minimum 0 ps,
                                  BUFx2_ASAP7_75t_R driver, 10 fF load
Other ports in func               50% of their clock, minimum 0 ps, BUFx2_ASAP7_75t_R driver, 10 fF
                                  load
Every port in shift               3,000 ps (30% of 10 ns), BUFx2_ASAP7_75t_R driver, 10 fF load
Port budget reference             the mean clock arrival at the registers of the port's clock
Hold repair margin                20 ps in the flow
Insertion delay and skew          350 ps and 80 ps for each clock, at SS
Utilization                       52% within 2 points when routed, counting standard cells (taps,
                                  buffers and clock cells, no fill or decap) and macros over the core
                                  area less the keep-out
Outline                           height 1.25 times the width, die area 16,500 to 17,800 um^2
Static IR drop                    2.5% of the supply on each rail in the macro
Memory power for IR               2 mW for each memory on top of its Liberty figure
SLVT                              at most 35% of standard cells by count
Layers                            signals on M1 to M7, supply on M8 and M9
Cells                             at most 99,000 after synthesis
Liberty models                    port arcs within 10 ps or 3% of flat timing, whichever is larger, at
                                  SS, TT and FF
================================  =====================================================================

Ring seam
~~~~~~~~~

A flit between abutted instances leaves an output register of one instance
and enters an input register of the next within one core_clk period.
After the setup uncertainty, 1,250 - 38 = 1,212 ps remain.
The port budgets alone would let each side spend 1,250 - 440 - 38 = 772 ps,
and the two sides together could then need 1,544 ps.
The budgets therefore do not close the seam by themselves, and the 10 um
rule does.
With both registers within 10 um of their pins, the clock to output, two
short wires, the setup and the 40 ps offset take about 200 ps of the
1,212 ps.
For hold, the -40 ps minimum input delay lets the receiving instance see
its neighbour's flit up to 40 ps before its own clock edge.
Flat timing of modinv_pair checks the seam as built.

The AXI4-Lite budgets give the top's interconnect half of the fabric
period on each side of the slave, whose ports are registered.

Hold margin
~~~~~~~~~~~

Hold is repaired until every hold slack is at least 20 ps.
With a 10 ps margin, the routed macro of run signoff-4e72a17 kept 3.6 ps
at FF.
Flat timing of two abutted instances in the same run found -2.3 ps
between registers inside an instance at FF, in each of its three offset
cases, so the pair loses about 6 ps against the macro alone.
With 20 ps, route r2 kept +14.2 ps at FF and the pair +6.3 ps inside an
instance, while the release run signoff-4067796 missed by 5.1 ps on one
path from scan_in[6] after its routing changed.
Run signoff-a977423, with four-column via stacks, keeps +12.5 ps at FF in
the macro and +5.6 ps inside an instance in flat timing of the pair.
A hold ECO on the routed database (``make eco``) repairs such paths back
to the margin after routing. It first swaps the LVT registers that launch
the short paths for their RVT twins, which have the same footprint, so
no wire moves, and then adds delay cells where no register launches the
path (the input ports). On the routed macro of run signoff-e80378a it
swapped 110 registers and added 2 delay cells. FF hold went from +12.5 to
+20.0 ps with setup unchanged (record "Hold ECO trial"). ``make signoff``
makes the ECO before it writes the views, so the views and the pair come
from the ECO's result.

Clock distribution
~~~~~~~~~~~~~~~~~~

The sixteen instances are identical and have the same insertion delay,
so the top can balance their clock pins on one tree, and the delay cancels
on paths between neighbours.
Only the derate remains, about 18 ps (5% of 350 ps) on each side of a seam
path.
The 80 ps skew bounds how far the port registers and the registers at the
crossings between the clocks drift apart within one instance.

IR drop
~~~~~~~

The requirement is 3% of the supply on each rail, and the drops of the
macro and of the top add.
The macro takes 2.5% and leaves 0.5% to the top, which modinv_pair checks.
Each memory is counted at 2 mW on top of its Liberty figure, and IR
figures that rest on the memories' abstracts are estimates.

Threshold voltage
~~~~~~~~~~~~~~~~~

The SLVT share is capped at 35% of the cells.
The placed design meets 1,250 ps with LVT and RVT cells alone (run
place-w32), so SLVT is held in reserve for the paths that the clock tree
and routing make longer.

Cell count
~~~~~~~~~~

The limits set cells = 66,000, and synthesis may reach 1.5 times that,
99,000 cells.
That is twice the plan's estimate of 50,000 placed cells, because
synthesis settings alone move the count by about half.
The flow's synthesis at W = 32 gives 39,900 logic cells plus 3,209 buffers
and ties (run synth-w32), well under the cap.
A count near the cap would not fit the outline derived under Floorplan.

Levels
------

===========  ===========  ====================================================================
Level        Top          Proves
===========  ===========  ====================================================================
modinv       modinv       the macro, with every sign-off check
modinv_pair  modinv_pair  two abutted instances, u_west and u_east, with the rings joined by
                          abutment and no routing or buffers between them, DRC at the seam,
                          the power grid joined through the pair's M9 straps, the top's 0.5%
                          IR share, and flat timing across the boundary with the top's 40 ps
                          offsets
===========  ===========  ====================================================================

The pair's outer ports get buffers in a narrow margin of the pair's own
die.
Its ports are the ring ports of the outer edges, west_axi_* and
east_axi_*, the shared clocks and resets, scan_en, test_mode,
scan_in[15:0] and scan_out[15:0].

Pair outline
~~~~~~~~~~~~

u_west stands at x = 5.6 um and u_east at x = 123.2 um, both at
y = 4.32 um in R0, so that the east edge of u_west meets the west edge of
u_east.

=========  ===============================  ==========
Size       Derivation                       Value
=========  ===============================  ==========
Width      5.6 + 2 x 117.6 + 5.6            246.4 um
Height     4.32 + 146.88                    151.2 um
Core       rows from y = 1.08 to 150.93 um  555 rows
=========  ===============================  ==========

The west and east margins are one M9 pitch, so the pair's M9 straps,
which are drawn over those of the macros, continue at the same pitch with
one more of each net in each margin.
The south margin is 16 rows.
The margins hold only the port buffers and their taps.
The macros reach the north edge, so that edge has no margin.
The pair's core leaves out the lowest four rows, whose rail stacks broke
M5 spacing at the south pins, and the top row, whose rail would run along
the north edge.

The south margin is 67.5 M6 pitches, so the pair's M6 tracks start at
0.048 um instead of the platform's 0.016 um, which keeps the ring pins of
the macros on track.
The west margin is not a whole number of M5 pitches (0.048 um), so the
pair adds an M5 track grid at the offset of the macros' south pins.
The macro width is 2,450 M5 pitches, so that one grid serves both
macros.

Counter clear ECO
-----------------

Release 1.3 answered a write to JOBS_DONE or JOBS_FAILED with SLVERR.
Software of the array reads JOBS_FAILED for each batch of proofs and must
restart the counts without a core reset, which would drop the jobs in
flight and the ring's credits.
The design now clears either counter on a write with wstrb = 1111, as
Tifton-MODINV interface (Registers) states, and counts a result committed
in the cycle of the clear after it.
No register, port or pin is added.

The change was made as an ECO on release 1.3's signed-off layout, with no
new synthesis, placement or clock tree for the macro.
Release 1.3's RTL, constraints and flow scripts are unchanged, so make
still builds its routed database and its hold ECO from them.
The RTL change and the matching testbench change are one patch,
eco/counter_clear.patch.

============================  ================================================================
Make target                   Result
============================  ================================================================
``make counter-copy``         the released rtl/ and tb/ copied to build/eco/counter_clear and
                              patched there
``make counter-synth``        the copy synthesized with the flow's own settings, the netlist
                              that equivalence checks the ECO against
``make counter-eco``          flow/logic_eco.tcl with the change eco/counter_clear.tcl on the
                              hold ECO's 6_final.odb, then the hold ECO's route step, a mend
                              step of flow/logic_eco.tcl, the hold ECO's check step, report
                              and GDS, in the results variant counter_eco
============================  ================================================================

The AXI accept ECO starts from this result.
Its own sign-off configuration holds it to the macro's limits and to the
hold ECO's result, with ports, clock tree, placement, pins, pin order and
outline frozen.

Derivation
~~~~~~~~~~

The script finds each object below by query, by the RTL's register and
clock gate names, and stops when the structure differs from the one
described here.
Synthesis folded each counter's synchronous reset into the gate that
drives each D pin, an AND of the reset's complement and the incremented
bit.
The reset's complement is the QN output of u_core_reset.stage[3], which
reaches the counters through placement buffers.
Bit 0's incremented value is the flop's own QN.
Each counter's clock gate takes as its enable the RTL's enable ORed with
the reset, on the nets u_regs.u_done_gate.open_enable and
u_regs.u_failed_gate.open_enable.
The write decode is merged by synthesis into the cone of
u_regs.response_error, and no net of the start carries a decode of the two
counter addresses alone, so the ECO decodes them afresh from the QN
outputs of the slave's request registers.
It takes the response gate's enable (serve or reset) in place of serve,
since the counters load zero during the reset whatever the clear does.

=================================  ==========================================  =====
Function                           New cells                                   Cells
=================================  ==========================================  =====
Full write to 0x040 or 0x044       AND5 of the QN outputs of request_address   4
                                   bits 11 to 7, AND5 of those of bits 5, 4,
                                   3, 1 and 0, NOR2 of those of bit 6 and of
                                   request_strobe_full, and a NAND3 of the
                                   three, low on a match
Response error                     AND2 of the old next state and the NAND3,   1
                                   into the D pin of u_regs.response_error
Write and bit 2                    NOR2 of the NAND3 and the QN output of      2
                                   request_write, high on a full write to
                                   either address, and an INV of bit 2's QN
Clear of each counter              AND3 and NAND3 of that write, the response  4
                                   gate's enable (serve or reset) and bit 2
                                   (its QN for JOBS_DONE, the INV for
                                   JOBS_FAILED)
Next state of each counter         AND2x6 of the reset's complement and the    4
                                   clear's, into the reset input of bits 1 to
                                   31, and AO22 for bit 0 (on a clear the
                                   gate's old enable, else the flop's QN)
Gate enable of each counter        OR2 of the old enable and the clear         2
Hold repair                        delay cells at endpoints whose paths the    5
                                   change reroutes, below the 20 ps margin
=================================  ==========================================  =====

On a clear, bit 0 loads the gate's old enable, the commit or the reset,
and the bit's AND with the reset's complement stays as it was, so the bit
loads the commit and every other bit loads zero.
The 17 logic cells follow from the functions.
The 5 delay cells are the count that the change step's hold repair
inserted, timed with every changed net without wire, which is the fastest
that a net can be.
Four endpoints were below the margin at FF: the D pin of
u_regs.response_error at 2.6 ps, the D pin of jobs_done[0] at 19.7 ps, and
the scan inputs of request_address[4] and [6] at 16.5 and 17.6 ps, which
follow request registers whose output nets the change reroutes.
The paths to the two scan inputs are slower once routed, because the
change only adds a branch to the nets that launch them, so their two
delay cells may be more than the routed layout needs.
The chains keep their order and their lock-up latch.
Each AND2x6 drives the 31 gates of its counter without a buffer, and
sign-off's electrical check judges its slew, load and fanout.
The sign-off goal on cells_added is these 22 cells.
This is not a metal-only ECO, because release 1.3 holds no spare cells.

AXI accept ECO
--------------

Release 1.4's slave raised its request in WRITE_ACCEPT and READ_ACCEPT
whenever the register file was ready, without looking at the valids at
that edge, and its request registers loaded the bus there.
A master that is reset with the fabric reset drops its valids while the
slave's readies are high, and the slave's own reset arrives two fabric
edges after fabric_rst_n is first sampled low, so the slave performed
whatever the bus held during the reset.
The design now returns from either accept state to IDLE, with no request
and no response, when the valids are low at its edge, and loads the
request registers only at the handshake (Tifton-MODINV interface,
AXI4-Lite).
No register, port or pin is added.

The change is an ECO on release 1.4's layout, the counter clear ECO's
result, with no new synthesis, placement or clock tree.
The RTL change and the matching testbench change are one patch,
eco/axi_valid.patch, which applies after eco/counter_clear.patch.

============================  ================================================================
Make target                   Result
============================  ================================================================
``make axi-copy``             the released rtl/ and tb/ copied to build/eco/axi_valid and
                              patched there with both patches
``make axi-synth``            the copy synthesized with the flow's own settings, the netlist
                              that equivalence checks the ECO against
``make axi-eco``              flow/logic_eco.tcl with the change eco/axi_valid.tcl on the
                              counter clear ECO's 6_final.odb, then the same route, mend and
                              check steps, report and GDS, in the results variant axi_eco
============================  ================================================================

The ECO's result is the hand-off, and the views, the project's checks and
the pair all come from it.
Its own sign-off configuration holds it to the macro's limits and to the
counter clear ECO's result, with ports, clock tree, placement, pins, pin
order and outline frozen.

Derivation
~~~~~~~~~~

The slave's state register keeps the RTL's binary code, so WRITE_ACCEPT
is 001, READ_ACCEPT is 010 and IDLE, the reset value, is 000.
A drop is an accept state whose valids are low, outside the fabric reset:

  drop = !reset & ((WRITE_ACCEPT & !(awvalid & wvalid)) | (READ_ACCEPT & !arvalid))

On a drop the three state bits, request, bvalid and rvalid load zero,
bresp and rresp keep their values, and the request gate stays closed.
Synthesis folded each register's reset and enable into the gate before its
D pin, so the ECO gates the D pin's old net and keeps the reset's priority
through the drop's reset term.
The request gate's enable is the RTL's accept ORed with the reset, on the
net u_axi_slave.u_request_gate.open_enable, and a drop excludes the reset,
so an AND with the drop's complement gives the new accept or the reset.
The valids are taken after the ports' input buffers, and the reset's
complement is the QN output of u_fabric_reset.reset.

=================================  ==========================================  =====
Function                           New cells                                   Cells
=================================  ==========================================  =====
Drop                               INV of state[0]'s QN, NAND2 of awvalid and  6
                                   wvalid, AND3 for WRITE_ACCEPT with a lost
                                   write, NOR3 for READ_ACCEPT without
                                   arvalid, OA211 of the two with state[2]'s
                                   QN and the reset's complement, and an INV
                                   for the drop's complement
Next state                         AND2 of the old next state and the drop's   6
                                   complement into the D pin of state[2:0],
                                   request, axi_bvalid and axi_rvalid
Response codes                     INV of the QN and AO22 (the register's own  4
                                   value on a drop, else the old next state)
                                   for axi_bresp[1] and axi_rresp[1]
Request gate                       AND2 of the old enable and the drop's       1
                                   complement
=================================  ==========================================  =====

The change step's hold repair found every endpoint at or above the 20 ps
margin with every changed net timed without wire, so it added no delay
cell.
The sign-off goal on cells_added is these 17 cells.

900 MHz speed grade
-------------------

The 900 MHz grade is the same macro built again from synthesis for a
shorter clock.
Its function, RTL and testbench are those of the 800 MHz macro's final
database: the released RTL with the counter clear and AXI accept patches
applied to a copy (``make axi-copy``), which the grade synthesizes, so it
needs no logic ECO of its own.
The RTL is the same for both grades, so the divstep loop still runs one step a cycle, an
inversion still takes 1,258 cycles and a flit still crosses an idle
instance in two.
The grade has two levels, modinv_900 for the macro and modinv_900_pair for
two abutted instances of it, each with its own limits.
Clock names, modes and port names are the 800 MHz macro's, and release 1.4
stays the 800 MHz hand-off.

==========  ======================  ======================  ===============
Clock       Period at 800 MHz       Period at 900 MHz       Period in shift
==========  ======================  ======================  ===============
core_clk    1,250 ps                1,111 ps                10 ns
fabric_clk  2,500 ps                2,222 ps                10 ns
==========  ======================  ======================  ===============

fabric_clk runs at exactly half of core_clk with rising edges aligned, as
in release 1.4, so every other core_clk edge is a fabric_clk edge.
Throughput rises by the clock ratio, 1,250 / 1,111 = 1.125.

=======  ========  ====================  ==========================  ============================
Grade    core_clk  Cycles per inversion  Inversions a second,        Inversions a second,
                                         one instance                sixteen instances
=======  ========  ====================  ==========================  ============================
800 MHz  1,250 ps  1,258                 635,900                     10.17 million
900 MHz  1,111 ps  1,258                 715,500                     11.45 million
=======  ========  ====================  ==========================  ============================

Budgets at 900 MHz
~~~~~~~~~~~~~~~~~~

The table gives the budgets that the two grades could differ in, and
every item of Budgets that it leaves out is the same in both.

================================  =========================  =====================================
Item                              800 MHz                    900 MHz
================================  =========================  =====================================
Periods                           1,250 ps and 2,500 ps      1,111 ps and 2,222 ps
Uncertainty                       38 ps setup, 8 ps hold     38 ps setup, 8 ps hold
Between core_clk and fabric_clk   78 ps setup, 48 ps hold    78 ps setup, 48 ps hold
Ring ports in func                440 ps in and out          560 ps in and out, minimum -40 ps
                                                             at inputs and 0 ps at outputs
Internal budget of a ring port    1,250 - 440 - 38 = 772 ps  1,111 - 560 - 38 = 513 ps
AXI4-Lite ports in func           1,250 ps in and out        1,250 ps in and out
Internal budget of an AXI port    2,500 - 1,250 - 38 =       2,222 - 1,250 - 38 = 934 ps
                                  1,212 ps
Resets and test pins in func      625 ps and 1,250 ps        555.5 ps (core_clk) and 1,111 ps
                                                             (fabric_clk)
Every port in shift               3,000 ps                   3,000 ps
Insertion delay and skew          350 ps and 80 ps           350 ps and 80 ps
Hold repair margin                20 ps at FF                20 ps at FF
================================  =========================  =====================================

The uncertainty stays at 38 ps for setup and 8 ps for hold, because it
covers jitter, which does not shrink with the period.
The 40 ps offsets of Clocks between the top's trees are added to it, as at
800 MHz, so the 78 ps and 48 ps between the clocks also stay.

The ring budgets are set so that the port budgets alone close the link
between two instances.
A flit leaves an output register of one instance and must reach an input
register of the next within one period, less the setup uncertainty and
the 40 ps by which the receiving clock can arrive early.
Two instances that each use their whole internal budget therefore close
the link only if the output and input maxima add up to at least
1,111 - 38 + 40 = 1,113 ps.
With 560 ps on each side they add up to 1,120 ps.
Each side keeps 1,111 - 560 - 38 = 513 ps inside the macro, where the path
from a port register to its pin takes about 100 ps.
The 440 ps of release 1.4 leave a gap of 1,250 - 38 + 40 - 880 = 372 ps,
which only the 10 um rule of Ring seam and flat pair timing close.
The -40 ps minimum input delay covers a neighbour whose clock arrives
40 ps early, as in Ring seam.

AXI4-Lite keeps the 1,250 ps that the requirements give the top, so a top
built for release 1.4 needs no repair of its AXI4-Lite paths.
The macro gets the rest of the fabric period, 2,222 - 1,250 - 38 = 934 ps.
Resets and test pins keep half of their clock's period.
The insertion delay and skew targets stay, so that the top balances either
grade on one tree.

Area at 900 MHz
~~~~~~~~~~~~~~~

The grade has release 1.4's outline, pins, keep-out and power grid
exactly, so that an instance of either grade drops into the same array
slot and meets the same top-level routing and supply straps.
The memories stay where Floorplan places them unless a report gives a
reason to move them.
Sign-off compares ports, pins, pin order and outline with release 1.4, and
the grade's LEF abstract is compared with release 1.4's in every signal and
supply pin and in the keep-out's obstruction.

Utilization stays at 52% within 2 points when routed.
The core less the keep-out is 16,514 um^2 (Floorplan), and release 1.4
fills 52.6% of it, 8,686 um^2.
Only about 230 um^2 (1.4 points) remain before 54%, which is 3.2% of the
7,188 um^2 of standard cells and taps.
Speed is therefore taken in this order:

1. threshold voltage swaps on the same footprint, and placement,
2. sizing,
3. a synthesis at the grade's period, only if its area, checked before
   placement, fits the headroom above.

The grade is synthesized with release 1.4's settings (ABC's target of
1,250 ps) and timed at 1,111 ps from the floorplan on.
On the counter clear copy, a synthesis with ABC's target at 1,111 ps gave
the same netlist, cell for cell, with the same 6,009 um^2 of synthesized
standard-cell area, so step 3 gave nothing and needed no area check; that
trial was not made again on the copy with both patches.
Each attempt at the grade is a run to global route or further, with a run
record that gives its cause, its fix, its worst setup slack at SS and its
SLVT share.

Threshold voltage at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and placement use LVT and RVT cells as at 800 MHz.
SLVT cells are barred everywhere but in timing repair after placement,
which may swap cells on failing paths to them.
A leakage recovery follows that repair and returns to LVT every SLVT cell
whose path keeps its margin without it.
The SLVT share stays within 35% of the cells by count on the final
netlist, and it is checked at every stage that changes cells.
The count takes the logic cells, flip-flops and clock cells, and leaves
out taps, fill and decap.
Timing repair after placement is the one step that may add SLVT.
The recovery after it keeps an SLVT cell only where its LVT twin would
leave a pin of the cell below the placement's setup margin at SS
(PLACE_SETUP_MARGIN, 0 ps unless the flow sets it), or lower its slack
where it is already below, and it returns cells to LVT, never to RVT.
Repair after the clock tree and after global route, and the hold ECO,
swap only between LVT and RVT.

The table compares the three threshold voltages of common cells in the
installed SS Liberty (0.63 V, 100 C), at an input slew of 40 ps and a load
of 4 fF, near the upper end of the logic stages of the worst path below,
which mostly drive 0.5 to 3.5 fF at slews of 15 to 60 ps.
Delay is the mean of rise and fall over every arc to the output, and
leakage is the Liberty's state-independent value.
NAND2xp5 and NAND2x1p5 are barred in the flow, and XNOR2x2 and MAJx2 are the cells of the
MAU's adders.

=======  =========  =========  =========  =============  ==============
Cell     RVT delay  LVT delay  SLVT       LVT over RVT   SLVT over LVT
                               delay
=======  =========  =========  =========  =============  ==============
INVx2    28.1 ps    21.8 ps    17.6 ps    0.775          0.808
NAND2x1  41.5 ps    32.6 ps    26.7 ps    0.785          0.821
BUFx2    46.7 ps    36.2 ps    29.5 ps    0.774          0.816
XNOR2x2  60.6 ps    45.3 ps    36.5 ps    0.748          0.806
MAJx2    56.6 ps    43.0 ps    35.0 ps    0.760          0.813
SDFHx1   112.3 ps   83.5 ps    66.2 ps    0.743          0.792
=======  =========  =========  =========  =============  ==============

=======  ===========  ===========  ===========  =============  ==============
Cell     RVT leakage  LVT leakage  SLVT         LVT over RVT   SLVT over LVT
                                   leakage
=======  ===========  ===========  ===========  =============  ==============
INVx2    1.41 nW      9.66 nW      61.4 nW      6.83           6.35
NAND2x1  1.02 nW      7.24 nW      46.3 nW      7.10           6.39
BUFx2    1.89 nW      12.89 nW     82.1 nW      6.84           6.37
XNOR2x2  3.28 nW      22.43 nW     143.3 nW     6.84           6.39
MAJx2    2.69 nW      18.39 nW     117.5 nW     6.83           6.39
SDFHx1   3.71 nW      25.34 nW     161.6 nW     6.82           6.38
=======  ===========  ===========  ===========  =============  ==============

The ratios move by less than 0.02 between 20 ps and 2 fF and 80 ps and
8 fF.
An RVT cell swapped to its LVT twin therefore loses 21% to 26% of its
delay and leaks about 6.8 times as much.
An LVT cell swapped to SLVT loses another 18% to 21% and leaks about
6.4 times as much again, so an SLVT cell leaks about 44 times its RVT twin.

The placed 800 MHz macro of run signoff-b9b0ca4 held about 7,100 LVT and
35,200 RVT cells of 42,300, so most paths still have RVT cells to swap on
the same footprint, and these swaps are the first source of speed.
Its worst path at SS runs in the batch unit from g[0] to
low_product_e[29] and kept +28.9 ps at 1,250 ps.
At 1,111 ps it must lose another 139 - 28.9 = 110 ps, about 10% of its
1,141 ps from clock pin to D pin.
That path is already mostly LVT.
Its six RVT cells take 385 ps, and swapping them to LVT recovers about
23% of that, some 88 ps.
Its 20 LVT stages, the launch flip-flop's included, take 756 ps, and SLVT
on them recovers about 19%, some 144 ps.
The path can thus close with Vt swaps alone, but only with SLVT on part of
it, or with sizing of the two buffers that fan g[0] out to 51 and 10 loads
(190 ps between them).
The grade's own synthesis will move this path, so these figures show the
size of the task, not its outcome.
In the grade's placement of the counter clear copy the loop arrived 53 ps
earlier than in release 1.4's.
In the placement of the present grade, from the copy with both patches,
the repair with its 50 ps margin swapped 19 cells to SLVT, and the
recovery returned 18 of them to LVT with the margin kept, so one SLVT cell
stays (record "900 MHz speed grade" in runs/).
runs/probes/vt_leakage/vt_leakage.py prints the tables above.

Power at 900 MHz
~~~~~~~~~~~~~~~~

The 800 MHz figures below are sign-off's measurement of release 1.4 in
run signoff-b9b0ca4, at SS, 0.63 V and 100 C, in the workload of Power.
Every 900 MHz figure is derived from them.
The workload is the same at 900 MHz, 1,258 cycles per inversion, in
cycles of 1,111 ps, so internal and switching power scale with the clock
by 1.125.
Leakage changes with the Vt mix, and the 2 mW that the IR analysis adds
for each memory (12 mW in all) does not change.

runs/probes/vt_leakage/vt_leakage.py counts the cells of a netlist by
threshold voltage and sums their leakage from the SS Liberty files.
On the final netlist of release 1.4 (the counter clear ECO's result) it
gives 1.068 mW, 5.3% over sign-off's 1.014 mW.
The six memories account for 0.773 mW of both, 128.9 uW each from their
own Liberty.
The standard cells give 0.295 mW against sign-off's 0.241 mW, because
sign-off weights each state's leakage with the probability of its
condition in the workload, and for most combinational cells these weights
add up to well under one (XNOR2x2_ASAP7_75t_R, 1.76 nW against the
Liberty's 3.28 nW).
The script therefore also scales each cell type by its ratio of sign-off's
figure to its own on that netlist (sign-off's instance power report), which
by construction gives sign-off's 1.014 mW on release 1.4.
The leakage below is the scaled figure, with the unscaled one beside it as
an upper bound.

For a netlist with a share s of its cells in SLVT and the rest in LVT, the
leakage is::

    P_leak = P_LVT x ((1 - s) + s x 6.38) + 0.773 mW

where P_LVT is the leakage of its standard cells with all of them in LVT,
and 6.38 is the ratio of the SLVT to the LVT leakage over all the cells of
the netlist.
On release 1.4's final netlist of 48,319 cells P_LVT is 0.566 mW scaled
and 0.807 mW unscaled.
Case c takes the SLVT cells as an even draw over the cell types.

====================================  ===================  ============  ============
Vt mix, on release 1.4's netlist      Cells                Leakage       Leakage
                                                           (scaled)      (unscaled)
====================================  ===================  ============  ============
Case a, the 800 MHz mix               8,035 LVT and        1.014 mW      1.068 mW
                                      40,284 RVT
Case b, every RVT cell as LVT         48,319 LVT           1.340 mW      1.580 mW
Case c, case b with 35% of the        31,407 LVT and       2.405 mW      3.099 mW
cells in SLVT                         16,912 SLVT
====================================  ===================  ============  ============

=========================  ================  ===============  ===============  ===============
Component                  800 MHz,          900 MHz, case a  900 MHz, case b  900 MHz, case c
                           measured          derived          derived          derived
=========================  ================  ===============  ===============  ===============
Internal                   12.064 mW         13.573 mW        13.573 mW        13.573 mW
Switching                  2.870 mW          3.229 mW         3.229 mW         3.229 mW
Leakage                    1.014 mW          1.014 mW         1.340 mW         2.405 mW
Memories for IR analysis   12.000 mW         12.000 mW        12.000 mW        12.000 mW
Total                      27.948 mW         29.816 mW        30.142 mW        31.208 mW
=========================  ================  ===============  ===============  ===============

By group, sign-off gave 19.100 mW for the memories, their 12 mW for IR
analysis included, 3.134 mW for the clock network, 2.971 mW for the
sequential cells and 2.744 mW for the combinational cells.

The expected workload power of the grade is case b, 30.14 mW, and the
power goal is that figure plus 5%, rounded up, 31.7 mW.
Case c at the SLVT cap stays within the goal with sign-off's weighting
of leakage (31.2 mW), but not with the Liberty's unscaled figure
(31.9 mW).
Sixteen instances at case b take about 482 mW, against 447 mW at
800 MHz, when the 12 mW that IR analysis adds for each macro's memories
is counted.
Without it they take about 290 mW at 900 MHz and 255 mW at 800 MHz.
The repair buffers, the sizing and the new synthesis of the grade change
internal and switching power by amounts that are not derived here.

IR drop at 900 MHz
~~~~~~~~~~~~~~~~~~

IR analysis keeps 2 mW for each memory.
The macro keeps 2.5% and the pair 0.5% of the 3% static drop, as in IR
drop.
The power grid is release 1.4's, so the drop rises roughly with the power.
Run signoff-b9b0ca4 gave 0.90% on VDD and 1.06% on VSS.
Scaled by 30.14 / 27.95 = 1.079 for case b, about 0.97% on VDD and
1.14% on VSS are expected.
The 12 mW of the memories do not change, so if the drop follows only the
part that changes (18.14 / 15.95 = 1.138), it reaches 1.02% and 1.21%.
Both are estimates, well under the 2.5% of the macro.

Hold at 900 MHz
~~~~~~~~~~~~~~~

Hold does not depend on the period, but the faster cells of the grade make
short paths faster at FF.
The grade's hold ECO is the same stage as release 1.4's (Hold margin) and
repairs every hold slack to at least 20 ps at FF.

If 900 MHz is missed
~~~~~~~~~~~~~~~~~~~~

If three different, well-founded attempts miss 900 MHz, the miss is
listed in signoff/pending with the best setup slack at SS and the path
that limits it.
The attempts take speed in the order given under Area at 900 MHz, and the
record of each gives its worst setup slack, the limiting path and the SLVT
share.
ECOs, views and hand-off then go on from the best routed database of the
grade, the README says that the grade is not signed off, and release 1.4
stays the signed-off 800 MHz hand-off.
The RTL change that the grade would need is named, and it is not made in
this grade, because the locked RTL is the released design.

The candidate is the divstep loop of the batch unit.
Only delta, f and g decide the next divstep, while the matrix entries
and the low products take the same decision (swap and the low bit of g)
without feeding it back.
Their updates can therefore trail the divstep by one cycle, from a
registered copy of the decision, which takes the fan-out of g[0] and the
late select out of the worst path.
The matrix and the low products are then complete one cycle later, in
cycle 3 of the slot's half frame, which costs one of these:

- a half frame of 35 cycles, so that the batch unit has a third cycle for
  the hand-over, which gives T = 72 x 35 + 31 = 2,551 cycles (Throughput
  and limb width) and (35 + 2,551 + 3) / 2 = about 1,295 cycles per
  inversion, 695,000 inversions a second at 900 MHz and 2.8% under the
  grade's aim,
- a second set of matrix and low-product registers for the hand-over,
  about 200 flip-flops (73 um^2 of SDFHx1 alone) with their selects, which
  would keep 1,258 cycles but take a third of the area headroom.

Either one needs a new RTL release with its own testbench runs against
the model and sign-off at both grades.
