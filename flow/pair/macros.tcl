# Macro placement

set block [ord::get_db_block]
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster modinv] getWidth]]
set west_x $::env(PAIR_WEST_MARGIN)
set east_x [expr {$west_x + $macro_width}]
set south_y $::env(PAIR_SOUTH_MARGIN)

# Abut the two instances, u_west's east edge on u_east's west edge.
# They reach the north edge of the die, past the core, which place_macro
# refuses, so they are placed in the database.
foreach {name x} [list u_west $west_x u_east $east_x] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $south_y]
  $inst setPlacementStatus FIRM
  puts "Macro $name at $x $south_y um"
}

# Stop unless the seam closes with no gap.
set west_box [[$block findInst u_west] getBBox]
set east_box [[$block findInst u_east] getBBox]
if {[$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
  error "u_west and u_east do not abut"
}

# keep-out corners
# Each macro leaves M1 to M4 free in its south-east corner for the process
# monitor. Block those layers there, so that the pair routes none of its own
# wires through the monitor's place.
set tech [[ord::get_db] getTech]
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
foreach name {u_west u_east} {
  set box [[$block findInst $name] getBBox]
  foreach layer_name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$box xMax] - $keepout}] [$box yMin] [$box xMax] [expr {[$box yMin] + $keepout}]
  }
}
