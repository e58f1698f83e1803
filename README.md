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
<img src="runs/modinv_pair-route.png" width="560" alt="Routed pair: two abutted macros with their port buffers in narrow west, east and south margins">

The design is **not signed off**. Both levels have been built from a clean
checkout to GDS by `make signoff`, and each has a whole `signoff run` on
record. The macro passes every sign-off check but rtl; the pair has five
open checks. Every miss is listed below and in `signoff/pending`.

## Targets and results

Sign-off figures of the macro come from run signoff-4e72a17: `make
signoff` from a clean checkout of commit 737d89b, brought to commit
4e72a17 (which changes only the Makefile's sign-off steps) before those
steps ran. The macro's flow files at that commit are those of the current
one. The other own checks' figures come from run signoff-dd2e2e5, the
first such run, one commit before the scan output buffer and the -nofsm
synthesis. Each row names its run, and runs/README.rst gives every run. Slacks are sign-off's, with extracted
parasitics and 5% OCV.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS | 1,250 ps | setup +41.5 ps (TT +311.7, FF +377.0) | signoff-4e72a17 |
| Fabric clock | 2,500 ps, 2:1 with the core clock | inside the same analysis, no violation | signoff-4e72a17 |
| Hold, SS and FF | 8 ps uncertainty | +11.4 ps at SS, +3.6 ps at FF | signoff-4e72a17 |
| Scan shift | 10 ns | setup +4,552 ps at SS, hold +3.6 ps at FF | signoff-4e72a17 |
| Throughput | one 384-bit inversion per 2,000 cycles | 1,258 cycles, two in flight | bench, run workload |
| Constant time | run time independent of data | 2,488 cycles for every lone job | bench, run latency |
| Flit crossing an idle instance | 3 cycles at most | 2 cycles | bench, run ring |
| Cells | about 50,000 placed; synthesis cap 99,000 | 46,569 placed; 43,307 synthesized (40,003 logic) | signoff-4e72a17 |
| Limb width | 24 to 48 after trial synthesis | 32 | synth-widths |
| Utilization | 52% (within 2 points) | 52.5% placed, 55.2% routed | place-w32b, signoff-4e72a17 |
| Height to width | 1.25 | 1.27 (112.0 x 142.56 um die) | signoff-4e72a17 |
| SLVT share | 35% at most | 0% | signoff-4e72a17, clock check |
| Insertion delay and skew | 350 ps and 80 ps at SS | core_clk 285.9 ps and 63.7 ps, fabric_clk 262.6 ps and 13.2 ps; mean arrivals of the two clocks 0.2 ps apart | signoff-4e72a17, clock check |
| Routing | no DRC, signals M1 to M7 | 0 router violations, 0 judged DRC markers, LVS clean | signoff-4e72a17 |
| Static IR drop | 2.5% in the macro | 1.99% (estimate: memories at 2 mW each) | signoff-4e72a17 |
| Power at SS | none | 47.6 mW in the workload | signoff-4e72a17 |
| Ring pins | east pin at the west partner's offset and layer | 148 pairs matched on M6, in the database and the LEF | signoff-dd2e2e5, pin check |
| Scan | 8 chains, full scan | 8 chains of 660 to 661 flops (5,283), one lock-up latch; shift simulation passes | signoff-dd2e2e5, scan shift |
| Liberty against flat timing | 10 ps or 3% | all 1,720 arcs within tolerance at SS, TT and FF: setup, hold, late and early delays to outputs, with the scan arcs (worst -1.3 ps) | views written from the signoff-4e72a17 database, Liberty check |
| Flat pair timing, 40 ps offsets | no violation at SS and FF | links between the instances: setup +651.5 ps and hold +173.7 ps at SS, setup +930.0 ps and hold +58.4 ps at FF; inside the instances hold **-2.3 ps at FF (miss)**, where signoff-dd2e2e5 kept +4.0 ps | signoff-4e72a17, pair timing |
| Coverage | 90% of lines and branches | 99.1% and 97.6% | signoff-4e72a17 |
| Mutants | 85% of 30, 70% of 20 in control | macro 93.3% and 90%; pair 86.7% and 95% with the extended pair bench (83.3% and 90% before it) | signoff-4e72a17; pair-mutants, the pair's function checks with the extended bench at 5da2f0a |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the RTL of both levels, the testbenches of both levels, the
constraints of both modes, the flow of both levels to GDS with scan,
designed clock trees, floorplan, pins and power grid, the hand-off views
of the macro (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), and the
project's own checks: floorplan and scan, pin match, clock trees and Vt
share, scan shift, four-state reset simulation, Liberty accuracy and flat
timing of the pair. Each own check is seen to fail on planted faults.

RTL freeze is declared at LIMB_BITS = 32. The RTL has not changed since
commit e7d0460, and the runs of this pass called for no RTL change.

Open (each with its row in `signoff/pending`):

- macro, rtl: three RTL registers have no partner in the netlist
  (`u_engine.matrix_r[0]` and the lane b `second_digits[1:0]`, which
  synthesis folded), and 106 of 5,875 registers that read them are left
  unmatched. Gate simulation of every bench run on both netlists passes and
  equiv proves the final netlist against the synthesized one, so the gap
  lies between the RTL and synthesis. Keeping the RTL's state encoding
  (-nofsm) took the count from 172 to 106.
- pair, slack: hold at the pair's inputs misses by up to 232 ps at SS
  (run signoff-4e72a17). The shared SDC counts the port budgets from the
  mean clock arrival at the pair's registers, which are the macros' clock
  pins, while the macros' Liberty arcs include their own trees of about
  280 ps. The pair needs budgets that count from the macros' internal
  arrival.
- pair, parasitics: the 148 ring links join by abutment and have no wire,
  so extraction annotates nothing on them. Flat timing of the pair with
  both levels' parasitics times them instead and passes. This row's reason
  starts with `tool:`.
- pair, crossings and constrained: the macro's views are written in
  functional mode with test_mode held low, so scan_out and the two tied
  responses have no arc. The pair sees 20 asynchronous outputs, 16 of them
  (scan_out) unconstrained; the tied responses have a function of 0 in the
  views. scan_out needs arcs from a view written with the test pins free.
- pair, levels: the macro's whole run does not pass yet.
- flat pair timing (own check): at FF, hold between registers inside an
  instance misses by 2.3 ps in run signoff-4e72a17. The macro alone keeps
  +3.6 ps, and flat timing of the pair loses about 6 ps there, so the
  macro needs more hold margin or a hold ECO. The links between the
  instances pass at both corners.
- height to width is 1.27, not 1.25: the outline keeps the width at 20
  pitches of the M9 grid and took rows to hold 52% utilization;
- the cell count is 7% under the estimate of 50,000, by choice of limb
  width (run record "Trial synthesis at four limb widths");
- the matrix entries are 34 bits wide, one more than the requirements'
  33, because no 33-bit code holds both -2^32 and +2^32 and the plan's wrap
  left the divstep bound unproved (design review row A1);
- sign-off of the pair reads one Liberty file for each corner, the late
  model, so it reads hold at the macro's outputs up to 17.6 ps too well;
  the early model (`read_liberty -min`) and flat timing of the pair give
  the real figure;
- four mutants of the macro survive: two need test_mode high, which the
  functional benches hold low; two change internal state that no output
  shows (a capture of d and e low words that the next DE pass overwrites,
  and a start pulse out of reset whose spurious batch ends before any job
  reaches its slot); none has a test that can tell;
- the pair's testbench repeats much of the macro's instead of sharing it
  in a package.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `modinv_pkg.sv` holds LIMB_BITS; `rtl/pair/` the pair level |
| `sim/` | simulation models of the two register-file macros, written from their LEF pins |
| `tb/` | the testbench of the macro, of the pair in `tb/pair/`, and unit benches in `tb/unit/` |
| `model/` | the Python reference model, its self-test and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks; `flow/pair/` the pair's flow; `flow/views.tcl` the hand-off views |
| `scripts/` | the project's own checks: floorplan and scan, pins, clock trees, scan shift, reset simulation, Liberty accuracy, flat pair timing |
| `tests/faults/` | the planted faults that each own check must catch |
| `designs/` | the design descriptions of both levels |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, run records, `signoff.csv` and the layout pictures |

## Tools

The project needs these installed tools: `signoff`, the sign-off command,
which judges the checks configured in `signoff/modinv.toml` and
`signoff/modinv_pair.toml`; OpenROAD-flow-scripts with its ASAP7 platform
in `$FLOW_HOME`; Yosys with the slang front end; OpenROAD and OpenSTA
(`sta`); KLayout; Verilator; Icarus Verilog; GNU Make and Python 3.11.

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
| `make cts`, `make route`, `make finish` | the macro's later stages, to GDS |
| `make views` | the macro's LEF, late and early Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF and SDC in `build/views` |
| `make handoff RUN=signoff-COMMIT` | the LEF, Liberty, GDS, netlist, SPEF and each mode's SDC of the judged database in `build/handoff`, with a manifest of sizes, SHA-256, commit and the database's checksum |
| `make pair-finish` | the pair's flow to GDS, from the macro's views and GDS |
| `make check-pins`, `make check-clocks` | the pin match of two abutted instances; insertion delay, skew, utilization and Vt share at SS |
| `make scan-shift`, `make reset-sim` | the scan shift through all eight chains of the final netlist; the four-state reset simulation in Icarus |
| `make check-liberty`, `make pair-timing` | the Liberty models against flat timing at SS, TT and FF; flat timing of the pair at SS and FF with 40 ps clock offsets |
| `make signoff` | both levels from a clean checkout to GDS, the views, both whole `signoff run`s and every own check with its planted faults; the results in `build/signoff/summary.txt` |

Each own check has a target with `-fault` or `-faults` that plants its
faults and fails if one is not caught. `make signoff` takes about three
hours on 8 threads.
