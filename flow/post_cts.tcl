# Timing repair after the clock tree

# Read the constraints again once the tree exists, so that the port budgets
# count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(MODINV_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tie the supply pins of the tree and the repair cells.
global_connect
