# Ring registers at their pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Find the register that a ring input feeds, through at most two cells.
proc input_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  if {$depth == 0} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [input_register [$output getNet] [expr {$depth - 1}]]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return NULL
}

# Find the register that drives a ring output, through buffers and inverters.
proc output_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Hold each ring register in the row of its pin, 1.08 um inside the core,
# while the placer spreads the rest. The placer does not pull them there
# itself, because the port budgets leave them slack.
set margin [ord::microns_to_dbu 1.08]
set pinned 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(job|res)_(in|out)_(valid|flit|credit)} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set inst [input_register [$bterm getNet] 2]
  } else {
    set inst [output_register [$bterm getNet]]
  }
  if {$inst eq "NULL"} {
    error "no register found at ring port [$bterm getName]"
  }

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row [expr {($pin_y - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $row * $row_height}]
  if {[$pin_box xMin] <= [$core xMin]} {
    set x [expr {[$core xMin] + $margin}]
  } else {
    set x [expr {[$core xMax] - $margin - [[$inst getMaster] getWidth]}]
  }
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr pinned
}
puts "Ring registers: $pinned held at their pins"
