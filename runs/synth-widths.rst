Trial synthesis at four limb widths
===================================

The multiply-add unit's limb width, LIMB_BITS, moves the cell count the
most, so the full design was synthesized at each accepted width with the
flow's synthesis settings (``flow/config.mk``: slang front end, no
premapped adders, ABC mapping for delay at 1,250 ps, LVT and RVT, flat).
Only the package parameter differed between the four runs.
The counts come from the flow's post-synthesis report
(``flow/synth_report.tcl``), in which buffers and ties are counted apart,
as the sign-off size check does.

.. list-table::
   :header-rows: 1

   * - LIMB_BITS
     - Limbs
     - Logic cells
     - Buffers and ties
     - Flops
     - Cell area (um2)
     - Outline at 52% (um)
     - Cycles per inversion
   * - 24
     - 17
     - 34,253
     - 2,708
     - 5,037
     - 5,162.5
     - 106.4 x 133.9
     - 1,663
   * - 32
     - 13
     - 39,900
     - 3,209
     - 5,275
     - 6,004.2
     - 112.0 x 142.6
     - 1,258
   * - 40
     - 10
     - 45,936
     - 3,821
     - 5,600
     - 6,902.4
     - 117.6 x 151.2
     - 1,255
   * - 48
     - 9
     - 51,040
     - 4,335
     - 5,921
     - 7,726.3
     - 123.2 x 157.7
     - 1,254

The cycle counts are those of two inversions in flight at BATCHES = 35,
from the engine's own bench at each width; the testbench's workload run
measures 1,258 at LIMB_BITS = 32.
Above 32 bits the batch unit sets the pace (a fixed half frame of 34
cycles), so a wider limb adds about 6,000 cells a step and gains almost no
throughput.
At 24 bits the multiply-add unit sets it (a half frame of 45 cycles).

LIMB_BITS stays at 32.
Measured by cell count alone, 40 bits would come nearer the plan's
estimate of 50,000 placed cells: 32 bits placed 42,756 cells (run
``place-w32``), and 40 bits synthesizes to 49,757 cells with buffers.
The extra 6,000 cells at 40 bits would buy 3 cycles per inversion,
because the batch unit, not the multiply-add unit, sets the pace above
32 bits, so they would be logic added to reach a size.
The width that the plan chose is therefore kept, and the README lists the
cell count as under the estimate.

What was not run: placement at widths other than 32, so the placed counts
of the other widths are not measured.
