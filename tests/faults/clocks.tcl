# Faults for the clock tree and Vt check

# Each run reads the database, plants the fault named by FAULT and writes the
# damaged copy to FAULTY_DB.
read_db $::env(CLOCKS_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(FAULT)
puts "Planting fault $fault"

# Find the leaf buffer below a clock port that drives the most registers
proc largest_leaf {port} {
  global block
  set best NULL
  set best_count 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr registers
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$registers > $best_count && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set best [$driver getInst]
      set best_count $registers
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer below $port"
  }
  puts "Largest leaf of $port: [$best getName] with $best_count registers"
  return $best
}

# slow one core_clk leaf
# The leaf buffer becomes the smallest delay cell, which keeps every net as
# it is, so the global routes and a SPEF still fit the damaged copy.
if {$fault eq "leaf"} {
  set leaf [largest_leaf core_clk]
  set old_master [[$leaf getMaster] getName]
  if {![$leaf swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]]} {
    error "could not swap [$leaf getName]"
  }
  puts "Leaf buffer [$leaf getName] swapped from $old_master to HB1xp67_ASAP7_75t_L"
}

# move half the logic cells to SLVT
if {$fault eq "slvt"} {
  if {[$db findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library [file join $::env(PLATFORM_DIR) lef asap7sc7p5t_28_SL_1x_220121a.lef]
  }
  set index 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
      continue
    }
    if {[incr index] % 2} {
      continue
    }
    set master [$db findMaster ${stem}SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  puts "Swapped $swapped of $index logic cells to SLVT"
}

write_db $::env(FAULTY_DB)
