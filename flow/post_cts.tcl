# Timing repair after the clock tree

# Hang the memories on the register tree
# Each clock pin joins the leaf net of the nearest free register, so the
# memories are clocked with the registers that they talk to.
set block [ord::get_db_block]
foreach pin $::modinv_memory_clock_pins {
  lassign $pin inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_distance -1
  foreach register_name $::modinv_free_registers {
    set register [$block findInst $register_name]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net [[$register findITerm CLK] getNet]
    }
  }
  $iterm connect $best_net
  puts "Memory clock $inst_name/$pin_name on [$best_net getName], [expr {$best_distance / 1000.0}] um away"
}

# Delay fabric_clk to the core tree
# The AXI registers' small tree arrives about 200 ps before the core tree,
# which left every path from fabric_clk to core_clk short by that much on
# hold. A chain of buffers at the root of fabric_clk moves its mean arrival
# onto that of core_clk, as the constraints between the clocks assume.
set ::clock_tree_built 1
source $::env(MODINV_SDC)
estimate_parasitics -placement
set fabric_net [[$block findBTerm fabric_clk] getNet]
set port_box [[$block findBTerm fabric_clk] getBBox]
set core_box [$block getCoreArea]
set delay_x [expr {min(max([$port_box xMin], [$core_box xMin] + 2000), [$core_box xMax] - 4000)}]
set delay_y [expr {min(max([$port_box yMin], [$core_box yMin] + 2000), [$core_box yMax] - 4000)}]
set core_mean [mean_clock_arrival core_clk slow]
set fabric_mean [mean_clock_arrival fabric_clk slow]
puts [format "Mean arrival at SS: core_clk %.1f ps, fabric_clk %.1f ps" $core_mean $fabric_mean]
set stage 0
while {$core_mean - $fabric_mean > 10 && $stage < 16} {
  set delay_net [odb::dbNet_create $block "fabric_clk_delay$stage"]
  $delay_net setSigType CLOCK
  foreach iterm [$fabric_net getITerms] {
    $iterm disconnect
    $iterm connect $delay_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "fabric_clk_delay_buffer$stage"]
  [$buffer findITerm A] connect $fabric_net
  [$buffer findITerm Y] connect $delay_net
  $buffer setLocation $delay_x $delay_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set fabric_mean [mean_clock_arrival fabric_clk slow]
  incr stage
  puts [format "Delay buffer %d: fabric_clk mean arrival %.1f ps" $stage $fabric_mean]
}

# Read the constraints again once the tree exists, so that the port budgets
# count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(MODINV_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tie the supply pins of the tree and the repair cells.
global_connect
