Pair port budgets against the registers' arrival
================================================

The pair's whole run signoff-4e72a17 missed hold by 232.3 ps at SS at the
pair's inputs.
The pair has no register of its own, and the SDC procedure that sign-off
provides (``at_mean_arrival`` in its sdc.tcl) leaves out every instance of
a block master when it looks for the mean register arrival.
At the pair it therefore returns ``-clock core_clk`` with no reference pin,
and every budget counts from the clock port.
The macros' Liberty hold arcs hold their own clock trees, so the budgets
ask each input for about 230 ps that the array never sees.
Sign-off's effective SDC and its worst hold path at SS::

  set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {core_rst_n}]

  Startpoint: scan_in[13] (input port clocked by core_clk)
  Endpoint: u_east (rising edge-triggered flip-flop clocked by core_clk)
      0.0000    0.0000 v input external delay
      0.0261    0.0276 v input226/Y (BUFx2_ASAP7_75t_R)
      0.0042    0.0673 ^ u_east/core_clk (modinv)
      0.1846    0.2599   library hold time
                -0.2322   slack (VIOLATED)

Nothing in the pair's SDC can move that reference.
The locked budgets hold the ``-min`` input delays at most -40 ps and 0 ps,
so an offset for the macros' trees would break the sdc check, and it would
add delay that the array does not have.
The row ``modinv_pair:slack:hold/*`` in signoff/pending is therefore a
``tool:`` row.

Stand-in
--------

Flat timing of the pair (``scripts/pair_flat_timing.tcl``, ``make
pair-timing``) reads the pair's netlist with both instances' netlists and
parasitics.
It now sets ``clock_tree_built`` before it reads the shared SDC, so that
``at_mean_arrival`` finds the instances' registers and counts every port
budget from their mean arrival.
It then times the pair's inputs and outputs with both instances on time,
since the locked budgets already hold the neighbours' 40 ps offset.
``PORT_REFERENCE=clock_port`` counts the budgets from the clock ports
instead, as the views do, and ``make pair-timing-fault`` requires that case
to fail.

On the databases of signoff-4e72a17 at SS (build/pt-test, SS-registers.log
and SS-clock_port.log)::

  core_clk budgets count from u_west/u_result_queue.write_data_q[26]$_DFF_P_/CLK
  fabric_clk budgets count from u_west/u_axi_slave.axi_rdata[15]$_SDFF_PN0_/CLK
  pass ports with budgets from the registers' mean arrival: setup 162.1 hold 29.8

  core_clk budgets count from the clock port
  FAIL ports with budgets from the clock ports: setup 282.1 hold -235.3

.. list-table::
   :header-rows: 1

   * - Pair ports at SS
     - Setup (ps)
     - Hold (ps)
   * - Sign-off, budgets from the clock ports
     - +288.3
     - -232.3
   * - Flat timing, budgets from the clock ports
     - +282.1
     - -235.3
   * - Flat timing, budgets from the registers' mean arrival
     - +162.1
     - +29.8

Flat timing agrees with sign-off within 6 ps where both count from the clock
ports.
The first script crashed (exit 139) because it kept the path ends of one
search while it ran the next, which frees them; each slack is now read
before the next search.
