# Memory supply stack check

if {![info exists ::env(STACKS_DB)] || ![file exists $::env(STACKS_DB)]} {
  puts "FAIL: set STACKS_DB to a database with the power grid"
  exit 1
}

# Read the database and run the flow's check on it
puts "Memory stacks: checking $::env(STACKS_DB)"
read_db $::env(STACKS_DB)
if {[catch {source [file join [file dirname [info script]] .. flow memory_stacks.tcl]} message]} {
  puts "FAIL: $message"
  exit 1
}
exit 0
