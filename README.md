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

<img src="runs/modinv-place.png" width="320" alt="Placed macro: job queue north-west, result queue north-east, f and g memories west and d and e memories east of the multiply-add unit, keep-out south-east">

The design is **not signed off**. It has been taken through placement,
a first designed clock tree and global route; detailed routing of the
current design, GDS and the hand-off views are still to come.

## Targets and results

Figures come from commit e7d0460 (run place-w32b, a clean checkout
through the test command) unless a row names another run, whose commit
runs/README.rst gives.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 5% OCV, 38 ps uncertainty | 1,250 ps | setup WNS +114.9 ps, TNS 0, after placement on ideal clocks | place-w32b |
| Fabric clock | 2,500 ps, 2:1 with the core clock | inside the same run, no violation | place-w32b |
| Hold, SS and FF | 8 ps uncertainty | +0.13 ps after placement repair, ideal clocks | place-w32b |
| Throughput | one 384-bit inversion per 2,000 cycles | 1,258 cycles, two in flight | bench, run workload |
| Constant time | run time independent of data | 2,488 cycles for every lone job (x = 0, out of range, no inverse, random) | bench, run latency |
| Flit crossing an idle instance | 3 cycles at most | 2 cycles | bench, run ring |
| Cells | about 50,000 placed; synthesis cap 99,000 | 42,541 placed; 42,806 synthesized | place-w32b |
| Limb width | 24 to 48 after trial synthesis | 32 | synth-widths |
| Utilization | 52% (within 2 points) | 52.5% | place-w32b |
| Height to width | 1.25 | 1.27 (112.0 x 142.56 um die) | place-w32b |
| SLVT share | 35% at most | 0% | place-w32b |
| Ring pins | east pin at the west partner's offset and layer | all 148 pairs matched on M6 | place-w32b, floorplan check |
| Scan | 8 chains, full scan | 8 chains of 660 to 661 flops (5,283), one lock-up latch | place-w32b, floorplan check |
| Insertion delay and skew | 350 ps and 80 ps | core_clk 385 ps and a register-to-register spread of 66 ps; fabric_clk 348 ps (the stock tree gave 448 ps and 87 ps) | cts-designed-6, cts-stock |
| Global and detailed route | no overflow, no DRC | no overflow, 20% of resources, setup +22.5 ps at global route; 0 router violations | cts-grt-baseline, route-baseline |
| Static IR drop | 2.5% in the macro | not run | |
| Layers | signals M1 to M7, supply M8 and M9 | set in the flow; nothing routed yet | |
| Liberty models against flat timing | 10 ps or 3% | not built | |
| Coverage | 90% of lines and branches | 99.1% and 97.6% | signoff function checks |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | signoff function checks |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the RTL of both levels, the testbenches of both levels, the
constraints of both modes, and the flow through placement with scan,
floorplan, pins and power grid. `signoff run` passes lock, design, bench,
coverage and mutants on the macro, and lock, design and bench on the pair.
The macro's placed database passes the early run, placement, macros and
grid, and the pair's netlist, with the macro as a black box, passes the
early run. The floorplan and scan check is seen to fail on seven planted
faults.

Open:

- the clock tree: the designed tree meets the skew budget but misses the
  insertion budget by 35 ps on core_clk, and still needs 2,639 hold
  buffers, about half of them on scan inputs (run record "Designed clock
  tree, judged at global route");
- detailed routing, antennas, fill and GDS, and with them every sign-off
  check that needs a routed layout;
- the pair level's floorplan and flow, and its sign-off;
- the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC)
  and the checks on them (pin match of two abutted instances, model
  accuracy, flat timing of the pair);
- the scan shift simulation through every chain and the four-state reset
  simulation;
- height to width is 1.27, not 1.25: the outline keeps the width at 20
  pitches of the M9 grid and took rows to hold 52% utilization;
- the cell count is 15% under the estimate of 50,000, by choice of limb
  width (run record "Trial synthesis at four limb widths");
- the matrix entries are 34 bits wide, one more than the requirements'
  33, because no 33-bit code holds both -2^32 and +2^32 and the plan's wrap
  left the divstep bound unproved (design review row A1);
- the pair's testbench repeats much of the macro's (the register model,
  the vector reader and the result checks) instead of sharing them in a
  package;
- five mutants survive: two need test_mode high, which the functional
  benches hold low; one changes only which of a waiting read and write the
  AXI slave serves first, which the specification leaves free; two change
  internal state of the batch unit and sequencer that no output shows
  (a capture of d and e low words that the next DE pass overwrites, and a
  start pulse out of reset that the first job's start overrides); none of
  them has a test yet that can tell.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `modinv_pkg.sv` holds LIMB_BITS; `rtl/pair/` the pair level |
| `sim/` | simulation models of the two register-file macros, written from their LEF pins |
| `tb/` | the testbench of the macro, of the pair in `tb/pair/`, and unit benches in `tb/unit/` |
| `model/` | the Python reference model, its self-test and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | the floorplan and scan check |
| `designs/` | the design descriptions of both levels |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, run records and the layout picture |

## Tools

The project needs these installed tools: `signoff`, the sign-off command,
which judges the checks configured in `signoff/modinv.toml`;
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`; Yosys with
the slang front end; OpenROAD; Verilator; GNU Make and Python 3.11.

## Commands

The test command is `make test`. It runs the model's self-test, then the
function checks of `signoff run` (lock, design, bench, coverage, mutants)
beside the flow through placement, the floorplan and scan check, the
placed-layout checks and the early sign-off run. CI runs it.

| Command | What it does |
| --- | --- |
| `make model-test` | the reference model's self-test |
| `make bench` | `signoff run` on lock, design, bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each saving its database under `build/flow` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make placed-checks` | `signoff run` on placement, macros and grid of the placed database |
| `make early` | `signoff run --early` on the placed database |
