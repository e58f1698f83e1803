# SLVT leakage recovery

# Try each SLVT cell as its LVT twin, most slack first
# The twin stays where the worst setup slack at each of the cell's pins is
# still at least PLACE_SETUP_MARGIN ps, or no worse than before where it was
# below that already.

source $::env(FLOW_DIR)/supply_connect.tcl

proc modinv_pin_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [get_full_name $inst]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set margin [expr {[info exists ::env(PLACE_SETUP_MARGIN)] ? $::env(PLACE_SETUP_MARGIN) : 0.0}]
set db [ord::get_db]
set block [ord::get_db_block]
estimate_parasitics -placement

# SLVT cells and their slack before recovery
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      puts "SLVT recovery: $name has no LVT twin, kept at [$inst getName]"
      continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    lappend candidates [list [modinv_pin_slack $sta_inst] [$inst getName] $name ${base}_ASAP7_75t_L]
  }
}
# sta::worst_slack_cmd gives seconds, pin slacks are in the platform's unit
set worst_before [expr {[sta::worst_slack_cmd max] / [sta::unit_scale time]}]
set returned 0
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate before inst_name slvt lvt
  set sta_inst [sta::find_instance $inst_name]
  set lvt_cell [get_lib_cells */$lvt]
  set slvt_cell [get_lib_cells */$slvt]
  replace_cell $sta_inst [lindex $lvt_cell 0]
  set after [modinv_pin_slack $sta_inst]
  if {$after >= $margin || $after >= $before} {
    incr returned
  } else {
    replace_cell $sta_inst [lindex $slvt_cell 0]
    incr kept
  }
}
set worst_after [expr {[sta::worst_slack_cmd max] / [sta::unit_scale time]}]
puts [format "SLVT recovery: %d of %d SLVT cells returned to LVT, %d kept (margin %.1f ps); worst setup slack %.1f ps before, %.1f ps after" \
  $returned [llength $candidates] $kept $margin $worst_before $worst_after]
source $::env(FLOW_DIR)/vt_share.tcl
