Placement of the full design at LIMB_BITS 32
============================================

Run ``place-w32``: the committed RTL at LIMB_BITS = 32 through synthesis,
floorplan, scan swap, power grid, global placement, chain stitching,
detailed placement and the flow's placement-stage repair, on 8 threads.
Timing is at the slow corner (SS) with ideal clocks, scan flops, clock
gates, 5% derates and 38 ps of setup uncertainty.

Result
------

From ``3_place_report.log``::

   Placed: 42756 cells (39901 logic, 2855 buffers and ties), 0.0% SLVT
   Placed: core 109.84 x 140.40 um, cells 6485.7 um2, macros 1498.1 um2, utilization 52.4%
   worst slack max 70.38
   tns max 0.00
   worst slack min 0.15

Nine of the ten worst setup paths run through the batch unit's divstep
loop, from ``delta[0]`` or ``delta[11]`` to ``low_product_e[27..31]`` and
``matrix_q`` or ``matrix_r[30..32]``, with 70 to 97 ps to spare.
The tenth is in the multiply-add unit (``base_e_negative`` to
``u_lane_b.multiple_base[31]``, 83 ps).
The placed picture shows the plan's west-to-east data flow.
The register file sits south-centre rather than south-west, and a strip
about 10 um wide along the east edge holds only the ring output registers.
Neither costs timing at this stage, so no region constraint was added.

.. image:: modinv-place.png

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
     - Before
     - After
   * - Setup WNS -75 ps, all on the scan enable tree
     - The flow's SDC leaves scan_en and test_mode switching so that shift
       paths get hold repair, and the repair then sized their fan-out for
       1,250 ps
     - Multicycles in the flow's SDC alone give those pins the 10 ns that
       they have in shift; the sign-off SDCs hold them by case analysis
     - -75 ps
     - +70 ps
   * - Ring registers about 17 um from their pins
     - The placer pulls them towards the logic that they feed
     - ``flow/ring_registers.tcl`` holds them at their pins during global
       placement and releases them for detailed placement
     - 17 um
     - 4.0 um or less
   * - 4,314 supply pins off the grid (signoff grid check)
     - Cells added after the power grid was built were never connected
     - ``flow/supply_connect.tcl`` runs global_connect after detailed
       placement, the placement repair and the clock tree
     - 4,314
     - 0
   * - ``fail load/shift: job_in_credit, job_out_flit[0] ... 4 fF``
       (signoff early run)
     - The shift mode took the ring ports' functional load of 4 fF; the
       limits ask 10 fF on every port in shift
     - ``constraints/modinv_shift.sdc`` sets 10 fF
     - sdc fail
     - sdc pass

After the matrix entries became 34 bits wide (commit e7d0460), a clean
checkout placed again through the test command (run ``place-w32b``)::

   Placed: 42541 cells (39558 logic, 2983 buffers and ties), 0.0% SLVT
   Placed: core 109.84 x 140.40 um, cells 6499.6 um2, macros 1498.1 um2, utilization 52.5%
   worst slack max 114.92
   tns max 0.00
   worst slack min 0.13

Synthesis gave 39,557 logic cells and 3,249 buffers and ties, against
39,900 and 3,209 before.
The worst paths are again the batch unit's divstep loop, now with 115 ps
to spare, and the sequencer's frame counter (135 ps).
The gain of 45 ps comes from a different mapping of the batch unit and is
not counted on, because placement of the same netlist moves it by tens of
picoseconds.

Checks run on the placed database: the floorplan and scan check
(``make check-floorplan``: utilization, keep-out, pin sides and layers, the
east-west pin match, macro orientation, eight chains of 659 or 660 flops,
one lock-up latch, routing layers), ``signoff run --early`` (PARTIAL, every
item that it runs passes) and ``signoff run --only placement,macros,grid``
(pass).

Not run: the clock tree, routing, IR drop and DRC of the power grid's via
stacks, and timing at the fast corner on a built tree.
