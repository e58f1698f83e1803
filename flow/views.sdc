# Timing view constraints

# Leave the input drivers to the level above.
set ::modinv_skip_driving_cell 1

# Leave scan_en and test_mode switching, so that the views carry the scan
# arcs beside the functional ones.
set ::modinv_test_pins_free 1

# The 900 MHz grade names its own functional constraints.
if {[info exists ::env(MODINV_FUNC_SDC)]} {
  source $::env(MODINV_FUNC_SDC)
} else {
  source [file join [file dirname [file normalize [info script]]] .. constraints modinv_func.sdc]
}
