# Tifton-MODINV functional mode, 900 MHz speed grade
# Budgets of the specification's section on the 900 MHz grade: the ring
# ports take 560 ps in and out, so that the two maxima add up to at least
# 1,111 - 38 + 40 = 1,113 ps and two abutted instances close the link
# between them; AXI4-Lite keeps the top's 1,250 ps on the fabric clock;
# resets and test pins keep half the period. fabric_clk runs at exactly half
# of core_clk, with rising edges aligned.

set core_period 1111
set fabric_period 2222
set test_pin_value 0

set ring_input_max 560
set ring_output_max 560
set ring_load 4
set axi_max 1250
set core_other_max [expr {0.5 * $core_period}]
set fabric_other_max [expr {0.5 * $fabric_period}]

source [file join [file dirname [info script]] modinv_common.sdc]
