# Pair flow constraints, 900 MHz speed grade

source $::env(MODINV_CONSTRAINTS)/modinv_900_func.sdc
