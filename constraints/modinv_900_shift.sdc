# Tifton-MODINV scan shift mode, 900 MHz speed grade
# Shift stays at 100 MHz in both grades, so the budgets are the 800 MHz
# macro's.

set core_period 10000
set fabric_period 10000
set test_pin_value 1

set ring_input_max 3000
set ring_output_max 3000
# every port carries 10 fF in shift
set ring_load 10
set axi_max 3000
set core_other_max 3000
set fabric_other_max 3000

source [file join [file dirname [info script]] modinv_common.sdc]
