# Memory supply stack check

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
