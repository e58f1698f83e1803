Tifton-MODINV design review
===========================

The plan that Tifton-MODINV specification restates was reviewed before
design work, by working concrete cases through it and recomputing its
budgets.
Each row below is a case that failed under the plan as first written, with
its severity, the fix now in the specification or the reason for none, and
the run that covers it.
Rows R1 to R10 come from the first review and rows S1 to S3 from a second
review of the plan.
Rows A1 to A4 come from the review of the engine's changed schedule, which
read only the requirements and the changed specification.
Rows B1 to B8 come from the review of the changed outline, power grid,
hold margin and matrix entry r, which also read only the requirements and
the changed specification.
Rows C1 to C8 come from the review of the memory supply stacks in the
power grid section, which read only the requirements and that section.
Rows D1 to D9 come from the review of the memory placement on the strap
grid, which read only the requirements and the changed Floorplan and
Power grid sections.
Rows E1 to E8 come from the review of the memory clock gates and the
Power section, which read only the requirements and the changed
specification.
Rows F1 to F5 come from the review of the counter clear ECO, which read
only the requirements and the changed specification and interface.
Rows G1 to G4 come from the review of the 900 MHz speed grade in the plan,
and rows G5 to G14 from the review of the grade's specification, which
read only the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With md and me unsigned, d and e leave (-2p, p).
       For P-384 and x = 11, after batch 25 f = +1 and d = (14p + 1) / 11,
       about 1.27p.
       About 0.4% of random P-384 operands end with sign(f) d outside the
       range that the result stage assumes.
     - high
     - md and me are signed 34-bit values formed as in safegcd, and the
       modulus multiplier is signed 34 x W (specification, Modulus
       multiples).
     - ``directed`` with P-384 and x = 11 or
       x = 0xae4e31f483d54e97f57da940f84b6be4ee6b97e45584642ebcdc89c82731db3ef59912b6df2610be006f54137e1d83a8,
       the model's range check after every batch
   * - R2
     - A core reset during an AXI access deadlocks the register handshake.
       The slave raises its request for a write and the core reset arrives
       before the acknowledge.
       The slave keeps the request high, the register file ignores a
       request that it saw before its reset ended, and bvalid never rises.
     - high
     - The register file drives a level, hs_ready, to the slave.
       While it is low, the slave drops its request, holds its ready
       outputs low and answers accepted transfers with SLVERR.
     - ``core_reset``, with the reset starting in each core cycle of an AXI
       read and write, and an access in the first fabric cycle after the
       release
   * - R3
     - Clearing the enable unlocks the configuration under jobs in flight.
       With the two slots at batches 10 and 20, the enable is cleared and
       MODULUS and NINV are rewritten with OKAY.
       The remaining DE passes use the new p, and the results leave with
       status OK and wrong data.
     - high
     - A configuration write gets SLVERR unless STATUS.idle is set, which
       needs the enable clear and both slots and the result stage empty.
       Clearing the enable only stops new jobs.
     - ``registers`` and ``enable``, with a configuration write in each
       phase of a job after the enable is cleared
   * - R4
     - The batch count of a small modulus is too low for a 384-bit operand.
       With P-256, BATCHES = 24 and x = 2^383 + 1, g is not zero after the
       768 divsteps, and an invertible operand is reported as NO_INVERSE.
       Nearly every random 384-bit operand fails the same way.
     - high
     - The operand must satisfy x < p.
       The load pass compares x with p and returns OUT_OF_RANGE with a zero
       result after the cycles of an ordinary job, and the specification
       gives the BATCHES formula.
     - ``directed`` with x = 2^383 + 1, x = p and x = p + 1 for P-256 and
       P-384, ``latency`` for the equal run time
   * - R5
     - Sign-extended lower limbs read as negative.
       Limb 0 of P-384 is 0xFFFFFFFF, and a signed multiplier fed the
       sign-extended word reads it as -1.
       f' is then off by u, silently, because the division stays exact.
     - medium
     - Multiplicands are W + 1 bits wide, with lower limbs zero-extended
       and the top limb sign-extended, and memory words are stored the same
       way.
     - ``random_p384`` and ``random_moduli``, ``directed`` with the
       BLS12-381 modulus and with f and g negative after the first batch,
       the model's limb sign check
   * - R6
     - Clock gates hide the synchronous reset from gated registers.
       After power-up or scan shift the MAU's valid bits are random.
       Its gate closes in the first reset cycle, and stale stages later
       write stale addresses into the other slot's limbs.
     - medium
     - modinv_clock_gate opens while its domain's reset is asserted, and
       the minimum reset length counts the gate's latch.
     - sign-off gatesim, every bench run on both netlists from three random
       start states and from all ones with both resets at their minimum
       lengths, and ``make reset-sim`` from an unknown start
   * - R7
     - The top's clock offset is in no macro constraint.
       With core_clk 80 ps late against fabric_clk at one instance, a
       fabric-to-core path repaired to +5 ps hold at FF has -75 ps in the
       array.
       The earliest arrival at the ring seam from a neighbour can be below
       0 ps.
     - high
     - The integration notes bound both offsets at 40 ps.
       The SDC adds 40 ps of uncertainty between the clocks in both
       directions and every mode, the ring inputs have a minimum input
       delay of -40 ps, and every chain crossing between the clocks has a
       lock-up latch.
       A bound of 80 ps was proposed, and 40 ps was chosen because a
       balanced top-level tree over two rows of eight holds it.
     - sign-off slack at FF with the SDC's inter-clock uncertainty, and
       ``make pair-timing``, flat timing of modinv_pair with the offsets
       applied
   * - R8
     - The synthesis cell cap was three times the estimate.
       With cells = 100,000 synthesis could hold 150,000, and a
       120,000-cell netlist would pass while breaking the outline and the
       clock budgets.
     - medium
     - cells = 66,000, so the cap is 99,000, twice the estimate, because
       synthesis settings alone move the count by half.
       A cap of 75,000 was proposed and not taken for that reason.
     - the sign-off size check of the synthesized netlist
   * - R9
     - The IR fallback put power straps on M5.
       They break the layer target (signals on M1 to M7, supply on M8 and
       M9) and take contested M5 tracks.
     - medium
     - The remedy stays on M8 and M9, with a closer pitch, wider straps or
       two-cut via stacks.
     - ``make check-floorplan`` (MAX_ROUTING_LAYER is M7), the sign-off
       grid and IR checks
   * - R10
     - The plan said that the matrix entries fit 33 bits.
       u reaches +2^32 in every batch without a swap, about 10 of 35
       batches once g is zero, and 33-bit two's complement holds it as
       -2^32.
     - medium
     - The entries are held in 34 bits, so +2^32 is exact (specification,
       Matrix entries).
       The model holds them in the same way.
     - ``directed`` with x having 32 to 96 trailing zero bits and with
       x = 0, the model's entry range check
   * - S1
     - A receiver granted credits only for drained flits, so a sender left
       reset holding four.
       While the macro's reset fan-out still held the ring stop in reset,
       the end station sent, its first header was dropped, the rest of the
       packet arrived without a header, and the link kept only three
       credits.
     - high
     - Senders leave reset with no credits.
       Each receiver grants four initial credits in the cycles after edges
       R + 8 to R + 11, and end stations follow the same rule
       (Tifton-MODINV interface, Credits after reset).
     - ``core_reset``
   * - S2
     - A core reset between the acceptance of AW and of W gave BVALID
       before the W handshake, and later shifted the write data by one
       write.
     - high
     - awready and wready rise together, for one cycle, and only when both
       awvalid and wvalid are high.
     - ``core_reset``
   * - S3
     - The AXI ready outputs come from fabric registers and could not fall
       before the register file entered reset at a core edge, so an access
       was accepted into logic in reset.
     - high
     - hs_ready falls with the core reset entry register, and the register
       file's reset comes four core cycles later.
       The minimum reset length counts those cycles.
     - ``core_reset``
   * - A1
     - Holding a matrix entry of +2^32 as -2^32 negates f, and later
       batches then run divsteps on -f, a sequence that the divstep bound
       of the cited theorem does not cover.
       For P-384 and x = 2^32 the first batch wraps while g = 1, and g
       reaches zero after 773 divsteps instead of 736.
       With 2-step batches and 3-bit entries the same rule loops for ever
       (p = 33, x = 5).
       No 384-bit case fails: of 75,455 operands x = m 2^k the worst needs
       797 of the 1,120 divsteps, and the model's random runs need at most
       830.
     - medium
     - Fixed. The entries are held in 34 bits, the operand width that the
       lanes' Booth encoders already take, so +2^32 is exact and f and d are
       never negated (specification, Matrix entries).
     - ``directed`` (x with 32 to 96 trailing zero bits), the model's
       self-test (``make model-test``)
   * - A2
     - The interface said that a job starts when a slot is free, but under
       the half-frame schedule it starts only in its slot's first frame
       cycle, up to 67 cycles later.
     - low
     - The interface gives the frame alignment (Tifton-MODINV interface,
       Jobs and results).
     - ``latency``, ``workload``
   * - A3
     - Throughput does not grow with the limb width above 32 bits, although
       the requirements expect it to: 1,258, 1,255 and 1,254 cycles at
       W = 32, 40 and 48.
     - low
     - None. The batch unit's one divstep a cycle bounds the half frame,
       and the requirements fix that rate. The specification records the
       departure (Schedule, Changes from the plan).
     - runs synth-w24 to synth-w48, the engine's unit bench at limb widths
       24, 32, 40 and 48
   * - A4
     - The specification did not say that each pass starts from a zero
       high part and residue. A residue of -1 left by an FG pass would
       make the NINV step's product, and so me, off by one.
     - low
     - The specification states it (Multiply-add unit). The RTL already
       clears both at the first step of every pass.
     - ``directed`` and ``random_moduli`` (moduli whose NINV uses all 32
       bits), the engine's unit bench at limb widths 24, 32, 40 and 48
   * - B1
     - The plan said that lane B's lowest Booth digit is constant.
       Bit 0 of r is 1, so that digit is 1 - 2 r[1]: r = 3, reached in two
       divsteps, gives -1, and about a third of P-384 batches have r[1] set.
       A hard-wired digit would give a wrong g' or e'.
     - high
     - Only the one and two bits of the digit are constants. Its sign bit
       stays a register that follows r[1], as the RTL already had it. The
       specification now says so (Matrix entries).
     - ``directed``, ``random_p384`` and ``random_moduli``; the lane's
       assertion that the lowest digit of an odd entry selects one; sign-off
       equiv and rtl
   * - B2
     - Drop along the M9 straps is counted nowhere. Sign-off feeds each net
       over its whole M9 pins, so a strap 92 squares long is taken as ideal,
       and the pair reads back the same shapes.
     - high
     - None in the macro. The macro's 2.5% is counted from its M9 pins, and
       the integration notes (Power) leave the drop along the straps to the
       top's 0.5%, with its feed points.
     - sign-off ir with the M9 pins as sources; no run measures drop along
       the straps
   * - B3
     - The straps at the ends of the row could be dropped: pdngen leaves out
       a strap whose centre lies outside the core, which took away the last
       VDD strap on the first core of the new outline.
     - medium
     - The core ends on the first site past the last VDD strap, and the
       floorplan check counts 21 full-height straps of each net at 5.6 um.
     - ``make check-floorplan`` and its planted strap fault
   * - B4
     - The plan did not say how the top reaches pins that are M9 alone. Over
       the macro M8 holds the via pads of every rail under each strap.
     - medium
     - The LEF abstract obstructs M8 and M9 outside the pins, and the
       integration notes (Power) tell the top to join the M9 straps from
       above or with M9 straps over them, as the pair does.
     - the pair's grid and LVS at sign-off
   * - B5
     - The target margin of the hold ECO after routing was not given. An ECO
       to 0 ps would leave the pair about 6 ps short inside an instance.
     - medium
     - The flow repairs hold to 20 ps before routing (specification, Hold
       margin). The release run missed by 5.1 ps on one path; run
       signoff-a977423, with four-column via stacks, keeps +12.5 ps at FF
       in the macro and +5.6 ps inside an instance of the pair. A hold ECO
       after routing (``make eco``), outside ``make signoff``, brings the
       macro back to +20.0 ps at FF (record "Hold ECO trial", seventh
       trial).
     - sign-off slack of the macro and ``make pair-timing`` at FF, which
       both fail in run signoff-4067796 and pass in run signoff-a977423;
       the ECO's sign-off slack in run signoff-eco-7
   * - B6
     - The power grid section still described M8 straps and their
       restoration.
     - low
     - The section now says that M8 carries only the landing pads of the via
       stacks.
     - none needed
   * - B7
     - In the NINV step both products of lane B must be zero. With the
       lowest digit's one bit constant, a mask on the Booth selects would let
       the digit through.
     - low
     - None needed. The lanes zero the operands in that step, and the
       registered digit held the same constant before, so every product is
       unchanged.
     - sign-off equiv; ``directed`` and ``random_moduli``
   * - B8
     - The height to width of 1.2490 has no stated tolerance, and the queue
       and memory columns at 10.8% and 21.6% of the width fall off the
       0.432 um grid.
     - low
     - The floorplan check accepts 1.25 within one row or one site, and the
       memory script rounds each column to the 0.432 um grid (specification,
       Floorplan).
     - ``make check-floorplan``
   * - C1
     - That every memory bar keeps a stack of each net rests on the length
       of the bars, not on the memory's width, and the plan gave neither
       the length nor the overlap that a full stack needs.
     - medium
     - The specification (Power grid) gives the bars' lengths, 8.264 and
       8.168 um, against the strap pitch and one strap width, 7.2 um, so a
       whole strap of each net crosses every bar wherever the memory is
       placed. The final stage stops if a bar has no stack.
     - the final stage's counts of stacks on each bar in run
       signoff-e80378a; ``make check-stacks-fault`` (a bar without stacks)
   * - C2
     - Placing each memory so that both ends of its bars lie between
       straps removes the cause, so that nothing is dropped and the job
       and result memories keep two VDD crossings.
     - high
     - Done. The memory placement reads the straps from the grid that
       pdngen draws and each bar from the master's pins, and moves each
       memory to the nearest x on the 0.432 um grid at which both ends of
       every bar lie between straps and every VDD bar crosses two VDD
       straps (specification, Floorplan). The moves are -2.16 to
       +1.728 um, and every memory keeps two VDD stacks and one VSS
       stack on each bar.
     - the stack check after the power grid and on the final database in
       run signoff-15e9504 (record "Memories on the strap grid") and in
       the release run signoff-ef4adba (record "Release 1.2")
   * - C3
     - The stacks are dropped after routing, so the router worked against
       shapes that are not shipped, and CI, which stops after global
       placement, never runs the drop or its check.
     - medium
     - Done. No metal is removed after routing. The check runs right
       after pdngen, so CI's flow through placement runs it, and again
       before 6_final is written.
     - runs signoff-15e9504 and signoff-ef4adba; ``make check-stacks-fault``
   * - C4
     - The plan did not say that the whole stack goes. A stack cut at its
       M4 via leaves floating pads and vias on M5 to M8.
     - medium
     - The stage drops every shape of the net that overlaps the pad, from
       M4 to the V8 vias, and the check stops on a supply shape above a
       memory with no stack under it. The first version, which took only
       the shapes inside the M4 pad, left 308 (record "Memory supply
       stacks").
     - ``make check-stacks-fault`` (a stack without its M4 via); sign-off
       drc and lvs in run signoff-e80378a
   * - C5
     - After the drop each VDD bar of the job and result memories is fed
       by one stack, and the plan gives no current for a stack and no
       electromigration limit.
     - medium
     - Each VDD bar now has two stacks and each VSS bar one. The 2 mW that
       the IR estimate adds to each memory's Liberty figure alone draws
       3.2 mA at 0.63 V, about 72 uA for each of the 44 bars of a net in
       a 128-word memory (estimates). ASAP7's technology LEF gives no
       current limits, so electromigration is not checked, and the
       README lists it.
     - sign-off ir in runs signoff-15e9504 and signoff-ef4adba (each
       memory's drop by ``make memory-ir``); electromigration is not
       covered
   * - C6
     - The plan gave no drop figure for the memories before and after the
       change, and did not mark it as an estimate.
     - medium
     - The record "Memory supply stacks" gives each memory's drop before
       and after, as estimates, against the macro's share of 2.5% of the
       3% budget.
     - sign-off ir in run signoff-e80378a
   * - C7
     - Testing pad widths and pin spacing in the stage restates rules of
       sign-off's DRC deck.
     - low
     - The check holds every stack to the grid's four columns, finds stubs
       and counts stacks on each bar. Widths and spacings are left to
       sign-off's drc, with other draws of its windows.
     - sign-off drc in run signoff-e80378a, with ``--seed 2``
   * - C8
     - The bar check would pass vacuously if it found no bars.
     - low
     - The bars come from each memory master's M4 supply pins, the stage
       stops on a memory without them or on other than six memories, and
       it prints each memory's bars and stacks on each bar.
     - ``make check-stacks-fault``; the final stage's log in run
       signoff-e80378a
   * - D1
     - Every VSS bar now has one stack, and the plan gives no drop figure
       for either rail at the memories against the macro's share of the
       budget.
     - medium
     - The record "Memories on the strap grid" gives each memory's drop on
       VDD and VSS (``make memory-ir``) before and after, as estimates,
       against the macro's 2.5% of the 3% budget.
     - sign-off ir in run signoff-15e9504
   * - D2
     - The stack check caught a bar with no stack but passed a VDD bar that
       had lost one of its two stacks.
     - medium
     - Every M9 strap of a bar's net that crosses the whole bar must now
       land a stack on it, and a planted fault removes one of two.
     - ``make check-stacks-fault`` (fault ``short``)
   * - D3
     - Spacing from a stack's M4 pad to the memory's pins is no longer
       checked by the flow, and the plan does not give the pins' depth.
     - medium
     - None in the flow. The pads stand inside the straps, which now cover
       every bar fully, and spacing is left to sign-off's drc, with the
       draws ``--seed 2`` to ``--seed 9`` (design review row C7), which
       with the default draw judged 127 of the macro's 180 windows.
     - sign-off drc in run signoff-15e9504 (record "Release 1.2")
   * - D4
     - The effect of the moves on placement, channels and the memories'
       paths is not assessed.
     - medium
     - The specification (Floorplan) gives each memory's y, which did not
       change, and the record compares placement, global route and the
       routed result with run signoff-86bd712.
     - record "Memories on the strap grid"
   * - D5
     - The 3 um limit can never be reached with this grid, so the stop only
       guards a later change.
     - low
     - The specification states the bound of 2.592 um and that a stop
       calls for a new floorplan.
     - none needed
   * - D6
     - Two positions at the same distance are not ordered.
     - low
     - The western one is taken, and the specification says so.
     - none needed
   * - D7
     - The clearance is named after M4's spacing but measured to an M9
       strap's edge.
     - low
     - The specification now says what it is for, that every strap covers a
       bar fully or not at all.
     - none needed
   * - D8
     - The keep-out inside the core is 13.932 um wide with the core edge at
       116.532 um, not 13.878 um, and the core less the keep-out is
       16,514 um^2.
     - low
     - The specification's table and the utilization figure are
       recomputed. The outline does not change.
     - none needed
   * - D9
     - A block owner would still ask for a run record with the stack
       check's lines, DRC and IR per rail, the memories' read paths after
       the moves, a placement check of each memory's x, and a note that the
       top keeps the 5.6 um M9 pitch.
     - medium
     - The record gives the first two. The floorplan check now holds each
       memory's x to the rule on the placed and the routed database: both
       ends of every M4 supply bar between M9 straps and clear of their
       edges by the M4 spacing, two whole VDD straps and one whole VSS
       strap across every bar. On the placed database of run
       signoff-6e5d8e4 (the layout before the moves) it fails the four
       memories that were moved, and its planted fault ``memory_x`` puts
       the d memory back on its planned column. The integration notes give
       the pitch (Power).
     - record "Memories on the strap grid"; ``make check-stacks-fault``;
       ``make check-floorplan-faults`` (fault ``memory_x``)
   * - E1
     - The Clocks section called the memory gates' clock pins sinks of the
       core_clk tree and the Clock tree section called them branches. As
       sinks balanced with the registers at latency L, the macro clock
       pins arrive at L plus the gate's delay, which lands on hold at the
       macro inputs, the read stage, insertion delay and skew.
     - medium
     - Branch structure. The tree is built without the memory gates, and
       each gate's clock pin is then hung on the net ahead of the leaf
       buffer of the nearest register, so the gate takes a leaf buffer's
       place and the macro pin arrives with the registers (Clocks, Clock
       gates).
     - clock check (``make check-clocks``) at placement and on the routed
       macro; record "Memory clock gates"
   * - E2
     - With the macro clocked one gate delay late, about 470 macro inputs
       (64 data, the addresses and both enables of each memory) each need
       about 1.05 times that delay more at FF hold, and the read stage
       loses as much at SS. The hold ECO cannot add delay on a
       register-to-macro path after routing.
     - medium
     - The branch structure of E1 keeps the macro pins with their
       registers. The flow's hold repair after the tree covers the macro
       inputs with its 20 ps margin.
     - sign-off timing at SS and FF on the routed macro and after the ECO;
       record "Memory clock gates"
   * - E3
     - With the gates as sinks, insertion delay at the macro pins is the
       latest register arrival plus the gate delay against 350 ps, and the
       skew includes the gate delay against 80 ps.
     - medium
     - As E1. The clock check counts the macro clock pins among the sinks
       of core_clk.
     - clock check on the routed macro; record "Memory clock gates"
   * - E4
     - The Memories section said that every memory enable is low during
       reset. A core reset reaches the sequencer's mask and the queues'
       ready levels only at the leaf stage, so in the first cycles of the
       reset a pass in flight goes on reading and writing.
     - low
     - The specification now gives the cycle from which the enables are
       low, and why the earlier accesses are harmless.
     - reset simulation (``make reset-sim``), which also requires every
       clock gate's enable to be known after reset
   * - E5
     - Nothing showed that the power check takes the gated clock nets'
       activity from the workload. Taken from core_clk, the memories would
       stay at 25.8 mW and the total near 47.6 mW.
     - medium
     - The Power section states where the activity comes from and the
       toggle rate expected at each macro clock pin.
     - the power check's activity for the twelve rclk and wclk pins in the
       record "Memory clock gates"
   * - E6
     - The power goal of 29.5 mW was 4.6% over the expected 28.19 mW, not
       5%.
     - low
     - The goal is 29.6 mW.
     - power goal in both macro configurations
   * - E7
     - The power derivation left out the gates' own power, the changed
       tree and hold repair, and the idle start and end of the workload
       (0.1 mW less). The ungated register groups are each under 1% of the
       total but together 1.2%.
     - low
     - The Power section names these items. None moves the figure by more
       than about 0.1 mW.
     - power check by instance; record "Memory clock gates"
   * - E8
     - The test enable of every clock gate is scan_en or test_mode, so in
       the capture cycle the gates stay open, and the enable logic in
       front of each gate is never observed by a capture.
     - low
     - None in this change. Every gate of the design works this way, the
       memories see the same accesses in shift as before, and the
       requirements ask for full scan, not for capture coverage of the
       gate enables. It stays a known weakness.
     - none
   * - F1
     - A result committed between the acceptance of a clear and its bvalid
       had no stated outcome, so a testbench could not tell whether a read
       after the response should return 0 or 1.
     - medium
     - The interface states that the clear takes effect in one core cycle
       of that window, that results from that cycle on are counted, and
       that which window commits count is free. A commit in the clear's own
       cycle counts.
     - testbench run counter_clear, which places a clear on a commit cycle
       by cycle and predicts mid-traffic counts from the found cycle
   * - F2
     - The Test mode table said that a clear sets both counters to 1 in the
       cycle of a commit, but JOBS_FAILED counts only a failed commit.
     - low
     - The table says that a clear restarts the counters from zero and
       counts a commit in its cycle as in functional operation.
     - testbench test-mode check in the registers run
   * - F3
     - Hold repair put delay cells on the scan inputs of two request
       registers whose launching nets only gain a branch, because the
       change step times every changed net without wire.
     - low
     - None in this ECO. Timing without wire is the safe bound for hold
       before the route, and the two cells keep the chains' order and
       lock-up latch. The Counter clear ECO section says that they may be
       more than the routed layout needs.
     - scan shift simulation and sign-off hold on the ECO's result
   * - F4
     - The derivation table named neither the nets nor their polarities,
       and its clear row took serve where the text took serve or reset.
     - note
     - The table names each request register's QN output and the response
       gate's enable.
     - equivalence of the ECO's netlist with the patched copy's synthesis
   * - F5
     - The count of 22 rested on a single full-strobe register, and the
       AND2x6 that drives 31 gates was not set against the fanout limit.
     - note
     - The table names request_strobe_full, and the script stops when the
       structure differs. Sign-off's electrical check judges the AND2x6's
       load.
     - the change step's structure checks; sign-off electrical
   * - G1
     - The draft scaled the AXI4-Lite budget with the fabric period. A top
       AXI path of 1,200 ps, legal beside release 1.4, plus the 1,073 ps
       that the draft let the macro use and 38 ps of uncertainty is
       2,311 ps against 2,222 ps, and the requirements give the top
       1,250 ps.
     - high
     - The grade keeps 1,250 ps in and out for the top, which leaves the
       macro 934 ps. The integration notes require fabric_clk at exactly
       half of core_clk with aligned edges, because a 400 MHz fabric beside
       a 900 MHz core puts edges 278 ps apart on paths timed as synchronous.
       Reset and test pins keep half the period, since the top drives them
       from the same clocks.
     - sign-off slack of modinv_900 with the locked budgets; integration
       notes
   * - G2
     - Ring budgets that each side meets need not close the link between
       two instances. With 440 ps each side may use 633 ps at 900 MHz, and
       600 + 600 + 38 + 40 = 1,278 ps misses 1,111 ps by 167 ps. Release
       1.4's budgets have the same gap, found only by flat pair timing.
     - medium
     - The grade's ring maxima are 560 ps in and out, so they add up to
       1,120 ps, at least 1,111 - 38 + 40 = 1,113 ps. The -40 ps input
       minimum stays.
     - sign-off of modinv_900's ring ports; flat pair timing of
       modinv_900_pair at 900 MHz with the 40 ps offsets
   * - G3
     - The fixed outline leaves little area for the speed-up. Release 1.4
       at 52.6% leaves about 231 um^2 (3.2% of standard-cell area) before
       54%, so a new synthesis plus repair that adds 4% ends at 54.3%.
     - medium
     - Speed comes from Vt swaps on the same footprint and placement first,
       then sizing. A synthesis at the grade's period is tried only with
       its area checked against the headroom before placement. The cell
       cap stays at twice the estimate.
     - floorplan check (utilization) at placement and as routed
   * - G4
     - The drop-in check compared neither the keep-out nor the supply pins,
       and the draft let the keep-out move on a congestion report.
     - low
     - The keep-out and the power grid are release 1.4's and never move.
       The grade's LEF abstract is compared with release 1.4's in outline,
       every signal and supply pin and the metal obstructions that hold the
       keep-out.
     - make lef-compare and its faults; floorplan check (keep-out);
       sign-off's frozen check against release 1.4
   * - G5
     - Release 1.4's hold ECO swaps registers for slower twins of the same
       footprint. A swap of the worst path's launch register would cost
       about 29 ps of setup at 900 MHz, after every other repair.
     - high
     - The ECO takes back every swap that costs a corner's worst setup,
       and its check step fails on a setup miss, as at 800 MHz. The
       grade's DONT_USE_CELLS bar SLVT in the ECO.
     - the ECO's check step; sign-off setup slack of modinv_900_eco
   * - G6
     - The power goal would test nothing if the workload ran at the
       800 MHz clock, since the toggle rates would then be 800 MHz ones.
     - medium
     - The grade's design file gives core_clk 1.111 ns and fabric_clk
       2.222 ns, and sign-off times the workload at those periods.
     - power goal of modinv_900 and modinv_900_eco; the power check's
       clock periods in its report
   * - G7
     - The section said that the grade is synthesized for a shorter clock
       and also that a synthesis at the grade's period waits for an area
       check, with no number for that check.
     - medium
     - The grade is synthesized with release 1.4's settings. A trial at
       1,111 ps gave the same netlist, so no area check was needed, and
       the specification says so.
     - the grade's synthesis netlists (SHA-256); floorplan check
   * - G8
     - Either grade drops into the same slot, but the requirements ask for
       identical instances, and a mixed seam is timed by neither pair.
       Both grades' views also carry the cell name modinv.
     - medium
     - An array uses one grade for all sixteen instances, and the slot
       compatibility serves a change of the whole array. The integration
       notes say so.
     - integration notes; make lef-compare
   * - G9
     - The link closes with 7 ps to spare only if each macro's port budget
       counts from the mean clock arrival without derates.
     - low
     - The budgets count from the mean arrival that the constraints'
       reference gives, as at 800 MHz. Flat pair timing at 900 MHz checks
       the seam with both layouts.
     - flat pair timing of modinv_900_pair
   * - G10
     - The SLVT rules gave no recovery margin, no list of stages and no
       count for the 35% cap.
     - low
     - The specification gives the recovery margin, the one stage that
       may add SLVT and the count (logic cells, without taps, fill and
       decap).
     - make check-vt at every saved stage; clock check (SLVT share)
   * - G11
     - The three attempts before the grade is missed were not defined,
       and one could be skipped by its own gate.
     - low
     - Each attempt is a run to global route or further with its own
       record, cause and fix.
     - run records of the grade
   * - G12
     - The uncertainty was said to cover the top's tree offset, which the
       budgets add on top of it.
     - note
     - The text says that 38 ps covers jitter and that the 40 ps offsets
       are added to it.
     - none; wording
   * - G13
     - The IR estimate scaled the fixed 12 mW of the memories too.
     - note
     - The estimate scales only the part that changes.
     - IR check of modinv_900 and the pair
   * - G14
     - The array power included the 2 mW per memory of the IR analysis.
     - note
     - The specification gives the array power with and without it.
     - none; documentation

The first review also corrected the batch unit's throughput bound from 1,120 to
1,190 cycles per inversion (35 batches of 34 cycles).
