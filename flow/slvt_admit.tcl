# SLVT for timing repair after placement

# Admit the SLVT cells that no other pattern bars
# Later stages load the design with the full list again and add no SLVT.

set slvt_pattern *_ASAP7_75t_SL
set others {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {$pattern ne $slvt_pattern} {
    lappend others $pattern
  }
}
if {[lsearch -exact $::env(DONT_USE_CELLS) $slvt_pattern] < 0} {
  puts "Error: DONT_USE_CELLS does not bar $slvt_pattern, so SLVT was not barred before timing repair"
  exit 1
}
set admitted 0
set kept 0
foreach cell [get_lib_cells */$slvt_pattern] {
  set name [get_name $cell]
  set barred 0
  foreach pattern $others {
    if {[string match $pattern $name]} {
      set barred 1
      break
    }
  }
  if {$barred} {
    incr kept
  } else {
    unset_dont_use $cell
    incr admitted
  }
}
if {$admitted == 0} {
  puts "Error: no SLVT cell found to admit; is SLVT in ASAP7_USE_VT?"
  exit 1
}
puts "SLVT admitted for timing repair: $admitted library cells, $kept kept barred by other patterns"
source $::env(FLOW_DIR)/vt_share.tcl

# Repair setup with a margin for the tree and the routes
# The flow's own repair after this hook has no setup margin. PLACE_SETUP_MARGIN
# (ps) holds back what clock tree synthesis and routing are expected to take.
if {[info exists ::env(PLACE_SETUP_MARGIN)] && $::env(PLACE_SETUP_MARGIN) > 0} {
  estimate_parasitics -placement
  log_cmd repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
  source $::env(FLOW_DIR)/vt_share.tcl
}
