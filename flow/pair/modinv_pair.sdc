# Pair flow constraints

source $::env(MODINV_CONSTRAINTS)/modinv_func.sdc
