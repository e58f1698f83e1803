# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]

# Find the macro pins on a port's net, as edge, layer, centre and size.
proc macro_pins {bterm} {
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set box [$iterm getBBox]
    set mterm [$iterm getMTerm]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {[$box xMin] == [$inst_box xMin]} {
      set edge west
    } elseif {[$box xMax] == [$inst_box xMax]} {
      set edge east
    } elseif {[$box yMin] == [$inst_box yMin]} {
      set edge south
    } else {
      error "macro pin [$mterm getName] is on no west, east or south edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend found [list $edge $layer $x $y [$box dx] [$box dy]]
  }
  return $found
}

# Put each port across the margin from the macro pin that it serves, on the
# same layer. A port that feeds both macros goes on the south edge, midway
# between their pins, so that its wires to them are equally long.
set placed [dict create west 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [macro_pins $bterm]
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] edge layer x y width height
  } elseif {[llength $pins] == 2} {
    lassign [lindex $pins 0] edge layer x y width height
    lassign [lindex $pins 1] other_edge other_layer other_x
    if {$edge ne "south" || $other_edge ne "south"} {
      error "port [$bterm getName] feeds two macro pins off the south edge"
    }
    set x [expr {($x + $other_x) / 2}]
  } else {
    error "port [$bterm getName] reaches [llength $pins] macro pins"
  }
  switch $edge {
    west {
      set x [expr {[$die xMin] + $width / 2}]
    }
    east {
      set x [expr {[$die xMax] - $width / 2}]
    }
    south {
      set y [expr {[$die yMin] + $height / 2}]
    }
  }
  place_pin -pin_name [$bterm getName] -layer $layer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]] \
    -force_to_die_boundary
  dict incr placed $edge
}
puts "Ports placed: [dict get $placed west] west, [dict get $placed east] east, [dict get $placed south] south"

# Stop on any port that is still unplaced, to keep the north edge empty.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] has no place"
  }
}
