# ECO check faults

source $::env(FLOW_DIR)/eco_wires.tcl
set faults $::env(ECO_FAULT_DIR)
file mkdir $faults

# Raise the hold uncertainty by 52 ps in a copy of the constraints
set file [open [file join $faults hold.sdc] w]
puts $file "source $::env(MODINV_SDC)"
puts $file "set_clock_uncertainty -hold 60 \[all_clocks\]"
close $file
puts "Fault hold: [file join $faults hold.sdc]"

# Short the first rerouted net that has an M2 segment to VSS
read_db $::env(ECO_ROUTED)
set block [ord::get_db_block]
set file [open "[file rootname $::env(ECO_ROUTED)].txt"]
set record [read $file]
close $file
set m2 [[ord::get_db_tech] findLayer M2]
set victim ""
foreach name [dict get $record nets] {
  foreach shape [wire_shapes [[$block findNet $name] getWire]] {
    if {[lindex $shape 0] eq $m2} {
      set victim $name
      lassign [lrange $shape 1 4] x1 y1 x2 y2
      break
    }
  }
  if {$victim ne ""} break
}
if {$victim eq ""} {
  puts "Error: no rerouted net has an M2 segment"
  exit 1
}
set ground [$block findNet VSS]
set swire [odb::dbSWire_create $ground ROUTED]
odb::dbSBox_create $swire $m2 $x1 $y1 $x2 $y2 NONE
write_db [file join $faults short.odb]
file copy -force "[file rootname $::env(ECO_ROUTED)].txt" [file join $faults short.txt]
puts "Fault short: $victim to VSS on M2 at ($x1 $y1) ($x2 $y2), [file join $faults short.odb]"

# Record a swap to a master of another footprint, on the same database
set swaps [expr {[dict exists $record swapped] ? [dict get $record swapped] : {}}]
if {![llength $swaps]} {
  puts "Error: the ECO swapped no register"
  exit 1
}
lassign [lindex $swaps 0] name from to
set to_master [[ord::get_db] findMaster $to]
set other ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$other eq "" && [$master getType] eq "CORE" && [footprint $master] ne [footprint $to_master]} {
      set other [$master getName]
    }
  }
}
set fault_record $record
dict set fault_record swapped [lreplace $swaps 0 0 [list $name $other $to]]
file delete [file join $faults swap.odb]
file link -symbolic [file join $faults swap.odb] [file normalize $::env(ECO_ROUTED)]
set file [open [file join $faults swap.txt] w]
puts $file $fault_record
close $file
puts "Fault swap: $name recorded as swapped from $other to $to, [file join $faults swap.odb]"
