# Flow constraints of the 900 MHz speed grade

# Leave scan_en and test_mode free, so that the flow repairs hold on the
# shift paths along with the functional ones.
set ::modinv_test_pins_free 1

source $::env(MODINV_CONSTRAINTS)/modinv_900_func.sdc

# Give paths from the test pins the 10 ns that they have in shift, where
# alone they switch. Sign-off holds them constant in the functional mode, so
# these multicycles only keep the flow from sizing the scan enable tree for
# the functional clocks.
set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}] -to [get_clocks fabric_clk]
set_multicycle_path -hold -end 3 -from [get_ports {scan_en test_mode}] -to [get_clocks fabric_clk]
