# Tifton-MODINV

Tifton-MODINV is a constant-time 384-bit modular inversion engine for
elliptic-curve and pairing arithmetic, hardened as an ASAP7 macro at
800 MHz. It computes x^-1 mod p for an odd modulus of up to 384 bits by
Bernstein-Yang divsteps in batches of 32, with two inversions in flight,
and its run time never depends on the data. Jobs arrive on a credit-based
job ring that enters on the west edge and leaves on the east edge, results
leave on a result ring beside it, and software sets the modulus over
AXI4-Lite. Sixteen identical instances are abutted east to west in two
rows of eight.

<img src="runs/modinv-route.png" width="320" alt="Routed macro: job queue north-west, result queue north-east, f and g memories west and d and e memories east of the multiply-add unit, ring pins on M6 west and east, keep-out south-east">

Release 1.4, from commit b9b0ca4, is release 1.3's macro with the
counter clear ECO: a write with wstrb 1111 to JOBS_DONE or JOBS_FAILED
clears the counter, made as an ECO on release 1.3's signed-off layout that
adds 22 cells and moves none (`make counter-eco`, record "Counter clear
ECO"). Its release run signoff-b9b0ca4 (`make release` in a clean clone
with an empty build folder) signs the macro off as routed (`modinv`),
after its hold ECO (`modinv_eco`) and after its counter clear ECO
(`modinv_counter_eco`), under the release bars too; the pair
`modinv_pair` stays SIGNOFF OPEN on its two `tool:` rows, and is SIGNOFF
FAIL on those two rows alone under the release bars. Release 1.3 gated
each memory's clocks with the port's own enable, which brought the macro
from 47.6 to 27.95 mW in the sustained workload at SS.

The current build adds the AXI accept ECO to release 1.4. The AXI slave
no longer performs an access whose valids fell at its accept edge, as
they do when the master is reset with the fabric reset; release 1.4 then
performed whatever the bus held, so CONTROL, a MODULUS register or a
counter could take a value that no write presented. The fix is made as an
ECO on release 1.4's layout that adds 17 cells and moves none (`make
axi-eco`, record "AXI accept ECO"), and `make` now builds its result as
the macro's final database, which the views, the checks and the pair
take. In run signoff-41b59a5, in a working build of
commits acdf0d4 and 41b59a5 with the flow's 8 threads, the macro gets
SIGNOFF PASS as routed (28 passed), after its hold ECO (29), after its
counter clear ECO (29) and after its AXI accept ECO (`modinv_axi_eco`, 29
passed, goals 7 of 7), and the first three give release 1.4's figures.
The pair, rebuilt from the
new views, stays SIGNOFF OPEN on its two `tool:` rows alone (hold -211.9
ps at SS and scan output setup -134.3 ps, counted from the clock ports).

A second speed grade runs at 900 MHz (`modinv_900`, core_clk 1,111 ps
and fabric_clk 2,222 ps). It has the 800 MHz macro's final RTL, the
released RTL with the counter clear and AXI accept patches (`make
axi-copy`), synthesized and laid out again into release 1.4's outline,
pins, keep-out and power grid with `make GRADE=900`, so it needs no logic
ECO. In run signoff-36d0779, in a working build on 8 threads, the grade
gets SIGNOFF PASS as routed (29 passed; setup +4.0 ps at SS, 29.98 mW);
after its hold ECO (`modinv_900_eco`) it gets SIGNOFF PASS (29 passed,
goals met: setup +4.0 ps at SS, hold +21.0 ps at FF, 29.96 mW against a
goal of 31.7 mW, IR drop 1.12%, 48,771 cells placed, DRC 0 judged markers
in the default draw, LVS clean).
Its pair is not signed off: flat timing of the pair misses setup by 0.7
ps at SS on a scan input (Open items). The grade is not released:
release 1.5, its hand-off, has not been built in a clean clone (run
record "900 MHz speed grade").

## Targets and results

The AXI accept ECO's result keeps release 1.4's figures below except
where the table after them says otherwise.
Figures come from run signoff-b9b0ca4, the release run of commit
b9b0ca4, and are those of the counter clear ECO's result unless the row
says otherwise or names another run. Slacks are sign-off's, with
extracted parasitics and 5% OCV. The record "Release 1.4" in runs/ gives
that run's tool lines and hand-off folder, the record "Counter clear ECO"
the change and its figures before and after, and runs/README.rst every
run and the history of closed items since release 1.0.

| Target | Specification | Measured | Check |
| --- | --- | --- | --- |
| Core clock at SS | 1,250 ps | setup +28.9 ps as routed and after each ECO (TT +315.2, FF +379.7) | sign-off slack |
| Fabric clock | 2,500 ps, 2:1 with the core clock | inside the same analysis, no violation | sign-off slack |
| Hold, SS and FF | 8 ps uncertainty | +36.1 ps at SS and +20.0 ps at FF after each ECO; as routed +23.8 and +12.2 ps (scan_in[7] into a result stage flop) | sign-off slack |
| ECOs' hold margin | each ECO repairs hold to 20 ps, and a goal of its sign-off holds it there | +20.0 ps at FF after the hold ECO (112 swaps, 6 delay cells) and after the counter clear ECO (22 cells, 5 of them delay cells) | sign-off goals |
| Counter clear ECO | cells added at most 22, none moved | 22 added, 0 moved, 0 removed, 55 nets routed again | sign-off goals and frozen |
| Power at SS in the workload | at most 29.6 mW, the specification's derived 28.2 mW plus 5% | 27.95 mW after the counter clear ECO, 27.96 mW as routed (release 1.2: 47.6 mW); memories 19.1 mW with 2 mW each for IR | sign-off power and goals |
| Memory clock gates | enables timed to the gate's clock | enables at least +618.6 ps setup at SS and +63.9 ps hold at FF; memory pins clocked at 263.6 to 284.9 ps at SS against a register mean of 259.2 ps (run signoff-c0374ca, whose hold ECO result has this run's SHA-256; the counter clear ECO changes no memory gate) | probe runs/probes/memory_gates.tcl |
| Scan shift | 10 ns | setup +4,536.6 ps at SS; hold as in func | sign-off slack |
| Throughput | one 384-bit inversion per 2,000 cycles | 1,258 cycles, two in flight | bench, run workload |
| Constant time | run time independent of data | 2,488 cycles for every lone job | bench, run latency |
| Flit crossing an idle instance | 3 cycles at most | 2 cycles | bench, run ring |
| Cells | about 50,000 placed; synthesis cap 99,000 | 48,319 placed after the counter clear ECO (48,297 after the hold ECO, 48,291 as routed); 43,071 synthesized (39,786 logic), the patched copy 42,801 | sign-off size |
| Limb width | 24 to 48 after trial synthesis | 32 (record "Trial synthesis at four limb widths") | trial synthesis |
| Utilization | 52% (within 2 points) | 52.6% routed, 48.3% placed | floorplan check |
| Height to width | 1.25 | 1.249 (117.6 x 146.88 um, 17,273 um2) | floorplan check, sign-off goals |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; 21 VDD and 21 VSS M9 straps | floorplan check, sign-off routing |
| SLVT share | 35% at most | 0% | clock check |
| Insertion delay and skew | 350 ps and 80 ps at SS | core_clk 284.8 ps (at a memory clock pin) and 54.9 ps, fabric_clk 281.0 ps and 16.9 ps | clock check |
| Routing and layout | no DRC | 0 router violations, LVS clean, 0 judged DRC markers in the default draw of 36 of the macro's 180 windows (the pair: 0 in 80 of 400) | sign-off routing, drc, lvs |
| DRC in other windows | no DRC | 0 judged markers in the draws `--seed 2` to `--seed 11` of the macro after its counter clear ECO and `--seed 2`, `--seed 3` of the pair, run on the databases of run signoff-409bec1, which are this run's; 134 of the macro's 180 windows lie in at least one draw (release 1.3's pair, whose database is this pair's: 304 of 400 in `--seed 2` to `--seed 11`) | sign-off drc `--seed` |
| Static IR drop | 2.5% in the macro | 0.90% on VDD, 1.06% on VSS (estimate: memories at 2 mW each on top of their Liberty power) | sign-off ir, memory IR |
| Memory supply stacks | four columns, none removed after routing | 484 stacks of 4 columns; every VDD bar 2, every VSS bar 1 | stack check |
| Ring pins | east pin at the west partner's offset and layer | 148 pairs matched on M6, in the database and the LEF | pin check |
| Scan | 8 chains, full scan | 8 chains, 5,279 flops, one lock-up latch; shift simulation passes | scan shift |
| Reset | no control output and no clock gate enable unknown after reset | passes on the RTL and the final netlist | reset simulation |
| Liberty against flat timing | 10 ps or 3% | all 1,720 arcs of each corner within tolerance at SS, TT and FF, late and early (worst -4.2 ps) | Liberty check |
| Flat pair timing, 40 ps offsets | no violation at SS and FF | links: hold +221.4 ps at SS and +71.6 ps at FF; inside an instance hold +41.5 ps at SS and +17.3 ps at FF; the pair's ports from the registers' arrival: hold +54.3 ps at SS and +30.3 ps at FF | pair timing |
| Coverage | 90% of lines and branches | 99.2% and 97.6% (the patched copy; the released RTL alike) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | macro 29 of 30 and 17 of 20 (each configuration); pair 26 and 19 | sign-off mutants |

The counter clear ECO's result, against release 1.3's hold ECO result
(both from run signoff-b9b0ca4, whose hold ECO result is release 1.3's
database):

| Figure | Release 1.3 | Counter clear ECO |
| --- | --- | --- |
| Cells placed | 48,297 | 48,319 (22 added, 0 moved, 0 removed) |
| Setup at SS | +28.9 ps | +28.9 ps |
| Hold at FF, TT, SS | +20.0, +27.9, +36.1 ps | +20.0, +27.9, +36.1 ps |
| Power at SS in the workload | 27.95 mW | 27.95 mW |
| IR drop, VDD and VSS | 0.90%, 1.06% | 0.90%, 1.06% |
| Wire length | 257,403 um | 257,761 um (55 nets routed again) |
| DRC, default draw and `--seed 2` to `--seed 11` | 0 | 0 in each |
| Liberty against flat timing, worst | -4.2 ps | -4.2 ps |
| Flat pair timing, inside an instance, hold at FF | +17.5 ps | +17.3 ps (links +71.6 ps, ports +30.3 ps) |

The AXI accept ECO's result against release 1.4's final database, both
from run signoff-41b59a5 (record "AXI accept ECO"):

| Figure | Release 1.4 | AXI accept ECO |
| --- | --- | --- |
| Cells placed | 48,319 | 48,336 (17 added, 0 moved, 0 removed, 47 nets routed again) |
| Setup at SS, TT, FF | +28.9, +315.2, +379.7 ps | +28.9, +314.3, +379.0 ps |
| Hold at FF, TT, SS | +20.0, +27.9, +36.1 ps | +20.0, +27.8, +36.1 ps |
| Power at SS in the workload | 27.95 mW | 27.95 mW |
| IR drop, worst rail | 1.06% | 1.06% |
| Wire length | 257,761 um | 257,841 um |
| Cell area | 7,100.5 um2 | 7,102.0 um2 |
| Synthesized cells of the patched copy | 42,801 | 42,932 |
| Coverage, lines and branches | 99.2%, 97.6% | 99.2%, 97.7% |
| Mutants, all and control | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 (the same four survivors) |
| DRC in the default draw, LVS | 0 judged markers, clean | 0 judged markers, clean |
| LEF | release 1.3's | byte for byte release 1.4's |
| Liberty against flat timing, worst | -4.2 ps | -4.2 ps, all 1,720 arcs of each corner within tolerance |
| Clock check at SS, insertion and skew | core_clk 284.8 and 54.9 ps, fabric_clk 281.0 and 16.9 ps (run signoff-b9b0ca4) | core_clk 284.9 and 54.9 ps, fabric_clk 281.6 and 17.4 ps |
| Flat pair timing at SS and FF, hold | inside an instance +41.5 and +17.3 ps, links +221.4 and +71.6 ps, ports +54.3 and +30.3 ps (run signoff-b9b0ca4) | inside an instance +41.5 and +20.0 ps, links +221.4 and +71.6 ps, ports +53.4 and +30.3 ps |

## Open items

Open with a row in `signoff/pending`, for the pair only:

- slack (`tool:`): the pair has no register of its own, and the SDC
  procedure at_mean_arrival of the sign-off command leaves out block
  masters when it looks for the mean register arrival, so every port
  budget of the pair counts from its clock ports while the macros' arcs
  include their own trees. Hold at the pair's inputs reads -211.9 ps at
  SS and the scan outputs' setup -134.3 ps at SS (run signoff-b9b0ca4,
  where the rows were tried again). Flat timing of the pair (`make
  pair-timing`) stands in, times the ports from the instances' mean
  register arrival and passes.
- parasitics (`tool:`): the 148 ring links join by abutment and have no
  wire, so extraction annotates nothing on them. Flat timing of the pair
  times them with both levels' parasitics, and passes.

Other known limits:

- sign-off's DRC judges 36 of the macro's 180 windows and 80 of the
  pair's 400 in each draw; the default draw and the draws `--seed 2` to
  `--seed 11` of the macro after its counter clear ECO judged 134 of its
  windows, and each later draw added fewer new windows (3 or 4). The
  other 46 are not judged (the probe runs/probes/drc_windows.py counts
  them). The pair's draws of this layout (default, `--seed 2` and `--seed
  3`) judged 148 of its 400 windows; the same pair database with release
  1.3's macros was judged in 304;
- electromigration is not checked, because ASAP7's technology LEF gives
  no current limits (design review row C5);
- sign-off of the pair reads the late Liberty model alone, so it reads
  hold at the macro's outputs too well by up to the early model's largest
  move of a delay table; the early model and flat timing of the pair give
  the real figure;
- drop along the M9 straps is left to the top: sign-off feeds each net
  over the whole of its M9 pins (design review row B2);
- the matrix entries are 34 bits wide, one more than the requirements'
  33, because no 33-bit code holds both -2^32 and +2^32 (design review
  row A1);
- four mutants of the macro survive, each argued unobservable in the
  testbench's notes (Open items), one of them the reset term of a memory
  clock gate;
- the test enable keeps every clock gate open in the capture cycle, so the
  enable logic in front of a gate is never observed by a capture (design
  review row E8);
- inside an instance, flat timing of release 1.4's pair kept less hold at
  FF than the macro alone (+17.3 ps against +20.0 ps, run
  signoff-b9b0ca4), so a smaller hold figure of the macro would not hold
  in the array; in run signoff-41b59a5 both read +20.0 ps;
- the hold ECO's swaps change the cells' implant layers (LVT to RVT);
  sign-off's DRC judged them only in its drawn windows;
- the patched testbench finds the cycle in which a clear takes effect by
  moving a lone job cycle by cycle, and then predicts the mid-traffic
  counts from it; a fault that lost the commit at a clear in both
  counters alike would look like a clear one cycle later and pass, and a
  clear cut by a fabric reset always took effect in the runs, so the
  other allowed outcome was never seen;
- the counter ECO's hold repair timed every changed net without wire, so
  two of its five delay cells (on the scan inputs of request_address[4]
  and [6]) may be more than the routed layout needs (design review row
  F3);
- the fabric reset run's cuts at the accept edge always assert the reset
  in the fabric cycle right after the readies rise, so a reset already
  sampled at that edge is not covered, and a read cut is seen only
  through rvalid, since a read changes no register;
- the 900 MHz grade: release 1.5, its hand-off, has not been built in a
  clean clone; sign-off's DRC judged its layout in the default draw alone;
  the second pass of its hold ECO repairs to 21 ps because sign-off read
  one hold path 0.35 ps under the ECO's own timing, and the cause of that
  difference was not looked into; the grade's pair `modinv_900_pair`, rebuilt from the new
  views, is SIGNOFF FAIL in run signoff-36d0779 on the two items that are
  `tool:` rows for `modinv_pair` (hold -197.9 ps and scan output setup
  -234.3 ps at SS, counted from the clock ports), which now have rows in
  `signoff/pending` too; its verdict with those rows was not on record at
  this commit, and flat timing of the grade's pair misses setup by 0.7 ps
  at SS from the pair's input scan_in[14] into u_east (budgets from the
  instances' mean register arrival), while its links keep +205.5 ps of
  hold and its registers +46.8 ps, so the grade's pair is not signed off
  and its FF case was not run
- a mutant draw with `--seed 2` of the counter ECO's design left control
  mutants 90 (result stage) and 91 (batch unit) alive. Neither can be seen
  at the ports (record "Mutant draw with seed 2"), which a proof confirms
  with the clock gates modelled as enables; the proof with the gates'
  latches did not finish, and no test was added.

## Releases

Release 1.4 is the hand-off: commit b9b0ca4, built and judged by run
signoff-b9b0ca4 (`make release` in a clean clone with an empty build
folder; record "Release 1.4" in runs/, with its manifest). Its macro is
signed off as routed, after its hold ECO and after its counter clear ECO,
also under the release bars (28, 29 and 29 passed), and its pair is SIGNOFF
FAIL under those bars on the two `tool:` rows alone. The commits after
b9b0ca4 add the 900 MHz grade's targets and, from commit acdf0d4, the AXI
accept ECO on release 1.4's result, so `make signoff` and `make release`
now build and judge that ECO's result; release 1.4's database is still
built on the way (`make counter-eco`), with the same figures in run
signoff-41b59a5. The AXI accept ECO's result has not been released: no
`make release` has run on it in a clean clone.
Release 1.3 (commit 48ec0ff, memory clocks gated, no counter clear),
release 1.2 (ungated memory clocks, 47.6 mW), 1.1 and 1.0 are kept in
runs/ as records.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the checks configured in
  `signoff/modinv.toml`, `signoff/modinv_eco.toml`,
  `signoff/modinv_counter_eco.toml`, `signoff/modinv_axi_eco.toml` and
  `signoff/modinv_pair.toml`, and
  for the 900 MHz grade `signoff/modinv_900.toml`,
  `signoff/modinv_900_eco.toml` and `signoff/modinv_900_pair.toml`; only
  its SIGNOFF PASS is signed off;
- OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`;
- Yosys with the slang front end, OpenROAD and OpenSTA (`sta`);
- KLayout with its Python module (`$PYTHON_EXE`), Verilator and Icarus
  Verilog;
- GNU Make, Python 3.11 and ImageMagick (`convert`, for `make pictures`).

## Build

The test command is `make test`. It runs the model's self-test, then side
by side the function checks of `signoff run` (lock, design, bench,
coverage, mutants), the counter ECO's lock, design and bench on its
patched copy and the same bench on a copy that loses the commit at a
clear (which must fail), the AXI accept ECO's lock, design and bench on
its patched copy and its fabric reset run with release 1.4's slave (which
must fail), the pair's bench and early run with the macro as
a black box, the flow through placement with the floorplan and scan check,
the placed-layout checks and the early sign-off run, the 900 MHz grade's
bench on the same copy at its clock periods and its fabric reset run with
release 1.4's slave (which must fail), and the 900 MHz grade's synthesis
with the early sign-off runs of `modinv_900` (on its synthesized netlist)
and `modinv_900_pair` (macro as a black box). CI
runs it. In a clean clone of commit 089d498 with an empty HOME it took
19.2 min (.ci/run, exit status 0), at low priority beside a detailed
route on 8 threads; at commit 9c6d57b, before the grade's bench, 15.8 min
with no other run; in a clean clone of commit
81956db it took 23.8 min beside a detailed route on 8 threads; it
took 22.9 min at commit d8e90d2 beside sign-off runs, and 13.7 min on
CI's own machine at commit 79a1e80, before the grade's checks.

| Command | What it does |
| --- | --- |
| `make bench` | `signoff run` on lock, design, bench, coverage and mutants |
| `make place`, `make cts`, `make route`, `make finish` | the macro's flow stages, each saving its database under `build/flow` |
| `make eco` | the hold ECO on the routed macro, as the variant `eco` |
| `make counter-copy`, `make counter-synth` | the released RTL and testbench copied to `build/eco/counter_clear` and patched with `eco/counter_clear.patch`; the copy synthesized with the flow's settings |
| `make counter-eco` | the counter clear ECO on the hold ECO's result, as the variant `counter_eco` (release 1.4's final database) |
| `make axi-copy`, `make axi-synth` | the released RTL and testbench copied to `build/eco/axi_valid` and patched with `eco/counter_clear.patch` and `eco/axi_valid.patch`; the copy synthesized with the flow's settings |
| `make axi-eco` | the AXI accept ECO on the counter clear ECO's result, as the variant `axi_eco`, whose result the views, the checks and the pair take |
| `make views`, `make pair-finish` | the macro's hand-off views from the ECO's result (one corner a session); the pair to GDS from them |
| `make signoff` | both levels to GDS with the hold ECO, the counter ECO and the AXI accept ECO, the whole `signoff run`s of the macro as routed, after each ECO and of the pair beside every own check with its planted faults, and the hand-off folder; results in `build/signoff/summary.txt` |
| `make release` | `make signoff`, then `signoff run --release` on the macro, its three ECOs and the pair |
| `make bench-900`, `make bench-900-before` | the 900 MHz grade's lock, design and bench on the AXI accept copy; its fabric reset run on the slave before the fix, which must fail |
| `make GRADE=900 ...` | the same targets for the 900 MHz grade, with `flow/config_900.mk` from the AXI accept copy into `results/asap7/modinv_900` (hold ECO in two passes as the final variant, no logic ECO) and its pair in `build/pair-flow-900`; `make GRADE=900 signoff` also builds release 1.4 (`make reference-1.4`), which the grade's frozen check and LEF comparison read |
| `make lef-compare`, `make check-vt` | the grade's LEF abstract against release 1.4's (outline, every pin, metal obstructions); the SLVT share of every saved stage, at most 35% by count |

Each own check has a target with `-fault` or `-faults` that plants its
faults and fails if one is not caught. The hand-off folder
(`build/handoff`) holds, from the database that sign-off judged, the LEF,
the late and early Liberty of SS, TT and FF, the GDS, the final netlist,
the SPEF, the SDC of each mode and a manifest with each file's SHA-256.
Tifton-MODINV integration notes give what the top provides and may rely
on.
