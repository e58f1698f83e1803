# Power grid

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps
# pdngen keeps its straps clear of the macros' obstructions, which cover M9,
# and so cuts them at the macros. The straps are drawn here instead, one on
# each M9 supply pin of the macros from the south edge of the die to the
# north, and one more of each net in the west and east margins at the same
# pitch. They are the pair's supply pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set m9 [[[ord::get_db] getTech] findLayer M9]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial

  # find the macros' straps
  set starts {}
  foreach inst_name {u_west u_east} {
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m9 && [$box yMin] == 0 && [$box yMax] == [$master getHeight]} {
          lappend starts [expr {$origin_x + [$box xMin]}]
          set width [$box getDX]
        }
      }
    }
  }
  set starts [lsort -integer -unique $starts]
  if {[llength $starts] < 2} {
    error "the macros have fewer than two $net_name straps on M9"
  }

  # add one strap a pitch beyond each end
  set pitch [expr {[lindex $starts 1] - [lindex $starts 0]}]
  set west_start [expr {[lindex $starts 0] - $pitch}]
  set east_start [expr {[lindex $starts end] + $pitch}]
  if {$west_start >= [$die xMin]} {
    set starts [linsert $starts 0 $west_start]
  }
  if {$east_start + $width <= [$die xMax]} {
    lappend starts $east_start
  }

  # draw them as wires and pins
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach start $starts {
    odb::dbSBox_create $swire $m9 $start [$die yMin] [expr {$start + $width}] [$die yMax] STRIPE
    odb::dbBox_create $bpin $m9 $start [$die yMin] [expr {$start + $width}] [$die yMax]
  }
  $bpin setPlacementStatus FIRM
  puts "$net_name: [llength $starts] M9 straps, pitch [ord::dbu_to_microns $pitch] um"
}

# rails and stacks
# The drawn straps enter pdngen as an existing grid, and the rails of the
# margin rows reach them by two-cut stacks with the cut pitch of the macro's
# own grid.
define_pdn_grid -name straps -existing
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
