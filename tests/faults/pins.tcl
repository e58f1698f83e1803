# Faults for the ring pin check

# Each run reads the database, plants the fault named by FAULT and writes the
# damaged copy to FAULTY_DB, or for the fault lef an abstract to FAULTY_LEF.
read_db $::env(PINS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set fault $::env(FAULT)
puts "Planting fault $fault"

# Replace the one shape of a pin, moved by dx and dy and grown by dh upwards
proc move_pin {name dx dy {dh 0} {layer ""}} {
  global block tech
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {$layer eq ""} {
    set layer [[$box getTechLayer] getName]
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy + $dh}]
  puts "Moved $name from $x0 $y0 $x1 $y1 on its layer"
}

# shift an east pin by half its width
if {$fault eq "offset"} {
  move_pin "job_out_flit\[3\]" 0 16
}

# widen an east pin
if {$fault eq "width"} {
  move_pin "res_out_flit\[40\]" 0 0 32
}

# pull an east pin off the edge
if {$fault eq "inset"} {
  move_pin job_out_valid -100 0
}

# move a west pin to M4
if {$fault eq "layer"} {
  move_pin res_in_credit 0 0 0 M4
}

# put a test pin on the east edge over a ring pin
if {$fault eq "short"} {
  set ring_box [lindex [[lindex [[$block findBTerm "job_out_flit\[10\]"] getBPins] 0] getBoxes] 0]
  set bpin [lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0]
  odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
  odb::dbBox_create $bpin [$ring_box getTechLayer] [$ring_box xMin] [$ring_box yMin] [$ring_box xMax] [$ring_box yMax]
}

# write an abstract with one east pin a track off its partner
if {$fault eq "lef"} {
  move_pin "job_out_flit\[5\]" 0 64
  write_abstract_lef -bloat_occupied_layers $::env(FAULTY_LEF)
  exit 0
}

write_db $::env(FAULTY_DB)
