# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8

# Name the clock port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock net [$net getName] comes from [[$inst getMaster] getName]"
    }
    set net [$input getNet]
  }
}

# Order the flops along a snake over bands of 40 rows, so that each chain
# stays within a strip of the die. The fabric_clk flops come first, so that
# a single chain changes clock, once.
set band [ord::microns_to_dbu 10.8]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lappend flops [list [expr {$clock eq "fabric_clk" ? 0 : 1}] $row $along $inst $clock]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops"
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]

# Start a new cell where detailed placement can legalize it.
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find the point of the core nearest a pin.
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Remove the cells that drive a net up to a tie cell, when nothing else
# reads them. The RTL ties scan_out low.
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# stitch
set lockups 0
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set members [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  # Buffer scan_in into the first flop.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_near $buffer {*}[port_location $scan_in]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$buffer findITerm Y] connect $net
  set previous_clock ""
  set previous_inst ""

  foreach member $members {
    lassign $member order row along inst clock
    set scan_input [$inst findITerm SI]

    # Hold shifted data in a lock-up latch where the chain changes clock.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
      place_near $latch {*}[$inst getLocation]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${lockups}_out"]
      [$latch findITerm Q] connect $net
      incr lockups
    }

    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
    set previous_clock $clock
    set previous_inst $inst
  }

  # Drive scan_out in place of its tie cell.
  # The last flop of most chains has no reset, so the output is gated with
  # test_mode and stays low in functional operation, as the RTL's tie did.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  remove_driver $out_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  place_near $gate {*}[port_location $scan_out]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set net [odb::dbNet_create $block "scan_chain_${chain}_tail"]
  [$gate findITerm Y] connect $net

  # Buffer the port, as every other output is.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_near $buffer {*}[port_location $scan_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  puts "Scan chain $chain: $length flops"
}
puts "Scan stitch: $count flops in $chains chains, $lockups lock-up latches"
