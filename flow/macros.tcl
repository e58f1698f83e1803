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

# planned positions
# Face the pins of the west column east, which mirrors the macro.
set plan [list \
  *u_mem_f* $operand_west $upper_operand MY \
  *u_mem_g* $operand_west $lower_operand MY \
  *u_mem_d* $operand_east $upper_operand R0 \
  *u_mem_e* $operand_east $lower_operand R0 \
  *u_job_mem* $queue_west $queue_y MY \
  *u_result_mem* $queue_east $queue_y R0]
foreach {pattern x y orientation} $plan {
  place_macro -macro_name [find_memory $memories $pattern] -location [list $x $y] -orientation $orientation
}

# strap grid
# Build the power grid once around the planned memories to read where
# pdngen draws the M9 straps, then rip it up. The power grid stage builds
# it again from the same settings.
source $::env(PDN_TCL)
pdngen
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] $net]
      }
    }
  }
}
pdngen -ripup
pdngen -reset
if {[llength $straps] == 0} {
  error "the power grid has no M9 strap"
}
puts "Memory placement: [llength $straps] M9 straps from [lindex [lsort -real -index 0 $straps] 0 0] um"

# Return the x extents of a master's M4 supply bars of one net, in the
# master's own frame.
proc supply_bars {master net} {
  set bars {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend bars [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
      }
    }
  }
  return [lsort -unique $bars]
}

# Count the VDD straps that cross every VDD bar, or return -1 when an end
# of any bar stands under a strap or within the clearance of its edge.
proc strap_fit {straps bars x width orientation clearance} {
  set least 1000000
  foreach {net extents} $bars {
    foreach extent $extents {
      lassign $extent left right
      if {$orientation eq "MY"} {
        lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
      }
      set left [expr {$x + $left}]
      set right [expr {$x + $right}]
      set crossings 0
      foreach strap $straps {
        lassign $strap strap_left strap_right strap_net
        foreach end [list $left $right] {
          if {$end > $strap_left - $clearance && $end < $strap_right + $clearance} {
            return -1
          }
        }
        if {$strap_net eq "VDD" && $strap_left >= $left && $strap_right <= $right} {
          incr crossings
        }
      }
      if {$net eq "VDD" && $crossings < $least} {
        set least $crossings
      }
    }
  }
  return $least
}

# memories on the strap grid
# Both ends of every supply bar must lie between straps, or pdngen fits a
# stack of fewer columns into the strap's overlap with the bar. Each VDD
# bar also crosses two VDD straps, since one strap of a net holds the
# memory's drop near the budget. The nearest such x on the grid is taken,
# within 3 um of the planned column.
set clearance [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getSpacing]]
set reach 3.0
foreach {pattern planned_x y orientation} $plan {
  set name [find_memory $memories $pattern]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set bars [list VDD [supply_bars $master VDD] VSS [supply_bars $master VSS]]
  if {[llength [dict get $bars VDD]] == 0 || [llength [dict get $bars VSS]] == 0} {
    error "[$master getName] has no M4 supply bar of VDD or VSS"
  }
  set chosen ""
  set steps [expr {int(ceil($reach / 0.432))}]
  for {set step 0} {$step <= $steps && $chosen eq ""} {incr step} {
    foreach x [lsort -unique -real [list [grid_x [expr {$planned_x - 0.432 * $step}]] [grid_x [expr {$planned_x + 0.432 * $step}]]]] {
      if {abs($x - $planned_x) <= $reach && [strap_fit $straps $bars $x $width $orientation $clearance] >= 2} {
        set chosen $x
        break
      }
    }
  }
  if {$chosen eq ""} {
    error "Memory placement: no x within $reach um of [format %.3f $planned_x] um puts both ends of every bar of $name between straps with two VDD crossings"
  }
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name $name -location [list $chosen $y] -orientation $orientation
  puts [format "Memory placement: %s at x %.3f um, %+.3f um from its planned column %.3f um" $name $chosen [expr {$chosen - $planned_x}] $planned_x]
}

foreach inst $memories {
  $inst setPlacementStatus FIRM
}
