# Logic ECO on a routed result

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_wires.tcl
set started [clock seconds]
set routed_db [file join $::env(RESULTS_DIR) 6_eco_routed.odb]
set record_file [file join $::env(RESULTS_DIR) 6_eco_routed.txt]
set spef_file [file join $::env(RESULTS_DIR) 6_change.spef]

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

# Load the start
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

# Make the change
# The change script finds its registers, gates and nets by name and stops
# where the netlist differs from its derivation.
source $::env(ECO_CHANGE)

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
set extract_db [file join $::env(RESULTS_DIR) 6_change_extract.odb]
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
log_cmd global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_$::env(FLOW_VARIANT).rpt]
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
