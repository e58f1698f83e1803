# Faults for the floorplan and scan check

# Each run reads the placed database, plants the fault named by FAULT and
# writes the damaged copy to FAULTY_DB.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set fault $::env(FAULT)
puts "Planting fault $fault"

# move one east ring pin off its west partner's offset
if {$fault eq "pin"} {
  set bpin [lindex [[$block findBTerm "job_out_flit\[3\]"] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
  lassign $corners x0 y0 x1 y1
  odb::dbBox_create $bpin $layer $x0 [expr {$y0 + 640}] $x1 [expr {$y1 + 640}]
}

# turn an east memory to face east
if {$fault eq "macro"} {
  foreach inst [$block getInsts] {
    if {[string match *u_mem_d* [$inst getName]] && [[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient MY
    }
  }
}

# route a signal wire on M2 inside the keep-out
if {$fault eq "wire"} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create [lindex [$block getNets] 100]]
  $encoder newPath [[[ord::get_db] getTech] findLayer M2] ROUTED
  $encoder addPoint [expr {[$die xMax] - 5000}] 5040
  $encoder addPoint [expr {[$die xMax] - 2000}] 5040
  $encoder end
}

# give the die the outline of run signoff-4e72a17
if {$fault eq "outline"} {
  set outline [$block getDieArea]
  $outline set_xhi [expr {int([ord::microns_to_dbu 112])}]
  $outline set_yhi [expr {int([ord::microns_to_dbu 142.56])}]
  $block setDieArea $outline
}

# take away the east VDD strap
if {$fault eq "strap"} {
  set last NULL
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"
          && ($last eq "NULL" || [$box xMin] > [$last xMin])} {
        set last $box
      }
    }
  }
  odb::dbSBox_destroy $last
}

# move an east memory back to its planned column, 2.16 um east, where an
# end of its bars stands under a strap
if {$fault eq "memory_x"} {
  foreach inst [$block getInsts] {
    if {[string match *u_mem_d* [$inst getName]] && [[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      set box [$inst getBBox]
      $inst setLocation [expr {[$box xMin] + [ord::microns_to_dbu 2.16]}] [$box yMin]
    }
  }
}

# break a scan chain
if {$fault eq "chain"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
      break
    }
  }
}

# move a cell into the keep-out
if {$fault eq "cell"} {
  [lindex [$block getInsts] 500] setLocation [expr {[$die xMax] - 5000}] 5130
}

# add a flop without scan
if {$fault eq "flop"} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] plain_flop]
  $inst setLocation 20000 20250
  $inst setPlacementStatus PLACED
}

write_db $::env(FAULTY_DB)
