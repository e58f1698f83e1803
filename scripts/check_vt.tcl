# Threshold voltage share of a saved stage

if {![info exists ::env(VT_DB)]} {
  puts "usage: VT_DB=stage.odb openroad -exit scripts/check_vt.tcl"
  exit 1
}
if {![file exists $::env(VT_DB)]} {
  puts "FAIL: $::env(VT_DB) is missing"
  exit 1
}
read_db $::env(VT_DB)
puts "[file tail [file dirname $::env(VT_DB)]]/[file tail $::env(VT_DB)]"
source [file join [file dirname [info script]] .. flow vt_share.tcl]
