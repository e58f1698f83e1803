# Memory supply stacks on the routed database
#
# pdngen drops a stack from each M9 strap to every memory supply bar (M4)
# of its net that the strap crosses. Where a strap ends over the end of a
# bar, the stack is cut short: at the job memory of run signoff-a977423 a
# VDD strap overlapped the bars' east end by 0.36 um, and its 44 stacks got
# three-column M4 pads of 360 x 96 nm. M4.W.3 forbids such a pad (narrower
# than 481 nm and an even multiple of M4's 24 nm width tall), and since the
# memory is mirrored, the pads ended 36 nm from its pins, under M4.S.2's
# 40 nm. Full stacks have four columns and pads of 1.104 um.
#
# This stage, run on the routed database before the final one is written,
# drops every memory stack whose M4 pad is narrower than the widest one,
# with the M5 to M8 shapes and vias stacked on that pad. Each bar keeps the
# full stacks of the other straps of its net that cross it. Then it checks
# that every memory pad is at least 481 nm wide and at least 40 nm from the
# memory's pins, and that every supply bar keeps a stack; it stops the flow
# otherwise.
#
# MEMORY_STACKS_STEP = check only checks, which must fail on a database
# that still has the partial stacks (the fault target in the Makefile).

proc memory_stacks_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# The memories, and for each its supply bars as {net yMin yMax} in
# microns, read from the master's M4 pins. Only R0 and MY placements keep
# the master's y, and both are used.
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
    # the signal pins' outline
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend memories [list $inst $bars $pins]
  }
  if {[llength $memories] != 6} {
    error "memory stacks: expected 6 memories, found [llength $memories]"
  }
  return $memories
}

# Every supply via with its bottom on M4 inside a memory, as
# {net sbox xMin yMin xMax yMax memory_index}.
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

proc memory_stacks_full_width {pads} {
  set width 0
  foreach pad $pads {
    lassign $pad net sbox x0 y0 x1 y1
    set width [expr {max($width, $x1 - $x0)}]
  }
  return $width
}

# Drop each partial stack: the M4 via and every shape of its net on M5 to
# M8, and via between them, that lies inside the pad's outline.
proc memory_stacks_drop {block pads} {
  set full [memory_stacks_full_width $pads]
  set partial {}
  foreach pad $pads {
    lassign $pad net sbox x0 y0 x1 y1
    if {$x1 - $x0 < $full} {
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
        if {[$sbox xMin] < $x0 || [$sbox xMax] > $x1 || [$sbox yMin] < $y0 || [$sbox yMax] > $y1} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$sbox getTechLayer] getName]
        }
        if {$layer ni {M4 M5 M6 M7 M8}} {
          continue
        }
        lappend doomed $sbox
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr dropped
    }
  }
  puts "Memory stacks: dropped [llength $partial] partial stacks ($dropped shapes and vias) whose M4 pads are narrower than the full [format %.3f [memory_stacks_um $full]] um"
  return [llength $partial]
}

proc memory_stacks_check {block} {
  set memories [memory_stacks_memories $block]
  set pads [memory_stacks_pads $block $memories]
  set least_width [ord::microns_to_dbu 0.481]
  set least_space [ord::microns_to_dbu 0.040]
  set faults {}
  foreach pad $pads {
    lassign $pad net sbox x0 y0 x1 y1 index
    lassign [lindex $memories $index] inst bars pins
    if {$x1 - $x0 < $least_width} {
      lappend faults "[$inst getName]: $net pad at ([memory_stacks_um $x0], [memory_stacks_um $y0]) is [memory_stacks_um [expr {$x1 - $x0}]] um wide, under 0.481 um, which M4.W.3 bars at a height of 96 nm"
    }
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      set gap [expr {max($px0 - $x1, $x0 - $px1)}]
      if {$gap < $least_space} {
        lappend faults "[$inst getName]: $net pad at ([memory_stacks_um $x0], [memory_stacks_um $y0]) is [memory_stacks_um $gap] um from a pin (M4.S.2)"
        break
      }
    }
  }
  # every supply bar keeps a stack of its net
  set bars_checked 0
  foreach memory $memories {
    lassign $memory inst bars pins
    set index [lsearch -exact [lmap m $memories {lindex $m 0}] $inst]
    foreach bar $bars {
      lassign $bar type by0 by1
      set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set found 0
      foreach pad $pads {
        lassign $pad pnet sbox x0 y0 x1 y1 pindex
        if {$pindex == $index && $pnet eq $net && $y0 < $by1 && $y1 > $by0} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend faults "[$inst getName]: the $net bar at y [memory_stacks_um $by0] has no stack"
      }
      incr bars_checked
    }
  }
  if {[llength $faults]} {
    puts "Memory stacks: FAIL, [llength $faults] faults, first [lindex $faults 0]"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    return 0
  }
  puts "Memory stacks: PASS, [llength $pads] stacks on $bars_checked supply bars of [llength $memories] memories, each pad at least 0.481 um wide and 0.040 um from the pins"
  return 1
}

proc memory_stacks_run {} {
  set block [ord::get_db_block]
  set step [expr {[info exists ::env(MEMORY_STACKS_STEP)] ? $::env(MEMORY_STACKS_STEP) : "drop"}]
  if {$step eq "drop"} {
    set memories [memory_stacks_memories $block]
    memory_stacks_drop $block [memory_stacks_pads $block $memories]
  } elseif {$step ne "check"} {
    error "memory stacks: MEMORY_STACKS_STEP is drop or check, not $step"
  }
  if {![memory_stacks_check $block]} {
    error "memory stacks: the check failed"
  }
}

memory_stacks_run
