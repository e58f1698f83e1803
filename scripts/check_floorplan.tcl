# Floorplan and scan check

if {![info exists ::env(PLACED_DB)] || ![info exists ::env(FLOW_CONFIG)]} {
  puts "usage: PLACED_DB=placed.odb FLOW_CONFIG=flow/config.mk \[STAGE=placed|routed\] openroad -exit scripts/check_floorplan.tcl"
  exit 2
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
if {$stage ni {placed routed}} {
  puts "Error: STAGE is $stage, not placed or routed"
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

# flow settings, with those of an included file first
proc read_settings {path} {
  set settings {}
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*include\s+.*?([\w.]+\.mk)\s*$} $line -> included]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
    } elseif {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]
foreach name {MAX_ROUTING_LAYER KEEPOUT_SIZE} {
  if {![dict exists $settings $name]} {
    fail "$::env(FLOW_CONFIG) does not set $name"
    exit 1
  }
}

puts "Reading $::env(PLACED_DB)"
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers
set top_layer [dict get $settings MAX_ROUTING_LAYER]
if {$top_layer eq "M7"} {
  pass "MAX_ROUTING_LAYER is M7"
} else {
  fail "MAX_ROUTING_LAYER is $top_layer, not M7"
}

# keep-out
set keepout [ord::microns_to_dbu [dict get $settings KEEPOUT_SIZE]]
set keepout_x0 [expr {[$die xMax] - $keepout}]
set keepout_y1 [expr {[$die yMin] + $keepout}]
proc in_keepout {x0 y0 x1 y1} {
  global keepout_x0 keepout_y1 die
  return [expr {$x1 > $keepout_x0 && $x0 < [$die xMax] && $y1 > [$die yMin] && $y0 < $keepout_y1}]
}

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "row [$row getName]"
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] cells or rows in the keep-out, first [lindex $intruders 0]"
} else {
  pass "no cell or row in the keep-out"
}

set wires 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in {M1 M2 M3 M4} && [in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr wires
        if {$wires == 1} {
          fail "net [$net getName] runs on $layer in the keep-out"
        }
      }
    }
  }
}
if {$wires == 0} {
  pass "no signal wire on M1 to M4 in the keep-out"
}

# utilization
# Cells, taps, buffers, clock cells and macros count, fill and decap do not,
# over the core less the keep-out. The target of 52% holds for the routed
# macro. A placed one is held 3.5 points lower, since the clock tree, hold
# buffers and repair took 52.6% to 55.9% in run signoff-4e72a17.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set overlap_x [expr {max(0, min([$core xMax], [$die xMax]) - max([$core xMin], $keepout_x0))}]
set overlap_y [expr {max(0, min([$core yMax], $keepout_y1) - max([$core yMin], [$die yMin]))}]
set free_area [expr {double([$core dx]) * [$core dy] - double($overlap_x) * $overlap_y}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [expr {$stage eq "routed" ? 52.0 : 48.5}]
if {abs($utilization - $target) <= 2.0} {
  pass [format "utilization %.1f%% ($stage, target %.1f +/- 2)" $utilization $target]
} else {
  fail [format "utilization %.1f%%, outside %.1f +/- 2 ($stage)" $utilization $target]
}

# outline
# The height is 1.25 times the width, within one row or one site.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set width [$die dx]
set height [$die dy]
set ratio [expr {double($height) / $width}]
if {abs($height - 1.25 * $width) <= $row_height || abs($width - $height / 1.25) <= $site_width} {
  pass [format "outline %.3f x %.3f um, height to width %.4f" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $ratio]
} else {
  fail [format "outline %.3f x %.3f um, height to width %.4f, not 1.25 within a row or a site" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $ratio]
}

# supply straps
# Each net has a full-height M9 strap every 5.6 um across the whole width,
# so the straps of abutted instances keep one pitch.
set pitch [ord::microns_to_dbu 5.6]
set expected [expr {[$die dx] / $pitch}]
foreach net_name {VDD VSS} {
  set centres {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" && [$box getDY] >= [$die dy]} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  set steps {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    lappend steps [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
  }
  if {[llength $centres] != $expected || [llength [lsort -unique $steps]] > 1 || ([llength $steps] && [lindex $steps 0] != $pitch)} {
    fail "$net_name has [llength $centres] full-height M9 straps, not $expected at 5.6 um"
  } else {
    pass "$net_name has $expected M9 straps at 5.6 um, from [ord::dbu_to_microns [lindex $centres 0]] um"
  }
}

# pins
# Ring pins sit on M6 of their edge and the rest on M5 of the south edge.
proc pin_place {bterm} {
  global die
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return [list none "" 0]
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  return [list $side $layer $x $y]
}

set pin_faults 0
set south_last [expr {$keepout_x0 - [ord::microns_to_dbu 3.0]}]
set south_first [ord::microns_to_dbu 2.0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] side layer x y
  if {[regexp {^(job|res)_in_(valid|flit|credit)} $name]} {
    set expected [list west M6]
  } elseif {[regexp {^(job|res)_out_(valid|flit|credit)} $name]} {
    set expected [list east M6]
  } else {
    set expected [list south M5]
  }
  if {[list $side $layer] ne $expected} {
    fail "$name is on the $side edge on $layer, not [join $expected { on }]"
    incr pin_faults
    continue
  }
  if {$side eq "south" && ($x < $south_first || $x > $south_last)} {
    fail "$name is outside 2 um to 3 um short of the keep-out"
    incr pin_faults
  }
  if {$side in {west east} && ($y < [ord::microns_to_dbu 25] || $y > [ord::microns_to_dbu 125])} {
    fail "$name is outside 25 um to 125 um"
    incr pin_faults
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(job|res)_in_(.*)$} $name -> ring rest]} {
    continue
  }
  set partner [$block findBTerm "${ring}_out_$rest"]
  if {$partner eq "NULL"} {
    fail "$name has no east partner"
    incr pin_faults
    continue
  }
  lassign [pin_place $bterm] side layer x y
  lassign [pin_place $partner] partner_side partner_layer partner_x partner_y
  if {$y != $partner_y || $layer ne $partner_layer} {
    fail "$name and ${ring}_out_$rest differ: $layer at [ord::dbu_to_microns $y] um against $partner_layer at [ord::dbu_to_microns $partner_y] um"
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "pins on their edges and layers, ring pairs matched"
}

# macro orientation
# Pins face the multiply-add unit, so the west column is mirrored.
set orientations {u_mem_f MY u_mem_g MY u_job_mem MY u_mem_d R0 u_mem_e R0 u_result_mem R0}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set plan ""
  dict for {pattern orientation} $orientations {
    if {[string match "*${pattern}*" [$inst getName]]} {
      set plan $orientation
    }
  }
  if {$plan eq ""} {
    fail "macro [$inst getName] is not in the plan"
  } elseif {[$inst getOrient] ne $plan} {
    fail "macro [$inst getName] is [$inst getOrient], not $plan"
  }
}
if {$macros != 6} {
  fail "$macros macros, not 6"
} else {
  pass "6 macros"
}

# memories on the strap grid
# Both ends of every M4 supply bar of each memory lie between M9 straps,
# clear of each strap's edge by the M4 spacing, and every VDD bar crosses
# two whole VDD straps and every VSS bar one whole VSS strap
# (specification, Floorplan, Power grid). The bars come from the masters'
# pins and the straps from the grid in this database.
set clearance [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getSpacing]]
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] $net_name]
      }
    }
  }
}
set memory_faults 0
set memories 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr memories
  set name [$inst getName]
  set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set width [ord::dbu_to_microns [$master getWidth]]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "$name is $orientation, for which the strap rule is not written"
    incr memory_faults
    continue
  }
  # Bars of one net that share their x extent are judged once.
  set extents {}
  foreach mterm [$master getMTerms] {
    set net_name [$mterm getName]
    if {$net_name ni {VDD VSS}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
          lappend extents [list $net_name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
      }
    }
  }
  set least {VDD 1000 VSS 1000}
  set bars 0
  foreach extent [lsort -unique $extents] {
    lassign $extent net_name left right
    incr bars
    if {$orientation eq "MY"} {
      lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
    }
    set left [expr {$x + $left}]
    set right [expr {$x + $right}]
    set crossings 0
    set ends_clear 1
    foreach strap $straps {
      lassign $strap strap_left strap_right strap_net
      foreach end [list $left $right] {
        if {$end > $strap_left - $clearance && $end < $strap_right + $clearance} {
          set ends_clear 0
        }
      }
      if {$strap_net eq $net_name && $strap_left >= $left && $strap_right <= $right} {
        incr crossings
      }
    }
    if {!$ends_clear} {
      fail [format "%s: an end of the %s bar from %.3f to %.3f um lies under an M9 strap or within %.3f um of its edge" \
        $name $net_name $left $right $clearance]
      incr memory_faults
    }
    dict set least $net_name [expr {min([dict get $least $net_name], $crossings)}]
  }
  if {$bars == 0} {
    fail "$name has no M4 supply bar"
    incr memory_faults
    continue
  }
  foreach {net_name needed} {VDD 2 VSS 1} {
    if {[dict get $least $net_name] < $needed} {
      fail [format "%s at x %.3f um: a %s bar crosses %d whole %s straps, not %d" \
        $name $x $net_name [dict get $least $net_name] $net_name $needed]
      incr memory_faults
    }
  }
}
if {[llength $straps] == 0} {
  fail "no M9 strap in the database"
} elseif {$memories == 0} {
  fail "no memory in the database"
} elseif {$memory_faults == 0} {
  pass "$memories memories on the strap grid: bar ends between straps, two VDD straps and one VSS strap across every bar"
}

# flops
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
} else {
  pass "all $scan_flops flops are scan flops"
}

# scan chains
# Follow each chain from scan_in through buffers, inverters and lock-up
# latches to scan_out, whose gate takes the chain on its A pin.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {([regexp {^(BUF|INV|HB|DLL)} $master_name] && $pin in {A D})
                || ([regexp {^AND2} $master_name] && $pin eq "A")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$length <= $scan_flops} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at $end"
  }
  lappend lengths $length
  puts "chain $chain: $length flops"
}
set total [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$total != $scan_flops} {
  fail "chains hold $total of $scan_flops scan flops"
} elseif {$spread > 1} {
  fail "chain lengths differ by $spread flops"
} else {
  pass "8 chains of $scan_flops flops, balanced within $spread"
}

# ring registers
# A ring input register stands within 10 um of its pin, and so does the
# register that drives a ring output.
proc pin_distance {bterm inst} {
  global block
  lassign [pin_place $bterm] side layer x y
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
  return [ord::dbu_to_microns [expr {round(sqrt(double($dx) * $dx + double($dy) * $dy))}]]
}

proc first_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      lappend found $inst
    } elseif {$depth > 0} {
      # Hold buffers and delay cells cost no depth.
      set next [expr {[regexp {^(BUF|HB)} $master_name] ? $depth : $depth - 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[first_registers [$output getNet] $next]
        }
      }
    }
  }
  return $found
}

proc source_register {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set far 0
set worst 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(job|res)_(in|out)_(valid|flit|credit)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [first_registers [$bterm getNet] 4]
    set distance 1e9
    foreach inst $registers {
      set distance [expr {min($distance, [pin_distance $bterm $inst])}]
    }
  } else {
    set inst [source_register [$bterm getNet]]
    set distance [expr {$inst eq "NULL" ? 1e9 : [pin_distance $bterm $inst]}]
  }
  set worst [expr {max($worst, $distance)}]
  if {$distance > 10.0} {
    incr far
    if {$far <= 5} {
      fail "$name has no register within 10 um (nearest at $distance um)"
    }
  }
}
if {$far == 0} {
  pass "every ring port has its register within 10 um (worst $worst um)"
} elseif {$far > 5} {
  puts "... and [expr {$far - 5}] more ring ports"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
exit 0
