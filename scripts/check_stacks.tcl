# Memory supply stack check on a routed database
#
# Reads STACKS_DB and runs the check of flow/memory_stacks.tcl alone: every
# stack on a memory's M4 supply bars has a pad at least 481 nm wide and
# 40 nm from the memory's pins, and every bar keeps a stack. It exits 1 on
# a fault or when the check cannot run.
if {![info exists ::env(STACKS_DB)] || ![file exists $::env(STACKS_DB)]} {
  puts "FAIL: set STACKS_DB to a routed database"
  exit 1
}
read_db $::env(STACKS_DB)
set ::env(MEMORY_STACKS_STEP) check
if {[catch {source [file join [file dirname [info script]] .. flow memory_stacks.tcl]} message]} {
  puts "FAIL: $message"
  exit 1
}
exit 0
