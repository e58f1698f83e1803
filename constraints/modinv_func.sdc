# Tifton-MODINV functional mode

set core_period 1250
set fabric_period 2500
set test_pin_value 0

set ring_input_max 440
set ring_output_max 440
set ring_load 4
set axi_max 1250
set core_other_max [expr {0.5 * $core_period}]
set fabric_other_max [expr {0.5 * $fabric_period}]

source [file join [file dirname [info script]] modinv_common.sdc]
