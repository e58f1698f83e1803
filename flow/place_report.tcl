# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PLACE_STAGE)] ? $::env(PLACE_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
puts "Report on $stage.odb"
estimate_parasitics -placement
set block [ord::get_db_block]

# cells and area
set placed 0
set logic 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr placed
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {![regexp {^(BUF|HB|TIE)} $name]} {
    incr logic
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set overlap_x [expr {max(0, [$core xMax] - max([$core xMin], [$die xMax] - $keepout_size))}]
set overlap_y [expr {max(0, min([$core yMax], [$die yMin] + $keepout_size) - [$core yMin])}]
set keepout [expr {double($overlap_x) * $overlap_y / 1e6}]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
puts [format "Placed: %d cells (%d logic, %d buffers and ties), %.1f%% SLVT" \
  $placed $logic [expr {$placed - $logic}] [expr {100.0 * $slvt / $placed}]]
puts [format "Placed: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout)}]]

# slack
# The slow corner sets setup and the fast one hold.
puts "Setup:"
report_worst_slack -max
report_tns -max
puts "Hold:"
report_worst_slack -min

# Name the unit of a pin by the first two levels of its instance.
proc unit_of {pin} {
  set name [get_full_name $pin]
  set parts [split $name {/.}]
  if {[llength $parts] <= 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 3)}]] .]
}

puts "Worst setup paths at slow:"
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 9] {
  set start [[[$path path] start_path] pin]
  set end [$path pin]
  puts [format "  %8.1f ps  %-28s %s -> %s" [expr {[$path slack] * 1e12}] "[unit_of $start] -> [unit_of $end]" \
    [get_full_name $start] [get_full_name $end]]
}

# register table
# The unit map colours each register by the unit in its name.
if {[info exists ::env(PLACE_UNITS)]} {
  set table [open $::env(PLACE_UNITS) w]
  puts $table "die modinv 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match SDFH* [$master getName]]} {
      set kind register
    } else {
      continue
    }
    set box [$inst getBBox]
    puts $table "$kind [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
  close $table
}

# picture
# Leave out the supply grid, which hides the cells.
if {[info exists ::env(PLACE_IMAGE)]} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
  save_image -width 1000 $::env(PLACE_IMAGE)
  puts "Picture in $::env(PLACE_IMAGE)"
}
