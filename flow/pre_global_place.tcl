# Before global placement

source $::env(FLOW_DIR)/ring_registers.tcl
source $::env(FLOW_DIR)/memory_gates.tcl
