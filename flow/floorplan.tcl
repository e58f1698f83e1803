# Floorplan additions

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# keep-out corner
# The process monitor of the array takes the south-east corner, so it gets
# no rows, no cells and no signal wires on M1 to M4.
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x [expr {[$die xMax] - $keepout}]
set keepout_y [expr {[$die yMin] + $keepout}]
odb::dbBlockage_create $block $keepout_x [$die yMin] [$die xMax] $keepout_y
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_x [$die yMin] [$die xMax] $keepout_y
}

# Cut the rows that reach into the keep-out.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}
puts "Keep-out of $::env(KEEPOUT_SIZE) um at the south-east corner"

source $::env(FLOW_DIR)/scan_swap.tcl
