Mutant draw with seed 2
=======================

The mutants check of the counter clear ECO's design, drawn with
``--seed 2`` instead of the default, caught 30 of 30 mutants in all and 18
of 20 in control, and passed (at least 85% and 70%).
Two control mutants survived::

  survivor 90 (control): rtl/modinv_result_stage.sv:101: u_engine.u_result_stage.start inverted as the condition of 'if (start) begin', in the logic of u_engine.u_result_stage.value_negative
  survivor 91 (control): rtl/modinv_batch_unit.sv:86: 'write_kind == STEP_DE' stuck at 1 as the condition of 'if (write_kind == STEP_DE) begin', in the logic of u_engine.u_batch_unit.e_low

The run was ``signoff run signoff/modinv_counter_eco.toml --only mutants
--seed 2`` in the working build of run signoff-409bec1, whose report says
PARTIAL because only that check ran.
The result stage and the batch unit are the same files in the copy and in
rtl/, so the draw judges the released macro's logic there too.
Neither survivor can be seen at the ports, so no test can catch them, and
the testbench is left as it is.

Survivor 90
-----------

The mutant loads value_negative, f_minus_one ^ d_negative of the slot
that event_slot names, at every edge of the result stage's clock except
the start, and the design loads it only at the start (half_cycle 1 of the
result half).
The register is read only in the first pass over d, by the addend, the
carry into limb 0 and the choice of the multiple, from the data stage of
limb 0 in half_cycle 3 to the sum stage of limb 12 in half_cycle 16.
The stage's clock runs from the start until the commit, so from
half_cycle 3 the mutant holds the value of the cycle before.
That value does not change within the half: event_slot holds the owning
slot from half_cycle 1, a clear of that slot needs a load half of its own,
and its last MAU write, the DE write of its top limb, lands in half_cycle
8 of the half before.
The margin is one cycle, so a read of d that came a cycle sooner would
reveal this mutant.

Survivor 91
-----------

The mutant lets every FG write of limb 0 load e_low (d_low keeps its
condition).
e_low is read only when a batch starts, in half_cycle 3, and the last
load before that start is the slot's DE write of limb 0 (half_cycle 30 of
its run half) or the job's load (half_cycle 6 of its load half) in both
designs, because the next FG write of limb 0 comes in half_cycle 10.
The testbench's notes give the same reasoning for mutant 92 of the
default draw, which loads d_low and e_low alike.

Checks
------

The probe runs/probes/mutant_shadows/run.sh builds each survivor's
register beside the design's in a copy of the engine, with an assertion
that the two agree at every read named above, and proves it with
SymbiYosys (abc pdr) while every input of the engine is free after a
three-cycle reset.
The MAU lanes' limbs and the memories' read data are cut to free values.
Each clock gate is modelled as a clock enable (enable, reset or test
enable), and the batch unit's own assertion on the matrix entry v is left
out of the copy, because the cut lanes break it.
Two negative controls must fail: one shadow skips the first edge after
the start, and the other takes the FG writes but not the DE writes.
Its lines (``runs/probes/mutant_shadows/run.sh build/mutant-shadows``,
one thread, 5.8 minutes for the proof)::

  probe: engine copied from /work/main/rtl with the shadows of mutants 90 and 91
  pass proof: PASS, as expected
  [proof] engine_0: Proved output 0 in frame 0 (trivial).
  [proof] engine_0: Proved output 2 in frame 2 (converged).
  [proof] engine_0: Proved output 1 in frame 118.
  [proof] summary: Elapsed clock time [H:MM:SS (secs)]: 0:05:48 (348)
  pass negative_90: FAIL, as expected
  pass negative_91: FAIL, as expected
  [negative_90] summary:   failed assertion formal_top._witness_.check_5574 at modinv_result_stage.sv:133.7-133.50 step 108
  [negative_91] summary:   failed assertion formal_top._witness_.check_540 at modinv_batch_unit.sv:113.7-113.38 step 142

Beside the proof, the bench runs were repeated in a scratch build with
the check's Verilator flags::

  unmutated copy, 12 runs, seed 1:                            12 BENCH PASS
  mutants 90 and 91 applied by hand, 12 runs, seeds 1 to 3:  72 BENCH PASS
  sign-off's mutated netlist, mutant 90, 91 and none:         36 BENCH PASS
  the same netlist, caught mutants 92 and 93 (both_resets):   2 BENCH FAIL
  shadow registers, 12 runs, seeds 1 to 6:  90: 32,340 reads, 0 mismatches, 1,098 busy cycles apart
                                            91: 37,149 batch starts, 0 mismatches, 574,037 cycles apart

The scratch build is not part of the repository.
The frame in which abc pdr reports each proof differs from run to run of
the same model (65 and 92, 2 and 2, and 2 and 118 for the two outputs in
three runs), and every run passed.

What this does not show
-----------------------

The proof holds for the clock gates as enables; a run with the gates'
latches kept stopped at its 25-minute limit without a result, so it
proves nothing.
That no read other than those named reaches an output rests on the
reasoning above, not on the tool, and so does the top level, which the
model leaves out with its inputs free.
The proof also rests on the present LIMBS, LIMB_LAG and read latency of
the engine.
The mutants check of the macro's own configuration has not been drawn
with ``--seed 2``.
