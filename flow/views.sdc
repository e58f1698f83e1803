# Timing view constraints

# Leave the input drivers to the level above.
set ::modinv_skip_driving_cell 1

source [file join [file dirname [file normalize [info script]]] .. constraints modinv_func.sdc]
