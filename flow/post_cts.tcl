# Clock tree completion and timing repair

# Hang the memory clock gates on the register tree
# Each gate's clock pin is fed from the net ahead of the leaf buffer of the
# nearest free register, so the gate takes the place of a leaf buffer and
# the memory's clock pin arrives with the registers around it.
set block [ord::get_db_block]
foreach entry $::modinv_memory_gates {
  lassign $entry gate_name memory_name pin_name
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set best_distance -1
  foreach register_name $::modinv_free_registers {
    set register [$block findInst $register_name]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net [[$register findITerm CLK] getNet]
    }
  }
  set leaf [[$best_net getFirstOutput] getInst]
  set feed_net [[$leaf findITerm A] getNet]
  [$gate findITerm CLK] connect $feed_net
  puts "Memory clock gate $gate_name for $memory_name/$pin_name beside [$leaf getName] on [$feed_net getName],\
 [expr {$best_distance / 1000.0}] um away"
}

# Move the root buffers to the clock pin
# The builder puts each root at the middle of its sinks, 57 um from the pin,
# so the port's BUFx2 driving cell drove that wire with 100 ps of slew.
# At the pin it drives only the roots' inputs.
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set core_box [$block getCoreArea]
set root_x [expr {min(max([$port_box xMin] - 2000, [$core_box xMin]), [$core_box xMax] - 6000)}]
set root_y [expr {min(max([$port_box yMin], [$core_box yMin]), [$core_box yMax] - 2000)}]
set ::modinv_root_buffers {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set root [$iterm getInst]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  lappend ::modinv_root_buffers [$root getName]
  puts "Root buffer [$root getName] moved to the clock pin"
  set root_x [expr {$root_x + 3000}]
}

# Time the built tree
set ::clock_tree_built 1
source $::env(MODINV_SDC)
estimate_parasitics -placement

# Collect the register and memory clock pins below a net
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match SDF* [$master getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Average the late arrival at pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Trim the balancing buffers
# The builder pads branches with chains of delay buffers against its own
# estimate of the gated branches, which runs high, so the free registers came
# out about 100 ps late. A buffer is taken out of the chain above the latest
# branch while every register below still arrives after the earliest one.
# A lower bound of 270 ps let the early branches fall by 28 ps while the
# latest stayed at 384, so the skew grew. The root buffers stay at the pin.
set all_sinks [clock_sinks [[$block findBTerm core_clk] getNet]]
set arrivals [lsort -real [lmap pin $all_sinks {get_property [sta::find_pin $pin] arrival_max_rise}]]
set floor [lindex $arrivals 0]
puts [format "Register arrival at SS: %.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
set removed 0
while 1 {
  set latest_mean -1
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_core_clk [$inst getName]]} continue
    if {[$inst getName] in $::modinv_root_buffers} continue
    set output_net [[$inst findITerm Y] getNet]
    set sinks [clock_sinks $output_net]
    if {![llength $sinks]} continue
    set mean [mean_arrival $sinks]
    set earliest [tcl::mathfunc::min {*}[lmap pin $sinks {get_property [sta::find_pin $pin] arrival_max_rise}]]
    set step [expr {[get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise] - [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]}]
    if {$earliest - $step >= $floor && $mean > $latest_mean} {
      set latest_mean $mean
      set latest $inst
    }
  }
  if {$latest_mean < 0} break
  set input_net [[$latest findITerm A] getNet]
  set output_net [[$latest findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  puts [format "Balancing buffer %s removed above a branch at %.1f ps" [$latest getName] $latest_mean]
  odb::dbInst_destroy $latest
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  incr removed
}
set arrivals [lsort -real [lmap pin $all_sinks {get_property [sta::find_pin $pin] arrival_max_rise}]]
puts [format "Register arrival at SS after %d removals: %.1f to %.1f ps" $removed [lindex $arrivals 0] [lindex $arrivals end]]

# Count the balancing buffers above a clock pin
proc balancing_depth {iterm} {
  set depth 0
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]] && [$inst getName] ni $::modinv_root_buffers} {
      incr depth
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return $depth
}

# Gather the copies of the batch unit's gate
# The builder puts delaybuf_9_core_clk above six leaves of the gate tree, and
# the trim keeps it for the 32-register gates of u_regs below it. Two of the
# four batch copies were clustered on one of those leaves, so their registers
# launched about 15 ps late into those of the other two, through trees that
# met only at the root. A copy below more balancing buffers than its siblings
# is moved onto the nearest leaf net among those of its least padded siblings.
# The lane gate is left as built. Its copies lie on both halves of the tree,
# 40 ps apart, and time to each other with 40 ps of setup slack or more.
set gathered_gates {u_engine.u_batch_unit.u_unit_gate.u_icg}
foreach gate_name $gathered_gates {
  if {![dict exists $::modinv_gate_copies $gate_name]} continue
  set copies [lmap name [dict get $::modinv_gate_copies $gate_name] {[$block findInst $name] findITerm CLK}]
  set depths [lmap iterm $copies {balancing_depth $iterm}]
  set least [tcl::mathfunc::min {*}$depths]
  set leaf_nets {}
  foreach iterm $copies depth $depths {
    if {$depth == $least && [$iterm getNet] ni $leaf_nets} {
      lappend leaf_nets [$iterm getNet]
    }
  }
  foreach iterm $copies depth $depths {
    if {$depth == $least} continue
    set copy [$iterm getInst]
    lassign [$copy getLocation] x y
    set best_distance -1
    foreach net $leaf_nets {
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
    set arrival [get_property [sta::find_pin [$copy getName]/CLK] arrival_max_rise]
    puts [format "Clock gate %s at %.1f ps moved from %s onto %s, %.1f um from its buffer" [$copy getName] $arrival \
            [[$iterm getNet] getName] [$best_net getName] [expr {$best_distance / 1000.0}]]
    $iterm disconnect
    $iterm connect $best_net
  }
  estimate_parasitics -placement
  foreach iterm $copies {
    set copy [[$iterm getInst] getName]
    set registers [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
    puts [format "Clock gate %s: clock at %.1f ps, registers at %.1f ps on average" $copy \
            [get_property [sta::find_pin $copy/CLK] arrival_max_rise] [mean_arrival $registers]]
  }
}

# Delay fabric_clk to the core tree
# The AXI registers' small tree arrives 140 to 200 ps before the core tree,
# which left every path from fabric_clk to core_clk short by that much on
# hold. A chain of buffers at the root of fabric_clk moves its mean arrival
# onto that of core_clk, as the constraints between the clocks assume.
set fabric_net [[$block findBTerm fabric_clk] getNet]
set port_box [[$block findBTerm fabric_clk] getBBox]
set core_box [$block getCoreArea]
set delay_x [expr {min(max([$port_box xMin], [$core_box xMin] + 2000), [$core_box xMax] - 4000)}]
set delay_y [expr {min(max([$port_box yMin], [$core_box yMin] + 2000), [$core_box yMax] - 4000)}]
set core_mean [mean_clock_arrival core_clk slow]
set fabric_mean [mean_clock_arrival fabric_clk slow]
puts [format "Mean arrival at SS: core_clk %.1f ps, fabric_clk %.1f ps" $core_mean $fabric_mean]
set stage 0
while {$core_mean - $fabric_mean > 12 && $stage < 16} {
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

# Free the delay cells for hold repair
# The platform bars every *xp* cell, which takes the HB delay cells with it.
# Without them, hold repair strings two or three BUFx2 on each short path.
# With MODINV_SETUP_FIRST set, setup is repaired before the delay cells are
# freed, because sizing otherwise takes them for buffers on setup paths, and
# only the LVT and RVT delay cells are freed.
if {[env_var_equals MODINV_SETUP_FIRST 1]} {
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  repair_timing_helper -hold
} else {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tie the supply pins of the tree and the repair cells.
global_connect
