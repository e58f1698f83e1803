# Faults for the memory supply stack check

read_db $::env(STACKS_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)
puts "Planting fault $fault"

set memory [$block findInst u_job_queue.u_job_mem.u_macro]
if {$memory eq "NULL"} {
  error "no job memory"
}
set master [$memory getMaster]

# the lowest bar of a net in the master, {yMin yMax} in the database's units
proc first_bar {memory type} {
  set master [$memory getMaster]
  set bottom [[$memory getBBox] yMin]
  set top [[$memory getBBox] yMax]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne $type} continue
    set best ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        if {$best eq "" || [$box yMin] < [lindex $best 0]} {
          set best [list [$box yMin] [$box yMax]]
        }
      }
    }
    if {[$memory getOrient] in {MX R180}} {
      return [list [expr {$top - [lindex $best 1]}] [expr {$top - [lindex $best 0]}]]
    }
    return [list [expr {$bottom + [lindex $best 0]}] [expr {$bottom + [lindex $best 1]}]]
  }
  error "no $type pin"
}

# the memory's signal pins' x range
proc pin_edge {memory} {
  set x0 ""
  set x1 ""
  foreach iterm [$memory getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
  }
  return [list $x0 $x1]
}

# place a two-column stack 20 nm from the job memory's pins
if {$fault eq "pad"} {
  set via ""
  foreach candidate [$block getVias] {
    if {[[$candidate getBottomLayer] getName] eq "M4" && [string match VIA45_1_2_* [$candidate getName]]} {
      set via $candidate
      break
    }
  }
  if {$via eq ""} {
    error "no two-column via from M4 in the database"
  }
  set bbox [$via getBBox]
  set half [expr {([$bbox xMax] - [$bbox xMin]) / 2}]
  lassign [first_bar $memory POWER] y0 y1
  lassign [pin_edge $memory] px0 px1
  set gap [ord::microns_to_dbu 0.020]
  set box [$memory getBBox]
  # Place it on the inner side of the pins, which face east when the memory is mirrored.
  if {$px0 + $px1 > [$box xMin] + [$box xMax]} {
    set x [expr {$px0 - $gap - $half}]
  } else {
    set x [expr {$px1 + $gap + $half}]
  }
  set swire [lindex [[$block findNet VDD] getSWires] 0]
  odb::dbSBox_create $swire $via $x [expr {($y0 + $y1) / 2}] STRIPE
  puts "Placed [$via getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]"
} elseif {$fault eq "bar"} {
  # remove every stack from the job memory's first VSS bar
  lassign [first_bar $memory GROUND] y0 y1
  set box [$memory getBBox]
  set removed 0
  foreach swire [[$block findNet VSS] getSWires] {
    set doomed {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
      if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
      lappend doomed $sbox
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  if {!$removed} {
    error "no stack on the first VSS bar"
  }
  puts "Removed $removed stacks from the VSS bar at [ord::dbu_to_microns $y0]"
} elseif {$fault eq "short"} {
  # remove one stack from the job memory's first VDD bar
  lassign [first_bar $memory POWER] y0 y1
  set box [$memory getBBox]
  set target ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
      if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
      set target $sbox
      break
    }
    if {$target ne ""} break
  }
  if {$target eq ""} {
    error "no stack on the first VDD bar"
  }
  puts "Removed the VDD stack's M4 via at [ord::dbu_to_microns [$target xMin]] [ord::dbu_to_microns [$target yMin]]"
  odb::dbSBox_destroy $target
} elseif {$fault eq "stub"} {
  # remove the M4 via of one stack on the job memory's first VSS bar
  lassign [first_bar $memory GROUND] y0 y1
  set box [$memory getBBox]
  set target ""
  foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
      if {[$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} continue
      set target $sbox
      break
    }
    if {$target ne ""} break
  }
  if {$target eq ""} {
    error "no stack on the first VSS bar"
  }
  puts "Removed the M4 via at [ord::dbu_to_microns [$target xMin]] [ord::dbu_to_microns [$target yMin]]"
  odb::dbSBox_destroy $target
} elseif {$fault eq "none"} {
  # remove every memory
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "Removed $removed memories"
} elseif {$fault eq "nobar"} {
  # turn the job memory master's supply pins into signal pins
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      $mterm setSigType SIGNAL
      puts "Made [$master getName] pin [$mterm getName] a signal pin"
    }
  }
} else {
  error "unknown fault $fault"
}
write_db $::env(FAULTY_DB)
