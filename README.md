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

Release 1.2 is the hand-off. It comes from run signoff-ef4adba, which is
`make release` in a clean clone of commit ef4adba (below). Its memories
stand on the M9 strap grid, so every memory via stack is drawn with four
columns and no metal is removed after routing. The macro gets SIGNOFF
PASS both as routed (`modinv`) and after its hold ECO (`modinv_eco`, the
macro that is handed off), also under the release bars (`signoff run
--release`), and every own check passes. The hold ECO swaps 114 launch
registers for RVT twins of the same footprint and adds 7 delay cells,
which brings hold at FF from +7.1 to +20.0 ps with setup unchanged. The
pair `modinv_pair`, built from the ECO's views, is **not signed off**. Its
whole run is SIGNOFF OPEN, and its only misses are two checks where the
sign-off command cannot serve the pair (`tool:` rows in
`signoff/pending`, each with the own check that stands in and passes).

## Targets and results

Figures come from run signoff-ef4adba, the release run of release 1.2:
`make release` in a clean clone of commit ef4adba, which built both levels
to GDS, made the hold ECO, and ran every sign-off step, own check and
planted fault. It repeated run signoff-15e9504: every database from the
floorplan to the ECO's result has the same SHA-256, and the figures are
the same. Later commits add the floorplan check of each memory's x, two
probes, and documents and records. Slacks are sign-off's, with extracted
parasitics and 5% OCV. runs/README.rst gives every run, the record
"Release 1.2" the release run, and "Memories on the strap grid" the
change of layout and the hold ECO on it.

| Target | Specification | Measured | Check | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS | 1,250 ps | setup +17.3 ps after the hold ECO (TT +305.4, FF +374.1); as routed +17.3 (TT +305.4, FF +373.3) | sign-off slack | signoff-ef4adba |
| Fabric clock | 2,500 ps, 2:1 with the core clock | inside the same analysis, no violation | sign-off slack | signoff-ef4adba |
| Hold, SS and FF | 8 ps uncertainty | after the hold ECO +30.9 ps at SS (scan_in[6] into a result queue flop), +20.0 ps at FF (between two lane A flops); as routed +19.3 and +7.1 ps (scan_in[5] into a batch unit flop) | sign-off slack | signoff-ef4adba |
| Hold ECO's margin | none; the ECO repairs hold to 20 ps, and a goal of the ECO's sign-off holds it there | +20.0 ps at FF, the worst corner | sign-off goals | signoff-ef4adba |
| Scan shift | 10 ns | setup +4,534.9 ps at SS; hold as in func | sign-off slack | signoff-ef4adba |
| Throughput | one 384-bit inversion per 2,000 cycles | 1,258 cycles, two in flight | bench, run workload | signoff-ef4adba |
| Constant time | run time independent of data | 2,488 cycles for every lone job | bench, run latency | signoff-ef4adba |
| Flit crossing an idle instance | 3 cycles at most | 2 cycles | bench, run ring | signoff-ef4adba |
| Cells | about 50,000 placed; synthesis cap 99,000 | 48,010 placed after the hold ECO (48,003 as routed); 42,530 synthesized (39,336 logic) | sign-off size | signoff-ef4adba |
| Limb width | 24 to 48 after trial synthesis | 32 | trial synthesis | record "Trial synthesis at four limb widths" |
| Utilization | 52% (within 2 points) | 52.5% routed, 48.1% placed | floorplan check | signoff-ef4adba |
| Height to width | 1.25 | 1.249 (117.6 x 146.88 um, 17,273 um2) | floorplan check, sign-off goals | signoff-ef4adba |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; 21 VDD and 21 VSS M9 straps | floorplan check, sign-off routing | signoff-ef4adba |
| SLVT share | 35% at most | 0% | clock check | signoff-ef4adba |
| Insertion delay and skew | 350 ps and 80 ps at SS | core_clk 280.0 ps and 58.5 ps, fabric_clk 263.0 ps and 22.3 ps | clock check | signoff-ef4adba |
| Routing and layout | no DRC | 0 router violations, LVS clean, 0 judged DRC markers in the 36 of 180 windows that sign-off's deck drew (the pair: 0 in 80 of 400) | sign-off routing, drc, lvs | signoff-ef4adba |
| DRC in other windows | no DRC | 0 judged markers in the draws `--seed 2` to `--seed 9` of the macro after its ECO and `--seed 2` to `--seed 6` of the pair, on the databases of run signoff-15e9504, which are the released ones; with the default draw they judged 127 of the macro's 180 windows and 221 of the pair's 400 | sign-off drc `--seed`, DRC window probe | signoff-15e9504 |
| Static IR drop | 2.5% in the macro | 1.55% on VDD, 1.84% on VSS (estimate: memories at 2 mW each); the job and result memories at most 0.63% on VDD and 0.82% on VSS | sign-off ir, memory IR | signoff-ef4adba |
| Memory supply stacks | four columns, none removed after routing | 484 stacks of 4 columns; every VDD bar 2, every VSS bar 1 | stack check | signoff-ef4adba |
| Power at SS | none | 47.6 mW in the workload | sign-off power | signoff-ef4adba |
| Ring pins | east pin at the west partner's offset and layer | 148 pairs matched on M6, in the database and the LEF | pin check | signoff-ef4adba |
| Scan | 8 chains, full scan | 8 chains of 659 to 660 flops (5,279), one lock-up latch; shift simulation passes | scan shift | signoff-ef4adba |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | reset simulation | signoff-ef4adba |
| Liberty against flat timing | 10 ps or 3% | all 1,720 arcs of each corner within tolerance at SS, TT and FF, late and early (worst -4.4 ps) | Liberty check | signoff-ef4adba |
| Flat pair timing, 40 ps offsets | no violation at SS and FF | links: hold +197.5 ps at SS and +57.3 ps at FF; inside an instance hold +46.7 ps at SS and +11.6 ps at FF; the pair's ports from the registers' arrival: hold +50.7 ps at SS and +25.6 ps at FF | pair timing | signoff-ef4adba |
| Coverage | 90% of lines and branches | 99.2% and 97.6% | sign-off coverage | signoff-ef4adba |
| Mutants | 26 of 30, 14 of 20 in control | macro 29 of 30 and 18 of 20; pair 26 and 19 | sign-off mutants | signoff-ef4adba |

## What is closed and what is open

Closed: the specification, interface and integration notes, the reference
model and its vectors, the RTL of both levels (frozen at LIMB_BITS = 32;
the one change since freeze made r's constant bit 0 and lane B's constant
digit bits wires, for the rtl check, which now pairs every register), the
testbenches of both levels with one shared package, the constraints of
both modes, the flow of both levels to GDS with scan, designed clock
trees, floorplan, pins and power grid, the hand-off views and folder, and
the project's own checks. Each own check is seen to fail on planted
faults.

Closed since release 1.0, in run signoff-a977423: the macro's DRC (the
48 M7.W.2 markers came from via stacks drawn across the whole strap;
commit fb23a7e draws four-column stacks) and its hold at FF (+12.5 ps,
from -5.1 ps), the pair's DRC (0 judged markers, from 139), the pair's
levels check, and flat pair timing at FF (ports +19.4 ps, inside an
instance +5.6 ps).

Closed in run signoff-e80378a: DRC outside the default draw of windows.
`signoff run --only drc --seed 2` on the pair of run signoff-a977423
failed with 16 M4.S.2 and 24 M4.W.3 markers inside u_east, at the east
edge of the mirrored job memory, where a VDD strap ended over the ends of
the memory's supply bars and pdngen cut the via stacks short
(three-column stacks on 360 x 96 nm pads, 36 nm from the memory's pins).
The flow's final stage drops every memory stack with fewer than four
columns on the routed database (88 on this layout, 44 of them two-column
stacks at the result memory), and its check, `make check-stacks-fault`,
holds the rest to four columns, finds stubs and counts the stacks of
every bar. The draws `--seed 2` and `--seed 3` then pass at both levels
(record "Memory supply stacks"). Release 1.2 replaces the drop with
memories placed on the strap grid (below).

Closed in runs signoff-eco-7 and signoff-86bd712: the hold ECO (`make eco`). It failed its
own layout check in six trials that added 59 to 126 delay cells and
routed 120 to 250 nets among held wires. It now first swaps each LVT
register that launches a path below the 20 ps margin for its RVT twin.
The twin has the same size, pins and obstructions (checked for each
swap), so no cell or wire moves. Delay cells then take the two port paths
that are left. On the routed macro of run signoff-e80378a, 110 swaps and 2
delay cells left 4 nets to route, with no violation around them. The
planted faults of `make eco-fault` (a hold miss, a short, a swap to
another footprint) were each caught. `signoff run signoff/modinv_eco.toml`
passed on the result with the macro's limits, its [frozen] table against
the routed macro, and every other check of the macro, and the DRC draws
`--seed 2` and `--seed 3` passed on it too. Hold is +20.0 ps at
FF, +30.1 ps at TT and +40.8 ps at SS, and setup is +17.9 ps unchanged
(record "Hold ECO trial", seventh trial).

Closed in release 1.2 (runs signoff-15e9504 and signoff-ef4adba): the
memory supply at its cause (design review rows C2, C3 and C5). The flow
moves each memory by at most 2.16 um to where both ends of every supply
bar lie between M9 straps and every VDD bar crosses two VDD straps, so
pdngen draws only four-column stacks and no metal is deleted after
routing. The stack check runs right after the power grid, which CI's flow
through placement reaches, and again on the final database, and it fails
a bar with fewer stacks than whole straps crossing it. The macro gets
SIGNOFF PASS as routed (setup +17.3 ps at SS, hold +7.1 ps at FF) and
after its hold ECO (114 swaps and 7 delay cells, hold +20.0 ps at FF),
with 484 stacks, a drop of 1.55% on VDD and 1.84% on VSS, and 0 judged
DRC markers in the default draw and the draws `--seed 2` to `--seed 9`. The hold ECO needed
two changes of its rerouting to pass its own layout check on this layout
(record "Memories on the strap grid"). Run signoff-15e9504 was not a clean
run; the release run signoff-ef4adba, in a clean clone, repeated it
database for database (record "Release 1.2").

Closed after release 1.2: the floorplan check holds each memory's x to the
strap rule on the placed and the routed database (design review row D9);
it fails the four moved memories on release 1.1's placed database, and its
planted fault `memory_x` is caught. It passes on the placed and routed
databases of run signoff-ef4adba, and `make test` passed with it in a
clean clone of commit 08511f4.

Open with a row in `signoff/pending`:

- pair, slack (`tool:`): the pair has no register of its own, and the
  SDC procedure at_mean_arrival of the sign-off command leaves out block
  masters when it looks for the mean register arrival, so every port
  budget of the pair counts from its clock ports while the macros' arcs
  include their own trees of about 260 ps. Hold at the pair's inputs
  reads -209.2 ps at SS and the scan outputs' setup -95.2 ps at SS (run
  signoff-ef4adba, where the rows were tried again). Flat timing of the
  pair (`make pair-timing`) stands in, times the ports from the
  instances' mean register arrival and passes (record "Pair port budgets
  against the registers' arrival").
- pair, parasitics (`tool:`): the 148 ring links join by abutment and
  have no wire, so extraction annotates nothing on them. Flat timing of
  the pair times them with both levels' parasitics, and passes.

Other known limits:

- sign-off of the pair reads one Liberty file for each corner, the late
  model, so it reads hold at the macro's outputs too well, by up to the
  early model's largest move of a delay table (33.2 ps at SS in run
  signoff-ef4adba); the early model (`read_liberty -min`) and flat timing
  of the pair give the real figure;
- drop along the M9 straps is left to the top: sign-off feeds each net
  over the whole of its M9 pins (design review row B2);
- placed cells are 4% under the estimate of 50,000, by choice of limb
  width (run record "Trial synthesis at four limb widths");
- the matrix entries are 34 bits wide, one more than the requirements'
  33, because no 33-bit code holds both -2^32 and +2^32 (design review
  row A1);
- three mutants of the macro survive: one takes the test enable off the
  response registers' clock gate, which no port shows with the clocks at
  2:1 or 1:1; two change internal state that no output shows (the
  arguments are in the testbench's notes, Open items);
- sign-off's DRC judges 36 of the macro's 180 windows and 80 of the
  pair's 400 in each draw. The default draw and the draws `--seed 2` to
  `--seed 9` together judged 127 of the macro's windows, and the default
  and `--seed 2` to `--seed 6` 221 of the pair's (runs/probes/drc_windows.py,
  record "Release 1.2"); 53 windows of the macro and 179 of the pair are
  not judged by sign-off's DRC, and later draws add four or five new
  windows each at the macro;
- every VDD bar of a memory has two four-column stacks and every VSS bar
  one. Electromigration is not checked, because ASAP7's technology LEF
  gives no current limits (design review row C5);
- the spacing from a memory stack's M4 pad to the memory's pins is left
  to sign-off's DRC and its drawn windows (design review rows C7 and D3);
- inside an instance, flat timing of the pair keeps +11.6 ps of hold at
  FF, 8.4 ps less than the macro alone (+20.0 ps, run signoff-ef4adba): a
  smaller hold figure of the macro would not hold in the array;
- the hold ECO's swaps change the cells' implant layers (LVT to RVT);
  sign-off's DRC judged them only in its drawn windows.

## Releases

Release 1.2 is the hand-off: commit ef4adba, built and judged by run
signoff-ef4adba (`make release` in a clean clone with an empty build
folder; record "Release 1.2" in runs/). The macro is signed off as routed
and after its hold ECO, and the ECO's result is what the hand-off folder
holds. `signoff run --release` gives SIGNOFF PASS for `modinv` (28
passed) and `modinv_eco` (29 passed), its record check included. The
pair is not signed off: its whole run is SIGNOFF OPEN on the `tool:` rows
slack and parasitics, for which flat timing of the pair (`make
pair-timing`) stands in and passes at SS and FF in the same run. Under the
release bars the pair's run is SIGNOFF FAIL on those two rows alone.

The hand-off folder (`make handoff`), from the database that sign-off
judged (SHA-256 of the ECO's 6_final.odb d1ed5a84...a4b1ee4ab):

| File | Bytes | SHA-256 |
| --- | --- | --- |
| modinv.lef | 71,879 | 512b493074bcfbdca349ae55e58d4cd90c5e44fab63d1e01b5c7132a423d4242 |
| modinv_ss.lib | 359,114 | 03c02eab925e00a0052767f1a6401e87d04175a71777c7e2cb9da3b63d79085d |
| modinv_ss_early.lib | 359,121 | c59d2b8cc0aedc9d1d5170bbe109a4b87f5bfaf332a5319f591705afa0f99cde |
| modinv_tt.lib | 358,481 | 82d8d96950fec4485356469918f729921879eeb533b892c3b90f171bf75f1793 |
| modinv_tt_early.lib | 358,488 | f244d39de607fede80062611772be6ce5a5c26a403497487c1ae79f69563fc5d |
| modinv_ff.lib | 357,825 | 73a9b0fced430fe968ce7b65f30c01ad068ded0c431e5430f637e11b75ac5e0f |
| modinv_ff_early.lib | 357,832 | 5b229108f2a504d1988e59b575a8fa683ea73d9984c865658b2d9dde549917b4 |
| modinv.gds | 66,543,336 | 0198cc6d966a5f37275db60d3ffe20a3ddd3529e1c78f325cbec80e585636add |
| modinv.v | 5,663,340 | 7850e5098ee15d6fe838543840cce7b568497519f42ff7ff89a16c8d22313812 |
| modinv.spef | 72,795,691 | 50e80eb0bc5899ac31b5c7c6151fe16ec04119e0a28d275fed0a8c975e0e580d |
| constraints/modinv_func.sdc | 344 | 1298e42ec27ff1320cdb07e7bc2200529c9b1868276c065a5f37467243a3787d |
| constraints/modinv_shift.sdc | 337 | cea4db7662078b66e24377d8c46539b8aca7eed8ca2118dab2eeb071476b56ae |
| constraints/modinv_common.sdc | 4,082 | 8cacea8597a8c07bdbda66a331477046d3c04dabe74a38d2fe9297daffd7eaff |

Its manifest reads the tree as "1 modified: runs/signoff.csv", the file
that the run's own `--record` runs rewrite before the hand-off step; it is
committed as it was written.

Release 1.1 (commit 6e5d8e4, run signoff-6e5d8e4) is the layout before
the memories moved onto the strap grid, with 88 memory stacks deleted
after routing; its macro signed off the same way (record "Release 1.1").
Release 1.0 (commit 4067796, run signoff-4067796) was cut from a run that
failed at both levels, on the macro's DRC (48 M7.W.2 markers) and hold at
FF (-5.1 ps), and on the pair's DRC and levels. It is kept in runs/ as the
record "Release 1.0".

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `modinv_pkg.sv` holds LIMB_BITS; `rtl/pair/` the pair level |
| `sim/` | simulation models of the two register-file macros, written from their LEF pins |
| `tb/` | the testbench of the macro and its shared package, the pair's in `tb/pair/`, and unit benches in `tb/unit/` |
| `model/` | the Python reference model, its self-test and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks; `flow/pair/` the pair's flow; `flow/views.tcl` the hand-off views |
| `scripts/` | the project's own checks (floorplan and scan, pins, clock trees, memory supply stacks, scan shift, reset simulation, Liberty accuracy, flat pair timing), the hand-off script and the layout picture |
| `tests/faults/` | the planted faults that each own check must catch |
| `designs/` | the design descriptions of both levels |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, run records, `signoff.csv` and the layout pictures |

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges the checks configured in
  `signoff/modinv.toml`, `signoff/modinv_eco.toml` and
  `signoff/modinv_pair.toml`; only its SIGNOFF
  PASS is signed off;
- OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`;
- Yosys with the slang front end, OpenROAD and OpenSTA (`sta`);
- KLayout with its Python module (`$PYTHON_EXE`), Verilator and Icarus
  Verilog;
- GNU Make, Python 3.11 and ImageMagick (`convert`, for `make pictures`).

## Build and hand-off

The test command is `make test`. It runs the model's self-test, then the
function checks of `signoff run` (lock, design, bench, coverage, mutants)
beside the flow through placement, the floorplan and scan check, the
placed-layout checks and the early sign-off run, and then the pair's bench
and early run with the macro as a black box. CI runs it.

| Command | What it does |
| --- | --- |
| `make model-test` | the reference model's self-test |
| `make bench` | `signoff run` on lock, design, bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each saving its database under `build/flow` |
| `make check-floorplan` | the floorplan and scan check on the placed database (`check-floorplan-routed` on the routed one) |
| `make placed-checks`, `make early` | `signoff run` on placement, macros and grid, and `signoff run --early`, on the placed database |
| `make cts`, `make route`, `make finish` | the macro's later stages, to GDS |
| `make views` | the macro's LEF, late and early Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF and SDC in `build/views` |
| `make pair-finish` | the pair's flow to GDS, from the macro's views and GDS |
| `make check-pins`, `make check-clocks` | the pin match of two abutted instances; insertion delay, skew, utilization and Vt share at SS |
| `make check-stacks` | the memory supply stacks of the routed database, as the flow checks them after the power grid and before 6_final: four columns each, no stub, a stack under every strap that crosses a bar |
| `make memory-ir IR_RUN=FOLDER` | the worst static drop at each memory on VDD and VSS, from a sign-off run folder's ir results |
| `make scan-shift`, `make reset-sim` | the scan shift through all eight chains of the final netlist; the four-state reset simulation in Icarus |
| `make check-liberty`, `make pair-timing` | the Liberty models against flat timing at SS, TT and FF; flat timing of the pair at SS and FF with 40 ps clock offsets and the pair's ports at their budgets |
| `make handoff RUN=NAME` | the hand-off folder `build/handoff` (below) |
| `make eco`, `make eco-fault` | the hold ECO on the routed macro, as the variant `eco`, and its check with each planted fault |
| `make signoff-eco` | `make eco`, `make eco-fault` and `signoff run` on the ECO's result (`signoff/modinv_eco.toml`) |
| `make signoff` | both levels from a clean checkout to GDS with the macro's hold ECO, the views from the ECO's result, the whole `signoff run`s of the macro before and after the ECO and of the pair beside every own check with its planted faults, and the hand-off folder; the results in `build/signoff/summary.txt` |
| `make release` | `make signoff`, then `signoff run --release` on the macro, its ECO and the pair |
| `make pictures` | the layout pictures in `runs/` |

Each own check has a target with `-fault` or `-faults` that plants its
faults and fails if one is not caught.

The hand-off folder holds, from the database that sign-off judged, the LEF
abstract, the late and early Liberty of SS, TT and FF, the GDS, the final
netlist, the SPEF, the SDC of each mode, and `manifest.txt` with each
file's size and SHA-256, the commit, the run and the checksum of the
database that the views were written from. The level above reads each
corner as `read_liberty -max modinv_ss.lib` and `read_liberty -min
modinv_ss_early.lib`. The integration notes give what the top provides
and may rely on.
