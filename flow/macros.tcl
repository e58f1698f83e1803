# Memory placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# find the memories
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in {fakeregfile_64x64 fakeregfile_128x64}} {
    lappend memories $inst
  }
}
if {[llength $memories] != 6} {
  error "expected 6 register files, found [llength $memories]"
}

proc find_memory {memories pattern} {
  set found [lsearch -all -inline -glob [lmap inst $memories {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "no single register file matches $pattern"
  }
  return [lindex $found 0]
}

# Keep x on the site and M5 grids (0.432 um) and y on the row and M4 grids
# (2.16 um), so that the M4 pins sit on tracks in every orientation.
proc grid_x {x} {
  return [expr {0.432 * round($x / 0.432)}]
}
proc grid_y {y} {
  return [expr {2.16 * floor($y / 2.16)}]
}

set operand [[ord::get_db] findMaster fakeregfile_64x64]
set operand_width [ord::dbu_to_microns [$operand getWidth]]
set operand_height [ord::dbu_to_microns [$operand getHeight]]
set queue [[ord::get_db] findMaster fakeregfile_128x64]
set queue_width [ord::dbu_to_microns [$queue getWidth]]
set queue_height [ord::dbu_to_microns [$queue getHeight]]

# columns
# The ring stages take the outer tenth of the width (12 um) on each side.
# The operand memories frame the multiply-add unit a fifth of the width in,
# and the queues sit in the north corners.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set queue_west [grid_x [expr {0.108 * $die_width}]]
set operand_west [grid_x [expr {0.216 * $die_width}]]
set operand_east [grid_x [expr {$die_width - 0.216 * $die_width - $operand_width}]]
set queue_east [grid_x [expr {$die_width - 0.108 * $die_width - $queue_width}]]

# rows
set upper_operand [grid_y [expr {$core_middle + 2.0}]]
set lower_operand [grid_y [expr {$core_middle - 2.0 - $operand_height}]]
set queue_y [grid_y [expr {$core_top - $queue_height}]]

# Face the pins of the west column east, which mirrors the macro.
place_macro -macro_name [find_memory $memories *u_mem_f*] -location [list $operand_west $upper_operand] -orientation MY
place_macro -macro_name [find_memory $memories *u_mem_g*] -location [list $operand_west $lower_operand] -orientation MY
place_macro -macro_name [find_memory $memories *u_mem_d*] -location [list $operand_east $upper_operand] -orientation R0
place_macro -macro_name [find_memory $memories *u_mem_e*] -location [list $operand_east $lower_operand] -orientation R0
place_macro -macro_name [find_memory $memories *u_job_mem*] -location [list $queue_west $queue_y] -orientation MY
place_macro -macro_name [find_memory $memories *u_result_mem*] -location [list $queue_east $queue_y] -orientation R0

foreach inst $memories {
  $inst setPlacementStatus FIRM
}
