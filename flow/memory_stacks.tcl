# Memory supply stacks

proc memory_stacks_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc memory_stacks_via {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return $via
}

# Name the bottom layer of a via or the layer of a wire
proc memory_stacks_layer {sbox} {
  if {[$sbox isVia]} {
    return [[[memory_stacks_via $sbox] getBottomLayer] getName]
  }
  return [[$sbox getTechLayer] getName]
}

# Count a via's cuts
proc memory_stacks_cuts {sbox} {
  set cuts 0
  foreach box [[memory_stacks_via $sbox] getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return $cuts
}

# Find the memories and their supply bars
# Bars are {type yMin yMax xMin xMax} in database units. A turned memory would have
# vertical bars, which the check does not handle, so it stops on one.
proc memory_stacks_memories {block} {
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeregfile_* [$master getName]]} {
      continue
    }
    switch [$inst getOrient] {
      R0 { lassign {0 0} flipped mirrored }
      MY { lassign {0 1} flipped mirrored }
      MX { lassign {1 0} flipped mirrored }
      R180 { lassign {1 1} flipped mirrored }
      default {
        error "memory stacks: [$inst getName] is placed [$inst getOrient], and only R0, MY, MX and R180 are handled"
      }
    }
    set bottom [[$inst getBBox] yMin]
    set top [[$inst getBBox] yMax]
    set left [[$inst getBBox] xMin]
    set right [[$inst getBBox] xMax]
    set bars {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          if {$flipped} {
            set y_range [list [expr {$top - [$box yMax]}] [expr {$top - [$box yMin]}]]
          } else {
            set y_range [list [expr {$bottom + [$box yMin]}] [expr {$bottom + [$box yMax]}]]
          }
          if {$mirrored} {
            set x_range [list [expr {$right - [$box xMax]}] [expr {$right - [$box xMin]}]]
          } else {
            set x_range [list [expr {$left + [$box xMin]}] [expr {$left + [$box xMax]}]]
          }
          lappend bars [list $type {*}$y_range {*}$x_range]
        }
      }
    }
    if {![llength $bars]} {
      error "memory stacks: [$inst getName] has no M4 supply bar"
    }
    lappend memories [list $inst $bars]
  }
  if {[llength $memories] != 6} {
    error "memory stacks: expected 6 memories, found [llength $memories]"
  }
  return $memories
}

# List the supply vias from M4 inside each memory
# A pad is {net sbox xMin yMin xMax yMax memory_index}.
proc memory_stacks_pads {block memories} {
  set pads {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "memory stacks: no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [memory_stacks_layer $sbox] ne "M4"} {
          continue
        }
        set index 0
        foreach memory $memories {
          set box [[lindex $memory 0] getBBox]
          if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
              [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
            lappend pads [list $net_name $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $index]
            break
          }
          incr index
        }
      }
    }
  }
  if {![llength $pads]} {
    error "memory stacks: no supply via lands on a memory's M4"
  }
  return $pads
}

# Check full stacks, no stubs and a stack on every bar
proc memory_stacks_check {block full_columns} {
  set memories [memory_stacks_memories $block]
  set pads [memory_stacks_pads $block $memories]
  set partial {}
  set stubs {}
  set unfed {}
  set memory_partial [lrepeat [llength $memories] 0]
  set memory_stubs [lrepeat [llength $memories] 0]

  # flag stacks with fewer columns than the grid's
  foreach pad $pads {
    lassign $pad net sbox x0 y0 x1 y1 index
    set cuts [memory_stacks_cuts $sbox]
    if {$cuts < $full_columns} {
      set inst [lindex $memories $index 0]
      lappend partial "[$inst getName]: partial $net stack at ([memory_stacks_um $x0], [memory_stacks_um $y0]), $cuts of $full_columns columns on a [memory_stacks_um [expr {$x1 - $x0}]] um pad"
      lset memory_partial $index [expr {[lindex $memory_partial $index] + 1}]
    }
  }

  # flag supply shapes above M4 over a memory without a pad of their net under them
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set layer [memory_stacks_layer $sbox]
        if {$layer ni {M5 M6 M7 M8}} {
          continue
        }
        set over -1
        set index 0
        foreach memory $memories {
          set box [[lindex $memory 0] getBBox]
          if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] &&
              [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
            set over $index
            break
          }
          incr index
        }
        if {$over < 0} {
          continue
        }
        set held 0
        foreach pad $pads {
          lassign $pad pad_net pad_box x0 y0 x1 y1
          if {$pad_net eq $net_name && [$sbox xMax] > $x0 && [$sbox xMin] < $x1 &&
              [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
            set held 1
            break
          }
        }
        if {!$held} {
          set inst [lindex $memories $over 0]
          lappend stubs "[$inst getName]: $net_name $layer shape at ([memory_stacks_um [$sbox xMin]], [memory_stacks_um [$sbox yMin]]) stands over the memory with no stack under it"
          lset memory_stubs $over [expr {[lindex $memory_stubs $over] + 1}]
        }
      }
    }
  }

  # collect the M9 straps of each net
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
          dict lappend straps $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }

  # count the stacks of its net on every bar
  # Each M9 strap of the bar's net that crosses the whole bar must land one
  # stack on it.
  set index 0
  foreach memory $memories {
    lassign $memory inst bars
    set counts [dict create VDD {} VSS {}]
    foreach bar $bars {
      lassign $bar type bar_y0 bar_y1 bar_x0 bar_x1
      set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set crossings 0
      foreach strap [dict get $straps $net] {
        lassign $strap x0 y0 x1 y1
        if {$x0 >= $bar_x0 && $x1 <= $bar_x1 && $y0 < $bar_y1 && $y1 > $bar_y0} {
          incr crossings
        }
      }
      set found 0
      foreach pad $pads {
        lassign $pad pad_net sbox x0 y0 x1 y1 pad_index
        if {$pad_index == $index && $pad_net eq $net && $y0 < $bar_y1 && $y1 > $bar_y0} {
          incr found
        }
      }
      if {!$found} {
        lappend unfed "[$inst getName]: the $net bar at y [memory_stacks_um $bar_y0] has no stack"
      } elseif {$found < $crossings} {
        lappend unfed "[$inst getName]: the $net bar at y [memory_stacks_um $bar_y0] has $found of $crossings stacks"
      }
      dict lappend counts $net $found
    }
    set line "Memory stacks: [$inst getName]"
    foreach net {VDD VSS} {
      set found [dict get $counts $net]
      if {![llength $found]} {
        error "memory stacks: [$inst getName] has no $net bar in its master"
      }
      append line ", [llength $found] $net bars with [tcl::mathfunc::min {*}$found] to [tcl::mathfunc::max {*}$found] stacks"
    }
    if {[lindex $memory_partial $index]} {
      append line ", [lindex $memory_partial $index] stacks under $full_columns columns"
    }
    if {[lindex $memory_stubs $index]} {
      append line ", [lindex $memory_stubs $index] stubs"
    }
    puts $line
    incr index
  }

  # report
  if {[llength $partial] || [llength $stubs] || [llength $unfed]} {
    puts "Memory stacks: FAIL, [llength $partial] stacks under $full_columns columns, [llength $stubs] stubs, [llength $unfed] bars short of stacks"
    foreach faults [list $partial $stubs $unfed] {
      foreach fault [lrange $faults 0 4] {
        puts "  $fault"
      }
      if {[llength $faults] > 5} {
        puts "  and [expr {[llength $faults] - 5}] more like it"
      }
    }
    return 0
  }
  puts "Memory stacks: PASS, [llength $pads] stacks of $full_columns columns on [llength $memories] memories, no stub, a stack under every strap that crosses a bar"
  return 1
}

# Stop on any fault
# Four columns is the memory grid's -max_columns in pdn.tcl.
if {![memory_stacks_check [ord::get_db_block] 4]} {
  error "memory stacks: the check failed"
}
