# After global placement

# Let detailed placement legalize the ring registers from where they stand.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Ring registers: $released released"

source $::env(FLOW_DIR)/scan_stitch.tcl
