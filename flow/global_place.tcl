# After global placement

# Let detailed placement legalize the ring registers and memory clock gates
# from where they stand.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Ring registers and memory clock gates: $released released"

source $::env(FLOW_DIR)/scan_stitch.tcl
