# Hold ECO on the routed macro

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_wires.tcl
set started [clock seconds]
set step [expr {[env_var_exists_and_non_empty ECO_STEP] ? $::env(ECO_STEP) : "repair"}]
set spef_file [file join $::env(RESULTS_DIR) 6_eco.spef]
set routed_db [file join $::env(RESULTS_DIR) 6_eco_routed.odb]
set record_file [file join $::env(RESULTS_DIR) 6_eco_routed.txt]
puts "ECO: $step step"

# Time the routed macro at every corner
# OpenRCX runs in a session of its own, because it rewrites every wire of
# the database it extracts (it orders them for the RC network), and a
# database written after that showed shorts and spacing violations
# throughout. Its rules have one corner for ASAP7, so the one SPEF serves
# both. It is read for each by name, because a single read_spef leaves the
# fast corner 0.5 ps off at its worst hold path.
# The flow's SDC counts the port budgets from registers picked on the
# estimated tree at CTS. Sourced again, they count from the mean arrival of
# the routed tree at each corner, as at sign-off. The SPEF is read once more
# because set_load in the SDC is not timed until it is.
proc time_routed_macro {database spef_file} {
  exec env ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef_file \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $::env(FLOW_DIR) eco_wires.tcl] \
    > "[file rootname $spef_file].log" 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
  set ::clock_tree_built 1
  uplevel #0 {source $::env(MODINV_SDC)}
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
  return [corner_slacks]
}

# Find the worst slack of each corner, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    foreach check {min max} {
      set worst 1e30
      foreach path_end [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
      }
      dict set slacks $corner $check $worst
    }
  }
  return $slacks
}

proc slack_line {slacks} {
  set parts {}
  foreach corner $::env(CORNERS) {
    lappend parts [format "%s hold %.2f setup %.2f" $corner [dict get $slacks $corner min] [dict get $slacks $corner max]]
  }
  return "[join $parts {, }] ps"
}

# Route in rounds
# Each round and each check runs in an openroad session of its own, and this
# one loads no design, so that their memory does not add up. In a round
# every routed net but those to route is held as fixed shapes (see
# eco_route.tcl). The router does not weigh every rule against those: it
# left corner spacings to held wires on the routed macro of run
# signoff-4e72a17. So after each round the layout around the routed nets is
# checked, and in the next round one net of each violation is routed again,
# kept clear of the spot.
# Route with every net open to the router (ECO_ROUTE_MODE = plain)
# The router may move other nets to clear a rule, and its own check then
# covers the whole layout. The held way below (the default) keeps every
# other wire as it was, but the router misses corner spacings to held
# wires. On the routed macro the plain way reroutes the whole block, about
# 40 minutes an iteration at 4 threads (record "Hold ECO trial").
set route_mode [expr {[env_var_exists_and_non_empty ECO_ROUTE_MODE] ? $::env(ECO_ROUTE_MODE) : "held"}]
if {$route_mode ni {plain held}} {
  puts "ECO: FAIL, ECO_ROUTE_MODE is plain or held, not $route_mode"
  exit 1
}
if {$step eq "route" && $route_mode eq "plain"} {
  set file [open $record_file]
  set record [read $file]
  close $file
  set route_report [file join $::env(REPORTS_DIR) 6_eco_route.rpt]
  puts "ECO: routing [llength [dict get $record nets]] nets with every net open to the router"
  exec env ECO_ROUTE_DB=$routed_db ECO_ROUTE_REPORT=$route_report \
    $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join $::env(FLOW_DIR) eco_route_plain.tcl] \
    > [file join $::env(LOG_DIR) 6_eco_route_plain.log] 2>@1
  set file [open "[file rootname $route_report].result"]
  lassign [read $file] count released
  close $file
  dict set record router_violations $count
  dict set record nets [lsort -unique [concat [dict get $record nets] $released]]
  set file [open $record_file w]
  puts $file $record
  close $file
  puts [format "ECO: routed, %d router violations, %d nets released after DRT-1231, in %.1f minutes" \
    $count [llength $released] [expr {([clock seconds] - $started) / 60.0}]]
  exit 0
}
if {$step eq "route"} {
  set file [open $record_file]
  set record [read $file]
  close $file
  set new_cells [dict get $record cells]
  set to_route [dict get $record nets]
  set places {}
  set rerouted {}
  set router_violations 0
  set round_list [file join $::env(RESULTS_DIR) 6_eco_round.list]
  for {set round 1} {$round <= 3 && [llength $to_route] + [llength $places]} {incr round} {
    set file [open $round_list w]
    puts $file [list $to_route $places $rerouted]
    close $file
    set route_report [file join $::env(REPORTS_DIR) 6_eco_route$round.rpt]
    puts "ECO: round $round, routing [llength $to_route] nets and one at each of [llength $places] violations"
    exec env ECO_ROUTE_DB=$routed_db ECO_ROUTE_LIST=$round_list ECO_ROUTE_REPORT=$route_report \
      $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join $::env(FLOW_DIR) eco_route.tcl] \
      > [file join $::env(LOG_DIR) 6_eco_route$round.log] 2>@1
    set file [open "[file rootname $route_report].result"]
    lassign [read $file] count routed
    close $file
    # A round's router sees only the nets that it routes, and the layout
    # check after it covers them; the violations of an earlier round stand
    # in that round's check, whose places the next round routes again, and
    # the check step looks at every rerouted net. So the record keeps the
    # router's count of the last round.
    set router_violations $count
    foreach name $routed {
      if {$name ni $rerouted} {
        lappend rerouted $name
      }
    }
    puts "ECO: round $round, [llength $routed] nets routed, $count router violations"
    if {![llength $routed]} break

    # Check the layout around the routed nets
    set around_report [file join $::env(REPORTS_DIR) 6_eco_around$round.rpt]
    set file [open $round_list w]
    puts $file [list $routed $new_cells]
    close $file
    exec env ECO_AROUND_DB=$routed_db ECO_AROUND_LIST=$round_list ECO_AROUND_REPORT=$around_report \
      $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $::env(FLOW_DIR) eco_wires.tcl] \
      > [file join $::env(LOG_DIR) 6_eco_around$round.log] 2>@1
    set file [open "[file rootname $around_report].nets"]
    lassign [read $file] count places
    close $file
    puts "ECO: round $round, $count violations around the routed nets"
    if {$count == 0} break
    set to_route {}
  }
  dict set record router_violations $router_violations
  dict set record nets $rerouted
  set file [open $record_file w]
  puts $file $record
  close $file
  puts [format "ECO: %d nets routed, %d of them neighbours, in %.1f minutes" [llength $rerouted] \
    [expr {[llength $rerouted] - [llength [dict get $record touched]]}] [expr {([clock seconds] - $started) / 60.0}]]
  exit 0
}

# Load the routed macro at both corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$step eq "repair"} {
  set database [file join $::env(ECO_SOURCE) 6_final.odb]
} elseif {[env_var_exists_and_non_empty ECO_CHECK_DB]} {
  set database $::env(ECO_CHECK_DB)
} else {
  set database $routed_db
}
puts "ECO: reading $database"
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

if {$step eq "repair"} {
  set before [time_routed_macro $database $spef_file]
  puts "ECO: before, [slack_line $before]"
  set margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
  puts "ECO: hold margin $margin ps"

  # Swap launch registers for their twins of higher threshold voltage
  # Most short paths start at LVT scan flops. The RVT twin has the same
  # footprint and a slower clock-to-output, so a swap moves no cell or wire.
  # A swap that costs a corner's worst setup is taken back. ECO_SWAP=0
  # leaves the swaps out.
  set swapped {}
  set kept_out {}
  set swap [expr {[env_var_exists_and_non_empty ECO_SWAP] ? $::env(ECO_SWAP) : 1}]
  for {set pass 1} {$swap && $pass <= 3} {incr pass} {
    set launches {}
    foreach corner $::env(CORNERS) {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max $margin] {
        set end_inst [[$path_end pin] instance]
        foreach pin [[$path_end path] pins] {
          set inst [$pin instance]
          if {$inst eq "NULL" || $inst eq "" || $inst eq $end_inst} continue
          set db_inst [sta::sta_to_db_inst $inst]
          if {$db_inst eq "NULL"} continue
          set master [$db_inst getMaster]
          if {![$master isSequential] || [string match ICG* [$master getName]]} continue
          dict set launches [$db_inst getName] $db_inst
        }
      }
    }
    set count 0
    dict for {name db_inst} $launches {
      set master [$db_inst getMaster]
      if {![string match *_ASAP7_75t_L [$master getName]] || [dict exists $kept_out $name]} continue
      set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} [$master getName]]]
      if {$twin eq "NULL" || [footprint $twin] ne [footprint $master]} continue
      replace_cell $name [$twin getName]
      lappend swapped [list $name [$master getName] [$twin getName]]
      incr count
    }
    if {!$count} break
    foreach corner $::env(CORNERS) {
      while {1} {
        set path_end [lindex [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= [dict get $before $corner max]} break
        set undone 0
        foreach pin [[$path_end path] pins] {
          set inst [$pin instance]
          if {$inst eq "NULL" || $inst eq ""} continue
          set db_inst [sta::sta_to_db_inst $inst]
          if {$db_inst eq "NULL"} continue
          set name [$db_inst getName]
          set index [lsearch -index 0 -exact $swapped $name]
          if {$index < 0} continue
          lassign [lindex $swapped $index] name from to
          replace_cell $name $from
          set swapped [lreplace $swapped $index $index]
          dict set kept_out $name 1
          incr undone
        }
        if {!$undone} break
        puts "ECO: $undone swaps taken back for setup at $corner"
      }
    }
    puts "ECO: swap pass $pass, $count registers swapped, [slack_line [corner_slacks]]"
  }
  puts "ECO: [llength $swapped] registers swapped for their twins of higher threshold voltage"

  # Hang registers on a branch net from the nearest leaf buffer
  # Clock tree synthesis of the 900 MHz grade left one register on a branch
  # net that feeds 14 leaf buffers, 40 um from its driver, and its clock pin
  # slew reached 79.8 ps at TT against 60 ps. ECO_CLOCK_REHANG=1 moves every
  # such register to the net of the nearest leaf buffer on the same branch,
  # and both nets are routed again.
  set rehung {}
  if {[env_var_equals ECO_CLOCK_REHANG 1]} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set leaves {}
      set registers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend leaves $inst
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend registers $inst
        }
      }
      if {![llength $leaves] || ![llength $registers]} continue
      foreach register $registers {
        lassign [$register getLocation] x y
        set best {}
        foreach leaf $leaves {
          lassign [$leaf getLocation] leaf_x leaf_y
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
          }
        }
        set leaf_net [[[lindex $best 1] findITerm Y] getNet]
        set clock_pin [$register findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
        dict set rehung [$net getName] $net
        dict set rehung [$leaf_net getName] $leaf_net
        puts [format "ECO: %s moved from %s to %s, %.1f um from its leaf buffer" [$register getName] \
          [$net getName] [$leaf_net getName] [expr {[lindex $best 0] / 1000.0}]]
      }
    }
  }

  # Record every cell before repair
  remove_fillers
  set original {}
  foreach inst [$block getInsts] {
    dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Repair hold at both corners
  # The platform bars the HB delay cells with every *xp* cell. They are
  # freed, as after the tree, so that each short path takes one cell.
  # Only the LVT and RVT delay cells are freed, since the 900 MHz grade
  # loads SLVT too and keeps it out of the ECO.
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  global_route -start_incremental

  # Estimate the nets that repair changes without wire
  # Repair drops the extracted parasitics of every net it changes and
  # estimates the net from its global route, which runs high. On the routed
  # macro of run signoff-4e72a17 that took a flop output from 35 to 41 ps at
  # FF, and repair passed a hold path that was at 4.3 ps once routed.
  # Without wire a changed net is timed at its fastest, which is safe for
  # hold. Setup is timed on the routed wires in the check step.
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set_layer_rc -layer [$layer getName] -resistance 1e-6 -capacitance 1e-6
    }
  }
  set_wire_rc -signal -resistance 1e-6 -capacitance 1e-6

  log_cmd repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose

  # Mend the endpoints that repair left below the margin
  # repair_timing -hold can leave a few endpoints (RSZ-0064). A delay cell
  # goes in front of each such pin, up to three times.
  set mended 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins {}
    foreach corner $::env(CORNERS) {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max $margin] {
        dict set pins [get_full_name [$path_end pin]] 1
      }
    }
    if {![dict size $pins]} break
    foreach pin [dict keys $pins] {
      incr mended
      insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0] -load_pins [get_pins $pin] \
        -buffer_name eco_hold$mended -net_name eco_hold_net$mended
      puts "ECO: delay cell eco_hold$mended in front of $pin"
    }
  }

  # Legalize only the new and resized cells
  # A new cell keeps one site clear on each side. Abutted, its pin stood
  # 36 nm from a neighbour's pin across the cell edge on the routed macro of
  # run signoff-e80378a, and the routes into the two met there (an M2 short
  # and a corner spacing that the rounds could not clear, since both nets
  # have a pin at the spot).
  set new_names {}
  foreach inst [$block getInsts] {
    if {![dict exists $original [$inst getName]]} {
      lappend new_names [$inst getName]
    }
  }
  if {[llength $new_names]} {
    set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $original $name]} continue
    if {[lindex [dict get $original $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Collect the nets of every new, resized or moved cell
  set added {}
  set new_cells {}
  set resized 0
  set moved 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $original $name]} {
      dict incr added $master
      lappend new_cells $name
    } elseif {[lindex [dict get $original $name] 0] ne $master} {
      incr resized
    } elseif {[dict get $original $name] ne [list $master [$inst getLocation] [$inst getOrient]]} {
      incr moved
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $rehung {
    dict set touched $name $net
  }
  set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
  puts "ECO: $added_count cells added, $resized resized, $moved moved, [dict size $touched] nets to route again"
  dict for {master count} $added {
    puts "ECO:   $count $master"
  }

  # Route the touched nets again
  # Their old wires are destroyed, so the router starts them afresh from
  # the new guides.
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]
  dict for {name net} $touched {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "ECO: FAIL, global route left $name without guides"
      exit 1
    }
  }

  # Find the access points of the new cells
  # The rounds route without the router's own pin access, which crashes on
  # held nets. This session must not route: the router would take over the
  # design that pin access loaded, with every net in it.
  log_cmd pin_access
  write_db $routed_db
  set file [open $record_file w]
  puts $file [list touched [dict keys $touched] nets [dict keys $touched] cells $new_cells swapped $swapped]
  close $file
  puts [format "ECO: repaired in %.1f minutes, written to %s" [expr {([clock seconds] - $started) / 60.0}] $routed_db]
  exit 0
}

# Read the record of the route
set file [open "[file rootname $database].txt"]
set record [read $file]
close $file
set router_violations [dict get $record router_violations]
set rerouted [dict get $record nets]
set new_cells [dict get $record cells]
set swapped [expr {[dict exists $record swapped] ? [dict get $record swapped] : {}}]
puts "ECO: $router_violations router violations, [llength $rerouted] rerouted nets, [llength $new_cells] new cells, [llength $swapped] swapped registers"

# Check every swap: the cell has the twin's master, and the twin has the
# footprint of the master it replaced, so no wire or neighbour sees a change
set swap_faults {}
foreach item $swapped {
  lassign $item name from to
  set inst [$block findInst $name]
  set from_master [[ord::get_db] findMaster $from]
  if {$inst eq "NULL" || $from_master eq "NULL" || [[$inst getMaster] getName] ne $to} {
    lappend swap_faults "$name is not a $to"
  } elseif {[footprint $from_master] ne [footprint [$inst getMaster]]} {
    lappend swap_faults "$name: $to has not the footprint of $from"
  }
}
foreach fault $swap_faults {
  puts "ECO: swap fault, $fault"
}
puts "ECO: [llength $swapped] swaps checked, [llength $swap_faults] with a fault"

# Fill and tie the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file [file join $::env(REPORTS_DIR) 6_eco_antennas.log]

# Check the layout around every rerouted net and new cell
set checked_db [file join $::env(RESULTS_DIR) 6_eco_checked.odb]
write_db $checked_db
lassign [check_around $rerouted $new_cells [file join $::env(REPORTS_DIR) 6_eco_check_drc.rpt] $checked_db] drc_count

# Time the routed macro
set after [time_routed_macro $checked_db $spef_file]
set failures {}
if {$router_violations > 0} {
  lappend failures "$router_violations router violations"
}
if {$drc_count > 0} {
  lappend failures "$drc_count violations around the rerouted nets"
}
if {[llength $swap_faults]} {
  lappend failures "[llength $swap_faults] swaps to a master of another footprint"
}
foreach corner $::env(CORNERS) {
  foreach check {min max} name {hold setup} {
    if {[dict get $after $corner $check] < 0} {
      lappend failures [format "%s %s slack %.2f ps" $corner $name [dict get $after $corner $check]]
    }
  }
}
puts "ECO: after, [slack_line $after]"
set margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
foreach corner $::env(CORNERS) {
  if {[dict get $after $corner min] < $margin} {
    puts [format "ECO: note, %s hold %.2f ps is below the margin of %s ps" $corner [dict get $after $corner min] $margin]
  }
}
puts [format "ECO: took %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]

if {[llength $failures]} {
  puts "ECO: FAIL, [join $failures {; }]"
  exit 1
}

# Hand the macro to the flow's report and GDS steps
file rename -force $checked_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
puts "ECO: PASS"
