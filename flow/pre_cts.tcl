# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um overstates the tree's wires,
# which the builder routes on M5 and above.
set_wire_rc -clock -layer M5

# Record the free registers of core_clk
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::modinv_free_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend ::modinv_free_registers [$inst getName]
  }
}
puts "Free registers on core_clk: [llength $::modinv_free_registers]"

# Take the memory clock gates off the clock
# The builder balances a gate's clock pin with the registers, which would
# clock the memory behind it one gate delay late. Each gate is hung on the
# net ahead of a register leaf buffer once the tree is built.
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    error "memory clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on core_clk without a gate"
  }
}
set ::modinv_memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} {
      error "memory clock gate [$gate getName] is not on core_clk"
    }
    $clock_pin disconnect
    [$iterm getNet] setSigType CLOCK
    lappend ::modinv_memory_gates [list [$gate getName] [$inst getName] $pin_name]
    set pin_box [$iterm getBBox]
    set gate_box [$gate getBBox]
    set distance [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) +
                        abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    puts [format "Memory clock gate %s taken off core_clk, %.2f um from %s/%s" [$gate getName] \
            [ord::dbu_to_microns $distance] [$inst getName] $pin_name]
  }
}
puts "Memory clock gates: [llength $::modinv_memory_gates]"

# Split the large clock gates
# The builder gives each gate's registers a tree of their own, which took
# three levels for 200 registers and more, and two for 113 and fewer. A gate
# with more than 120 registers is copied into a power of two of gates, each
# with the same enable and placed amid its own share of the registers, so
# that every gated branch has two levels.
proc split_clock_gate {gate_name parts} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set master [$gate getMaster]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }

  # bisect the sinks by location
  set groups [list $sinks]
  while {[llength $groups] < $parts} {
    set next {}
    foreach group $groups {
      set xs [lsort -integer [lmap s $group {lindex $s 1}]]
      set ys [lsort -integer [lmap s $group {lindex $s 2}]]
      set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
      set sorted [lsort -integer -index $axis $group]
      set half [expr {[llength $sorted] / 2}]
      lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $next
  }

  # copy the gate for every group but the first
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach s $group {
      set sum_x [expr {$sum_x + [lindex $s 1]}]
      set sum_y [expr {$sum_y + [lindex $s 2]}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "${gate_name}_part$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_part$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach s $group {
        set iterm [lindex $s 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation $center_x $center_y
    $copy setPlacementStatus PLACED
    dict lappend ::modinv_gate_copies $gate_name [$copy getName]
    puts "Clock gate [$copy getName] drives [llength $group] registers"
    incr index
  }
}

# Copy every gate above the limit
set ::modinv_gate_copies {}
set gate_limit 120
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set count 0
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      incr count
    }
  }
  set parts 1
  while {$count > $parts * $gate_limit} {
    set parts [expr {$parts * 2}]
  }
  if {$parts > 1} {
    split_clock_gate [$gate getName] $parts
  }
}
