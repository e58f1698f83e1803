# Ring pin match of abutted instances

if {![info exists ::env(PINS_DB)]} {
  puts "usage: PINS_DB=design.odb \[PINS_LEF=abstract.lef\] openroad -exit scripts/check_pins.tcl"
  exit 2
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "pass: $message"
}

puts "Reading $::env(PINS_DB)"
read_db $::env(PINS_DB)
set block [ord::get_db_block]
set design [$block getName]

# Collect the pin shapes of the block as {name {direction supply shapes}}, each
# shape as {layer x0 y0 x1 y1}
proc database_pins {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set net [$bterm getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    dict set pins [$bterm getName] [list [$bterm getIoType] $supply $shapes]
  }
  return $pins
}

# Collect the pin shapes of a LEF macro in the same form
proc abstract_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    dict set pins [$mterm getName] [list [$mterm getIoType] $supply $shapes]
  }
  return $pins
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Check the pairs of one view
# The east neighbour is the same view moved right by its width, so its west
# pins land on this instance's east edge.
proc check_view {label pins x0 y0 x1 y1} {
  global failures
  set before $failures
  set pitch [expr {$x1 - $x0}]
  puts ""
  puts "$label: outline [um $x0] [um $y0] [um $x1] [um $y1] um"

  # pair the ring pins
  set pairs {}
  foreach name [lsort -dictionary [dict keys $pins]] {
    if {![regexp {^(job|res)_(in|out)_(.+)$} $name -> ring side rest]} {
      continue
    }
    set partner [expr {$side eq "in" ? "${ring}_out_$rest" : "${ring}_in_$rest"}]
    if {![dict exists $pins $partner]} {
      fail "$label: $name has no partner $partner"
      continue
    }
    if {$side eq "in"} {
      lappend pairs $name $partner
    }
  }
  if {![llength $pairs]} {
    fail "$label: no ring pins"
    return
  }

  # edge shapes of this instance and of the east neighbour
  set edge_shapes {}
  set neighbour_shapes {}
  dict for {name pin} $pins {
    foreach shape [lindex $pin 2] {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {$sx1 >= $x1} {
        lappend edge_shapes [list $name $layer $sx0 $sy0 $sx1 $sy1]
      }
      if {$sx0 <= $x0} {
        lappend neighbour_shapes [list $name $layer [expr {$sx0 + $pitch}] $sy0 [expr {$sx1 + $pitch}] $sy1]
      }
    }
  }

  foreach {west east} $pairs {
    set problems {}
    set west_pin [dict get $pins $west]
    set east_pin [dict get $pins $east]

    # directions
    set west_direction [expr {[string match *_credit $west] ? "OUTPUT" : "INPUT"}]
    set east_direction [expr {$west_direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
    if {[lindex $west_pin 0] ne $west_direction} {
      lappend problems "$west is [lindex $west_pin 0], not $west_direction"
    }
    if {[lindex $east_pin 0] ne $east_direction} {
      lappend problems "$east is [lindex $east_pin 0], not $east_direction"
    }

    # one shape each
    set west_shapes [lindex $west_pin 2]
    set east_shapes [lindex $east_pin 2]
    if {[llength $west_shapes] != 1 || [llength $east_shapes] != 1} {
      lappend problems "[llength $west_shapes] and [llength $east_shapes] shapes, not one each"
      fail "$label: $west / $east: [join $problems {, }]"
      continue
    }
    lassign [lindex $west_shapes 0] west_layer wx0 wy0 wx1 wy1
    lassign [lindex $east_shapes 0] east_layer ex0 ey0 ex1 ey1

    # edges, layer, offset and width
    if {$wx0 != $x0} {
      lappend problems "$west is [um [expr {$wx0 - $x0}]] um inside the west edge"
    }
    if {$ex1 != $x1} {
      lappend problems "$east is [um [expr {$x1 - $ex1}]] um inside the east edge"
    }
    if {$west_layer ne $east_layer} {
      lappend problems "layers $west_layer and $east_layer"
    }
    if {$wy0 != $ey0} {
      lappend problems "offsets [um [expr {$wy0 - $y0}]] and [um [expr {$ey0 - $y0}]] um"
    }
    if {$wy1 - $wy0 != $ey1 - $ey0} {
      lappend problems "widths [um [expr {$wy1 - $wy0}]] and [um [expr {$ey1 - $ey0}]] um"
    }

    # contact with the neighbour
    # Shapes on one layer connect where they touch along a length, and the
    # east pin must touch its partner alone.
    set touched {}
    set contact 0
    foreach shape $neighbour_shapes {
      lassign $shape name layer nx0 ny0 nx1 ny1
      set length [expr {min($ny1, $ey1) - max($ny0, $ey0)}]
      if {$layer eq $east_layer && $nx0 <= $ex1 && $nx1 >= $ex0 && $length > 0} {
        lappend touched $name
        if {$name eq $west} {
          set contact $length
        }
      }
    }
    if {$contact == 0} {
      lappend problems "$east does not touch the neighbour's $west"
    }
    foreach name $touched {
      if {$name ne $west} {
        lappend problems "$east touches the neighbour's $name"
      }
    }

    set place "$west_layer at [um [expr {$wy0 - $y0}]] um, width [um [expr {$wy1 - $wy0}]] um, contact [um $contact] um"
    if {[llength $problems]} {
      fail "$label: $west / $east: [join $problems {, }]"
    } else {
      pass "$label: $west / $east: $place"
    }
  }

  # other pins on the east and west edges
  # Supply pins may meet their own net, every other contact is a short.
  foreach shape $edge_shapes {
    lassign $shape name layer sx0 sy0 sx1 sy1
    if {[regexp {^(job|res)_(in|out)_} $name]} {
      continue
    }
    foreach other $neighbour_shapes {
      lassign $other other_name other_layer nx0 ny0 nx1 ny1
      if {$other_name eq $name && [lindex [dict get $pins $name] 1]} {
        continue
      }
      if {$other_layer eq $layer && $nx0 <= $sx1 && $nx1 >= $sx0 && min($ny1, $sy1) > max($ny0, $sy0)} {
        fail "$label: $name touches the neighbour's $other_name"
      }
    }
  }

  set failed [expr {$failures - $before}]
  puts "$label: [expr {[llength $pairs] / 2}] ring pairs checked, $failed failed"
}

# database
set die [$block getDieArea]
check_view database [database_pins $block] [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# LEF abstract
if {[info exists ::env(PINS_LEF)] && $::env(PINS_LEF) ne ""} {
  puts ""
  puts "Reading $::env(PINS_LEF)"
  set libs_before [[ord::get_db] getLibs]
  read_lef -library $::env(PINS_LEF)
  set master NULL
  foreach lib [[ord::get_db] getLibs] {
    if {$lib ni $libs_before && [$lib findMaster $design] ne "NULL"} {
      set master [$lib findMaster $design]
    }
  }
  if {$master eq "NULL"} {
    fail "$::env(PINS_LEF) holds no macro $design"
  } else {
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail "LEF size [um [$master getWidth]] by [um [$master getHeight]] um differs from the die, [um [$die dx]] by [um [$die dy]] um"
    } else {
      pass "LEF size equals the die, [um [$master getWidth]] by [um [$master getHeight]] um"
    }
    check_view LEF [abstract_pins $master] 0 0 [$master getWidth] [$master getHeight]
  }
} else {
  puts ""
  puts "No LEF abstract given (PINS_LEF), so only the database was checked."
}

puts ""
if {$failures} {
  puts "Pin check: $failures failed"
  exit 1
}
puts "Pin check: all passed"
exit 0
