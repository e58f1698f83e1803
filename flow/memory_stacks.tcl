# Memory supply stacks

proc memory_stacks_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Find the memories and their supply bars
# Bars are {type yMin yMax} in database units. Only R0 and MY placements
# keep the master's y, and both are used.
proc memory_stacks_memories {block} {
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      error "memory stacks: [$inst getName] is placed $orient, and only R0 and MY are handled"
    }
    set y0 [$inst getLocation]
    set y0 [lindex $y0 1]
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
          lappend bars [list $type [expr {$y0 + [$box yMin]}] [expr {$y0 + [$box yMax]}]]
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
proc memory_stacks_pads {block memories} {
  set pads {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "memory stacks: no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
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

# Count a via's cuts
proc memory_stacks_cuts {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return $cuts
}

# Name the bottom layer of a via or the layer of a wire
proc memory_stacks_layer {sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$sbox getTechLayer] getName]
}

# Drop the stacks that a strap's end cuts short
# Where a strap ends over the end of a memory's bars, pdngen gives the stack
# fewer than the memory grid's four columns (-max_columns in pdn.tcl) and a
# narrow M4 pad. M4.W.3 bars a pad under 481 nm wide at the bars' height of
# 96 nm, and at a mirrored memory the pad ends next to the pins (M4.S.2).
# Every shape of the stack's net that overlaps the pad goes, from the M4 via
# up to the via onto M9, since the upper pads and vias are wider or taller.
proc memory_stacks_drop {block pads full_columns} {
  set partial {}
  foreach pad $pads {
    if {[memory_stacks_cuts [lindex $pad 1]] < $full_columns} {
      lappend partial $pad
    }
  }
  set dropped 0
  foreach pad $partial {
    lassign $pad net_name pad_box x0 y0 x1 y1
    set net [$block findNet $net_name]
    set doomed {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} {
          continue
        }
        if {[memory_stacks_layer $sbox] in {M4 M5 M6 M7 M8}} {
          lappend doomed $sbox
        }
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr dropped
    }
  }
  puts "Memory stacks: dropped [llength $partial] stacks with fewer than $full_columns columns ($dropped shapes and vias)"
  return [llength $partial]
}

# Check full stacks, no stubs and a stack on every bar
proc memory_stacks_check {block full_columns} {
  set memories [memory_stacks_memories $block]
  set pads [memory_stacks_pads $block $memories]
  set faults {}

  # full stacks
  foreach pad $pads {
    lassign $pad net sbox x0 y0 x1 y1 index
    set cuts [memory_stacks_cuts $sbox]
    if {$cuts < $full_columns} {
      set inst [lindex $memories $index 0]
      lappend faults "[$inst getName]: partial $net stack at ([memory_stacks_um $x0], [memory_stacks_um $y0]), $cuts of $full_columns columns on a [memory_stacks_um [expr {$x1 - $x0}]] um pad"
    }
  }

  # supply shapes above M4 inside a memory without a pad under them
  set stubs 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[memory_stacks_layer $sbox] ni {M5 M6 M7 M8}} {
          continue
        }
        set inside 0
        foreach memory $memories {
          set box [[lindex $memory 0] getBBox]
          if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] &&
              [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
        set held 0
        foreach pad $pads {
          lassign $pad pnet pbox x0 y0 x1 y1
          if {$pnet eq $net_name && [$sbox xMax] > $x0 && [$sbox xMin] < $x1 &&
              [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
            set held 1
            break
          }
        }
        if {!$held} {
          incr stubs
          if {$stubs == 1} {
            lappend faults "$net_name [memory_stacks_layer $sbox] shape at ([memory_stacks_um [$sbox xMin]], [memory_stacks_um [$sbox yMin]]) stands over a memory with no stack under it"
          }
        }
      }
    }
  }
  if {$stubs > 1} {
    lappend faults "[expr {$stubs - 1}] more supply shapes over memories with no stack under them"
  }

  # a stack on every bar
  set index 0
  foreach memory $memories {
    lassign $memory inst bars
    set counts [dict create VDD {} VSS {}]
    foreach bar $bars {
      lassign $bar type by0 by1
      set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set found 0
      foreach pad $pads {
        lassign $pad pnet sbox x0 y0 x1 y1 pindex
        if {$pindex == $index && $pnet eq $net && $y0 < $by1 && $y1 > $by0} {
          incr found
        }
      }
      if {!$found} {
        lappend faults "[$inst getName]: the $net bar at y [memory_stacks_um $by0] has no stack"
      }
      dict lappend counts $net $found
    }
    set line "Memory stacks: [$inst getName]"
    foreach net {VDD VSS} {
      set list [dict get $counts $net]
      if {![llength $list]} {
        lappend faults "[$inst getName]: no $net bar in its master"
        continue
      }
      append line ", [llength $list] $net bars with [tcl::mathfunc::min {*}$list] to [tcl::mathfunc::max {*}$list] stacks"
    }
    puts $line
    incr index
  }

  if {[llength $faults]} {
    puts "Memory stacks: FAIL, [llength $faults] faults, first [lindex $faults 0]"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    return 0
  }
  puts "Memory stacks: PASS, [llength $pads] stacks of $full_columns columns on [llength $memories] memories, no stub, every bar fed"
  return 1
}

# Drop, then check, or only check with MEMORY_STACKS_STEP = check
proc memory_stacks_run {} {
  set block [ord::get_db_block]
  set full_columns 4
  set step [expr {[info exists ::env(MEMORY_STACKS_STEP)] ? $::env(MEMORY_STACKS_STEP) : "drop"}]
  if {$step eq "drop"} {
    set memories [memory_stacks_memories $block]
    memory_stacks_drop $block [memory_stacks_pads $block $memories] $full_columns
  } elseif {$step ne "check"} {
    error "memory stacks: MEMORY_STACKS_STEP is drop or check, not $step"
  }
  if {![memory_stacks_check $block $full_columns]} {
    error "memory stacks: the check failed"
  }
}

memory_stacks_run
