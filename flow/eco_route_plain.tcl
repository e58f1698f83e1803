# ECO routing with every net open to the router
# The touched nets have no wire and new guides from the repair step. Every
# other net keeps its wire, and the router may move it to clear a rule, so
# that its own check covers the whole layout, corner spacing included.

read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set route_report $::env(ECO_ROUTE_REPORT)
set route_log "[file rootname $route_report].log"
set route_args [list -output_drc $route_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[info exists ::env(REPAIR_PDN_VIA_LAYER)] && $::env(REPAIR_PDN_VIA_LAYER) ne ""} {
  lappend route_args -repair_pdn_vias $::env(REPAIR_PDN_VIA_LAYER)
}
file delete $route_report

# Route in detail
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that was not touched. Such a net loses its wire too, keeps its guides, and
# the route runs again.
set released {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
  set file [open $route_log]
  set lines [regexp -all -inline -line {^.*DRT-1231.*$} [read $file]]
  close $file
  if {$attempt == 3 || ![llength $lines]} {
    puts "ECO: FAIL, detailed route stopped: $message"
    exit 1
  }
  set count 0
  foreach line $lines {
    foreach word [split [string map {\" " " ' " " ( " " ) " " , " "} $line]] {
      set iterm [$block findITerm $word]
      set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [$block findNet $word]}]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend released [$net getName]
      incr count
    }
  }
  puts "ECO: DRT-1231 in [llength $lines] messages, $count nets lose their wires"
  if {$count == 0} {
    puts "ECO: FAIL, no routed net found in the DRT-1231 messages"
    exit 1
  }
}
set violations [detailed_route_num_drvs]
puts "ECO: router violations $violations"
write_db $::env(ECO_ROUTE_DB)
set file [open "[file rootname $route_report].result" w]
puts $file [list $violations $released]
close $file
