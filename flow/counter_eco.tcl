# Counter clear ECO on the hold ECO's result

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_wires.tcl
set started [clock seconds]
set routed_db [file join $::env(RESULTS_DIR) 6_eco_routed.odb]
set record_file [file join $::env(RESULTS_DIR) 6_eco_routed.txt]
set spef_file [file join $::env(RESULTS_DIR) 6_counter.spef]

proc fail {message} {
  puts "ECO: FAIL, $message"
  flush stdout
  exit 1
}

# Route again at the violations left around the ECO's nets (ECO_STEP=mend)
# The hold ECO's route step stops after three rounds. On the first trial of
# this ECO one corner spacing to a held wire was left after them, so this
# step runs up to three more rounds: a check around every rerouted net and
# new cell, then a route of one net at each violation, kept clear of the
# spot. That trial's spot lay between pins A and B of one OR3, and the
# round routed the shorter net to its pin against the held one each time,
# so a spot that an earlier round has tried is routed with all its nets
# released.
if {[env_var_exists_and_non_empty ECO_STEP] && $::env(ECO_STEP) eq "mend"} {
  set file [open $record_file]
  set record [read $file]
  close $file
  set rerouted [dict get $record nets]
  set cells [dict get $record cells]
  set round_list [file join $::env(RESULTS_DIR) 6_eco_round.list]
  set tried {}
  for {set round 4} {$round <= 6} {incr round} {
    set around_report [file join $::env(REPORTS_DIR) 6_eco_around$round.rpt]
    set file [open $round_list w]
    puts $file [list $rerouted $cells]
    close $file
    exec env ECO_AROUND_DB=$routed_db ECO_AROUND_LIST=$round_list ECO_AROUND_REPORT=$around_report \
      $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $::env(FLOW_DIR) eco_wires.tcl] \
      > [file join $::env(LOG_DIR) 6_eco_around$round.log] 2>@1
    set file [open "[file rootname $around_report].nets"]
    lassign [read $file] count places
    close $file
    puts "ECO: round $round, $count violations around the rerouted nets"
    if {$count == 0} break

    set to_route {}
    set new_places {}
    foreach place $places {
      set spot [lrange $place 1 end]
      if {[dict exists $tried $spot]} {
        lappend to_route {*}[lindex $place 0]
        puts "ECO: routing [join [lindex $place 0] {, }] again together at [lrange $place 2 3] on [lindex $place 1]"
      } else {
        lappend new_places $place
      }
      dict set tried $spot 1
    }
    set route_report [file join $::env(REPORTS_DIR) 6_eco_route$round.rpt]
    set file [open $round_list w]
    puts $file [list [lsort -unique $to_route] $new_places $rerouted]
    close $file
    exec env ECO_ROUTE_DB=$routed_db ECO_ROUTE_LIST=$round_list ECO_ROUTE_REPORT=$route_report \
      $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join $::env(FLOW_DIR) eco_route.tcl] \
      > [file join $::env(LOG_DIR) 6_eco_route$round.log] 2>@1
    set file [open "[file rootname $route_report].result"]
    lassign [read $file] violations routed
    close $file
    dict set record router_violations $violations
    foreach name $routed {
      if {$name ni $rerouted} {
        lappend rerouted $name
      }
    }
    puts "ECO: round $round, [llength $routed] nets routed, $violations router violations"
  }
  dict set record nets $rerouted
  set file [open $record_file w]
  puts $file $record
  close $file
  exit 0
}

# Load the hold ECO's result
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [file join $::env(ECO_SOURCE) 6_final.odb]
puts "ECO: reading $database"
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# Record every cell and every net's pins before the change
remove_fillers
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Find the registers of the change by name
# Synthesis keeps the RTL's register names with a suffix for the flop type
# ($_DFF_P_ and the like), and the database escapes their brackets.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set plain [string map {\\ {}} [$inst getName]]
    dict lappend registers [string range $plain 0 [expr {[string last {$_} $plain] - 1}]] $inst
  }
}

proc find_register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    fail "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Check that every flop of the change drives its inverted output alone, so
# each net below carries the complement of the register's value
proc inverted_output {inst} {
  if {[[$inst findITerm QN] getNet] ne [output_net $inst]} {
    fail "[$inst getName] is not read through QN"
  }
  return [output_net $inst]
}

set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [inverted_output [find_register "u_axi_slave.request_address\[$bit\]"]]
}
set write_n [inverted_output [find_register u_axi_slave.request_write]]
set strobe_full_n [inverted_output [find_register u_axi_slave.request_strobe_full]]
set reset_n [inverted_output [find_register "u_core_reset.stage\[3\]"]]

# Find the clock gates of the counters and the response registers
# Each gate's enable is the RTL's enable or the core reset. The response
# gate's enable (serve or reset) stands for serve in the clear below: while
# the core reset is asserted the counters load zero whatever the clear is.
proc gate_enable {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    fail "no clock gate $name"
  }
  return [pin_net $inst ENA]
}
set serve_or_reset [gate_enable u_regs.u_response_gate.u_icg]
set response_error [find_register u_regs.response_error]

# Follow a net back through buffers to its source net
proc source_net {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} break
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# Find each counter bit's next-state gate and its reset input
# Synthesis folds the synchronous reset into the gate that drives each D
# pin, an AND of the reset's complement and the incremented bit. Bit 0's
# incremented value is the flop's own QN.
proc counter_gates {counter} {
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [find_register "u_regs.${counter}\[$bit\]"]
    set gate [[[pin_net $flop D] getFirstOutput] getInst]
    if {![string match AND* [[$gate getMaster] getName]]} {
      fail "[$flop getName]/D is driven by a [[$gate getMaster] getName], not an AND"
    }
    set reset_pin {}
    set own_pin {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[source_net [$iterm getNet]] eq $::reset_n} {
        lappend reset_pin $iterm
      } elseif {[$iterm getNet] eq [inverted_output $flop]} {
        lappend own_pin $iterm
      }
    }
    if {[llength $reset_pin] != 1} {
      fail "[$gate getName] before [$flop getName] has [llength $reset_pin] reset inputs"
    }
    if {$bit == 0 && ([llength $own_pin] != 1 || [llength [$gate getITerms]] != 5)} {
      fail "[$gate getName] before [$flop getName] is not an AND2 of the reset and the flop's QN"
    }
    lappend bits [list $flop $gate [lindex $reset_pin 0] [lindex $own_pin 0]]
  }
  return $bits
}
set done_bits [counter_gates jobs_done]
set failed_bits [counter_gates jobs_failed]
puts "ECO: found 14 request registers, the core reset, 3 clock gates, the response error and 64 counter bits"

# Add a cell and connect its pins to nets
set new_cells {}
set changed_nets {}
proc add_cell {name master connections} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set ::changed_nets [$net getName] $net
  }
  lappend ::new_cells $name
  return $inst
}

# Move a pin to another net
proc move_pin {iterm net} {
  dict set ::changed_nets [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Decode a full write to JOBS_DONE or JOBS_FAILED
# The two addresses, 0x040 and 0x044, differ in bit 2 alone.
lassign [lrange $address_n 0 11] a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set select_high [new_net counter_eco_select_high]
set select_low [new_net counter_eco_select_low]
set select_set [new_net counter_eco_select_set]
set counter_full_n [new_net counter_eco_counter_full_n]
add_cell counter_eco_select_high_and AND5x1_ASAP7_75t_R [list A $a11 B $a10 C $a9 D $a8 E $a7 Y $select_high]
add_cell counter_eco_select_low_and AND5x1_ASAP7_75t_R [list A $a5 B $a4 C $a3 D $a1 E $a0 Y $select_low]
add_cell counter_eco_select_set_nor NOR2x1_ASAP7_75t_R [list A $a6 B $strobe_full_n Y $select_set]
add_cell counter_eco_counter_full_nand NAND3x1_ASAP7_75t_R [list A $select_high B $select_low C $select_set Y $counter_full_n]

# Answer OKAY to such a write
# The response error's next state loses the counters' read-only term only
# for a full strobe. A read of the two counters already answers OKAY.
set error_d [pin_net $response_error D]
set response_next [new_net counter_eco_response_error]
add_cell counter_eco_response_and AND2x2_ASAP7_75t_R [list A $error_d B $counter_full_n Y $response_next]
move_pin [$response_error findITerm D] $response_next

# Decode the clear of each counter
set counter_write [new_net counter_eco_counter_write]
set address2 [new_net counter_eco_address2]
add_cell counter_eco_counter_write_nor NOR2x1_ASAP7_75t_R [list A $counter_full_n B $write_n Y $counter_write]
add_cell counter_eco_address2_inv INVx1_ASAP7_75t_R [list A $a2 Y $address2]
set clears {}
foreach counter {done failed} bit2 [list $a2 $address2] {
  set clear [new_net counter_eco_${counter}_clear]
  set clear_n [new_net counter_eco_${counter}_clear_n]
  add_cell counter_eco_${counter}_clear_and AND3x1_ASAP7_75t_R [list A $counter_write B $serve_or_reset C $bit2 Y $clear]
  add_cell counter_eco_${counter}_clear_nand NAND3x1_ASAP7_75t_R [list A $counter_write B $serve_or_reset C $bit2 Y $clear_n]
  dict set clears $counter [list $clear $clear_n]
}

# Load zero, or the commit's count, on a clear
# The reset input of bits 1 to 31 moves to the reset's complement ANDed
# with the clear's. Bit 0 takes the gate's old enable instead of its own
# QN on a clear: the enable is the commit or the reset, and the reset input
# of the bit's gate stays as it was, so a clear loads the commit.
# Open each counter's clock gate for a clear too.
foreach counter {done failed} bits [list $done_bits $failed_bits] {
  lassign [dict get $clears $counter] clear clear_n
  set icg [$block findInst u_regs.u_${counter}_gate.u_icg]
  set enable [gate_enable u_regs.u_${counter}_gate.u_icg]
  lassign [lindex $bits 1] flop gate reset_pin
  set keep [new_net counter_eco_${counter}_keep]
  add_cell counter_eco_${counter}_keep_and AND2x6_ASAP7_75t_R [list A [$reset_pin getNet] B $clear_n Y $keep]
  foreach bit [lrange $bits 1 end] {
    lassign $bit flop gate reset_pin
    move_pin $reset_pin $keep
  }
  lassign [lindex $bits 0] flop gate reset_pin own_pin
  set first [new_net counter_eco_${counter}_first]
  add_cell counter_eco_${counter}_first_ao AO22x1_ASAP7_75t_R \
    [list A1 $clear A2 $enable B1 $clear_n B2 [$own_pin getNet] Y $first]
  move_pin $own_pin $first
  set gate_enable [new_net counter_eco_${counter}_enable]
  add_cell counter_eco_${counter}_enable_or OR2x2_ASAP7_75t_R [list A $enable B $clear Y $gate_enable]
  move_pin [$icg findITerm ENA] $gate_enable
}
puts "ECO: [llength $new_cells] logic cells added, [dict size $changed_nets] nets changed"

# Place each new cell at the middle of the cells it connects to
# A cell that meets only new cells waits until they have a place.
set placed $original
set waiting $new_cells
while {[llength $waiting]} {
  set still {}
  foreach name $waiting {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {![dict exists $placed [[$other getInst] getName]] || [$other getInst] eq $inst} continue
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend still $name
      continue
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
  if {[llength $still] == [llength $waiting]} {
    fail "no place found for [join $still {, }]"
  }
  set waiting $still
}

# Time the changed macro
# The changed nets lose their wires and are timed without wire, which is
# their fastest for hold. Every other net keeps the extraction of its
# routed wire (eco_wires.tcl, in a session of its own as in the hold ECO).
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set extract_db [file join $::env(RESULTS_DIR) 6_counter_extract.odb]
write_db $extract_db
exec env ECO_EXTRACT_DB=$extract_db ECO_EXTRACT_SPEF=$spef_file \
  $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $::env(FLOW_DIR) eco_wires.tcl] \
  > "[file rootname $spef_file].log" 2>@1
file delete $extract_db
# The SDC counts the port budgets from the routed tree's mean arrival, so
# the parasitics are read before it and again after its set_load.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
set ::clock_tree_built 1
source $::env(MODINV_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set_layer_rc -layer [$layer getName] -resistance 1e-6 -capacitance 1e-6
  }
}
set_wire_rc -signal -resistance 1e-6 -capacitance 1e-6

proc worst_slacks {} {
  set parts {}
  foreach corner $::env(CORNERS) {
    foreach check {min max} name {hold setup} {
      set worst 1e30
      foreach path_end [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
      }
      lappend parts [format "%s %s %.2f" $corner $name $worst]
    }
  }
  return "[join $parts {, }] ps"
}
puts "ECO: before repair, [worst_slacks]"

# List the endpoints below the margin
foreach corner $::env(CORNERS) {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set start [get_full_name [lindex [[$path_end path] pins] end]]
    puts [format "ECO: hold %s %.2f ps at %s from %s" $corner [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [$path_end pin]] $start]
  }
}

# Repair hold on the new paths to the flow's margin
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
puts "ECO: after repair, [worst_slacks]"

# Legalize the new cells around the locked cells of the start
# A new cell keeps one site clear on each side, as in the hold ECO.
set added {}
set added_names {}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
    lappend added_names [$inst getName]
  }
}
set_placement_padding -instances [get_cells $added_names] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no cell of the start moved or changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] &&
      [dict get $original $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "ECO: $name moved or changed"
    incr moved
  }
}
if {$moved} {
  fail "$moved cells of the start moved or changed"
}
puts "ECO: [llength $added_names] cells added, 0 moved"
dict for {master count} $added {
  puts "ECO:   $count $master"
}

# Route the changed nets again
# Repair adds the nets of its delay cells, and every net of a new cell is
# routed afresh from new guides.
foreach name $added_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_counter_eco.rpt]
dict for {name net} $changed_nets {
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    fail "global route left $name without guides"
  }
}

# Find the access points of the new cells
log_cmd pin_access
write_db $routed_db
set file [open $record_file w]
puts $file [list touched [dict keys $changed_nets] nets [dict keys $changed_nets] cells $added_names swapped {}]
close $file
puts [format "ECO: changed in %.1f minutes, %d nets to route, written to %s" \
  [expr {([clock seconds] - $started) / 60.0}] [dict size $changed_nets] $routed_db]
