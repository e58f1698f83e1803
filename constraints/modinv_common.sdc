# Tifton-MODINV constraints shared by the modes

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 38 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Add the top's 40 ps offset between the two trees at one instance to every path
# between the clocks, in both directions. The clocks stay synchronous and timed.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks fabric_clk] -setup 78
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks fabric_clk] -hold 48
set_clock_uncertainty -from [get_clocks fabric_clk] -to [get_clocks core_clk] -setup 78
set_clock_uncertainty -from [get_clocks fabric_clk] -to [get_clocks core_clk] -hold 48

# test pins
# Hold scan_en and test_mode at the mode's value. The flow sets
# modinv_test_pins_free to leave them switching, so that shift paths get
# hold repair in the same run.
if {![info exists ::modinv_test_pins_free] || !$::modinv_test_pins_free} {
  set_case_analysis $test_pin_value [get_ports scan_en]
  set_case_analysis $test_pin_value [get_ports test_mode]
}

# port groups
set ring_inputs [get_ports {job_in_valid job_in_flit[*] job_out_credit res_in_valid res_in_flit[*] res_out_credit}]
set ring_outputs [get_ports {job_out_valid job_out_flit[*] job_in_credit res_out_valid res_out_flit[*] res_in_credit}]
# The AXI4-Lite names carry a west_ or east_ prefix at the pair level.
set axi_inputs [get_ports {*axi_awaddr[*] *axi_awprot[*] *axi_awvalid *axi_wdata[*] *axi_wstrb[*] *axi_wvalid *axi_bready *axi_araddr[*] *axi_arprot[*] *axi_arvalid *axi_rready}]
set axi_outputs [get_ports {*axi_awready *axi_wready *axi_bresp[*] *axi_bvalid *axi_arready *axi_rdata[*] *axi_rresp[*] *axi_rvalid}]
set core_inputs [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]
set fabric_inputs [get_ports fabric_rst_n]

# drivers and loads
# Timing views are written with modinv_skip_driving_cell set, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::modinv_skip_driving_cell] || !$::modinv_skip_driving_cell} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load $ring_load $ring_outputs
set_load 10 $axi_outputs
set_load 10 $core_outputs

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Count port budgets from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# ring links
# The minimum input delay is negative because the neighbour's clock may
# arrive 40 ps before this instance's.
set_input_delay {*}$core_reference -max $ring_input_max $ring_inputs
set_input_delay {*}$core_reference -min -40 $ring_inputs
set_output_delay {*}$core_reference -max $ring_output_max $ring_outputs
set_output_delay {*}$core_reference -min 0 $ring_outputs

# AXI4-Lite
set_input_delay {*}$fabric_reference -max $axi_max $axi_inputs
set_input_delay {*}$fabric_reference -min 0 $axi_inputs
set_output_delay {*}$fabric_reference -max $axi_max $axi_outputs
set_output_delay {*}$fabric_reference -min 0 $axi_outputs

# resets and test pins
set_input_delay {*}$core_reference -max $core_other_max $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $core_other_max $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_input_delay {*}$fabric_reference -max $fabric_other_max $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
